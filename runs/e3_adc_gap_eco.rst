E3: STATUS.adc_gap as a metal-only ECO on release 1.2
======================================================

Release 1.3 adds the sticky flag ``STATUS.adc_gap`` (*Hastingsite-VDEC interface*, ADC sample gaps) to
release 1.2's layout with spare cells and wires only. The RTL change is in ``rtl/adc_fifo.sv`` (the gap
monitor, registers ``gap_armed`` and ``gap_empty``) and ``rtl/reg_file.sv`` (the sticky ``adc_gap``, its
clear from ``CTRL`` bit 3 and bit 6 of the ``STATUS`` read). The change file is ``eco/adc_gap.tcl``, run by
``make eco-final`` on release 1.2's database, which ``make base`` builds from commit ``94c2df9``.

These runs were made in a build folder whose base was a copy of run R13's final database. Its digests
(``runs/r13_final.sha256``) equal R13's, and ``make base-digest`` checks them before every ECO run.

Cones and their mapping
-----------------------

Synthesis of the new RTL (``make synth``, the flow's Yosys script) gives the four changed registers these
next states, in the RTL's terms:

- ``gap_armed`` = ``~(rd_reset | rd_clear) & (gap_armed | rd_valid)``
- ``gap_empty`` = ``~(rd_reset | rd_clear) & gap_armed & ~rd_valid``
- ``adc_gap`` = ``(gap_empty & ~rd_valid) | (adc_gap & ~gap_clear)``, with ``gap_clear`` =
  ``reg_wr_en & (reg_wr_addr == REG_CTRL) & reg_wr_data[3]``
- ``spi_rd_data[6]`` gains ``rd_pending & (rd_addr_q == REG_STATUS) & adc_gap``

Release 1.2's netlist already holds both address decodes. ``_21197_`` is ``~(reg_wr_en & reg_wr_addr ==
REG_CTRL)``, shared by ``bist_start`` and the ``CTRL`` bits, and ``_23206_`` is ``rd_addr_q == REG_STATUS``,
which gates bits 0 to 2 of the ``STATUS`` read. The monitor's inputs ``rd_valid``, ``adc_reset`` and
``dp_clear`` sit beside the FIFO in the south-west of the core, and the register file 1.2 mm to the east.
So the monitor went into group ``g04``, 123 um from ``rd_valid``'s register, the flag and its read into
group ``g46``, 95 um from ``spi_rd_data[6]``'s register, and the event crosses between them active low
through the ``sg13g2_buf_4`` of ``g04`` and a repeater in ``g25``. All of a group's ties are low, so an
input left open reads 0. This lets an ``xnor2`` serve as an inverter, an ``o21ai`` as a nand and a ``mux2``
as an and. The ``dp_clear`` register resets to 1, so synthesis keeps it inverted in a reset-to-0 flop, and
its net ``_00000_`` carries ``~rd_clear``.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - implements
   * - ``spare_g04_flop_0``
     - ``sg13g2_sdfrbpq_1``
     - ``gap_armed``
   * - ``spare_g04_flop_1``
     - ``sg13g2_sdfrbpq_1``
     - ``gap_empty``
   * - ``spare_g04_mux2_0``
     - ``sg13g2_mux2_1``
     - ``~(rd_reset | rd_clear)``, as ``rd_reset ? 0 : ~rd_clear``
   * - ``spare_g04_o21ai_0``
     - ``sg13g2_o21ai_1``
     - ``~((gap_armed | rd_valid) & ~(rd_reset | rd_clear))``
   * - ``spare_g04_inv_0``
     - ``sg13g2_inv_2``
     - ``gap_armed``'s next state
   * - ``spare_g04_nand2_0``
     - ``sg13g2_nand2_1``
     - ``~(~(rd_reset | rd_clear) & gap_armed)``
   * - ``spare_g04_nor2_1``
     - ``sg13g2_nor2_1``
     - ``gap_empty``'s next state
   * - ``spare_g04_inv_1``
     - ``sg13g2_inv_2``
     - ``~rd_valid``
   * - ``spare_g04_nand2_1``
     - ``sg13g2_nand2_1``
     - ``~gap_event`` = ``~(gap_empty & ~rd_valid)``
   * - ``spare_g04_buf_0``
     - ``sg13g2_buf_4``
     - ``~gap_event`` toward the register file
   * - ``spare_g25_buf_0``
     - ``sg13g2_buf_4``
     - ``~gap_event``, repeater
   * - ``spare_g46_flop_0``
     - ``sg13g2_sdfrbpq_1``
     - ``adc_gap``
   * - ``spare_g46_xnor2_0``
     - ``sg13g2_xnor2_1``
     - ``reg_wr_en & reg_wr_addr == REG_CTRL``
   * - ``spare_g46_nand2_0``
     - ``sg13g2_nand2_1``
     - ``~gap_clear``
   * - ``spare_g46_nand2_1``
     - ``sg13g2_nand2_1``
     - ``~(adc_gap & ~gap_clear)``
   * - ``spare_g46_o21ai_0``
     - ``sg13g2_o21ai_1``
     - ``adc_gap``'s next state, ``gap_event | (adc_gap & ~gap_clear)``
   * - ``spare_g46_mux2_0``
     - ``sg13g2_mux2_1``
     - ``(rd_addr_q == REG_STATUS) & adc_gap``
   * - ``spare_g46_a21oi_0``
     - ``sg13g2_a21oi_1``
     - ``~(rd_pending & read_value[6] | spi_rd_data[6]``'s old next state)
   * - ``spare_g46_inv_0``
     - ``sg13g2_inv_2``
     - ``spi_rd_data[6]``'s next state

The three flops take the nearest core-clock leaf with room under Liberty's fanout limit of 8
(``clknet_leaf_512_core_clk_core_regs`` from 5 to 7 loads for both monitor flops,
``clknet_leaf_449_core_clk_core_regs`` from 3 to 4 for ``adc_gap``) and the core reset of the register
beside them (``net2426`` and ``net2786``). Their scan enable and scan input stay at their low ties, so they
are on no chain. Every other source is tapped where its buffer tree passes nearest with room: ``adc_reset``
from ``net4057`` (114 um), ``dp_clear`` from ``net4826`` (585 um, the nearer nets of its tree are full),
``rd_pending`` and ``reg_wr_data[3]`` at their registers. Nothing else was needed, so no cell or distance
is missing.

Runs
----

E3a stopped in the stage. ``reg_wr_data[3]`` was first tapped from its fanout net ``net4028`` (156 um from
``g46``). That net lost its wires, as every touched net does, and its new route broke the antenna rule at
an existing load:

::

    Net: net4028
      Pin:   _51415_/B (sg13g2_nand2_1)
        Layer: Metal4
          Cumulative area ratio:  219.12
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

A diode would change the base layers, so the stage stops on such a fault. The fix takes ``reg_wr_data[3]``
at its register, whose net had one load 3 um away, and pins the stage to 4 threads, since the router's
result depends on its thread count.

E3b then routed clean: 19 spares taken, 40 nets routed again, the detailed route at 0 violations after
three iterations (122, 17, 0), and 0 antenna faults on the rerouted nets or elsewhere. The sign-off checks
that need no bench passed, 12 of 12, with ``frozen`` at 0 cells added, removed, resized or moved. The first
start of run R14 then failed the command's ``equiv`` check:

::

    FAIL  equiv        5 of 6 items passed, 1332 s
            fail registers: 2 of 4656 registers' next states differ from the synthesised netlist:
            u_core.u_adc_fifo.gap_armed, u_core.u_adc_fifo.gap_empty

The ``dp_clear`` register resets to 1, and the kit has no flop with a set, so synthesis keeps the inverted
value in a reset-to-0 flop. Its net ``_00000_`` carries ``~rd_clear``, and E3b's ``nor2`` used it as
``rd_clear``. E3c takes the run term from a ``mux2`` instead, ``rd_reset ? 0 : _00000_``, with its second
data input at the low tie. An exhaustive check of the mapped gates against the RTL's next states, over the
eleven inputs with the tapped nets' polarities, gave no mismatch, and ``equiv`` then passed in R14.

E3c (inside run R14, from commit ``a889c26``) routed clean as well: 129, 10, 14 and 0 violations, 0 antenna
faults. The nets routed again carry 6,093.8 um of wire against 2,531.0 um before, 3,562.8 um more
(``scripts/eco_wires.py``). The event takes 929 um from ``g04`` to ``g25`` and 564 um on to ``g46``, and
the tap of ``dp_clear`` adds 563 um. E3b's stage, run in two build folders from the same inputs, wrote
byte-identical databases, so the stage repeats exactly at its pinned thread count.

Sign-off, run R14
-----------------

Run R14 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit ``a889c26``, whose build
folder held the base (a copy of R13's database, equal to R13 and to run B1 in every recorded digest). It
built the new RTL's netlist, E3c and its GDS, and ran the command beside the project's own checks:
``SIGNOFF PASS vdec_chip: 30 passed; not applicable: rebuilt, levels, faults, record``, and own checks
11 of 11. ``record`` wrote ``runs/signoff.csv``. ``signoff run --release`` was started beside it and stopped
when it could not end within that session.

Run R14r is ``signoff run signoff/vdec_chip_eco.toml -D build=build/eco_metal --release -j 6`` on R14's
database, in a clone of commit ``9c7f24a`` (the build inputs of ``a889c26``; the commits between change only
documents, records and the CI script). It gave ``SIGNOFF PASS vdec_chip: 31 passed; not applicable:
rebuilt, levels, faults`` in 49 minutes. ``frozen`` passed against the base again, ``record`` passed 17 of 17
items against R14's ``runs/signoff.csv``, and ``goals`` 2 of 2. Its ``drc`` passed with 0 violations but,
as the command says for a release of over 10,000 cells, without the kit's extra rules; R14's ``drc`` ran
them and passed. Its figures equal R14's (setup 0.058575 ns, hold 0.051341 ns, power 77.715 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (R13)
     - release 1.3 (R14)
   * - ``frozen``: cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0 (keep ``base_layers``, ``pins``, ``outline``)
   * - ``frozen``: nets rerouted
     - 
     - 47 (the 40 touched and 7 that the router moved)
   * - worst setup, slow corner, ``func`` and ``bist`` (ns)
     - 0.059 (``u_chd1``'s SRAM to ``dout[30]``)
     - 0.059 (the same path)
   * - worst setup, slow corner, ``shift`` (ns)
     - 0.867
     - 0.867
   * - worst setup, typical and fast, ``func`` (ns)
     - 2.177 and 2.850
     - 2.177 and 2.850
   * - worst hold, slow, typical and fast (ns)
     - 0.256, 0.138, 0.051
     - 0.256, 0.139, 0.051
   * - core-clock skew, slow and fast (ns)
     - 0.523 and 0.233
     - 0.522 and 0.232
   * - core-clock insertion, slow and fast (ns)
     - 2.483 to 3.006, 1.035 to 1.267
     - 2.483 to 3.005, 1.035 to 1.267
   * - core-clock sinks
     - 4,483
     - 4,486
   * - slew, capacitance and fanout
     - 28 of 28
     - 28 of 28
   * - ``rtl``: compare points resting on random cycles
     - 377 of 15,685
     - 378 of 15,694
   * - ``equiv``, ``gatesim``
     - pass
     - pass (6 of 6; 24 of 24, the new cases included)
   * - power at the virus (mW)
     - 77.70
     - 77.71
   * - static drop, VDD and VSS (mV)
     - 2.76 and 2.64
     - 2.76 and 2.64
   * - own measurement, virus and workload (mW)
     - 49.50 and 46.33
     - 49.52 and 46.35
   * - DRC, LVS
     - 0 violations, 26 of 26
     - 0 violations (in 5,628 s), 26 of 26
   * - mutants, coverage
     - 27 of 30, 14 of 20; 98.31% and 98.06%
     - 27 of 30, 14 of 20; 98.32% and 98.07%

The chip's worst paths are those of release 1.2 and moved by less than 0.001 ns. The paths through the
spares in use have margin everywhere (``make eco-paths`` on E3c, R14's database; worst over the spares in
use, ns):

.. list-table::
   :header-rows: 1

   * - corner
     - setup ``func``/``bist``
     - setup ``shift``
     - hold, every mode
   * - slow
     - 2.780 (into ``spi_rd_data[6]``)
     - 34.447
     - 0.712 (``gap_armed`` to itself)
   * - typical
     - 4.957
     - 36.624
     - 0.421
   * - fast
     - 6.187
     - 37.854
     - 0.252

Not run or not checked: nothing of the command is left; ``signoff run --release`` passed on R14's database in run R14r.

The layout picture ``runs/e3_layout.png`` draws the spares in use in red, with a line from each new or
changed net's driver to each spare load.

Faults left to scan
-------------------

The 19 spares have 66 signal pins, so 132 stuck-at faults. Scan captures only what reaches a scan flop
without a value from the three new flops, which scan can neither load nor observe. That leaves 8 faults
that scan can test: both faults on the old next state's input of ``spare_g46_a21oi_0``, on its output, and
on the input and output of ``spare_g46_inv_0``, each seen with ``rd_pending`` low at ``spi_rd_data[6]``.
The other 124 are not tested by scan. The flag's function is covered by the bench on the final netlist
instead (``gatesim``).

Run M6 counted the same faults again with ``make monitor-faults`` on R14's final netlist. Leaving out the
three flops' clock pins, the 19 spares have 126 faults, and scan detects 11 of them. The hand count above
missed three: ``spare_g46_mux2_0/A0`` and ``spare_g46_mux2_0/X`` stuck at 1, and ``spare_g46_a21oi_0/A2``
stuck at 1, each seen at ``spi_rd_data[6]`` with ``_23206_`` low, ``rd_pending`` high and the old next
state low.
