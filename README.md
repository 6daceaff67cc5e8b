# Lewisia-DFE

Lewisia-DFE is the digital front end of a dual-standard powerline OFDM modem. It sits between the converters and the frequency-domain PHY engine and carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV and at 50 Msps for the G.hn 25 MHz bandplan. The transmit side frames symbols with a cyclic prefix of up to 3,534 samples, windows and overlaps them, and filters them with a 16-tap symmetric FIR. The receive side controls the converter gain, detects the preamble with a sliding-window autocorrelator and a matched filter whose template follows the mains half-cycle, and strips the guard intervals. The block is `lewisia_dfe`, one flat layout on sky130hd at 75 MHz (ss, 1.60 V, 100 C) with nine 512x32 SRAMs, in the modes av, ghn and scan shift.

![Routed layout of the aa67a37 flow](runs/route_layout.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst`, `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL was frozen at commit `0dff9c0` (`runs/rtl_freeze.rst`) and changed twice since: at `f3cb522` for the clock mux finding C1, and at `3cdaf1b` for the transmit prefix schedule (`TX_HEADER`, `TX_LEAD`, `TX_PAYLOAD`, findings P3 and P4 of `doc/design_review.rst`), which took synthesis from 44,652 to 45,117 cells. The whole sign-off last ran on the aa67a37 layout, which has the RTL before the schedule (`runs/signoff_aa67a37.rst`): `SIGNOFF FAIL`, 22 checks pass, routing and LVS clean. The second-pass flow (commits `31cca60` and `288c5af`: outline fixed at the freeze figures, the east side strip closed to the band logic, a `clk_samp` root in the middle of the band, SRAM read data buffered at the pins, repair on global route parasitics, the ECO stage in the chain, padding against npc.2) runs on the final RTL from an empty build and has passed the clock tree and its repairs. Its routing, ECO and sign-off have not finished yet, so the layout rows below still come from the aa67a37 layout, as each row says. `signoff/pending` lists every open item with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | 12 of 12 pass | 12 of 12 pass (19 of 19 items), and `tx_schedule` alone | CI's sign-off on `ddf4c3b` |
| Throughput | 1.0 sample per clock | 1.0 | bench run `workload`, CI on `ddf4c3b` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93%) / 18 of 20 (90%) | CI's sign-off `mutants` on `ddf4c3b` |
| Coverage of lines and branches | 90% | 99.0% / 98.2% | CI's sign-off `coverage` on `ddf4c3b` |
| Bench on the synthesized and routed netlists | pass | pass (24 of 24 items), RTL before the schedule | sign-off `gatesim`, aa67a37 layout |
| Routed netlist equal to synthesis and RTL | proved | proved, RTL before the schedule | sign-off `equiv`, `rtl`, aa67a37 layout |
| Crossings | every crossing listed and of its scheme's structure | 16 of 16 items, RTL before the schedule | sign-off `crossings`, aa67a37 layout |
| Clock mux exclusion and whole phases | proved | proved (PDR) | `tests/clock_mux/run.sh`, CI on `ddf4c3b` |
| AGC loop, `adc_data` to `agc_gain` | at most 7 cycles | 6 in av and ghn | `scripts/agc_latency.sh` on the RTL of `929c6b2` |
| No unknown control output after reset | none | none | `scripts/four_state.sh` on the RTL of `929c6b2` |
| Scan shift through every chain | 8 chains shift | 8 chains of 952 to 956 cycles, 0 wrong bits | `scripts/scan_shift.sh`, aa67a37 layout |
| Synthesized cells | about 39,000 planned, at most 117,000 | 45,117 | synthesis of `3cdaf1b` |
| Outline | rectangle 1.6:1, long edges west and east, die at most 6,757,000 um² | 2,055 x 3,288 um (6,756,840 um², 1.6000:1) | floorplan check, CI on `ddf4c3b` |
| Starting utilization | 45% | 44.92% | floorplan check, CI on `ddf4c3b` |
| clk_samp insertion and skew, av | 3.0 ns, 0.6 ns | 4.92 ns, 2.56 ns with the port flops at 2.37 ns (placement parasitics, after the tree's repairs); 5.16 ns and 3.73 ns routed on the aa67a37 layout | `scripts/clock_report.tcl` on the `288c5af` flow |
| clk_samp phases at the sinks, av | at least 6.6 ns | high 6.46 ns, low 6.61 ns (placement parasitics); ghn passes | `scripts/clock_report.tcl` on the `288c5af` flow |
| Global route overflow | none | 51 on the aa67a37 layout | `runs/routing.rst` |
| Routing, DRC, LVS | clean | routing and LVS clean; DRC 1 npc.2 marker (o21ai_0 abutting and2_0) | `runs/signoff_aa67a37.rst` |
| Antennas | no violation | 165 nets | sign-off `antenna`, aa67a37 layout |
| Setup and hold at ss, tt and ff, every mode | no violation | av setup -1.26 ns at ss, ghn -0.05 ns; hold and shift pass | `runs/signoff_aa67a37.rst` |
| Clock pin slew at typical | at most 150 ps | 153 ps at 16 of 7,634 pins | sign-off `clocks`, aa67a37 layout |
| Slew and capacitance at ss | none over | 1,790 pins over slew, 222 over capacitance | sign-off `electrical`, aa67a37 layout |
| Static IR drop | 2% per rail | 0.04% (0.76 and 0.69 mV) at 122 mW | sign-off `ir`, aa67a37 layout |
| CI time | about 20 minutes | 15 minutes (`.ci/run`, clean clone, empty `HOME`) | CI on `ddf4c3b` |

The matched filter has 64 taps. The first synthesis at the planned TAPS = 128 counted 77,718 logic cells, twice the plan, because ABC's delay mapping breaks the compressor trees into two-input gates. With TAPS = 64, the low end of the accepted range, and ABC's `&nf` area-delay mapping the count is the nearest to 39,000 that the range allows.

## Open

- The layout of the final RTL. Its global route, detailed route, ECO, GDS and sign-off have not finished, so no figure of routing, DRC, LVS, antennas, slack, clocks or electrical exists for it yet, and the release run has not been made.
- Clock tree. The mux takes 0.85 ns to its NAND output and the leaf gate 0.42 ns, and about 1,750 leaf gates need six inverting stages from the root, so insertion is about 4.8 to 4.9 ns against 3.0 ns and skew about 2.4 ns against 0.6 ns, with the port flops at the early edge for the converter output budget. Three structures were tried (the tree builder, a buffered tree from the mux, an inverting tree from a middle root with eight trials of its levels, `runs/clock_tree.rst`). The `nand3_4` of the mux falls 0.09 ns slower than it rises, which takes a phase to 6.46 to 6.57 ns against 6.6 ns. The cure is a matched gate in the mux RTL, which is frozen (T2 and T3 in `doc/design_review.rst`).
- The scan clock pin lies about 3.4 mm from the mux with one `clkbuf_16` (T5).
- On the aa67a37 layout: antennas (165 nets), one npc.2 marker, setup -1.26 ns, 1,790 slew pins and 16 clock pins at 153 ps. The second-pass flow addresses each (repair at global route and in the ECO stage, SRAM read buffers, and2_0 and conb_1 padding, leaf gates of at most 12 sinks), unproven until its sign-off.
- The gate-level rate switch with routed delays has no result on the final layout. `scripts/rate_switch_gate.sh` runs it after sign-off (an own check); Icarus would take about 100 minutes a corner for 200 flips, so it runs 30, a listed shortfall (`signoff/pending`, `rate_switch_gate`).
- The clock mux needs `clk_s75` to run for three cycles after the release of `rst_samp_n` in G.hn, and `rate_sel` must be stable around the reset (`doc/integration.rst`).
- The hand-off timing models keep one delay table per output arc, from the latest path, so hold at the PHY engine must be checked on flat timing (`doc/integration.rst`).
- The SRAM has only a typical timing view, so every SRAM figure is an estimate with a 10% derate.

## Use

The project needs the machine's installed tools: Yosys (with `read_slang`), SymbiYosys with Yices, OpenROAD, OpenROAD-flow-scripts under `$FLOW_HOME` (for the KLayout technology template and the GDS merge script), KLayout, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, the sky130A kit under `$PDK_ROOT`, and the sign-off command `signoff`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's pytest, the clock mux proof, then side by side `signoff run --only lock,design,bench,mutants,coverage` and the flow through global placement (without its timing-driven passes), the constraint and floorplan checks and `signoff run --early` on the placed database |
| `make vectors` | Writes the bench's vectors in `tests/cases/` from the model |
| `make bench` | Builds the bench with Verilator and runs its twelve runs |
| `make place` | Synthesis through detailed placement, with timing reports at ss in av and ghn |
| `make gds` | The flow through the clock tree, hold repair in scan shift, global routing with repair and antenna repair, detailed routing, the ECO stage, fill, the final netlist, parasitics and the GDS |
| `make eco` | The ECO stage alone: repair of timing, slew and capacitance on the detailed route with extracted parasitics, its incremental routing and one antenna round |
| `make views` | The hand-off views in `build/lewisia_dfe/handoff/` (GDS, abstract, netlists, SPEF, timing models, SDC), with a check of the abstract and of each timing model against flat timing (`doc/integration.rst`) |
| `make pin-table` | Writes the pin table of the integration notes (`doc/pins.inc`) from the final database |
| `make signoff` | The whole flow, `signoff run signoff/lewisia_dfe.toml` in every mode and corner, and the own checks (`scripts/own_checks.sh`) |

`build/` holds every generated file and is never committed.
