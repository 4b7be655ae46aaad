R15: new base layers for release 2.0
====================================

Release 2.0 builds release 1.3's RTL again with new base layers, to win back the setup margin that release
1.2 lost at the slow corner (0.059 ns against 0.234 ns in release 1.1) and to put the sample gap monitor on
the scan chains. Runs T1 and T2 traced the loss to the SRAM reads (``runs/r13_setup_trace.rst``,
``runs/t2_slow_round_trace.rst``). This record covers the flow changes and the build of run R15, which
stopped in the ECO rounds.

Changes
-------

- Read registers at the pin edge (``flow/sram_edges.tcl``, ``flow/place.tcl``). Each ``A_DOUT`` register is
  placed in front of its pin, in the second or third row past the keep-out, and held there through global
  placement. The first row stays free for the hold delay cells of the SRAM inputs and for the clock
  balancing chain at ``A_CLK``.
- Spare groups clear of the SRAM pin bands (``flow/spares.tcl``, ``flow/spare_sites.py``). No group stands
  within 40 um of an SRAM's pin edge. Grid points cover the registers that no site outside the bands
  reaches. The groups are fixed where they are made, and no two sites lie within 60 x 12 um.
- No weak buffer on an SRAM read net. Any ``buf_1`` or ``buf_2`` that a repair on routes puts on a read net
  is sized to ``buf_4`` in the same step (global-route repair, the slow ECO round, the extracted slow round).
- Setup margin of the extracted slow round raised from 0 to 0.35 ns, and long nets buffered on paths under
  0.35 ns. Release 1.2 kept three ``buf_1`` in a row on the fanout of ``luma_gain[7]`` (1.2 ns), and the
  luma product signed off at 0.120 ns, the fifth-worst endpoint. The resizer can only size on the extracted
  layout, so the round can give those buffers the drive that a repair aimed at 0 ns never asked for.
- Hold on ``scan_en`` in the shift mode repaired at its pad, ahead of the whole tree (``flow/hold.tcl``),
  see run R15a below.
- The gap monitor's three registers are ordinary flops of the new netlist, so chain stitching takes them
  like every other register. The RTL is release 1.3's, unchanged.

Runs
----

P1 to P3 were placements in a scratch build folder, from the same netlist and floorplan.

- P1 stopped in ``spare_sites.py``: with registers as the only sites, 24 read registers in front of
  ``u_chd0`` (the first at x 370.8, y 1120.8 um) had no site outside the bands within 135 um.
- P2 took grid points as sites everywhere: 65 groups. The first legalization moved tie cells and flops of
  groups ``g01``, ``g09``, ``g15``, ``g21`` and ``g63`` up to two rows into the bands, 10 cells in all,
  which the floorplan check reported. The groups are now fixed where they are made, on rows outside the
  bands, and registers serve as sites before grid points.
- P3 stopped when two fixed groups overlapped (``spare_g01_flop_0`` and ``spare_g02_tielo_0``). Sites are
  now kept a group's size apart.

R15a is the first build in a clean clone with an empty build folder (commits ``7260aa4`` to ``737f2dc``,
``THREADS`` = 8). Its netlist, floorplan and placement equal those of a scratch build at the same inputs byte
for byte. The tree and the first three hold rounds went as in R13, but the shift round at the fast corner
put 3,082 delay cells in front of scan enable pins, in four rounds that did not converge (1,286, 1,014, 552,
230), against 603 in R13::

   fast        4.655      0.000     -0.289    -46.217
   Endpoint hold: round 0, 1286 delay cells
   ...
   total displacement     161515.6 u
   max displacement          301.0 u

``scan_en`` arrives at the pad's time and meets flops clocked 2 to 3 ns later, and 1,001 scan enable pins
had less than 0.1 ns of hold slack at the fast corner, against 115 in R13, whose repair had built the tree
deeper. The cells that legalization then moved put weak gates on long wires, and setup at global route fell
to -2.523 ns (``u_video_out.next_word[13]``, a ``nor4_1`` with 1.7 ns of delay) against -0.362 ns in R13.
R15a was stopped in the first ECO round. The fix puts the delay once at the ``scan_en`` pad, in front of
the whole tree, before the endpoint delays; the shift mode has 24 ns of setup on ``scan_en``.

R15 is R15a's build folder from the hold rounds on, at commit ``7e41962``: the stages before the hold rounds
have the same inputs, so the flow kept them. Two delay cells went in at the pad (at -0.215 ns in the slow
round and -0.096 ns in the fast one), and the endpoint rounds then put 312 delay cells at the fast corner,
with a largest move of 138 um.

Placement and tree
------------------

``make sram-reads`` on the placement (``3_place``, placement estimate) and after the tree (``5_cts``):

.. list-table:: Read registers, distance from pin to register
   :header-rows: 1

   * - SRAM
     - R13 mean, largest
     - R15 mean, largest
     - R13 worst read slack at ``5_cts``
     - R15 worst read slack at ``5_cts``
   * - ``u_cld0``
     - 77.2 um, 459.4 um
     - 30.7 um, 36.4 um
     - 0.358 ns
     - 0.733 ns
   * - ``u_cld1``
     - 45.2 um, 116.1 um
     - 31.0 um, 36.5 um
     - 0.552 ns
     - 0.605 ns
   * - ``u_chd0``
     - 91.3 um, 514.1 um
     - 28.1 um, 35.6 um
     - 0.319 ns
     - 0.592 ns
   * - ``u_chd1``
     - 91.1 um, 239.6 um
     - 27.4 um, 36.2 um
     - 0.391 ns
     - 0.608 ns
   * - ``u_olb0``
     - 41.3 um, 116.3 um
     - 28.1 um, 33.9 um
     - 0.541 ns
     - 0.674 ns
   * - ``u_olb1``
     - 49.7 um, 74.4 um
     - 31.5 um, 36.5 um
     - 0.682 ns
     - 0.650 ns

The largest pin load fell from 20 to 61 fF to 12 fF, and no read net carries a cell before its register.
The paths that start at the read registers keep at least 1.28 ns at ``5_cts`` (``u_chd0`` into the BIST
comparator), against 2.11 ns in R13.

``u_chd1``'s clock balancing chain of eight ``sg13g2_buf_4`` stands 27 to 50 um from ``A_CLK`` with 269 um of
half-perimeter wire, against 34 to 92 um and 536 um in R13. ``A_CLK`` arrives at 3.061 ns after the tree
against 3.165 ns in R13, the 0.1 ns that T1 traced to spare group ``g35``. The other chains are within
30 um of R13's wire, but ``u_olb1``'s chain stands 45 to 75 um from its pin (R13 48 to 58 um), beside the
read registers.

At placement 71 groups hold 1,349 spare cells with their ties (R13 73 and 1,387), 142 spare flops. The
four chains hold 1,164 flops each with 18 lockup latches. The chain tracer (``tests/scan/scan_chains.py``) on
the placement's netlist finds the three monitor registers on chain 1, as flops 429 (``gap_armed``), 471
(``gap_empty``) and 492 (``adc_gap``), and all 4,656 scan flops on a chain. ``make monitor-faults`` on that
netlist (run M6) gives 214 faults on the monitor's 34 cells, of which one scan capture detects 202. The other
12 are ``RESET_B`` stuck at 1 on the three flops, which capture holds inactive, and the scan pins (``SCD``
stuck at 0 and 1, ``SCE`` stuck at 0), which the shift test covers. In release 1.3 scan reached 11 of the
19 spares' 126 faults. The floorplan check passes: no spare cell
within 40 um of a pin edge, and all 320 read registers within 45 um of their pins.

Setup at global route and the first ECO round
---------------------------------------------

At ``6_groute`` setup reads -1.029 ns at the slow corner on the global-route estimate, against -0.362 ns in
R13. The worst path is the comb's stage 2 into ``s2_upper_diff[9]``::

   4    0.186    0.148    0.201    9.038 v fanout698/X (sg13g2_buf_8)
   1    0.165    2.106    1.688   10.726 ^ _63862_/Y (sg13g2_xnor2_1)
   1    0.005    0.304    0.528   11.254 v _63864_/Y (sg13g2_a21oi_1)
                                  -0.953   slack (VIOLATED)

The ``xnor2_1`` stands in the comb channel at y 1,130 um, and the ``a21oi_1`` and the stage 2 registers stand
south of the ``u_chd0`` and ``u_chd1`` row, at y 865 to 873 um, as in R13. In R13 the read registers had
gone south to the comb's logic, so the long wires were the SRAM read nets. With the read registers held at
the pin edge, the placer pulls the comb's stage 1 logic into the channel, and the net that crosses the
macro row now lies inside the stage 1 to stage 2 path, behind 6 ns of adder logic. This is the case that
design review row L19 foresaw, and the plan's fix for the read nets moves the long wire rather than
removing it.

The slow ECO round on global routes (``7_eco_slow``) got that endpoint to -0.564 ns by buffering, and then
``remove_buffer_chains`` took out 37 rebuffer cells and the repair without buffering ended at -1.342 ns.
Two trials of that round on R15's ``7_route``, in a scratch folder and not committed, show that the round
cannot simply keep the buffers:

- repairing again with buffering after the chains are removed stops in the router (``GRT-0013``, a net
  not present in FastRoute's structures);
- skipping the removal keeps -0.564 ns after the repair, but the incremental global route then ends in
  congestion (``GRT-0116``).

R15 was stopped in the fast ECO round; ``7_route`` and the stages before it stand in its build folder.

The next attempts, to be judged at global route and at the slow ECO round before any further routing:

- read registers held to a reach of the pin rather than its first rows, so that the comb's stage 1 can
  stay south with its stage 2, the distance reported for each SRAM;
- the read registers at the pin edge for the output line buffers only, whose logic lies in their own
  channel, and the line delays' read registers left to the placer with the ``buf_4`` rule on their nets;
- the comb's stage 1 registers guided south of the lower macro row, beside stage 2.

Trial V1 took the second option in a scratch clone (not committed): read registers at the pin edge for
``u_olb0`` and ``u_olb1`` only, from R15's netlist and floorplan. At ``4_groute`` (ideal clocks, global-route
estimate) the worst path is again the comb's stage 2 into ``s2_upper_diff[9]``, at -0.335 ns, against
-0.561 ns in R15 and -0.222 ns in R13, with the worst line-delay read at 0.701 ns (``u_chd0``). V1 was
stopped there by the end of the session, before the tree.

``runs/r15_route_layout.png`` is R15's routed layout (``7_route``) before the ECO rounds: the comb's channel
holds its spare groups (cyan) on its middle rows, clear of the read registers on both pin edges.

Not run or not checked
----------------------

- R15 stopped in the ECO rounds. The extracted rounds, the GDS and every sign-off check are still to run,
  and the setup target of 0.25 ns is not met by any database of this release yet.
- The extracted slow round's new 0.35 ns margin and its effect on the luma product were not reached.
- The scan chains of R15 were traced on the placement only, not simulated.
