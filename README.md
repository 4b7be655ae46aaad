# Hastingsite-VDEC

Hastingsite-VDEC is a single-channel decoder for analog-HD video on coax, built flat in IHP SG13G2 as the chip `vdec_chip`. It takes 10-bit samples from an external 100 Msps ADC, locks to the line timing, resamples onto the 74.25 MHz grid, equalizes the cable, separates luma from chroma with a three-line adaptive comb, and sends 16-bit YCbCr 4:2:2 with embedded timing codes on a 60 MHz forwarded clock. The core runs at 120 MHz with six single-port SRAMs (four 512x64 line delays, two 512x32 output line buffers) inside a 65-pad ring. Configuration goes through an SPI register port, and memory BIST is started from a register or a pad.

![Final layout of run R9: pads, the six SRAMs and the registers of each unit](runs/r9_layout.png)

The picture is the final database of run R9: the four line-delay SRAMs in the north-west with the comb (blue) in their channel, the two output line buffers at the east edge, and the datapath from the ADC capture (black, beside the ADC pads) through the resampler (red), equalizer (green) and chroma demodulator (purple) along the south. Only registers carry their unit's colour.

## Targets and results

The chip is **not signed off**. Run R9 (commit `6faab3a`) took the RTL from synthesis to a filled GDS with seal ring, and one `signoff run --record` judged it in every mode at the slow, typical and fast corners. Its verdict is OPEN: setup misses by 0.113 ns on one comb endpoint at the slow corner in `func` and `bist`, and shift-mode hold by 0.034 ns on three `scan_en` endpoints at the fast corner. Everything else passes. Figures come from the runs in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns, slack >= 0 in every mode and corner | -0.113 ns at the slow corner in `func` and `bist` (one comb stage 2 endpoint, `s1_back_saved` to `s2_lower_diff[5]`); typical 1.955 ns, fast 2.709 ns; `shift` met at every corner | R9 |
| hold | slack >= 0 | met in `func` and `bist` (worst 0.055 ns, fast corner); `shift` -0.034 ns at the fast corner on three `scan_en` endpoints (0.083 ns in all), 0.061 ns at typical and 0.172 ns at slow | R9 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass in every mode and corner (the board-facing pad pins held to their tables' range) | R9 |
| placed cells | about 50,000 (corrected plan at `EQ_TAPS` = 6) | 50,745 standard cells (50,807 by the command's count) | R9 |
| utilization | 53% | 53.5% after placement, 56.6% final | R9 |
| core and die outline | die at most 5,812,100 um2 | core 2,490.00 x 1,084.86 um, die 3,210.00 x 1,810.62 um (5,812,090 um2) | R9 |
| core-clock skew over every sink, insertion from the pad | 0.6 ns, 3.5 ns | 0.396 ns and 2.466 to 2.863 ns at the slow corner, 0.154 ns and 1.069 to 1.223 ns at the fast corner, SRAM clock pins included (own measurement on the scaled extraction) | R9 |
| static IR drop at 1.25 x virus power | 24 mV (1.6% at the virus power) | 3.97 mV on VDD and 4.03 mV on VSS (0.34%) at 86.2 mW in all (clock 24.5, pads 26.4, SRAMs 1.8), over the virus's full-activity window | R9 |
| virus power above workload power | yes | standard cells 57.96 mW virus, 54.83 mW workload (own gate-level measurement, ratio 0.946) | R9 |
| sustained 720p60 throughput | `bench_lines_per_ms` >= 44.9 | 45.0 | R9 |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 27 of 30, 14 of 20; 98.31% of lines, 98.06% of branches | R9 |
| netlist against RTL, gate-level simulation, equivalence, crossings | pass | pass | R9 |
| detailed route, antennas | no violation | 0 router violations, `antenna` passes | R9 |
| DRC, LVS | clean | DRC passes (main, extra rules and density; the kit's Pad.fR markers are noted and not counted); LVS passes | R9 |
| scan shift through every chain, capture cycle | passes | four chains of 1,163, 1,163, 1,163 and 1,164 flops with 17 lockup latches shift, capture and unload on the final netlist | R9 |
| BIST on the final netlist, a stuck cell in each macro | detected, in its own flag | passes on good memories; each of the six faults sets bist_fail and its own BIST flag, started from the pad and from the register | R9 |

## Status

- The RTL was frozen at commit `bd89675`. Two changes followed, each with its reason in the specification (RTL freeze): the comb's stage 2 in ones' complement (setup of run R8) and registers duplicated on purpose marked `keep` (the `rtl` check of run R8).
- Open items, with their figures, are in `signoff/pending`: the comb's setup at the slow corner and the shift-mode hold on `scan_en`. `runs/r9_closure.rst` gives their causes and the next fixes.
- The sign-off command is the project's sign-off, and only its `SIGNOFF PASS` counts. The project's own scripts cover what it does not measure (`make own-checks`): scan and BIST simulations on the final netlist, the four-state reset simulation, placed cells and utilization, core-clock skew and insertion, and workload against virus power from gate-level activity. Each has a bad case that must fail, and all passed on run R9.
- `runs/r9_ir_virus.png` is the static drop map of the power virus (VDD left, VSS right, red at 6 mV), written by `scripts/ir_map.py` from the command's `ir` folder. The hot-spot work on it has not started.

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
| `make final` | clock trees, routing, the ECO rounds (on global routes, then on the extracted layout) and the GDS with fill and seal ring |
| `make signoff` | rebuilds to the GDS, then every check of the sign-off command and the project's own checks |
| `make own-checks` | the project's own checks on the final database |
| `make virus-activity` | the virus's switching activity of the final netlist (`build/power/vdec_chip_virus.saif`) |
| `make handoff` | the hand-off views of the final database in `build/handoff/` (see `doc/integration.rst`) |
