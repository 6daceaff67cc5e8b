# Lewisia-DFE

Lewisia-DFE is the digital front end of a dual-standard powerline OFDM modem. It sits between the converters and the frequency-domain PHY engine and carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV and at 50 Msps for the G.hn 25 MHz bandplan. The transmit side frames symbols with a cyclic prefix of up to 3,534 samples, windows and overlaps them, and filters them with a 16-tap symmetric FIR. The receive side controls the converter gain, detects the preamble with a sliding-window autocorrelator and a matched filter whose template follows the mains half-cycle, and strips the guard intervals. The block is `lewisia_dfe`, one flat layout on sky130hd at 75 MHz (ss, 1.60 V, 100 C) with nine 512x32 SRAMs, in the modes av, ghn and scan shift.

![Routed layout of the 16c2c12 flow](runs/route_layout_16c2c12.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst`, `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL was frozen at commit `0dff9c0` (`runs/rtl_freeze.rst`) and changed once since, at commit `f3cb522`, for the clock mux finding C1 that the sign-off crossings check reported. The flow runs from synthesis to a routed, filled and extracted database and a GDS. The first routed layout came from the flow of commit `16c2c12`, whose floorplan left 9,676 of global route overflow over the detector bank, and the whole sign-off ran on it (`runs/signoff_16c2c12.rst`). The floorplan of commit `7b065ad` moves the template SRAM under the east column and widens the side channels, and its global route, on the RTL of `f3cb522` and the flow of `e1fe078`, leaves 510 of overflow. That layout has not been routed in detail or signed off yet. `signoff/pending` lists every open item with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | 12 of 12 pass | 12 of 12 pass (19 of 19 items) | `signoff --only bench` at `f3cb522` |
| Throughput | 1.0 sample per clock | 1.0 | bench run `workload` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93%) / 18 of 20 (90%) | `signoff --only mutants` at `f3cb522` |
| Coverage of lines and branches | 90% | 99.0% / 98.2% | `signoff --only coverage` at `f3cb522` (in CI) |
| Bench on the synthesized and routed netlists | pass | pass (24 of 24 items) | sign-off run on the `16c2c12` route |
| Routed netlist equal to synthesis and RTL | proved | proved | sign-off run on the `16c2c12` route |
| Crossings | every crossing listed and of its scheme's structure | all items pass | `signoff --only crossings` on the repaired clock tree database of the `f3cb522` flow; 13 of 16 on the `16c2c12` route |
| Clock mux exclusion and whole phases | proved | proved (PDR) | `tests/clock_mux/run.sh` (in CI) |
| AGC loop, `adc_data` to `agc_gain` | at most 7 cycles | 6 in av and ghn | `scripts/agc_latency.sh` |
| No unknown control output after reset | none | none | `scripts/four_state.sh` |
| Scan shift through every chain | 8 chains shift | 8 chains of 951 to 953 cycles, 0 wrong bits | `scripts/scan_shift.sh` on the `16c2c12` route |
| Synthesized cells | about 39,000 planned, at most 117,000 | 44,652 (42,210 logic cells at `16c2c12`) | `runs/synthesis.rst`, sign-off `size` |
| Outline | rectangle 1.6:1, long edges west and east | 2,055 x 3,288 um | `runs/rtl_freeze.rst` |
| Starting utilization | 45% | 44.8% (47.9% routed, taps and repair included) | floorplan check, sign-off `placement` |
| Global route overflow | none | 510 (9,676 with the 60 um channels) | `runs/congestion.rst`, `runs/routing.rst` |
| Detailed routing, DRC, LVS, antennas | clean | `16c2c12` route: 5,107 router markers, 4,647 DRC markers, LVS fails at the SRAM edges, 1,034 antenna nets | `runs/routing.rst`, `runs/signoff_16c2c12.rst` |
| Setup and hold at ss, tt and ff, every mode | no violation | `16c2c12` route: av setup -5.98 ns and hold -0.23 ns at ss, shift hold -4.15 ns | `runs/signoff_16c2c12.rst` |
| clk_samp insertion and skew, av | 3.0 ns, 0.6 ns | 6.97 ns, 5.43 ns (routed SPEF) | `scripts/clock_report.tcl` on the `16c2c12` route |
| clk_samp phases at the sinks, av | at least 6.6 ns | high 6.59 ns, low 6.33 ns (routed SPEF) | `scripts/clock_report.tcl` on the `16c2c12` route |
| Static IR drop | 2% per rail | 0.04% (0.76 mV) at 132.8 mW | sign-off `ir` on the `16c2c12` route |

The matched filter has 64 taps. The first synthesis at the planned TAPS = 128 counted 77,718 logic cells, twice the plan, because ABC's delay mapping breaks the compressor trees into two-input gates. With TAPS = 64, the low end of the accepted range, and ABC's `&nf` area-delay mapping the count is 42,210, the nearest to 39,000 that the range allows.

## Open

- Routing. The `16c2c12` layout is routed but dirty (5,107 router markers, 4,647 DRC markers, shorts into the SRAM edges), because three macro rows sent about 450 nets through two 60 um channels. The current floorplan (`7b065ad`) cuts the global route overflow to 510; its detailed route, the ECO stage (`flow/eco.tcl`, timing repair with extracted parasitics) and a sign-off run on it are the next steps. Antenna repair after global route did not finish its first reroute in 28 minutes and is not in the flow, so 1,034 nets break the antenna rule on the `16c2c12` route.
- Clock tree. `clk_samp` insertion is 6.97 ns and skew 5.43 ns against 3.0 and 0.6 ns. The mux and the leaf gate take 1.2 ns and the tree has seven `clkbuf_16` levels of about 0.36 ns each (`runs/clock_tree.rst`). The early branch of the converter port flops keeps the converter budget but breaks sign-off's port skew limit (3.88 ns from the mean arrival against 0.5 ns), and the low phase at the sinks is 6.33 ns against 6.6 ns. A shorter tree is the cure for all three.
- Shift mode. `clk_scan` reaches the long sample tree and the short PHY and host trees, so scan-mode hold misses by up to 4.15 ns on 691 endpoints at ss, and its registers spread 7.2 ns. `clk_s50`, `clk_s75` and `clk_scan` also need input buffers for sign-off's electrical check.
- The clock mux now needs `clk_s75` to run for three cycles after the release of `rst_samp_n` in G.hn, and `rate_sel` must be stable around the reset (`doc/integration.rst`).
- The transmit prefix is one value per rate. A frame that needs a different prefix for its header and its payload symbols cannot be sent yet.
- The SRAM has only a typical timing view, so every SRAM figure is an estimate with a 10% derate.
- CI takes about an hour against the 20 minutes aimed at, most of it in timing-driven global placement.

## Use

The project needs the machine's installed tools: Yosys (with `read_slang`), SymbiYosys with Yices, OpenROAD, OpenROAD-flow-scripts under `$FLOW_HOME` (for the KLayout technology template and the GDS merge script), KLayout, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, the sky130A kit under `$PDK_ROOT`, and the sign-off command `signoff`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's pytest, the clock mux proof, `signoff run --only lock,design,bench,mutants,coverage`, then synthesis, floorplan, power grid, global placement, the constraint and floorplan checks and `signoff run --early` on the placed database |
| `make vectors` | Writes the bench's vectors in `tests/cases/` from the model |
| `make bench` | Builds the bench with Verilator and runs its twelve runs |
| `make place` | Synthesis through detailed placement, with timing reports at ss in av and ghn |
| `make gds` | The flow through detailed routing, fill, the final netlist, parasitics and the GDS |
| `make signoff` | The whole flow, `signoff run signoff/lewisia_dfe.toml` in every mode and corner, and the own checks (`scripts/own_checks.sh`) |

`build/` holds every generated file and is never committed.
