R7: the first full sign-off
===========================

R7 is commit ``bd89675`` taken from synthesis to a filled GDS with the ECO rounds of commit ``acab22a`` (``func`` and ``shift``, one corner a session). The comb picks its samples with one-hot selects decoded a stage early, stitching keeps synchronizer first stages off lockup latches, and the flow reads the platform's standard-cell Liberty. ``signoff run`` was run on its final database and GDS in two parts, all checks but the decks, then ``drc,lvs``.

.. code-block:: text

   PASS  size, structure, bench, parasitics, corners, coverage, constrained, exceptions, clocks, sdc, mutants, goals
   pass  equiv, placement, antenna, crossings, grid, macros, power, ir, gatesim, lvs  (failed only on their pending rows)
   OPEN  slack        setup/func/slow_1p08V_125C: -1.6092 ns, u_core.u_comb_filter.s1_pick[3] to s2_lower_diff[9]; 47 of 10006 endpoints
         slack        recovery/func/slow_1p08V_125C: -0.4787 ns, u_core_rst_sync.stage2_q to u_chroma_demod.comp_delay[14]/RESET_B; 64 endpoints
         slack        output_hold/func/fast_1p32V_m40C: -0.063586 ns, vout_data[0]; 5 of 19 endpoints (the same in shift)
   OPEN  electrical   slew: 22 pins, worst u_pad_test_mode/p2c 1.913 ns (at most 1.2); capacitance: 13 pins, u_pad_spi_miso/pad 10.25 pF
                      (at most 10), _57417_/Y 424.9 fF (300); fanout: clkbuf_0_u_core.spi_clk/X 16 (8)
   OPEN  routing      top_layer: 47 nets above Metal5: adc_clk on TopMetal2 at 762.000 105.000 um and 46 more
   OPEN  rtl          registers: 112 of 4743 registers' next states differ from the RTL: u_core.u_comb_filter.s2_lower_diff[0] ...
   figures: power_mw=77.289 ir_drop_mv=3.779 ir_drop_pct=0.315 placed_cells=49751 utilisation_pct=55.99 clock_skew_ns=1.14173

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup WNS, ``func`` and ``bist`` (ns)
     - -1.609
     - 2.182
     - 2.810
   * - setup WNS, ``shift`` (ns)
     - 0.382
     - 3.227
     - 4.719
   * - hold WNS, ``func`` and ``bist`` (ns)
     - 0.122
     - 0.055
     - -0.064
   * - hold WNS, ``shift`` (ns)
     - 0.122
     - 0.055
     - -0.064

The comb's stage 1 still misses by 1.6 ns once extracted. Its worst path has two weak gates on long wires, a ``sg13g2_nor4_1`` into 78 fF (1.62 ns) and a ``sg13g2_xnor2_1`` into 182 fF (1.81 ns), which the ECO rounds did not see: they repair on a fresh global route, where this path read -0.14 ns. Sign-off extracts with the kit's rules and via resistances and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one. Our own extraction used the platform's rules without that scale and read -1.061 ns. The fix is an ECO round on the layout as sign-off extracts it (``flow/eco_extracted.tcl``, run R8), in which the resizer reached -0.38 ns by sizing and pin swaps alone. A first attempt extracted in the session that then routed, and the router stopped on the wires that extraction had rewritten (DRT-1010, non-orthogonal wire), so extraction now runs in a session of its own.

The 47 nets above Metal5 are the signal ports, which the pad placer puts on the bond pads' TopMetal2. The final stage now moves each signal terminal to the bond pad's Metal5 shape.

The ``rtl`` check compares the final netlist with the RTL register by register. It finds the comb's stage 2 registers different, while ``equiv`` proves the final netlist equal to the synthesized one and ``gatesim`` passes all twelve runs on both netlists. Synthesis kept 7 of the 20 select registers (``s1_pick[0..4]``, ``s1_back_pick[3]``, ``s1_pair_pick[0]``) and rebuilt the others from them. The cause is not settled.

``spi_miso`` drives the board's 10 pF and its bond pad's 0.25 pF, while the kit's tri-state pads have tables to 10 pF only. No tri-state pad of the kit has a wider table.

Own checks on the same database (``scripts/own_checks.sh``, 10 passed, 1 failed): four chains of 1,151, 1,152, 1,152 and 1,152 flops with 20 lockup latches shift and capture, BIST passes in 5,131 cycles and flags the stuck bit, the four-state check passes, core-clock skew 0.434 ns slow and 0.202 ns fast with insertion at most 2.756 ns, workload standard-cell power 111.6 mW against the virus's 144.7 mW (0.771), and 49,620 placed standard cells against the plan of 32,000 (fails; under the ceiling of 64,000) at 56.0% utilization.
