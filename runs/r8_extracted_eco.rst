R8: ECO rounds on the extracted layout
======================================

R8 starts from the routed database of R7 (``8_final.odb``) and adds the two rounds of ``flow/eco_extracted.tcl``. Each round extracts the layout in a session of its own with the kit's rules and via resistances, scales the capacitance as sign-off does (1.12 at the slow corner, 0.88 at the fast one), and repairs on those parasitics. The slow round split the ``spi_clk`` root buffer's 16 sinks between two new buffers, repaired slew and capacitance (8 buffers in 19 nets, 7 cells resized) and setup (69 cells sized up, 52 pin swaps). The resizer could not buffer on extracted nets (RSZ-0075), so setup rests on sizing alone. The fast round put 18 delay cells in front of pins with less than 0.05 ns of hold. The final stage moved the signal ports to Metal5, and the GDS was filled by the new ``flow/fill.py``.

.. code-block:: text

   worst slack max -0.38      (slow round, before legalization and routing)
   ECO: 244 nets to route again
   Hold delays: 12 delay cells
   Hold delays: 6 delay cells
   worst slack min 0.05       (fast round)

``signoff run`` on the final database, all checks but the decks:

.. code-block:: text

   OPEN  slack        setup/func/slow_1p08V_125C: -0.51037 ns, u_core.u_comb_filter.s1_pick[0] to s2_lower_diff[9]; 10 of 10006 endpoints miss, by 2.641 ns in all
   OPEN  electrical   slew/func/slow_1p08V_125C: 12 pins over; worst u_pad_test_mode/p2c 1.913 ns (at most 1.2), u_core.u_olb1.u_mem/A_BIST_ADDR[3] 1.109 ns (at most 0.5952)
                      capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04), _57405_/Y 319.8 fF (at most 300)
   OPEN  rtl          registers: 112 of 4743 registers' next states differ from the RTL: u_core.u_comb_filter.s2_lower_diff[0] ...
   pass  gatesim, equiv, crossings, placement, macros, grid, routing, antenna, power, ir (each failed only on its pending row)
   PASS  lock, design, size, structure, bench, coverage, parasitics, corners, constrained, exceptions, clocks, sdc, mutants, goals
   figures: setup_slack_ns=-0.51037 hold_slack_ns=0.014756 power_mw=77.300 ir_drop_mv=3.779 placed_cells=49811 utilisation_pct=56.03

.. list-table::
   :header-rows: 1

   * - figure
     - R7
     - R8
   * - setup WNS, ``func`` slow (ns)
     - -1.609
     - -0.510
   * - setup TNS, ``func`` slow (ns)
     - -19.26
     - -2.641
   * - recovery, ``func`` slow (ns)
     - -0.479 (64 endpoints)
     - met
   * - hold WNS, fast (ns)
     - -0.064 (``vout_data``)
     - 0.015
   * - slew pins over, slow
     - 22
     - 12
   * - capacitance pins over, slow
     - 13
     - 2
   * - fanout over
     - 1 (``spi_clk`` root, 16)
     - 0
   * - signal nets above Metal5
     - 47 (port terminals)
     - 0
   * - IR drop, VDD and VSS (mV)
     - 3.69, 3.78
     - 3.69, 3.78

The slow round predicted -0.38 ns before legalization and routing, and the routed result is -0.51 ns, on the same comb path. The ``test_mode`` net keeps its slew because every mode holds ``test_mode`` by case analysis and the resizer leaves constant nets alone; it needs buffers inserted by name. The ``u_olb1`` BIST address pins are slow because the delay cells that hold needs sit at the driver, far from the macro. ``spi_miso`` drives the board's 10 pF and its bond pad's 0.25 pF, beyond the 10 pF tables of every tri-state pad of the kit. The ``rtl`` result is unchanged from R7.

``runs/r8_ir_virus.png`` maps the static drop of the power virus on this first grid, VDD on the left and VSS on the right, red at 6 mV: the drop is largest in the logic between the line-delay block and the output line buffers.

``signoff run --only drc,lvs`` on the GDS of R8 (main and extra rules, density):

.. code-block:: text

   FAIL  lvs          26 of 27 items passed, 1538 s
           fail pending/*: nothing fails under the pending row vdec_chip:lvs: remove the row
   OPEN  drc          3 of 4 items passed, 4687 s
           fail rule/TV2.b: 8 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (2856.42, 1460.22) in vdec_chip, (2856.42, 1459.24) in vdec_chip ...

The new fill passes every density rule, where R7's GDS, filled by an unfinished version of ``flow/fill.py``, broke 18 fill and density rules. TV2.b is the same 8 markers in both runs. They lie at x = 2,856 um, y = 1,455 to 1,462 um, where the TopVia2 cuts of the north-east VSS pad's strap meet the cuts that pdngen puts at the core ring's corner. The fix belongs in ``flow/pdn.tcl`` and needs a new floorplan.

