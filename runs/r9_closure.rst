R9: closure by violation class
==============================

R9 puts into one run a fix for each violation class of R8, each at its cause. It started from a new synthesis, since two of the fixes are in the RTL, and was judged at global route before detailed routing. Two attempts stopped before routing (R9a, R9b) and are recorded here, since each showed a cause that the next attempt fixed.

Fixes
-----

``rtl``: register merging
   Yosys's ``opt_merge`` merges registers whose next states are equal functions. A listing of every register bit before and after ``synth`` (JSON of both, registers grouped by the cell that drives them) showed 13 of the comb's 20 one-hot select registers merged into others (through the slot being below 6), the six per-tap step-size copies of the equalizer merged into one, and the local format copies of six units merged into one register for the whole die. The RTL marks those registers ``keep``, with the reason at the declaration, and ``flow/synth.tcl`` keeps every register whose output is so marked. Merges that the RTL did not intend are left: equal bits of one setting register (``line_total``, ``frame_lines``, resampler coefficients), the top bits of binary and Gray FIFO pointers, and three pairs of registers in two units that sample the same signal.

``slack``: the comb
   Stage 2 now holds the ones' complement of a negative line difference and its sign, and stage 3 adds the increment. The bench, coverage (98.31% of lines, 98.06% of branches) and mutants (27 of 30, 14 of 20 in control) pass on the changed comb (run M5).

``slack``: estimates against extraction
   The platform's layer RC was compared with the kit's extraction of R8 net by net (``scripts/fit_wire_rc.py``). The fit on R8's 806 routed nets over 300 um gives these values per um, against the platform's:

   ========  ==============  ===============  ============  =============
   layer     C fit (fF)      C platform (fF)  R fit (ohm)   R platform
   ========  ==============  ===============  ============  =============
   Metal1    0.144           0.000            0.68          8.55
   Metal2    0.110           0.169            0.76          2.54
   Metal3    0.166           0.183            0.61          1.54
   Metal4    0.123           0.166            0.48          0.63
   Metal5    0.167           0.086            0.42          0.68
   ========  ==============  ===============  ============  =============

   ``flow/wire_rc.tcl`` sets the fitted values, rounded and raised for detours (capacitance 5%, resistance 25%, vias 13 ohm), with sign-off's 1.12 and 0.88 capacitance scales by corner. On R8's global routes the estimate of the nets over 100 fF went from 1.421 to 1.048 of extraction in capacitance, and from 0.842 to 0.966 in resistance; over all nets above 20 fF, 0.974 and 1.016.

``slack``: hold buffers on long paths (found in R9b)
   The resizer's hold repair puts its buffer at the driver. In R9b two delay cells in front of the comb's line samples (``hold6191`` from the functional tree session, ``hold6756`` from the shift session, which does not see functional setup) put 1.8 ns on the stage 2 path, and setup at global route fell from -0.140 ns before the tree to -1.206 ns after it. ``flow/hold.tcl`` now puts a delay cell in front of each endpoint pin that misses hold, so only the paths that end there are delayed, and the ECO's shift rounds do the same.

``electrical``
   Placement frees ``test_mode`` and ``scan_en`` from case analysis for the design repair, so both get buffer trees. The ECO's delay cells sit at their load pins, and every hold repair and each extracted round ends with a slew and capacitance repair. ``spi_miso`` carries 9.5 pF.

``drc``
   The pad straps' TopVia2 arrays stop 3 um short of any TopVia2 array of the ring, on every pad strap.

Questions from R8
-----------------

Shift setup of 0.382 ns
   The path is ``spi_cs_n`` to ``spi_miso``: the input pad, the MISO enable logic and the tri-state pad into the board load, with no register between. In ``shift`` both ports keep the functional budgets of 16 ns against ``core_clk``'s 40 ns period, which leaves 8 ns, and the tri-state pad into 10 pF takes most of it at the slow corner. ``func`` gives the same path and the same figure, and there the budget is the specification's: ``spi_cs_n`` falls at least 24 ns before the first rising SCLK edge, and MISO has to be valid 16 ns before that edge, so the chip has 24 - 16 = 8 ns. This is a stack-up of two port budgets around a combinational path, not a half-cycle relation or a constraint error, and the constraint stays.

The command's ``clock_skew_ns`` of 1.14 ns (R7) and 1.099 ns (R8)
   It is the spread of clock arrivals over every ``core_clk`` sink in the ``shift`` mode at the slow corner: 4,627 sinks from 2.174 ns to 3.272 ns in R8 (the sinks listed in the command's timing report). Its latest sinks are the lockup latches, whose ``GATE_N`` is active on the falling edge, which the clock pad passes about 0.6 ns after the rising one, and its earliest are the FIFO entries of the ADC domain, which test mode clocks from ``core_clk`` through the clock mux on their short local tree. ``func`` at slow gives 1.029 ns over 4,427 sinks for the same reason (lockup latches, and ``u_mbist`` registers at 2.243 ns). The own measure counts rising-edge register and SRAM clock pins of ``core_clk`` in ``func``, which is the specification's skew, and gives 0.434 ns. It now reads the corner-scaled extraction that sign-off reads, which moved R8's figures from 0.434 to 0.437 ns at slow and from 0.202 to 0.204 ns at fast.

Placement density
   Global placement runs at a target density of 0.65 (``PLACE_DENSITY``) on a core sized for 53% utilization with the macros, so standard cells fill about 35% of the free rows on average and the placer packs them at up to 65% where timing pulls them together. That leaves about a third of the free core empty in R8, in the north-east and west under the line delays. We keep 0.65 for closure: the slow-corner paths are wire-bound (the long nets of L4), and spreading the logic lengthens them. The IR drop of R8 was 3.8 mV against 24 mV, so spreading is not needed for the limit, but a lower density (about 0.5) is the first tool for the hot-spot work that follows closure, as it lowers the local power density under the densest logic.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what it showed
     - global route, before the tree
     - global route, after the tree
   * - R9a
     - the equalizer's six step-size copies and the units' format copies were still merged; the tree's balancing stopped with ODB-1200, as ``u_olb1``'s two clock pins sat on different leaves
     - -0.247 ns, TNS -3.47 ns (``g_tap[5].mu`` to ``g_tap[0].tap``, 34 endpoints)
     - not reached
   * - R9b
     - every intended copy kept; hold buffers at the drivers of the comb's line samples
     - -0.140 ns, TNS -0.18 ns
     - -1.206 ns, TNS -20.3 ns (48 comb endpoints, all behind ``hold6191`` and ``hold6756``)
   * - R9
     - hold delays at the endpoints, ECO setup to a 0.1 ns margin
     - as R9b
     - -0.353 ns, TNS -10.5 ns (comb stage 3 behind a 134 fF ``o21ai_1``, equalizer behind 0.4 to 0.5 ns of clock skew)

The ECO on global routes took R9 from -0.539 ns after detailed routing to +0.022 ns (slow round, before routing the 395 changed nets). The extracted layout then read -0.383 ns on the comb's stage 2 (``s2_lower_diff[5]``), and the slow round on it sized the path to -0.044 ns, where it stopped (RSZ-0062): the resizer could not buffer the select nets on extracted parasitics (RSZ-0075 on ``s1_back_pick[4]``).

Layout
------

The final database holds 50,807 placed cells by the flow's count (56.6% utilization), against 49,811 in R8. 1,982 of them are delay cells (1,022 in R8): the endpoint delays of the tree stage are repaired in a session with three corners loaded, which mixes their latencies on the forwarded clock, so some of them answer misses that a single-corner session would not see. Detailed routing ended with 0 violations. Core-clock leaf arrivals at the slow corner spread from 2.466 to 2.863 ns (the flow's report).

.. list-table::
   :header-rows: 1

   * - stage (slow corner, ``func``)
     - setup WNS (ns)
     - TNS (ns)
   * - placement (calibrated estimate)
     - -0.582
     - -1.88
   * - global route, before the tree
     - -0.140
     - -0.18
   * - global route, after the tree
     - -0.353
     - -10.5
   * - detailed route
     - -0.539
     - -11.35
   * - ECO on global routes, slow round (before routing)
     - +0.022
     - 0
   * - extracted, before its ECO
     - -0.383
     - -0.59
   * - extracted ECO, slow round (before routing)
     - -0.044
     - -0.04
   * - final, flow's timing on the scaled extraction
     - -0.113
     - -0.11

Sign-off
--------

One ``signoff run --record`` on the final database (94 minutes at ``-j 8``) gave OPEN: 28 checks pass, ``slack`` is open, and ``runs/signoff.csv`` holds the recorded figures.

.. code-block:: text

   OPEN  slack   setup/func/slow_1p08V_125C: -0.11252 ns, u_core.u_comb_filter.s1_back_saved to s2_lower_diff[5]; 1 of 10095 endpoints miss
                 hold/shift/fast_1p32V_m40C: -0.033794 ns, scan_en to u_core.u_mbist.u_start_sync.stage1_q/SCE; 3 of 14756 endpoints miss, 0.08327 ns in all
   PASS  rtl, equiv, gatesim, electrical (28 of 28), drc (3 of 3), lvs (26 of 26), antenna, routing, power, ir, clocks, crossings, bench, coverage, mutants
   power: activity is counted from 84677.6 to 409540 ns of the run's 409540
   SIGNOFF OPEN vdec_chip (not signed off): 28 passed; open: slack

.. list-table::
   :header-rows: 1

   * - figure
     - R8
     - R9
   * - setup, ``func`` and ``bist`` slow / typical / fast (ns)
     - -0.510 / 2.182 / 2.809
     - -0.113 / 1.955 / 2.709
   * - setup, ``shift`` slow / typical / fast (ns)
     - 0.382 / 3.227 / 4.719
     - 0.800 / 3.457 / 4.847
   * - hold, ``func`` and ``bist`` slow / typical / fast (ns)
     - 0.240 / 0.107 / 0.015
     - 0.308 / 0.140 / 0.055
   * - hold, ``shift`` slow / typical / fast (ns)
     - 0.240 / 0.107 / 0.015
     - 0.172 / 0.061 / -0.034
   * - ``rtl`` registers differing
     - 112
     - 0
   * - slew and capacitance pins over
     - 12 and 2
     - 0 and 0
   * - DRC
     - TV2.b, 8 markers
     - pass
   * - placed cells (command)
     - 49,811
     - 50,807
   * - power, virus (mW)
     - 77.3 over the whole run
     - 86.2 over its full-activity window
   * - IR drop, VDD and VSS (mV)
     - 3.69, 3.78
     - 3.97, 4.03
   * - own power, virus and workload standard cells (mW)
     - 144.7, 111.6 (propagated register activity)
     - 57.96, 54.83 (gate-level)
   * - core-clock skew, slow (own)
     - 0.434 ns
     - 0.396 ns
   * - command's ``clock_skew_ns``
     - 1.099
     - 1.120

The shift-mode hold miss is a gap in the flow: the rounds on the extracted layout repair hold in ``func`` only, and ``scan_en``'s new buffer tree reaches the ``u_mbist`` start synchronizer 0.034 ns early on extracted parasitics at the fast corner. An extracted round in ``shift`` at the fast corner closes it. The comb's last 0.113 ns needs buffering of its select nets before detailed route or more select copies, since the extracted rounds can only size. The own checks (scan 17 of 17, BIST 48 of 48, four-state, size, clock, power and their bad cases) all pass on R9's final database and netlist.

What was not run: the IR hot-spot fixes, and a ``make signoff`` from an empty build folder on a clean checkout (R9 reused R9b's synthesis, placement and global route, whose inputs are unchanged).
