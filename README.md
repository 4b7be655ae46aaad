# Hastingsite-VDEC

Hastingsite-VDEC is a single-channel decoder for analog-HD video on coax, built flat in IHP SG13G2 as the chip `vdec_chip`. It takes 10-bit samples from an external 100 Msps ADC, locks to the line timing, resamples onto the 74.25 MHz grid, equalizes the cable, separates luma from chroma with a three-line adaptive comb, and sends 16-bit YCbCr 4:2:2 with embedded timing codes on a 60 MHz forwarded clock. The core runs at 120 MHz with six single-port SRAMs (four 512x64 line delays, two 512x32 output line buffers) inside a 65-pad ring. Configuration goes through an SPI register port, and memory BIST is started from a register or a pad.

![Final layout of run R10, the database of release 1.0: pads, the six SRAMs and the registers of each unit](runs/r10_layout.png)

The picture is the final database of run R10: the four line-delay SRAMs in the north-west with the comb (blue) in their channel, the two output line buffers at the east edge, and the datapath from the ADC capture (black, beside the ADC pads) through the resampler (red), equalizer (green) and chroma demodulator (purple) along the south. Only registers carry their unit's colour.

## Release 1.0

Release 1.0 is commit `123199c` on `main`, tagged `v1.0`, dated 2026-12-21. Its database is that of run R10 (flow of commit `01cc74d`; the commits after it change only the sign-off records `signoff/pending` and `runs/signoff.csv`, documents, the report scripts and the hand-off target). On that database `make signoff` gave **SIGNOFF PASS** for `vdec_chip` in the modes `func`, `shift` and `bist` at the slow, typical and fast corners, with every one of the project's own checks passing (9 of 9), and `signoff run --release` passed. Stages up to R9's `8_final` came from the build cache, whose content stamps matched the committed inputs. A build from an empty folder was not run for this release; at the pinned thread count (`THREADS` = 8) it takes about four hours to the GDS, and `make signoff` about two hours more (114 minutes for R10, own checks included).

## Targets and results

Figures come from run R10 (flow of commit `01cc74d`) unless the row says otherwise; `runs/` holds the record of each run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns, slack >= 0 in every mode and corner | 0.246 ns at the slow corner in `func` and `bist` (on the `bist_fail` output budget; the comb's worst 0.518 ns in the flow's final report), 0.798 ns in `shift`; typical 1.962 ns, fast 2.707 ns | R10 |
| hold | slack >= 0 | 0.054 ns at the fast corner in every mode; 0.146 ns typical, 0.301 ns slow | R10 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass in every mode and corner, 28 of 28 (the board-facing pad pins held to their tables' range) | R10 |
| placed cells | about 50,000 (corrected plan at `EQ_TAPS` = 6) | 50,781 standard cells (50,853 by the command's count) | R10 |
| utilization | 53% | 56.6% final | R10 |
| core and die outline | die at most 5,812,100 um2 | core 2,490.00 x 1,084.86 um, die 3,210.00 x 1,810.62 um (5,812,090 um2) | R10 |
| core-clock skew over every sink, insertion from the pad | 0.6 ns, 3.5 ns | 0.385 ns and 2.476 to 2.860 ns at the slow corner, 0.155 ns and 1.072 to 1.227 ns at the fast corner, SRAM clock pins included (own measurement on the scaled extraction); the command's `clock_skew_ns` 1.117 ns spans every `core_clk` sink in `shift`, lockup latches included (`runs/r9_closure.rst`) | R10 |
| static IR drop at 1.25 x virus power | 24 mV (1.6% at the virus power) | 3.08 mV on VDD and 3.28 mV on VSS (0.27%) at 86.19 mW, so 4.09 mV at 1.25 times; over the virus's full-activity window | R10 (R9 before the straps: 3.97 mV on VDD, 4.03 mV on VSS) |
| virus power above workload power | yes | standard cells 57.99 mW virus, 54.85 mW workload (own gate-level measurement, ratio 0.946); the command's virus figure 86.19 mW in all (clock 24.48, pads 26.45, SRAMs 1.76) | R10 |
| sustained 720p60 throughput | `bench_lines_per_ms` >= 44.9 | 45.0 | R10 |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 27 of 30, 14 of 20; 98.31% of lines, 98.06% of branches | R10 |
| netlist against RTL, gate-level simulation, equivalence, crossings | pass | pass | R10 |
| detailed route, antennas | no violation | 0 router violations, `antenna` passes | R10 |
| DRC, LVS | clean | DRC passes (main deck, the kit's extra rules and density; 817 `Pad.fR` markers where a bond pad meets its pad cell are noted inside the kit's black boxes and not counted); LVS passes (26 of 26) | R10 |
| scan shift through every chain, capture cycle | passes | four chains of 1,163, 1,163, 1,163 and 1,164 flops with 17 lockup latches shift, capture and unload on the final netlist; a chain cut on purpose fails | R10 |
| BIST on the final netlist, a stuck cell in each macro | detected, in its own flag | passes on good memories; each of the six faults sets `bist_fail` and its own BIST flag, started from the pad and from the register | R10 |

## Status

- Signed off: run R10, `SIGNOFF PASS`, recorded in `runs/signoff.csv`. `signoff/pending` has no row. `runs/r10_closure.rst` gives the fixes (long nets buffered on the extracted layout, shift-mode hold on the extracted layout, top-metal straps), the first try R10a and its one slew miss, and the sign-off figures; `runs/r10_ir_hotspots.rst` gives the IR hot spots and the drop before and after the straps.
- The RTL was frozen at commit `bd89675`. Two changes followed, each with its reason in the specification (RTL freeze): the comb's stage 2 in ones' complement (setup of run R8) and registers duplicated on purpose marked `keep` (the `rtl` check of run R8).
- The sign-off command is the project's sign-off, and only its `SIGNOFF PASS` counts. The project's own scripts cover what it does not measure (`make own-checks`): scan and BIST simulations on the final netlist, the four-state reset simulation, placed cells and utilization, core-clock skew and insertion, and workload against virus power from gate-level activity. Each has a bad case that must fail, and all passed on run R10.
- Static drop maps of the power virus: `runs/r10_ir_before.png` (run R9) and `runs/r10_ir_after.png` (run R10), VDD left and VSS right, on one logarithmic scale up to the 24 mV limit, written by `scripts/ir_map.py` from the command's `ir` folder; `scripts/ir_hotspots.py` lists the hot spots.
- Not done, and open for a later release: spreading the clock-tree buffers under the hot spots (they need a new clock tree); the clock tree's hold repair before routing still runs with three corners in one session (1,982 delay cells in R9 where R8 had 1,022); the virus draws only 5.7% more standard-cell power than the workload, since about 80% of it is the clock and the flops' clock pins.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `vdec_chip` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model, the source generator and the constant tables |
| `tests/` | unit benches (`tests/unit`), generated stimulus and expected vectors (`tests/cases`), the four-state simulation |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) |
| `flow/` | the Tcl flow: synthesis, floorplan, pads, macros, power grid, scan, placement, routing |
| `signoff/` | sign-off configuration, the locked limits and the list of open items (`pending`) |
| `doc/` | specification, interface, datapath arithmetic, floorplan, verification plan and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its `SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy. The kit is IHP SG13G2 from `$PDK_ROOT`, with the OpenROAD platform files from `$FLOW_HOME`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: generated tables and cases unchanged, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation, and the flow through global placement with `signoff run --early` and the floorplan check |
| `make bench` | the top-level bench under the sign-off command |
| `make unit` | the unit benches |
| `make cases` | regenerates `tests/cases` from the model |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make final` | clock trees, routing, the ECO rounds on global routes, the top-metal straps, the ECO rounds on the extracted layout, and the GDS with fill and seal ring |
| `make signoff` | rebuilds to the GDS, then every check of the sign-off command and the project's own checks |
| `make own-checks` | the project's own checks on the final database |
| `make virus-activity` | the virus's switching activity of the final netlist (`build/power/vdec_chip_virus.saif`) |
| `make handoff` | the hand-off views of the final database in `build/handoff/` (see `doc/integration.rst`) |
| `python3 scripts/ir_map.py DIR PNG --die 3210 1810.62` | the drop maps of a sign-off run's `ir` folder |
| `python3 scripts/ir_hotspots.py DIR DEF --die 3210 1810.62` | the hot spots of a sign-off run's drop, and the segments with the most current |
