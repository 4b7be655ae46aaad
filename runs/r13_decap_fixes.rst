R13: the decap fixes of R12, database of release 1.2
====================================================

R13 runs the flow of commit ``bd1cbf5`` (flow files as of ``128352e``): R12's spare cells and decap, with
decap kept out of the SRAM pin bands and taken out beside each failing antenna pin. It was built twice.

First build
   The build folder was a copy of R12's. The flow's stamps hash the content of each stage's inputs, and only
   the stamps from the detailed route on changed, so synthesis, floorplan, placement with the spare cells,
   the tree and the first global route were R12's (``runs/r12_spares_decap.rst``), and the detailed route and
   every later stage ran again, to the GDS. A recorded sign-off run of six checks passed on it (Results).
   ``make signoff``, ``signoff run --release`` and the metal-only ECO trial were started on it and ended
   unfinished when its machine was replaced; its build folder was lost with the machine.

Second build
   From an empty build folder on a new machine, synthesis to the GDS, with the same flow, as ``make signoff``
   runs it from a clean checkout (``THREADS`` = 8, ``make signoff JOBS=6``). It took 3 hours 44 minutes to
   the GDS (started 18:00, global route done 18:23, detailed route 19:23, extracted rounds from 20:29,
   GDS 21:44 UTC). It repeats the first build exactly: the same decap counts, antenna rounds, diodes and
   decap taken out, the same final timing (setup 0.059 ns, skew 0.523 ns) and the same spare listing. That
   also shows that R12's stages before the detailed route come out the same from synthesis. This build is
   the database of release 1.2: ``make signoff`` and ``signoff run --release`` ran on it (Results).

Changes against R12
-------------------

Decap out of the SRAM pin bands
   After ``insert_decap`` the decap in front of each SRAM's pin edge, over the macro's width plus 20 um on
   each side and up to 60 um from the macro, is taken out again (``flow/route_detail.tcl``). The hold delay
   cells at the SRAM inputs, and their antenna diodes, then sit near the pins.

Decap out beside failing antenna pins
   Before each round of ``repair_antennas`` the decap within 25 um of every pin that the antenna report
   names is taken out (``flow/decap_room.tcl``), in the detailed route and in every ECO round.

Decap
-----

``insert_decap`` placed 30,127 cells (1.000 nF) as in R12; 450 of them lay in the SRAM pin bands and were
taken out, leaving 29,677 locked before the router. Every ECO round then legalized its new cells at the
first try: no round needed the decap clearing of ``flow/decap_room.tcl`` (R12 took out 638 cells that way).
The antenna rounds took out decap beside failing pins as below.

.. list-table::
   :header-rows: 1

   * - stage
     - antenna rounds: nets failing before each round
     - decap taken out beside failing pins
     - diodes
   * - detailed route (``7_route``)
     - 7, 1, then 0
     - 615, then 0
     - 8, then 1
   * - ECO round ``func`` slow (``7_eco_slow``)
     - 1, then 0
     - 71
     - 1
   * - ECO round ``func`` fast (``7_eco_fast``)
     - 3, then 0
     - 356
     - 3
   * - ECO round ``shift`` slow (``7_eco_shift_slow``)
     - 0
     - 0
     - 0
   * - extracted round ``func`` slow (``9_eco_slow``)
     - 10, then 0
     - 294
     - 16
   * - extracted round ``func`` fast (``9_eco_fast``)
     - 1, then 0
     - 1
     - 1
   * - extracted round ``shift`` fast (``9_eco``)
     - 0
     - 0
     - 0

Every row is read from the second build's logs; the first build's logs gave the same rows up to
``9_eco_fast`` (its ``9_eco`` log was lost with its machine). The final database of the second build holds
28,340 decap cells (24,761 ``sg13g2_decap_8`` and 3,579 ``sg13g2_decap_4``, 340,459 um2), which is 0.943 nF:
the 30,127 inserted, less 450 in the SRAM pin bands and 1,337 beside failing antenna pins.

The switched capacitance of one core cycle at the virus power is P / (V^2 f). The first build's virus power
is 77.697 mW in all; without the pads (26.45 mW in R12's breakdown, which the base-layer change does not
touch) the core draws about 51.2 mW, which at 1.2 V and 120 MHz is 0.30 nF switched a cycle. The 1.000 nF
that ``insert_decap`` placed is about 3.4 times that, less what the SRAM bands and the antenna rounds took
out (1,787 cells of 30,127), so 0.943 nF, 3.2 times the switched capacitance, stays in the final database.
The choice of 1 nF is given in ``doc/floorplan.rst`` (Decoupling capacitance).

Timing through the run
----------------------

Setup at the slow corner in ``func``, as each stage's own report gives it:

.. list-table::
   :header-rows: 1

   * - point
     - R12
     - R13
   * - entering the ECO rounds (``7_route``, estimated)
     - -0.362 ns
     - -0.362 ns
   * - entering the extracted rounds (``8_straps``, extracted)
     - -0.559 ns
     - -0.464 ns
   * - after the setup repair of the extracted round (estimated)
     - -0.103 ns
     - -0.126 ns
   * - final database (sign-off)
     - 0.003 ns
     - 0.059 ns (first build)

Results
-------

On the first build's final database the sign-off command ran ``slack``, ``power``, ``placement``,
``routing``, ``constrained`` and ``exceptions`` with ``--record`` (``runs/signoff.csv``): 6 of 6 passed.

On the second build, ``make signoff JOBS=6`` ran every check of the sign-off command with the own checks
beside it (``build/signoff/vdec_chip/report.json``, ``build/own_checks.log``):

- ``SIGNOFF PASS vdec_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``; the longest
  check was ``drc`` (5,892 s), and the ``record`` check found all 17 figures within its bounds of the first
  build's ``runs/signoff.csv``;
- own checks: 11 passed, 0 failed (scan and BIST on the final netlist with their bad cases, the
  four-state simulation, size, clock, power and spare reach, each with its bad case);
- ``signoff run --release`` (``-j 6``, ``--out build/signoff/release``): ``SIGNOFF PASS vdec_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with
  ``drc`` in 3,478 s and the ``record`` check's 17 of 17 figures within their bounds; the run took 58 minutes.

A first try ran ``--release`` and ``--record`` together; the command stopped it at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, and
``--release`` was run again alone.

.. list-table::
   :header-rows: 1

   * - item
     - R11 (release 1.1)
     - R12
     - R13, second build (release 1.2)
   * - setup, slow: ``func`` and ``bist``, ``shift``
     - 0.234, 0.709 ns
     - 0.003, 0.866 ns
     - 0.059 ns (``u_chd1``'s SRAM output into ``dout[30]``), 0.867 ns (``spi_cs_n`` to ``spi_miso``)
   * - setup, typical and fast (``func``)
     - 2.106, 2.803 ns
     -
     - 2.177, 2.850 ns
   * - hold, fast (every mode), typical, slow
     - 0.050, 0.107, 0.218 ns
     - 0.051 ns at the fast corner
     - 0.051 (``u_cld1``'s ``A_BIST_DIN[63]``), 0.138, 0.256 ns
   * - ``electrical``
     - 28 of 28
     - 16 of 28
     - 28 of 28
   * - ``antenna``
     - pass
     - 2 nets fail
     - pass
   * - ``drc``, ``lvs``
     - pass, pass (26 of 26)
     - pass on its GDS (run D1), not run
     - pass (0 violations; 817 ``Pad.fR`` markers inside the pads' black boxes noted and not counted), pass
       (26 of 26)
   * - ``rtl``: compare points on random cycles, not proof
     - 381 of 15,685
     -
     - 377 of 15,685
   * - placed cells (command)
     - 50,709
     - 52,270
     - 52,235 (50,751 logic, 1,387 spares and ties, diodes)
   * - utilization, own: logic, with spares, with spares and decap
     - 55.8%
     - 55.9%, 56.7%, 69.8%
     - 55.9%, 56.7%, 69.3% (command 56.7%)
   * - decap
     - none
     - 29,489 cells, 0.980 nF
     - 28,340 cells, 0.943 nF, 340,459 um2
   * - virus power (command)
     - 77.55 mW (clock 16.02, pads 26.45, SRAMs 1.76, leakage 0.012)
     - 77.73 mW
     - 77.70 mW (clock 16.07, pads 26.45, SRAMs 1.76, leakage 0.033)
   * - static drop at the virus power, VDD and VSS
     - 2.57 and 2.75 mV
     - 2.76 and 2.64 mV
     - 2.76 and 2.64 mV (3.45 and 3.30 mV at 1.25 times, limit 24 mV)
   * - core-clock skew and insertion, slow (own)
     - 0.521 ns, 2.452 to 2.973 ns
     - 0.534 ns, 2.482 to 3.015 ns
     - 0.523 ns, 2.483 to 3.006 ns
   * - core-clock skew and insertion, fast (own)
     - 0.233 ns, 1.022 to 1.255 ns
     - 0.233 ns, 1.035 to 1.268 ns
     - 0.233 ns, 1.035 to 1.267 ns
   * - standard-cell power, virus and workload (own, gate-level)
     - 49.34 and 46.20 mW
     - 49.53 and 46.35 mW
     - 49.50 and 46.33 mW (ratio 0.936)
   * - scan and BIST on the final netlist (own)
     - 17 of 17, 48 of 48
     - 17 of 17, 48 of 48
     - 17 of 17 (146 spare flops on no chain), 48 of 48
   * - spare groups (``make spare-groups``, ``runs/r13_spare_groups.csv``)
     - none
     - 73 groups, 1,022 spares, 365 ties
     - the same; every one of 4,653 registers within 117.7 um of a group's box (146.4 um of its centre)
   * - cell area, wire length, endpoints, exceptions (command)
     - 748,852 um2
     -
     - 770,884 um2, 2.288 m, 48,967 timed, 9 exceptions (10,206 endpoints)

The drop map on R11's scale and window is ``runs/r13_ir_after.png``, beside ``runs/r11_ir_after.png``
(before the spares and decap). The worst VDD drop rose by 0.19 mV and the worst VSS drop fell by 0.11 mV;
a static analysis sees the decap only through its leakage. The layout picture is ``runs/r13_layout.png``,
with the spare groups marked.

The setup margin at the slow corner is 0.059 ns against R11's 0.234 ns. R13 entered the extracted rounds
0.115 ns worse than R11 (-0.464 against -0.349 ns); the cause was not traced.

Not run or not checked
----------------------

- The first build's full sign-off, ``--release`` and ECO trial did not finish (its machine was replaced);
  every result above but the recorded six checks is the second build's.
- The drop is static; the decap's effect on dynamic drop was not analysed, since no check here measures it.
