R10: the last two misses of R9
==============================

R10 starts from R9's database after the ECO rounds on global routes (``8_final``). The stages before it are
content-stamped and their inputs are those of R9 (commit ``6faab3a``), so ``make`` reused them from the build
cache; the stamps were recomputed before the run and matched. What changed is after ``8_final``: the extracted
ECO rounds (one fix for each miss of R9) and the top-metal straps for the IR hot spots. A first try, R10a
(commit ``f4cf153``), missed one slew limit, and R10 (commit ``01cc74d``) is the run that is signed off.

Changes
-------

``slack``, setup at the slow corner: long nets on failing paths (L9)
   R9's last miss was one comb stage 2 path, ``s1_back_saved`` to ``s2_lower_diff[5]``, at -0.113 ns. Read from
   R9's sign-off report, 1.34 ns of it is one gate: ``_64212_``, a ``sg13g2_nand3_1`` at (1264, 1138) um, drives
   one ``o21ai_1`` at (1272, 866) um, 272 um away, through 118 fF of wire with a 1.65 ns slew. The kit has no
   stronger nand3, and on extracted parasitics the resizer may not buffer (RSZ-0075), so no ECO round could mend
   it. The slow extracted round now runs ``buffer_long_nets`` (``flow/eco_extracted.tcl``) before its setup
   repair: on every path with less than 0.1 ns of setup slack, a net whose driver takes over 0.8 ns and whose wire
   carries over 50 fF gets a ``sg13g2_buf_4`` beside its driver, which takes every load. It buffered 9 nets (8
   with one load), ``_64212_``'s among them, in R10a and again in R10.

``slack``, hold in ``shift`` at the fast corner (L10)
   The extracted rounds repaired hold only in ``func``, so the three ``scan_en`` pins of R9 (-0.034 ns at the
   fast corner, ``u_mbist`` start synchronizer) were never seen by an ECO round on the extracted layout. A third
   round now loads ``constraints/vdec_chip_shift.sdc`` at the fast corner and adds delay cells in front of each
   pin with less than 0.05 ns of hold slack, as the functional fast round does.

``ir``: top-metal straps (L11)
   ``flow/pdn_top.tcl`` adds one 4 um strap in every gap of the top mesh, on TopMetal1 (north-south) and
   TopMetal2 (east-west), with the nets alternating as in pdngen's grid. Each strap takes a TopVia2 array at
   every crossing with its own net (the grid's straps, the new straps of the other layer and its ring), copied
   from pdngen's array on a crossing of the same size. A strap keeps 5 um from every other shape on its layer
   (TM2.bR, the kit's recommended space beside wide lines); where a pad's ring connection crosses the gap near
   the ring, it stops at the outermost straps of its net. 93 straps, none left out, 2,904 TopVia2 arrays.
   Signal routing ends at Metal5, so no signal track is taken. The hot spots that led to them, and the drop
   before and after, are in ``runs/r10_ir_hotspots.rst``.

R10a, the first try
-------------------

R10a added the straps in the final stage, after the extracted rounds. Its sign-off (``make signoff``, and a
``--only slack,power --record`` run beside it) passed ``slack`` in every mode and corner, ``ir``, ``lvs``,
``rtl``, ``mutants`` and every other check it reached, and failed ``electrical`` on one net at the slow corner:

::

   FAIL  electrical   25 of 28 items passed, 1076 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst _72986_/B1 2.678 ns (at most 2.507), _72985_/Y 2.675 ns (at most 2.507)

``_72985_`` is a ``sg13g2_nor2_1`` at (1553, 877) um driving one load at (1545, 1119) um. Its net was 168 fF
in the slow round's extraction, 185 fF after the functional fast round, which routed it again, and 186 fF in
the final layout with the straps. The slow round had seen it under the limit, and the fast rounds repair slew only at the fast corner. R10
therefore:

- keeps 20% below the slew and capacitance limits in the slow round (``repair_design -slew_margin 20
  -cap_margin 20``, before and after its setup repair), so that a net that later rounds route again keeps room;
- adds the straps in a stage of their own (``flow/straps.tcl``, ``8_straps``) ahead of the extracted rounds, so
  that every extraction and the repair on it see the final metal above the signal wires. With the straps, the
  extracted slow setup before the ECO read -0.393 ns where R10a read -0.383 ns.

R10a's sign-off ran to its end on R10a's GDS (DRC, LVS and IR pass, with the straps), with the verdict ``SIGNOFF
FAIL`` on ``electrical`` alone. The own checks at the end of that run read the build after R10's database had
replaced R10a's, so they are counted for neither.

ECO rounds on the extracted layout (R10)
----------------------------------------

Each round extracts the layout with the kit's rules (``flow/extract.tcl``), loads one corner and one mode,
repairs, and routes the changed nets again. The slack before is the extracted layout's; after is the round's
own estimate, where new nets carry no extracted wire.

.. list-table::
   :header-rows: 1

   * - round
     - before (setup WNS / hold WNS)
     - repairs
     - after
   * - ``func``, slow
     - -0.393 ns / 0.049 ns
     - 1 clock net split (16 sinks); slew and capacitance to 80% of the limits (10 cells sized, 13 buffers on 21 nets); 9 long nets buffered; 31 cells sized up and 12 pin swaps for setup; 177 nets routed again
     - -0.22 ns (the buffered nets' drivers still carry their old extracted wire in this session)
   * - ``func``, fast
     - 2.707 ns / -0.041 ns
     - 15 delay cells (13, then 2); 25 nets routed again
     - hold 0.06 ns
   * - ``shift``, fast
     - 4.847 ns / -0.050 ns
     - 25 delay cells (19, then 6); 43 nets routed again
     - hold 0.05 ns

Every round ended with 0 router violations and 0 antenna violations. In R10a the same rounds gave -0.383 ns
before the slow round, 23 delay cells in ``func`` and 17 in ``shift``; the extracted layout after its second
round, timed alone at the slow corner, read +0.260 ns, with the comb's paths no longer among the ten worst
endpoints.

Sign-off timing
---------------

From ``signoff run --release`` on R10's database (``SIGNOFF PASS``, 30 checks passed; the release run leaves
out the kit's extra DRC rules above 10,000 cells, which ``make signoff`` runs), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typ
     - setup fast
     - hold slow
     - hold typ
     - hold fast
   * - ``func``
     - 0.246
     - 1.962
     - 2.707
     - 0.320
     - 0.146
     - 0.054
   * - ``bist``
     - 0.246
     - 1.962
     - 2.707
     - 0.320
     - 0.146
     - 0.054
   * - ``shift``
     - 0.798
     - 3.456
     - 4.847
     - 0.301
     - 0.145
     - 0.054

Against R9: ``func`` and ``bist`` setup at slow from -0.113 to +0.246 ns, ``shift`` hold at fast from -0.034 to
+0.054 ns. The worst setup endpoint is now ``bist_fail``, an output with its port budget; the comb's worst is
0.518 ns (``s1_pick[2]`` to ``s2_upper_diff[7]``, the final stage's report). This closes the comb's setup on the
third attempt (R8 -0.510 ns, R9 -0.113 ns, R10 +0.246 ns). Other figures of the release run: ``electrical``
28 of 28 (the slew miss of R10a is gone), DRC 0 violations (817 ``Pad.fR`` markers inside the kit's pads noted,
not counted), LVS 26 of 26, IR 3.275 mV (0.273%), power 86.19 mW, 50,853 placed cells, 56.6% utilization.

The sign-off excerpt:

::

   PASS  electrical   28 of 28 items passed, 1520 s
   PASS  slack        60 of 60 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 2391 s
   PASS  lvs          26 of 26 items passed, 2460 s
   PASS  drc          3 of 3 items passed, 3451 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdec_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` on the same database, which runs the kit's extra DRC rules as well, ended the same way:

::

   PASS  drc          3 of 3 items passed, 5538 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdec_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks at its end (``make own-checks``) passed 9 of 9: scan 17 of 17 and BIST 48 of 48 on the
final netlist (``runs/n2_final_netlist_sims.rst``), the four-state simulation, 50,781 placed standard cells
(56.6%), core-clock skew 0.385 ns at slow and 0.155 ns at fast with insertion up to 2.860 ns, and standard-cell
power of 57.99 mW on the virus against 54.85 mW on the workload; each bad case failed as it must. The whole
``make signoff`` took 114 minutes with the flow's stages up to date.
