# Lewisia-DFE

Lewisia-DFE is the digital front end of a dual-standard powerline OFDM modem. It sits between the converters and the frequency-domain PHY engine and carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV and at 50 Msps for the G.hn 25 MHz bandplan. The transmit side frames symbols with a cyclic prefix of up to 3,534 samples, windows and overlaps them, and filters them with a 16-tap symmetric FIR. The receive side controls the converter gain, detects the preamble with a sliding-window autocorrelator and a matched filter whose template follows the mains half-cycle, and strips the guard intervals. The block is `lewisia_dfe`, one flat layout on sky130hd at 75 MHz (ss, 1.60 V, 100 C) with nine 512x32 SRAMs, in the modes av, ghn and scan shift.

![Placed layout](runs/place_layout.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst`, `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL is frozen at commit `0dff9c0` (`runs/rtl_freeze.rst`). The flow runs through the clock tree and global routing, and detailed routing has not finished yet; the figures below come from the flow of commits `2ba835a` (clock tree, global route) and `5b20df3` (detailed route) and the runs named beside them, and `signoff/pending` lists every open item with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | 12 of 12 pass | 12 of 12 pass | `signoff --only bench` |
| Throughput | 1.0 sample per clock | 1.0 | bench run `workload` |
| Mutants caught, all modules / control | 85% / 70% | 27 of 30 (90%) / 18 of 20 (90%) | `signoff --only mutants` |
| Coverage of lines and branches | 90% | 98.9% / 98.1% | `signoff --only coverage` (in CI) |
| Bench on the synthesized and post-tree netlists | pass | pass (24 of 25 items, the 25th the stale pending row) | `signoff --only gatesim` on the repaired tree database |
| Post-tree netlist equal to synthesis and RTL | proved | proved | `signoff --only equiv,rtl` on the repaired tree database |
| Crossings | every crossing listed and of its scheme's structure | 13 of 16 items; the clock mux interlock (C1) fails | `signoff --only crossings` |
| AGC loop, `adc_data` to `agc_gain` | at most 7 cycles | 6 in av and ghn | `scripts/agc_latency.sh` |
| No unknown control output after reset | none | none | `scripts/four_state.sh` |
| Scan shift through every chain | 8 chains shift | 8 chains of 951 to 953 cycles, 0 wrong bits | `scripts/scan_shift.sh` on the repaired clock tree database |
| Synthesized logic cells | about 39,000 planned, at most 117,000 | 42,210 | `runs/synthesis.rst`, `runs/placement.rst` |
| Outline | rectangle 1.6:1, long edges west and east | 2,055 x 3,288 um | `runs/rtl_freeze.rst` |
| Starting utilization | 45% | 44.8% | floorplan check |
| Placed setup slack, ss, av and ghn (ideal clocks) | within 5% of the period (-0.67 ns) | +0.17 ns (TNS 0) | `runs/runs.rst`, `place-8001c09` |
| Setup and hold after the tree, av, placement parasitics | no violation | +0.10 ns and +0.10 ns | `runs/clock_tree.rst` |
| clk_samp insertion and skew, av | 3.0 ns, 0.6 ns | 6.33 ns, 4.86 ns (placement parasitics) | `scripts/clock_report.tcl`, `runs/clock_tree.rst` |
| clk_samp phases at the sinks, av | at least 6.6 ns | high 6.63 ns, low 6.39 ns (placement parasitics) | `scripts/clock_report.tcl` |
| Global route overflow | none | 9,676, all over the detector bank | `runs/routing.rst` |
| Detailed routing, DRC, LVS, antennas | clean | not finished: 10,014 violations after the fourth of ten iterations | `runs/routing.rst` |
| Setup and hold at ss and ff, every mode, routed | no violation | not run on a routed database; -4.71 ns setup and -0.17 ns hold with global route parasitics in av, no repair | `runs/routing.rst` |
| Static IR drop | 2% per rail | not run | open |

The matched filter has 64 taps. The first synthesis at the planned TAPS = 128 counted 77,718 logic cells, twice the plan, because ABC's delay mapping breaks the compressor trees into two-input gates. With TAPS = 64, the low end of the accepted range, and ABC's `&nf` area-delay mapping the count is 42,210, the nearest to 39,000 that the range allows.

## Open

- No routed database, GDS or whole sign-off run yet. `make signoff` is written (flow to GDS, `signoff run` in every mode and corner, then `scripts/own_checks.sh`), but detailed routing had not finished, so the layout, timing, DRC and LVS checks stand in `signoff/pending`. Antenna and timing repair at global route were stopped after 27 and 25 minutes in the congested region and are not in the flow now (`runs/routing.rst`).
- Routing congestion. Three macro rows south of the band (the detector bank and the template) send about 500 nets through two 60 um channels, and the global route leaves 9,676 of overflow over the detector bank. The floorplan needs the template moved out from behind the detector bank or much wider channels (`runs/congestion.rst`).
- Clock tree. `clk_samp` insertion is 6.33 ns and skew over every sink 4.86 ns against 3.0 and 0.6 ns, because the farthest sinks lie about 2.6 mm from the tree's root and a buffered trunk costs about twice the planned 0.5 ns per mm at ss. The converter port flops hang on their own branch at 1.47 ns so that the converter output budget holds. The low phase at those flops is 6.39 ns against 6.6 ns (`runs/clock_tree.rst`).
- Crossings (C1 in `doc/design_review.rst`): the sample clock mux's interlock reads the other branch's first synchronizer stage. The RTL change that removes it is the next one after the freeze.
- The transmit prefix is one value per rate. A frame that needs a different prefix for its header and its payload symbols cannot be sent yet.
- The SRAM has only a typical timing view, so every SRAM figure is an estimate with a 10% derate.
- CI takes about an hour against the 20 minutes aimed at, most of it in timing-driven global placement.

## Use

The project needs the machine's installed tools: Yosys (with `read_slang`), OpenROAD, OpenROAD-flow-scripts under `$FLOW_HOME` (for the KLayout technology template and the GDS merge script), KLayout, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, the sky130A kit under `$PDK_ROOT`, and the sign-off command `signoff`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's pytest, `signoff run --only lock,design,bench,mutants,coverage`, then synthesis, floorplan, power grid, global placement, the constraint and floorplan checks and `signoff run --early` on the placed database |
| `make vectors` | Writes the bench's vectors in `tests/cases/` from the model |
| `make bench` | Builds the bench with Verilator and runs its twelve runs |
| `make place` | Synthesis through detailed placement, with timing reports at ss in av and ghn |
| `make gds` | The flow through detailed routing, fill, the final netlist, parasitics and the GDS |
| `make signoff` | The whole flow, `signoff run signoff/lewisia_dfe.toml` in every mode and corner, and the own checks (`scripts/own_checks.sh`) |

`build/` holds every generated file and is never committed.
