T1: where run R13's setup margin went
=====================================

Release 1.2 (run R13) meets setup at the slow corner with 0.059 ns, against 0.234 ns for release 1.1 (run
R11). R13's record left the cause open. This run traces it on the worst path, ``u_chd1``'s SRAM read into
``u_core.u_chd1.dout[30]``, stage by stage, beside a rebuild of release 1.1.

What was run
------------

- Release 1.1 (commit ``eed588d``) was built again from an empty build folder through the extracted slow
  round (``9_eco_slow``), at ``THREADS`` = 8, as T1. Its extracted timing before that round,
  -0.349 ns at the slow corner, equals R11's record, so T1 repeats R11 up to there. The run was stopped in
  the extracted fast round; no later stage of T1 exists.
- ``make sram-reads`` (``scripts/sram_reads.tcl``, added with this record) reported the six SRAMs' read paths
  on the stages of both builds: the clock arrival at ``A_CLK``, the worst read slack, the cells between each
  ``A_DOUT`` pin and its register, the register's distance from the pin and the pin's load. On stages before
  routing it uses the placement estimate. On the routed stages it reads the flow's own extraction, which
  is unscaled for the slow round's input and output, as in both builds, and scaled for R13's final database,
  as sign-off reads it.
- The delay chain in front of ``u_chd1``'s ``A_CLK`` was measured in both builds, buffer by buffer, with a
  short OpenROAD query. That query is not committed; the figures are below.
- A what-if on R13's final database and its slow extraction swapped the four ``sg13g2_buf_1`` on SRAM read
  nets for ``sg13g2_buf_4`` and then ``sg13g2_buf_8`` in the timer (``replace_cell``), with the wires left as
  extracted.

Findings
--------

The loss has two parts. The larger part is new in R13. A spare-cell group took the sites in front of
``u_chd1``'s clock pin, so the SRAM's clock arrives later. The rest comes from a repair that both builds
make, which costs R13 more.

.. list-table:: ``u_chd1`` read path, slow corner
   :header-rows: 1

   * - stage and parasitics
     - R11 (T1): ``A_CLK`` late arrival, worst read slack
     - R13: ``A_CLK`` late arrival, worst read slack
   * - ``5_cts_tree``, placement estimate
     - 3.070 ns, 0.506 ns
     - 3.111 ns, 0.445 ns
   * - ``5_cts`` (after the hold rounds), placement estimate
     - 3.080 ns, 0.495 ns
     - 3.165 ns, 0.391 ns
   * - ``8_straps``, extraction entering the slow round (unscaled)
     - 2.787 ns, 0.490 ns
     - 2.895 ns, 0.422 ns
   * - ``9_eco_slow``, extraction after the slow round (unscaled)
     - 2.786 ns, 0.289 ns (``dout[31]``)
     - 2.905 ns, 0.131 ns (``dout[30]``)
   * - final, sign-off
     - 0.236 ns (R11's record)
     - 2.994 ns, 0.059 ns (``dout[30]``)

1. The SRAM's clock arrives later because a spare group sits in front of its clock pin.

   - The tree builder clocks each SRAM about 0.85 ns early. ``flow/cts.tcl`` puts a chain of
     ``sg13g2_buf_4`` at the ``A_CLK`` pin to close that gap; ``u_chd1`` gets eight, in both builds.
   - In R11 the eight sit in the first rows above the macro's pin edge, 25 to 33 um from ``A_CLK``.
   - In R13 spare group ``g35`` (x 1,548.5 to 1,594.6 um, y 1,115.1 to 1,137.8 um) holds those rows.
     Spare cells are locked at placement, before the tree. Legalization therefore put the chain's buffers
     34 to 51 um from the pin, alternating between the two sides of the group.
   - The chain's half-perimeter wire from the leaf to ``A_CLK`` is 255 um in R11 against 379 um in R13
     after the tree. After the hold rounds' legalization it is 287 um against 536 um, and 289 um against
     545 um at ``8_straps``.
   - On the extracted layout ``u_chd1``'s ``A_CLK`` is therefore 0.108 ns later in R13 (2.895 against
     2.787 ns). Every read path of that SRAM starts that much later.
   - The other five SRAMs' clock pins arrive within 0.06 ns of R11's at ``8_straps``. ``u_olb0`` is 0.058 ns
     later, and it keeps 0.69 ns of read slack.
   - Placement is otherwise R11's: the read registers' distances from their pins agree to 0.2 um in the
     mean at ``3_place``.

2. The extracted slow round puts ``sg13g2_buf_1`` on long SRAM read nets.

   - In both builds, ``u_chd0`` and ``u_chd1`` have read registers 91 um from their pins in the mean, and
     up to 240 um (``u_chd1``) and 514 um (``u_chd0``) away.
   - Such a net loads its ``A_DOUT`` pin above 80% of the Liberty's 64 fF limit. On the scaled slow
     extraction entering the round, ``u_chd1``'s ``A_DOUT[15]`` carries 63.6 fF in R11 and 57.4 fF in R13.
   - ``flow/eco_extracted.tcl`` repairs capacitance with a 20% margin at the slow corner. So the round's
     ``repair_design`` splits these nets with ``sg13g2_buf_1`` wire buffers. On ``u_chd1`` they sit 60 to 85 um
     from the pin.
   - R11 got two, on ``u_chd1``'s ``A_DOUT[31]`` and ``A_DOUT[15]``. R13 got four: ``wire7750`` and
     ``wire7751`` on ``u_chd1``'s ``A_DOUT[30]`` and ``A_DOUT[15]``, and ``wire7752`` and ``wire7753`` on
     ``u_chd0``'s ``A_DOUT[1]`` and ``A_DOUT[0]``.
   - The round's setup repair only touches failing endpoints, and these paths still passed, so it left the
     buffers at ``buf_1``.
   - The round cost the worst ``u_chd1`` read 0.201 ns in R11 (0.490 to 0.289 ns) and 0.291 ns in R13
     (0.422 to 0.131 ns).
   - The SRAM's later clock (part 1) leaves the slow round less slack to give. The extra 0.09 ns lost in
     R13's round was not traced further.

3. At R13's final database, four of the five worst setup endpoints at the slow corner are SRAM reads
   through these ``buf_1``. The fifth is the output formatter's luma product.

   .. list-table::
      :header-rows: 1

      * - endpoint
        - sign-off slack
        - what-if, ``buf_4``
        - what-if, ``buf_8``
      * - ``u_chd1.dout[30]`` (``wire7750``)
        - 0.059 ns
        - 0.255 ns
        - 0.317 ns
      * - ``u_chd1.dout[15]`` (``wire7751``)
        - 0.132 ns
        - 0.279 ns
        - 0.332 ns
      * - ``u_chd0.dout[1]`` (``wire7752``)
        - 0.145 ns
        - 0.317 ns
        - 0.380 ns
      * - ``u_chd0.dout[0]`` (``wire7753``)
        - 0.244 ns
        - 0.353 ns
        - 0.403 ns
      * - worst ``core_clk`` endpoint
        - 0.059 ns
        - 0.120 ns (``u_output_formatter.s2_luma_product[20]``)
        - 0.120 ns

   The what-if keeps the extracted wires, so the cells' own pin capacitance and any move at legalization
   are not in it. Resizing a buffer changes the base layers, so it belongs to a base-layer job, not a
   metal-only ECO.

What a speed job on this chip can take from this
------------------------------------------------

These points were not tried here.

- Keep spare groups out of the rows in front of each SRAM's ``A_CLK``, or build the SRAM delay chains
  before the spares are locked. That would give back ``u_chd1``'s 0.108 ns.
- Place each SRAM's read registers at its pin edge. The specification expects ``A_DOUT`` to go straight
  into a register, but placement puts them up to 514 um away.
- Keep the slow round from using ``sg13g2_buf_1`` on SRAM read nets, or size those buffers up once the
  round has repaired. The what-if gives the worst read 0.2 ns back.

``make sram-reads`` on release 1.2
----------------------------------

The command's output for the two chroma line delays, on R13's final database with the scaled slow
extraction::

   sram_reads: 6_final.odb, corner slow, 6_final_slow.spef
   sram_reads u_chd0: A_CLK 2.678 ns (late); worst read slack 0.145 ns into u_core.u_chd0.dout[1]$_DFF_PN0_/D
   sram_reads u_chd0: 64 registers, mean 91.2 um and at most 514.1 um (A_DOUT[1]) from their pins
   sram_reads u_chd0: largest pin load 45.6 fF on A_DOUT[5]
   sram_reads u_chd0: 3 read nets with cells before their register
   sram_reads u_chd0:   A_DOUT[3]: wire4812 (sg13g2_buf_4)
   sram_reads u_chd0:   A_DOUT[1]: wire7752 (sg13g2_buf_1), wire4813 (sg13g2_buf_4)
   sram_reads u_chd0:   A_DOUT[0]: wire7753 (sg13g2_buf_1), wire4814 (sg13g2_buf_4)
   sram_reads u_chd1: A_CLK 2.994 ns (late); worst read slack 0.059 ns into u_core.u_chd1.dout[30]$_DFF_PN0_/D
   sram_reads u_chd1: 64 registers, mean 91.1 um and at most 239.6 um (A_DOUT[15]) from their pins
   sram_reads u_chd1: largest pin load 54.9 fF on A_DOUT[29]
   sram_reads u_chd1: 2 read nets with cells before their register
   sram_reads u_chd1:   A_DOUT[30]: wire7750 (sg13g2_buf_1)
   sram_reads u_chd1:   A_DOUT[15]: wire7751 (sg13g2_buf_1)

The 0.059 ns and the 2.994 ns ``A_CLK`` arrival equal the sign-off report's path.

Not run or not checked
----------------------

- T1 stopped after the extracted slow round. R11's final figures are from its record, not from T1.
- The what-if did not legalize, reroute or extract the resized cells, and did not check hold.
- Why R13's slow round cost 0.09 ns more than R11's was not traced.
- No fix was tried. The release's database, flow and figures are unchanged.
