Runs
====

One row for each run that decided something, and a record of each beside this table under the run's name. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps setup uncertainty, before clock tree synthesis (ideal clocks), unless a row says otherwise. From R7 on, timing is the sign-off command's, in every mode, with hold at the worst corner. Cells are placed instances without fill, tap or decap cells, pads and macros included.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - utilization
   * - R1
     - 8 taps, before long-path fixes
     - placement
     - 55,898
     - -2.681
     - -601.6
     - not run
     - not run
     - not run
     - 53.5%
   * - R2
     - 6 and 8 taps, synthesis only
     - synthesis
     - 40,531 (6 taps)
     - 
     - 
     - 
     - 
     - 
     - 
   * - R3
     - 6 taps, long-path fixes, comb part-select fault
     - placement
     - 46,641
     - -0.255
     - -1.673
     - not run
     - not run
     - not run
     - 53.1%
   * - R4
     - 6 taps, commit ``d1b3780``
     - global route
     - 47,081
     - -0.071
     - -0.470
     - not run
     - 0
     - not run
     - 53.6%
   * - R5
     - 6 taps, commit ``d1b3780``
     - detailed route, ECO, GDS with fill and seal ring; extracted, propagated clocks
     - 49,554
     - -1.215
     - -4.4
     - -0.184 slow, -0.137 fast
     - 0
     - router 0, antenna 0; density low
     - 56.1%
   * - R6
     - stage 2 magnitudes of ``bd89675``, before its one-hot selects
     - global route (stopped at the clock tree)
     - 47,266
     - -1.476 (global route)
     - -19.8
     - not run
     - 0
     - not run
     - 53.6%
   * - R7
     - commit ``bd89675``; flow of ``acab22a``
     - detailed route, ECO on global routes, GDS; full sign-off; extracted, propagated clocks
     - 49,751
     - -1.609
     - -19.3 (setup), -14.5 (recovery)
     - -0.064 fast
     - 0
     - LVS pass; DRC 19 fill and density rules, TV2.b (8)
     - 56.0%
   * - R8
     - commit ``bd89675``; flow of ``6e0f3dc``
     - R7 and two ECO rounds on the extracted layout, GDS; full sign-off
     - 49,811
     - -0.510
     - -2.641
     - 0.015 (met)
     - 0
     - TV2.b (8); density passes; LVS pass
     - 56.0%

Function runs:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - B1
     - ``c7a88ca``
     - ``signoff run --only lock,design,bench``, ten runs
     - PASS, ``bench_lines_per_ms`` 45.0, 24 s
   * - M1
     - ``0b7f5e7``
     - ``signoff run --only mutants``
     - error: the workload run fails on the RTL as Yosys reads it (see R3)
   * - M2
     - ``d1b3780``
     - ``signoff run --only mutants``
     - FAIL: 19 of 30 caught (bar 26), control 14 of 20 (bar 14)
   * - M3
     - ``0aad15a``
     - ``signoff run --only mutants``, eleven runs with the exact comparison
     - OPEN: 25 of 30 caught (bar 26), control 14 of 20 (bar 14); five survivors argued in the verification plan
   * - M4
     - ``fbdeb5d``
     - ``signoff run --only lock,design,bench,coverage,mutants``, twelve runs
     - mutants 27 of 30 caught (bar 26), control 14 of 20 (bar 14); coverage 98.31% of lines and 98.06% of branches (bar 90%); bench passes
   * - S1
     - ``54a7dd0``
     - ``make scan-shift``, ``scan-shift-bad`` and ``bist-netlist`` on the netlist written from ``4_groute.odb`` and ``5_cts.odb``
     - chains of 1,150, 1,151, 1,150 and 1,151 flops (21 lockup latches) shift in exactly their length and survive a capture cycle (17 passed); a chain broken at flop 600 is reported; BIST passes in 5,131 cycles and flags a stuck bit in ``u_olb1`` (6 passed)
