R12: spare cells and decap in the base layers
=============================================

R12 rebuilds the chip from synthesis on an empty build folder with the flow of commit ``a986ffa``. The RTL
changes in one comment (the BIST flag order in ``rtl/mbist.sv``), and synthesis wrote the same netlist as
R11, byte for byte. What changed is the base layers: 73 groups of spare cells after placement, and decap
ahead of detailed routing. Timing closure, the tree and the grid are R11's flow. The run was restarted
three times from a saved stage, each time after a commit that changed only later stages: at the first
global route (the fill proc moved out of ``flow/setup.tcl``), and twice at the ECO rounds. The stamps of
the stages before each restart were unchanged.

R12 is not signed off. It reached the GDS with two antenna faults left on BIST inputs of ``u_chd1``, which
the sign-off command's ``antenna`` check fails (see Antenna faults
--------------

Sign-off's ``antenna`` check fails on two nets of R12's final database (``signoff run --only ...`` of the
Results below)::

   FAIL  antenna      0 of 1 items passed, 74 s
           fail nets: 2 nets break an antenna rule: net2731 on Metal3 at fanout2685/A (ratio 337.97, at most
           200.00), hold_extracted_net_37766 on Metal2 at u_core.u_chd1.u_mem/A_BIST_WEN (ratio 318.03, at most
           200.00)

The extracted hold rounds put delay cells in front of ``u_chd1``'s ``A_BIST_WEN`` and ``A_BIST_ADDR[0]``.
Decap filled the rows in front of that SRAM's pin edge, so the cells were legalized away from the pins and
the last Metal2 segment into each pin came out long. Three rounds of ``repair_antennas`` in each extracted
round inserted two diodes each, which were legalized away from the pins as well, and the faults stayed
(``[INFO ANT-0002] Found 2 net violations.`` after each round). ``net2731`` is a repair buffer's input, where
the same happened to its diode. R11, without decap, had no antenna fault.

The same cells show in ``electrical``, which fails in 12 of its 28 items: seven SRAM BIST inputs miss the
slew limit in every mode and corner (worst ``u_cld1``'s ``A_BIST_ADDR[0]``, 1.999 ns against 0.595 ns at the
slow corner, and ``u_chd1``'s, 1.684 ns), and ``fanout7787`` drives 320.7 fF against 300 fF at the slow
corner. R11 passed all 28.

Two changes follow, and neither has been run: decap is taken out again in front of each SRAM's pin edge,
over the macro's width plus the keep-out and up to 60 um from the macro (``flow/route_detail.tcl``; on the
trial placement that takes out 542 of about 30,200 cells), and before each antenna repair the decap within
25 um of every failing pin is taken out (``flow/decap_room.tcl``; on R12's ``9_eco.odb`` that takes out 37
cells beside the 4 pins of the last report). Both rerun the flow from the detailed route.

Results
-------

On R12's final database the sign-off command ran ``slack``, ``power``, ``ir``, ``placement``, ``routing``,
``antenna``, ``electrical``, ``clocks`` and ``grid`` (``--only``, not recorded), and ``make own-checks`` ran
every own check. Figures against R11's sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - R11
     - R12
   * - setup, slow, ``func`` and ``bist``
     - 0.234 ns (``bist_fail`` output)
     - 0.003 ns (comb ``threshold[0]`` to ``out_y[1]``)
   * - setup, slow, ``shift``
     - 0.709 ns
     - 0.866 ns
   * - hold, fast, every mode
     - 0.050 ns
     - 0.051 ns
   * - ``electrical``
     - 28 of 28
     - 16 of 28 (SRAM BIST input slew, one capacitance)
   * - ``antenna``
     - pass
     - 2 nets fail
   * - placed cells (command)
     - 50,709
     - 52,270 (50,759 logic, 1,387 spares and ties, 124 diodes)
   * - utilization, own: logic, with spares, with spares and decap
     - 55.8%
     - 55.9%, 56.7%, 69.8% (command 56.7%)
   * - decap
     - none
     - 29,489 cells, 0.980 nF, 0.354 mm2
   * - virus power (command)
     - 77.55 mW (clock 16.02, pads 26.45, SRAMs 1.76, leakage 0.012)
     - 77.73 mW (clock 16.07, pads 26.45, SRAMs 1.76, leakage 0.034)
   * - static drop at the virus power, VDD and VSS
     - 2.57 and 2.75 mV
     - 2.76 and 2.64 mV (3.45 and 3.30 mV at 1.25 times, limit 24 mV)
   * - core-clock skew and insertion, slow (own)
     - 0.521 ns, 2.452 to 2.973 ns
     - 0.534 ns, 2.482 to 3.015 ns
   * - core-clock skew and insertion, fast (own)
     - 0.233 ns, 1.022 to 1.255 ns
     - 0.233 ns, 1.035 to 1.268 ns
   * - scan on the final netlist
     - 17 of 17, 17 lockup latches
     - 17 of 17, 17 lockup latches, 146 spare flops off the chains
   * - BIST on the final netlist
     - 48 of 48
     - 48 of 48
   * - standard-cell power, virus and workload (own, gate-level)
     - 49.34 and 46.20 mW
     - 49.53 and 46.35 mW (ratio 0.936)
   * - spare reach (own)
     - none
     - every register within 117.7 um of a group's box (146.4 um of its centre)

The drop map on R11's scale is ``runs/r12_ir_after.png``, beside ``runs/r11_ir_after.png``. The worst VDD
drop lies at the tree buffer ``clkbuf_7_74_0_core_clk_core_regs`` (2,047 and 858 um). A static analysis
sees the decap only through its leakage. The setup margin at the slow corner fell from 0.234 to 0.003 ns;
R12 entered the extracted rounds 0.21 ns worse than R11 (-0.559 against -0.349 ns), and the cause was not
traced.

Not run or not checked
----------------------

- The full sign-off, ``signoff run --release``, the hand-off views and the final-netlist simulations were not
  run on R12, since the antenna check would fail and the session had no time for the rerun.
- The decap band in front of the SRAM pins is untested in a full run.
- The claim that decap placed before detailed routing leaves Metal1 spacing clean rested at first on the
  router's own check (no violation after every round). The sign-off command's ``drc`` check was run later
  on R12's GDS alone (``signoff run --only drc``): PASS, 3 of 3 items, in 5,786 s, with the kit's 817
  ``Pad.fR`` markers inside the pads' black boxes noted and not counted, as in R11, and no marker outside them.
