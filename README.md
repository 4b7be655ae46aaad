# Hastingsite-VDEC

Hastingsite-VDEC is a single-channel decoder for analog-HD video on coax, built flat in IHP SG13G2 as the chip `vdec_chip`. It takes 10-bit samples from an external 100 Msps ADC, locks to the line timing, resamples onto the 74.25 MHz grid, equalizes the cable, separates luma from chroma with a three-line adaptive comb, and sends 16-bit YCbCr 4:2:2 with embedded timing codes on a 60 MHz forwarded clock. The core runs at 120 MHz with six single-port SRAMs (four 512x64 line delays, two 512x32 output line buffers) inside a 65-pad ring. Configuration goes through an SPI register port, and memory BIST is started from a register or a pad.

![Final layout of run R13, the database of release 1.2: pads, the six SRAMs, the cells of each unit and the spare-cell groups](runs/r13_layout.png)

The picture is the final database of run R13: the four line-delay SRAMs in the north-west with the comb (blue) in their channel, the two output line buffers at the east edge, and the datapath from the ADC capture (black, beside the ADC pads) through the resampler (red), equalizer (green) and chroma demodulator (purple) along the south. The 73 groups of spare cells are the cyan squares, drawn 12 um larger than they are; grey cells are the clock tree, the hold delay cells and the other cells outside the units; decap and fill cells are not drawn.

## Release 1.2

Release 1.2 is commit `94c2df9` on `main`, dated 2026-12-22. Its database is that of run R13 (flow of commit `bd1cbf5`; the commits after it change only records and documents). R13 was built from an empty build folder, from synthesis to the GDS, in 3 hours 44 minutes at the pinned thread count (`THREADS` = 8). On that database `make signoff` gave **SIGNOFF PASS** for `vdec_chip` in the modes `func`, `shift` and `bist` at the slow, typical and fast corners, with every one of the project's own checks passing (11 of 11), and `signoff run --release` also gave SIGNOFF PASS (`runs/r13_decap_fixes.rst`).

Against release 1.1 it changes the base layers and nothing of the function: 73 groups of spare cells (1,022 spares and 365 tie cells, named `spare_g<group>_<function>_<n>`, listed in `runs/r13_spare_groups.csv`), so that every register lies within 150 um of a group, and 28,340 decap cells (0.943 nF) placed before detailed routing, first where the supply drops most. The RTL, the outline, the pinout and every target are release 1.1's. A metal-only ECO stage, `make eco-metal`, rewires the spares on the released database; its trial on release 1.2, two spare inverters in series behind a status flag (`runs/r13_eco_trial.rst`), passes the command's `frozen` check on the base layers, pins and outline (0 cells added, removed, resized or moved; 7 nets rerouted), and `routing`, `antenna`, `lvs`, `drc` and `slack` in every mode and corner. Its DRC result came after the release commit, and the commit after it records it.

Later commits on `main` do two things. They write the stage stamps of `flow/flow.mk` through a file of each make's own, so that two makes in one build folder do not break each other's stamps. They also add `make sram-reads` and the trace of R13's setup margin (run T1). Neither changes a result of the flow. The GDS stage's stamp hashes `flow/flow.mk`, so a build folder of release 1.2 writes its GDS once more.

Release 1.1 is commit `eed588d` (run R11, flow of commit `0b80521`) and release 1.0 is commit `123199c` (run R10, flow of commit `01cc74d`); each was signed off by `make signoff` and `signoff run --release`, and each keeps its own sign-off record in `runs/signoff.csv` at its commit. Releases are named by their commit on `main` alone; the repository carries no tags.

## Targets and results

Figures come from run R13 (flow of commit `bd1cbf5`), the database of release 1.2, unless the row says otherwise; `runs/` holds the record of each run, and `runs/r13_decap_fixes.rst` sets R13 beside R11 (release 1.1) and R12.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns, slack >= 0 in every mode and corner | 0.059 ns at the slow corner in `func` and `bist` (from `u_chd1`'s SRAM output into `dout[30]`), 0.867 ns in `shift` (`spi_miso`); typical 2.177 ns, fast 2.850 ns; R11 0.234 ns | R13 |
| hold | slack >= 0 | 0.051 ns at the fast corner in every mode (`u_cld1`'s `A_BIST_DIN[63]`); 0.138 ns typical, 0.256 ns slow | R13 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass in every mode and corner, 28 of 28 (the board-facing pad pins held to their tables' range) | R13 |
| placed cells | about 50,000 (corrected plan at `EQ_TAPS` = 6) | 50,751 logic cells, and 1,387 spare cells with their tie cells (1,022 spares, 365 ties); the command's count 52,235 (diodes included); 28,340 decap cells besides (own size check; it counts logic cells against the plan) | R13 |
| utilization | 53% | 55.9% of logic cells, 56.7% with the spares (the command's 56.7%), 69.3% with spares and decap | R13 |
| core and die outline | die at most 5,812,100 um2 | core 2,490.00 x 1,084.86 um, die 3,210.00 x 1,810.62 um (5,812,090 um2) | R13 |
| core-clock skew over every sink, insertion from the pad | 0.6 ns, 3.5 ns | 0.523 ns and 2.483 to 3.006 ns at the slow corner, 0.233 ns and 1.035 to 1.267 ns at the fast corner, SRAM clock pins included (own measurement on the scaled extraction); R11 0.521 ns and 2.452 to 2.973 ns | R13 |
| static IR drop at 1.25 x virus power | 24 mV (1.6% at the virus power) | 2.76 mV on VDD and 2.64 mV on VSS (0.23%) at 77.70 mW, so 3.45 mV at 1.25 times; over the virus's full-activity window; R11 2.57 and 2.75 mV | R13 |
| virus power above workload power | yes | standard cells 49.50 mW virus, 46.33 mW workload (own gate-level measurement, ratio 0.936; R11 49.34 and 46.20); the command's virus figure 77.70 mW in all (clock 16.07, pads 26.45, SRAMs 1.76, leakage 0.033; R11 77.55 mW) | R13 |
| decap | a reasoned total (`doc/floorplan.rst`) | 28,340 cells, 0.943 nF, 3.2 times the 0.296 nF switched in one core cycle at the virus power | R13 |
| spare cells | every register within 150 um of a group | 73 groups; farthest register 117.7 um from a group's cells (146.4 um from its centre) | R13 |
| sustained 720p60 throughput | `bench_lines_per_ms` >= 44.9 | 45.0 | R13 |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 27 of 30, 14 of 20; 98.31% of lines, 98.06% of branches | R13 |
| netlist against RTL, gate-level simulation, equivalence, crossings | pass | pass; the `rtl` check proves 15,308 of its 15,685 compare points, and 377 (the chroma demodulator's `gained_u` and others) rest on 20,000 random cycles, not on proof, as the check's note says | R13 |
| detailed route, antennas | no violation | 0 router violations, `antenna` passes | R13 |
| DRC, LVS | clean | DRC passes with 0 violations (main deck, the kit's extra rules and density, in 5,892 s; 817 `Pad.fR` markers where a bond pad meets its pad cell are noted inside the kit's black boxes and not counted); LVS passes (26 of 26) | R13 |
| scan shift through every chain, capture cycle | passes | four chains of 1,163, 1,163, 1,163 and 1,164 flops with 17 lockup latches shift, capture and unload on the final netlist, and the 146 spare flops are on no chain; a chain cut on purpose fails | R13 |
| BIST on the final netlist, a stuck cell in each macro | detected, in its own flag | passes on good memories; each of the six faults sets `bist_fail` and its own BIST flag, started from the pad and from the register | R13 |

## Status

- Signed off: run R13, `SIGNOFF PASS` in `make signoff` and in `signoff run --release` (release 1.2). Its record is `runs/signoff.csv`, written by a recorded run of six checks on R13's first build; the second build, which is the release database, gave the same figures, and the release run compares with them. `signoff/pending` has no row. `runs/r13_decap_fixes.rst` gives the decap rules at SRAM pins and antenna pins, the antenna rounds, the timing through the run and the sign-off figures; `runs/r12_spares_decap.rst` gives the spare cells and decap as first built (run R12, which failed `antenna` and `electrical`).
- The RTL was frozen at commit `bd89675`. Two changes followed, each with its reason in the specification (RTL freeze): the comb's stage 2 in ones' complement (setup of run R8) and registers duplicated on purpose marked `keep` (the `rtl` check of run R8). Release 1.2 corrects one comment in `rtl/mbist.sv`, and the netlist is unchanged.
- The sign-off command is the project's sign-off, and only its `SIGNOFF PASS` counts. The project's own scripts cover what it does not measure (`make own-checks`): scan and BIST simulations on the final netlist, the four-state reset simulation, placed cells and utilization, core-clock skew and insertion, workload against virus power from gate-level activity, and the reach of the spare groups. Each has a bad case that must fail, and all 11 passed on run R13.
- Static drop maps of the power virus: `runs/r10_ir_before.png` (run R9), `runs/r10_ir_after.png` (run R10, after the top-mesh straps), `runs/r11_ir_after.png` (run R11, release 1.1, before the spares and decap) and `runs/r13_ir_after.png` (run R13, release 1.2, after them), VDD left and VSS right, on one logarithmic scale up to the 24 mV limit, written by `scripts/ir_map.py` from the command's `ir` folder; `scripts/ir_hotspots.py` lists the hot spots. A static analysis sees the decap only through its leakage.
- Hand-off views: `make handoff` built and checked every view on run R13's database (`runs/README.rst`, run H3).
- Metal-only ECO: `make eco-metal ECO_CHANGE=FILE` was tried on release 1.2's database with `eco/trial_inverters.tcl` (run E2, `runs/r13_eco_trial.rst`); `frozen`, `routing`, `antenna`, `lvs`, `drc` and `slack` pass (7 of 7). The trial is not released.
- `make sram-reads` reports the six SRAMs' read paths on any stage: the clock arrival, the worst read slack, the cells between each `A_DOUT` pin and its register, the register's distance from the pin and the pin's load. It is a report for tracing, not a check.
- Open: core-clock skew is 0.523 ns against the 0.6 ns limit, since the smaller leaves vary more with their load. The setup margin at the slow corner fell from 0.234 ns (R11) to 0.059 ns. Run T1 traced the cause on the worst path, `u_chd1`'s SRAM read (`runs/r13_setup_trace.rst`). Spare group `g35` holds the rows in front of `u_chd1`'s clock pin, so that SRAM's clock-balancing chain spread out and its clock arrives 0.108 ns later on the extracted layout. As in R11, the extracted slow round then puts `sg13g2_buf_1` wire buffers on read nets whose registers sit up to 240 um from the pin. In the timer alone, `sg13g2_buf_4` in their place gives the worst read path 0.255 ns and the chip 0.120 ns. Neither fix is in the release. The virus draws only 6.8% more standard-cell power than the workload, since most of it is the clock and the flops' clock pins.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `vdec_chip` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model, the source generator and the constant tables |
| `tests/` | unit benches (`tests/unit`), generated stimulus and expected vectors (`tests/cases`), the four-state simulation |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) |
| `flow/` | the Tcl flow: synthesis, floorplan, pads, macros, power grid, scan, spare cells, placement, decap, routing, the metal-only ECO stage |
| `eco/` | change files for the metal-only ECO stage (`eco/trial_inverters.tcl`, the trial that keeps the function) |
| `signoff/` | sign-off configuration, the locked limits and the list of open items (`pending`) |
| `doc/` | specification, interface, datapath arithmetic, floorplan, verification plan and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its `SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. The kit is IHP SG13G2 from `$PDK_ROOT`, with the OpenROAD platform files from `$FLOW_HOME`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: generated tables and cases unchanged, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation, and the flow through global placement with `signoff run --early`, the flow checks and the floorplan check, each with its bad case |
| `make bench` | the top-level bench under the sign-off command |
| `make unit` | the unit benches |
| `make cases` | regenerates `tests/cases` from the model |
| `make place` | synthesis, floorplan, power grid, scan, spare cells and placement |
| `make final` | clock trees, decap, routing, the ECO rounds on global routes, the top-metal straps, the ECO rounds on the extracted layout, and the GDS with fill and seal ring |
| `make signoff` | rebuilds to the GDS, then every check of the sign-off command with the project's own checks beside it |
| `make own-checks` | the project's own checks on the final database |
| `make virus-activity` | the virus's switching activity of the final netlist (`build/power/vdec_chip_virus.saif`) |
| `make handoff` | the hand-off views of the final database in `build/handoff/` (see `doc/integration.rst`) |
| `make eco-metal ECO_CHANGE=FILE` | a metal-only change on spare cells, made on the final database in `build/eco_metal`, with its own GDS and sign-off run (`signoff/vdec_chip_eco.toml`, `[frozen]` on the base layers) |
| `make spare-groups SPARE_LIST=FILE` | lists the spare groups of the final database and checks that every register lies within 150 um of one |
| `bash scripts/decap_cap.sh` | the decap cells' capacitance from an ngspice analysis of the kit's netlists |
| `python3 scripts/ir_map.py DIR PNG --die 3210 1810.62` | the drop maps of a sign-off run's `ir` folder |
| `python3 scripts/ir_hotspots.py DIR DEF --die 3210 1810.62` | the hot spots of a sign-off run's drop, and the segments with the most current |
