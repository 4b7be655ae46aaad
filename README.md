# Hastingsite-VDEC

Hastingsite-VDEC is a single-channel decoder for analog-HD video on coax, built flat in IHP SG13G2 as the chip `vdec_chip`. It takes 10-bit samples from an external 100 Msps ADC, locks to the line timing, resamples onto the 74.25 MHz grid, equalizes the cable, separates luma from chroma with a three-line adaptive comb, and sends 16-bit YCbCr 4:2:2 with embedded timing codes on a 60 MHz forwarded clock. The core runs at 120 MHz with six single-port SRAMs (four 512x64 line delays, two 512x32 output line buffers) inside a 65-pad ring. Configuration goes through an SPI register port, and memory BIST is started from a register or a pad.

![Final layout of run R8: pads, the six SRAMs and the registers of each unit](runs/r8_layout.png)

The picture is the final database of run R8: the four line-delay SRAMs in the north-west with the comb (blue) in their channel, the two output line buffers at the east edge, and the datapath from the ADC capture (black, beside the ADC pads) through the resampler (red), equalizer (green) and chroma demodulator (purple) along the south. Only registers carry their unit's colour.

## Targets and results

The chip is **not signed off**. Run R8 took the frozen RTL from synthesis to a filled GDS with seal ring, and `signoff run` was run on it in every mode at the slow, typical and fast corners (all checks but the decks in one run, DRC and LVS in a second). Figures come from the runs in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup | 8.333 ns, slack >= 0 in every mode and corner | -0.510 ns at the slow corner in `func` and `bist` (comb filter, 10 endpoints, TNS -2.641 ns); typical 2.182 ns, fast 2.809 ns; `shift` 0.382 ns | R8 |
| hold | slack >= 0 | 0.015 ns worst (fast corner), every mode | R8 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 12 slew pins at slow (`test_mode` pad output 1.913 ns against 1.2; `u_olb1` BIST address 1.109 ns against 0.595), 2 capacitance pins (`spi_miso` pad 10.25 pF against 10) | R8 |
| placed cells | about 32,000 | 49,811 (command's count with pads and macros), at `EQ_TAPS` = 6 | R8 |
| utilization | 53% | 53.3% after placement, 56.0% final | R7, R8 |
| core and die outline | from 53% utilization | core 2,490.00 x 1,084.86 um, die 3,210.00 x 1,810.62 um (5,812,090 um2) | R7 |
| core-clock skew over every sink, insertion from the pad | 0.6 ns, 3.5 ns | 0.434 ns and 2.322 to 2.756 ns at the slow corner, 0.202 ns and 1.046 to 1.248 ns at the fast corner, SRAM clock pins included (own measurement) | R8 |
| static IR drop at 1.25 x virus power | 24 mV (1.6% at the virus power) | 3.69 mV on VDD and 3.78 mV on VSS (0.31%) at 77.3 mW | R8 |
| virus power above workload power | yes | standard cells 144.7 mW virus, 111.6 mW workload (own measurement, ratio 0.771) | R8 |
| sustained 720p60 throughput | `bench_lines_per_ms` >= 44.9 | 45.0 | R8 |
| horizontal loop, carrier NCO | at most 11 cycles, one cycle | 10 cycles and one cycle, held by assertions in every bench run | R8 |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 27 of 30, 14 of 20; 98.31% of lines, 98.06% of branches | M4, R8 |
| gate-level simulation, equivalence, crossings | pass | pass | R8 |
| netlist against RTL | pass | 112 comb registers differ (open, cause not settled) | R8 |
| detailed route, antennas | no violation | 0 router violations, `antenna` passes | R8 |
| DRC, LVS | clean | DRC: TV2.b, 8 markers at the north-east corner of the core ring; density passes on every layer. LVS passes | R8 |
| scan shift through every chain, capture cycle | passes | four chains of 1,151, 1,152, 1,152 and 1,152 flops with 20 lockup latches shift and capture on the final netlist | R8 |
| BIST on the netlist, injected macro fault | detected | passes, fault in `u_olb1` detected | R8 |

## Status

- RTL freeze was declared at commit `bd89675` (see the specification, RTL freeze). The RTL passes the twelve runs of the top-level bench, and coverage and mutants meet their bars.
- Open items, each with its figure, are listed in `signoff/pending`: setup in the comb filter's stage 1 at the slow corner, slew on the `test_mode` net and on `u_olb1`'s BIST address, the `spi_miso` pad's load, the `rtl` comparison of the comb, DRC, the cell count against the plan, and the record of signed-off figures.
- The sign-off command is the project's sign-off, and only its `SIGNOFF PASS` counts. The project's own scripts cover what it does not measure (`make own-checks`): scan shift and BIST simulations on the final netlist, the four-state reset simulation, placed cells and utilization, core-clock skew and insertion, and workload against virus power. Each has a bad case that must fail.
- `runs/r8_ir_virus.png` is the static drop map of the power virus on the first power grid (VDD left, VSS right, red at 6 mV), written by `scripts/ir_map.py` from the command's `ir` folder.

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
