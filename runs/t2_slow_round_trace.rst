T2: where the slow round's extra 0.09 ns went
=============================================

Run T1 (``runs/r13_setup_trace.rst``) found that the extracted slow round (``9_eco_slow``) cost the worst
``u_chd1`` read 0.201 ns in T1's rebuild of release 1.1 (0.490 to 0.289 ns) and 0.291 ns in release 1.2
(run R13, 0.422 to 0.131 ns). It did not trace the difference of 0.090 ns. This run traces it, term by term,
on the two builds' databases before and after that round.

What was run and read
---------------------

- Inputs, read only: ``8_straps.odb`` and ``9_eco_slow.odb`` of R13's build folder and of T1's rebuild of
  release 1.1 (called R11 below). The logs ``9_eco_slow.log`` of both were also read.
- The parasitics that the slow round reads. ``flow/flow.mk`` runs ``flow/extract.tcl``, which writes the
  unscaled extraction of ``8_straps`` to ``9_eco_slow_input.spef``. ``flow/eco_extracted.tcl`` then calls
  ``read_corner_spef``, which writes ``9_eco_slow_input_slow.spef`` with ``*C_UNIT 1.12 PF``, and times and
  repairs on that scaled copy. The two files differ only in that line. T1's table, and the main table
  below, use the unscaled files: ``9_eco_slow_input.spef`` for ``8_straps`` and ``9_eco_fast_input.spef``
  (the extraction of ``9_eco_slow.odb``) for ``9_eco_slow``. As a check, every figure was also taken on the
  scaled parasitics. For ``9_eco_slow`` the scaled copy was written to a scratch folder, not into the build
  folder.
- A scratch OpenROAD query (not committed) loads each database in the same way as
  ``scripts/sram_reads.tcl``: the slow corner, ``constraints/vdec_chip_func.sdc`` and propagated clocks. It
  reports the five worst ``u_chd1`` reads and ``report_checks -format full_clock_expanded`` into
  ``u_core.u_chd1.dout[30]``, ``dout[31]`` and ``dout[15]``. It also gives the pins, locations and wire and
  pin capacitance of every net on those paths. It ran with ``-threads 2`` and at most two sessions at a time.
- The routed lengths of these nets and of the clock nets in front of ``A_CLK`` were read with OpenROAD's
  Python ``odb``. The coupling capacitance of the clock net ``clknet_1_0_2_core_clk_core`` was read from the
  two SPEF files with a short script.
- A replay of the start of the slow round on both ``8_straps.odb`` databases, on the scaled parasitics. It
  ran ``remove_fill_cells``, the two ``global_route`` calls, ``detailed_placement``, the clock fanout split
  and the first ``repair_design -slew_margin 20 -cap_margin 20``. It then locked the unchanged cells and
  ran ``detailed_placement``, as ``legalize_new_cells`` does. The replay shows where the resizer put the
  ``sg13g2_buf_1`` wire buffers before legalization. It wrote no database. Its buffer count matches each
  round's log (R11 8 buffers in 18 nets, R13 13 in 20), and its buffers have the same names and the same
  legalized places as in ``9_eco_slow.odb``.

The slacks match T1's: 0.4900 and 0.2893 ns in R11, and 0.4220 and 0.1310 ns in R13.

The endpoints
-------------

Before the round, the worst ``u_chd1`` read in both builds goes into ``dout[15]``, not into the endpoint
that is worst afterwards. T1's figures therefore compare two different endpoints in each build.

.. list-table:: ``u_chd1`` read slack at the slow corner (ns), unscaled extraction
   :header-rows: 1

   * - endpoint
     - R11 ``8_straps``
     - R11 ``9_eco_slow``
     - R11 loss
     - R13 ``8_straps``
     - R13 ``9_eco_slow``
     - R13 loss
   * - ``dout[15]`` (buffered in both)
     - **0.4900** (worst)
     - 0.2903
     - 0.1997
     - **0.4220** (worst)
     - 0.1957
     - 0.2263
   * - ``dout[31]`` (buffered in R11)
     - 0.5218
     - **0.2893** (worst)
     - 0.2325
     - 0.4856
     - 0.4843
     - 0.0013
   * - ``dout[30]`` (buffered in R13)
     - 0.5363
     - 0.5666
     - -0.0303
     - 0.4421
     - **0.1310** (worst)
     - 0.3111

The round puts a ``buf_1`` on a read net whose pin load, on the scaled parasitics, exceeds 80% of the
SRAM's 64 fF limit (51.2 fF). In R13 that is ``A_DOUT[30]``, at 52.5 fF scaled (47.1 fF unscaled). R11's
``A_DOUT[30]`` carries 41.9 fF unscaled and gets no buffer. In R11 ``A_DOUT[31]`` gets one at 46.8 fF
unscaled, while R13's carries 33.9 fF and gets none.

Path terms before and after the round
-------------------------------------

Each build's worst path after the round, unscaled extraction, in ns. A loss is the slack that the term
costs: a later arrival or a larger setup time is a loss, and a later capture clock is a gain.

.. list-table::
   :header-rows: 1

   * - term
     - R11 ``dout[31]`` before
     - after
     - loss
     - R13 ``dout[30]`` before
     - after
     - loss
     - R13 minus R11
   * - launch clock at ``A_CLK``
     - 2.7873
     - 2.7859
     - -0.0014
     - 2.8946
     - 2.9051
     - +0.0105
     - **+0.0119**
   * - SRAM ``A_CLK`` to ``A_DOUT``
     - 6.8608 (46.8 fF)
     - 6.7863 (11.1 fF)
     - -0.0745
     - 6.8660 (47.1 fF)
     - 6.8040 (17.6 fF)
     - -0.0620
     - **+0.0125**
   * - wires (pin to buffer, buffer to ``D``)
     - 0.0085
     - 0.0008 + 0.0073
     - -0.0004
     - 0.0055
     - 0.0013 + 0.0070
     - +0.0028
     - **+0.0032**
   * - ``sg13g2_buf_1`` (output load)
     - none
     - 0.2686 (37.2 fF)
     - +0.2686
     - none
     - 0.3059 (45.0 fF)
     - +0.3059
     - **+0.0373**
   * - slew at ``D``
     - 0.131
     - 0.244
     -
     - 0.132
     - 0.291
     -
     -
   * - setup time of ``sg13g2_sdfrbpq_1``
     - 0.3428
     - 0.3816
     - +0.0388
     - 0.3444
     - 0.3989
     - +0.0545
     - **+0.0157**
   * - capture clock at ``CLK``
     - 10.6639
     - 10.6624
     - +0.0015
     - 10.6941
     - 10.6947
     - -0.0006
     - **-0.0021**
   * - clock reconvergence pessimism
     - 0.1073
     - 0.1073
     - 0
     - 0.1084
     - 0.1084
     - 0
     - 0
   * - slack
     - 0.5218
     - 0.2893
     - 0.2325
     - 0.4421
     - 0.1310
     - 0.3111
     - **+0.0786**

Clock uncertainty is 0.250 ns throughout. The terms sum to each slack within 0.0001 ns. The reports list
the same cells on the launch and capture clock paths before and after the round, in both builds.

Where the buffers sit
---------------------

.. list-table:: ``u_chd1`` wire buffers on the worst net (um)
   :header-rows: 1

   * -
     - R11 ``wire7770`` on ``A_DOUT[31]``
     - R13 ``wire7750`` on ``A_DOUT[30]``
   * - ``A_DOUT`` pin, register ``D`` pin
     - (1543.8, 1094.6), (1745.7, 1120.5)
     - (1532.6, 1094.6), (1723.1, 1124.8)
   * - where ``repair_design`` put the buffer (replay)
     - (1561.3, 1098.6)
     - (1543.5, 1098.1)
   * - where legalization put it
     - (1555.2, 1143.5), moved 51.0 um
     - (1537.9, 1162.3), moved 69.8 um
   * - buffer input: routed length, wire and pins
     - 60.1 um, 8.9 + 2.2 = 11.1 fF
     - 91.6 um, 15.5 + 2.2 = 17.6 fF
   * - buffer output: routed length, wire and pins
     - 216.5 um, 34.6 + 2.6 = 37.2 fF
     - 225.1 um, 42.4 + 2.6 = 45.0 fF
   * - routed pin to register, before the round and after
     - 231.3 um, then 276.6 um
     - 220.6 um, then 316.7 um

The resizer put both buffers 4 um above the pin edge. That is in the halo under the first row, which starts
at y 1115.1 um. The legalizer then moved each buffer to the nearest free site above. At ``8_straps``, the
twelve rows from y 1115.1 to 1156.7 um between x 1520 and 1600 um hold 101.0 um of fill, which is free to
the round, in R11 but only 32.6 um in R13. In R13 the same rows hold 74.9 um of spare group ``g35``'s cells
and 3 to 20 um more logic per row from y 1141.6 to 1152.9 um. R13's rows from y 1156.7 to 1171.8 um also
hold decap. So legalization moved R13's buffer 18.8 um further. Its centre is 73.0 um from the pin
(Manhattan), against 60.3 um in R11. The route from the buffer down to the register, which lies to the
east, is 8.6 um longer.

The launch clock
----------------

No cell on the path to ``A_CLK`` changed. The reports list the same cells before and after. The three
clock nets from ``clkbuf_1_0_1_core_clk_core`` to the leaf kept their pins and routed length.
In R13 the clock net ``clknet_1_0_2_core_clk_core`` (``sg13g2_buf_16`` at (1182.2, 873.2) driving
``clkbuf_leaf_1_core_clk_core`` and two other leaves, 1,592.6 um routed) rose from 314.9 to 336.4 fF in
the timer. Its coupling rose from 188.8 to 218.1 fF, from two nets that run next to it after the round.
One is ``setup_extracted_net_27755`` (+17.0 fF), a new 596 um net from the round's long-net buffer
``setup_extracted_27756`` (``sg13g2_buf_4`` at (1316.2, 1198.3)) down to ``_64194_/B``. The other is
``_33939_`` (+12.4 fF), which the round routed again (576.1 to 580.3 um). The trunk's delay and slew into
``clkbuf_leaf_1`` grew, and ``A_CLK`` is 0.0105 ns later. In R11 ``A_CLK`` moved by -0.0014 ns.

Lines from the reports
----------------------

R13, ``9_eco_slow.odb`` with ``9_eco_fast_input.spef``::

                       0.0677    0.0015    2.9051 ^ u_core.u_chd1.u_mem/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1    0.0176    0.0846    6.8040    9.7091 ^ u_core.u_chd1.u_mem/A_DOUT[30] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                       0.0634    0.0013    9.7104 ^ wire7750/A (sg13g2_buf_1)
        1    0.0450    0.2906    0.3059   10.0162 ^ wire7750/X (sg13g2_buf_1)
                       0.2909    0.0070   10.0232 ^ u_core.u_chd1.dout[30]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                       0.0833    0.0021   10.6947 ^ u_core.u_chd1.dout[30]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3989   10.1542   library setup time
                                           0.1310   slack (MET)

R11, ``9_eco_slow.odb`` with ``9_eco_fast_input.spef``::

                       0.0619    0.0010    2.7859 ^ u_core.u_chd1.u_mem/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1    0.0111    0.0811    6.7863    9.5722 ^ u_core.u_chd1.u_mem/A_DOUT[31] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                       0.0608    0.0008    9.5730 ^ wire7770/A (sg13g2_buf_1)
        1    0.0372    0.2434    0.2686    9.8416 ^ wire7770/X (sg13g2_buf_1)
                       0.2437    0.0073    9.8489 ^ u_core.u_chd1.dout[31]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                       0.0894    0.0019   10.6624 ^ u_core.u_chd1.dout[31]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3816   10.1381   library setup time
                                           0.2893   slack (MET)

Replay of the round's first ``repair_design`` and legalization::

   R after_repair_design wire7770 sg13g2_buf_1 from u_core.u_chd1.u_mem/A_DOUT[31] at (1561.3, 1098.6)   (R11)
   R after_legalization wire7770 sg13g2_buf_1 from u_core.u_chd1.u_mem/A_DOUT[31] at (1555.2, 1143.5)    (R11)
   R after_repair_design wire7750 sg13g2_buf_1 from u_core.u_chd1.u_mem/A_DOUT[30] at (1543.5, 1098.1)   (R13)
   R after_legalization wire7750 sg13g2_buf_1 from u_core.u_chd1.u_mem/A_DOUT[30] at (1537.9, 1162.3)    (R13)

Finding
-------

The extra 0.0903 ns (0.2910 against 0.2007 ns) has three parts.

1. The legalizer put R13's wire buffer further from the pin: 0.0687 ns. Both builds' resizers put the
   ``buf_1`` beside the pin edge. The rows above ``u_chd1``'s pins hold less free space in R13, so the
   legalizer moved its buffer 69.8 um, against 51.0 um in R11. The buffer ends 73.0 um from the pin,
   against 60.3 um. Its nets are longer, and the effects follow from that.

   - The ``buf_1`` drives 45.0 fF against 37.2 fF. It is 0.0373 ns slower.
   - Its output slew at ``D`` is 0.291 ns against 0.244 ns. That raises the register's setup time by 0.0157
     ns more.
   - The SRAM pin keeps 17.6 fF against 11.1 fF. Its clock-to-output falls by 0.0125 ns less.
   - The wires take 0.0032 ns more.

2. The SRAM's clock arrives later after the round, in R13 only: 0.0119 ns. ``A_CLK`` is 0.0105 ns later in
   R13 and 0.0014 ns earlier in R11. No cell on the clock path changed. The delay comes from the
   coupling of two nets that the round routed next to the clock trunk ``clknet_1_0_2_core_clk_core``. One
   is new, from the round's long-net buffer. It also moves R13's ``dout[15]`` by the same amount.

3. Bookkeeping of the endpoints: 0.0117 ns. T1's losses run from the worst read before the round,
   ``dout[15]`` in both builds, to the worst after it. That is ``dout[30]`` in R13, which started 0.0201
   ns above ``dout[15]``, and ``dout[31]`` in R11, which started 0.0318 ns above it.

The capture clock offsets 0.0021 ns of this (R13's register clock 0.0006 ns later, R11's 0.0015 ns
earlier). The setup pessimism credit is unchanged. 0.0687 + 0.0119 + 0.0117 - 0.0021 = 0.0902 ns, and
with rounding this equals the 0.0903 ns between T1's slacks.

On the same endpoint in both builds, ``dout[15]``, which got a ``buf_1`` in each build, R13 loses 0.0265 ns
more. That is the later ``A_CLK`` (0.0119 ns) and a smaller clock-to-output gain (0.0146 ns): R13's pin
load was lighter before the round, 51.6 against 57.1 fF, and heavier after it, 14.0 against 12.2 fF, with
``wire7751`` 84 um from the pin against 69 um. The buffer's delay and the setup time are within 0.003 ns
of R11's.

On the scaled extraction, which the round itself reads, the split holds. The extra loss is 0.0952 ns
(0.3088 against 0.2136). The parts are: the buffer placement 0.0774 ns (buffer 0.0423, setup 0.0178,
SRAM 0.0138, wires 0.0035), ``A_CLK`` 0.0067 ns, endpoints 0.0132 ns, and capture clock -0.0023 ns. On
those parasitics R13's ``dout[30]`` has 0.0608 ns after the round. The worst ``u_chd1`` reads before the
round are 0.4518 ns in R11 and 0.3696 ns in R13.

Not run or not checked
----------------------

- The replay stopped after the first ``repair_design`` and a legalization of its cells. It did not run
  ``buffer_long_nets``, ``repair_timing``, the second ``repair_design`` or routing. The buffers' final places
  in the two databases equal the replay's.
- The gaps open to a ``buf_1`` in the rows above ``u_chd1``'s pins were summed as fill width per row, not
  checked gap by gap. Why the legalizer chose those rows was not traced further. It was not traced which
  step put the extra logic cells into R13's rows at y 1141.6 to 1152.9 um.
- Why ``_33939_`` was routed again in R13's round was not traced. The long-net buffer that makes
  ``setup_extracted_net_27755`` was not matched to its line in the round's log.
- Only the functional mode at the slow corner was timed. Hold, the fast corner and the later rounds
  (``9_eco_fast``, ``9_eco``, final) were not checked.
- No buffer was moved or resized in a what-if. No fix was tried.
- The scratch scripts are not committed. The databases, flow and figures of both builds
  are unchanged.
