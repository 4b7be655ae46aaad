R13: the decap fixes of R12, candidate database of release 1.2
==============================================================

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
   From an empty build folder, synthesis to the GDS, with the same flow, as ``make signoff`` runs it from a
   clean checkout (``THREADS`` = 8). Up to the first extracted round it repeats the first build exactly: the
   same decap counts, the same antenna rounds, diodes and decap taken out. That also shows that R12's stages
   before the detailed route come out the same from synthesis. The second build had not reached the GDS
   when this record was written, so nothing below is yet signed off.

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
     - not read before the first build's log was lost
     -
     -

The rows up to ``7_eco_shift_slow`` are the same in both builds; the extracted rounds' rows are the first
build's. The decap left in the final database (count and capacitance) was not read on either build.

The switched capacitance of one core cycle at the virus power is P / (V^2 f). The first build's virus power
is 77.697 mW in all; without the pads (26.45 mW in R12's breakdown, which the base-layer change does not
touch) the core draws about 51.2 mW, which at 1.2 V and 120 MHz is 0.30 nF switched a cycle. The 1.000 nF
that ``insert_decap`` placed is about 3.4 times that, less what the SRAM bands and the antenna rounds took
out (about 1,800 cells of 30,127 in the rounds above). The choice of 1 nF is given in ``doc/floorplan.rst``
(Decoupling capacitance).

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

.. list-table::
   :header-rows: 1

   * - item
     - R12
     - R13, first build
   * - setup, worst over modes and corners
     - 0.003 ns
     - 0.059 ns (slow)
   * - hold, worst over modes and corners
     - 0.051 ns
     - 0.051 ns
   * - virus power (command)
     - 77.73 mW
     - 77.70 mW
   * - cell area
     -
     - 770,880 um2
   * - wire length
     -
     - 2.288 m
   * - timed endpoints, exceptions (excepted endpoints)
     -
     - 48,967, 9 (10,206)
   * - core-clock skew and insertion at the slow corner (flow's final timing report)
     - 0.534 ns, 2.482 to 3.015 ns (own)
     - 0.523 ns, 2.483 to 3.006 ns
   * - spare groups (``make spare-groups``, ``runs/r13_spare_groups.csv``)
     - 73 groups, 1,022 spares, 365 ties
     - the same; every one of 4,653 registers within 117.7 um of a group's box (146.4 um of its centre)

Not run or not checked
----------------------

- On neither build: the full sign-off (``drc``, ``lvs``, ``antenna``, ``electrical``, ``ir``, ``clocks`` and
  the rest), ``signoff run --release``, the own checks, the hand-off views and the metal-only ECO trial.
  Those were running on the first build when its machine was replaced, and the second build had not
  reached the GDS.
- The antenna and slew faults of R12 are gone in the flow's own antenna check (0 nets after every round of
  both builds); the sign-off ``antenna`` and ``electrical`` checks have not confirmed it.
