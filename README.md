# Hastingsite-VDEC

Hastingsite-VDEC is a single-channel decoder for analog-HD video on coax, built flat in IHP SG13G2 as the chip `vdec_chip`. It takes 10-bit samples from an external 100 Msps ADC, locks to the line timing, resamples onto the 74.25 MHz grid, equalizes the cable, separates luma from chroma with a three-line adaptive comb, and sends 16-bit YCbCr 4:2:2 with embedded timing codes on a 60 MHz forwarded clock. The core runs at 120 MHz with six single-port SRAMs (four 512x64 line delays, two 512x32 output line buffers) inside a 65-pad ring. Configuration goes through an SPI register port, and memory BIST is started from a register or a pad.

![Final layout of run R11, the database of release 1.1: pads, the six SRAMs and the cells of each unit](runs/r11_layout.png)

The picture is the final database of run R11: the four line-delay SRAMs in the north-west with the comb (blue) in their channel, the two output line buffers at the east edge, and the datapath from the ADC capture (black, beside the ADC pads) through the resampler (red), equalizer (green) and chroma demodulator (purple) along the south.

## Release 1.1

Release 1.1 is commit `eed588d` on `main`, dated 2026-12-21. Its database is that of run R11 (flow of commit `0b80521`; the commits after it change only the sign-off record `runs/signoff.csv`, documents and records). R11 was built from an empty build folder, from synthesis to the GDS, in 3 hours 20 minutes at the pinned thread count (`THREADS` = 8). On that database `make signoff` gave **SIGNOFF PASS** for `vdec_chip` in the modes `func`, `shift` and `bist` at the slow, typical and fast corners, with every one of the project's own checks passing (9 of 9), and `signoff run --release` also gave SIGNOFF PASS. Against release 1.0 it changes the clock tree alone: its leaves are `sg13g2_buf_4`, spread by padding, and hold before routing is repaired one corner a session (`runs/r11_clock_tree.rst`).

Release 1.0 is commit `123199c`, on the database of run R10 (flow of commit `01cc74d`), also signed off by `make signoff` and `signoff run --release`. Releases are named by their commit on `main` alone; the repository carries no tags.

## Next release: spare cells and decap

The flow on `main` now builds the base layers of the next release: 73 groups of spare cells (1,022 spares and 365 tie cells) after placement, so that every register lies within 150 um of a group, and about 1 nF of decap before detailed routing where the supply drops most. A metal-only ECO stage, `make eco-metal`, rewires the spares on a released database. Run R12 reached the GDS with two antenna faults and seven SRAM BIST inputs over the slew limit, because decap pushed diodes and hold delay cells away from the pins (`runs/r12_spares_decap.rst`). The flow now keeps decap out of the rows in front of each SRAM's pin edge and takes it out beside every failing pin before an antenna repair. Run R13, with that flow (commit `bd1cbf5`), ended every antenna round at 0 nets, and six sign-off checks passed on it with a setup margin of 0.059 ns (`runs/r13_decap_fixes.rst`), but its full sign-off has not finished, so it is not a release yet. The sign-off command's DRC check passed on R12's GDS with its decap, with no marker outside the pads. Release 1.1 stays the signed-off database, and every figure below is its own.

## Targets and results

Figures come from run R11 (flow of commit `0b80521`) unless the row says otherwise; `runs/` holds the record of each run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns, slack >= 0 in every mode and corner | 0.234 ns at the slow corner in `func` and `bist` (on the `bist_fail` output budget; the worst register path 0.236 ns, from `u_chd1`'s SRAM output), 0.709 ns in `shift`; typical 2.106 ns, fast 2.803 ns | R11 |
| hold | slack >= 0 | 0.050 ns at the fast corner in every mode; 0.107 ns typical, 0.218 ns slow | R11 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass in every mode and corner, 28 of 28 (the board-facing pad pins held to their tables' range) | R11 |
| placed cells | about 50,000 (corrected plan at `EQ_TAPS` = 6) | 50,656 standard cells (50,709 by the command's count) | R11 |
| utilization | 53% | 55.8% final (the command's 55.9%) | R11 |
| core and die outline | die at most 5,812,100 um2 | core 2,490.00 x 1,084.86 um, die 3,210.00 x 1,810.62 um (5,812,090 um2) | R11 |
| core-clock skew over every sink, insertion from the pad | 0.6 ns, 3.5 ns | 0.521 ns and 2.452 to 2.973 ns at the slow corner, 0.233 ns and 1.022 to 1.255 ns at the fast corner, SRAM clock pins included (own measurement on the scaled extraction); R10 with `sg13g2_buf_16` leaves 0.385 ns and 2.476 to 2.860 ns | R11 |
| static IR drop at 1.25 x virus power | 24 mV (1.6% at the virus power) | 2.57 mV on VDD and 2.75 mV on VSS (0.23%) at 77.55 mW, so 3.44 mV at 1.25 times; over the virus's full-activity window | R11 (R10 before the leaves were sized: 3.08 and 3.28 mV; R9 before the straps: 3.97 and 4.03 mV) |
| virus power above workload power | yes | standard cells 49.34 mW virus, 46.20 mW workload (own gate-level measurement, ratio 0.936; R10 57.99 and 54.85); the command's virus figure 77.55 mW in all (clock 16.02, pads 26.45, SRAMs 1.76; R10 86.19 with 24.48 of clock) | R11 |
| sustained 720p60 throughput | `bench_lines_per_ms` >= 44.9 | 45.0 | R11 |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 27 of 30, 14 of 20; 98.31% of lines, 98.06% of branches | R11 |
| netlist against RTL, gate-level simulation, equivalence, crossings | pass | pass; the `rtl` check proves 15,304 of its 15,685 compare points, and 381 (the chroma demodulator's `gained_u` and others) rest on 20,000 random cycles, not on proof, as the check's note says | R11 |
| detailed route, antennas | no violation | 0 router violations, `antenna` passes | R11 |
| DRC, LVS | clean | DRC passes (main deck, the kit's extra rules and density; 817 `Pad.fR` markers where a bond pad meets its pad cell are noted inside the kit's black boxes and not counted); LVS passes (26 of 26) | R11 |
| scan shift through every chain, capture cycle | passes | four chains of 1,163, 1,163, 1,163 and 1,164 flops with 17 lockup latches shift, capture and unload on the final netlist; a chain cut on purpose fails | R11 |
| BIST on the final netlist, a stuck cell in each macro | detected, in its own flag | passes on good memories; each of the six faults sets `bist_fail` and its own BIST flag, started from the pad and from the register | R11 |

## Status

- Signed off: run R11, `SIGNOFF PASS` in `make signoff` and in `signoff run --release`; its record is `runs/signoff.csv` at the release commit `eed588d` (on `main` that file now holds run R13's record). `signoff/pending` has no row. `runs/r11_clock_tree.rst` gives the clock-tree change (trial trees, stages, IR before and after, sign-off figures); `runs/r10_closure.rst` and `runs/r10_ir_hotspots.rst` give the closure fixes and the top-mesh straps of release 1.0.
- The RTL was frozen at commit `bd89675`. Two changes followed, each with its reason in the specification (RTL freeze): the comb's stage 2 in ones' complement (setup of run R8) and registers duplicated on purpose marked `keep` (the `rtl` check of run R8).
- The sign-off command is the project's sign-off, and only its `SIGNOFF PASS` counts. The project's own scripts cover what it does not measure (`make own-checks`): scan and BIST simulations on the final netlist, the four-state reset simulation, placed cells and utilization, core-clock skew and insertion, and workload against virus power from gate-level activity. Each has a bad case that must fail, and all passed on run R11.
- Static drop maps of the power virus: `runs/r10_ir_before.png` (run R9), `runs/r10_ir_after.png` (run R10, after the top-mesh straps) and `runs/r11_ir_after.png` (run R11, after the clock-tree leaves were sized and spread), VDD left and VSS right, on one logarithmic scale up to the 24 mV limit, written by `scripts/ir_map.py` from the command's `ir` folder; `scripts/ir_hotspots.py` lists the hot spots.
- Hand-off views: `make handoff` built and checked every view on run R11's database (`runs/README.rst`, run H2).
- Open: core-clock skew is 0.521 ns against the 0.6 ns limit, since the smaller leaves vary more with their load. The virus draws only 6.8% more standard-cell power than the workload, since most of it is the clock and the flops' clock pins.
- Open for the next release: run R13 (spare cells, decap, and the decap rules at SRAM pins and antenna pins) has a recorded sign-off of six checks (`runs/signoff.csv`); DRC, LVS, antenna, electrical, drop, the own checks, `--release`, the hand-off views and the metal-only ECO trial on its database have not finished. The metal-only ECO stage was tried on R12's database (`runs/r12_eco_trial.rst`).
- The project's own checks on `main` also include the reach of the spare groups (`make spare-groups`, with its bad case), which a database without spares fails.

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
