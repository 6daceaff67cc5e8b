# Lewisia-DFE

Lewisia-DFE is the digital front end of a dual-standard powerline OFDM modem. It sits between the converters and the frequency-domain PHY engine and carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV and at 50 Msps for the G.hn 25 MHz bandplan. The transmit side frames symbols with a cyclic prefix of up to 3,534 samples, windows and overlaps them, and filters them with a 16-tap symmetric FIR. The receive side controls the converter gain, detects the preamble with a sliding-window autocorrelator and a matched filter whose template follows the mains half-cycle, and strips the guard intervals. The block is `lewisia_dfe`, one flat layout on sky130hd at 75 MHz (ss, 1.60 V, 100 C) with nine 512x32 SRAMs, in the modes av, ghn and scan shift.

![Routed layout of the aa67a37 flow](runs/route_layout.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst`, `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL was frozen at commit `0dff9c0` (`runs/rtl_freeze.rst`) and changed once since, at commit `f3cb522`, for the clock mux finding C1 that the sign-off crossings check reported. The flow runs from synthesis to a routed, filled and extracted database and a GDS, and the whole sign-off has run on three layouts (`runs/signoff_16c2c12.rst`, `runs/signoff_0b3eb05.rst`, `runs/signoff_aa67a37.rst`). The current one, from the flow of commit `aa67a37` (the flow's own `clk_samp` tree, hold repair in scan shift, global routing with antenna repair and no route over an SRAM), routes with no router marker and passes LVS. Its sign-off run gave `SIGNOFF FAIL`, because the pending list still held rows for routing and LVS although nothing failed under them; those rows are removed. Antenna, DRC, slack, clocks, electrical and the record stay open on the pending list. The figures below come from that run unless the row names another. `signoff/pending` lists every open item with its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | 12 of 12 pass | 12 of 12 pass (19 of 19 items) | sign-off `bench` |
| Throughput | 1.0 sample per clock | 1.0 | bench run `workload` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93%) / 18 of 20 (90%) | sign-off `mutants` (in CI) |
| Coverage of lines and branches | 90% | 99.0% / 98.2% | sign-off `coverage` (in CI) |
| Bench on the synthesized and routed netlists | pass | pass (24 of 24 items) | sign-off `gatesim` |
| Routed netlist equal to synthesis and RTL | proved | proved | sign-off `equiv`, `rtl` |
| Crossings | every crossing listed and of its scheme's structure | 16 of 16 items | sign-off `crossings` |
| Clock mux exclusion and whole phases | proved | proved (PDR) | `tests/clock_mux/run.sh` (in CI) |
| AGC loop, `adc_data` to `agc_gain` | at most 7 cycles | 6 in av and ghn | `scripts/agc_latency.sh` |
| No unknown control output after reset | none | none | `scripts/four_state.sh` |
| Scan shift through every chain | 8 chains shift | 8 chains of 952 to 956 cycles, 0 wrong bits | `scripts/scan_shift.sh` on the routed database |
| Synthesized cells | about 39,000 planned, at most 117,000 | 44,643 (42,145 logic cells) | sign-off `size` |
| Outline | rectangle 1.6:1, long edges west and east | 2,055 x 3,288 um | `runs/rtl_freeze.rst`, floorplan check |
| Starting utilization | 45% | 44.8% | floorplan check |
| Global route overflow | none | 51, in the gcell row along the top edges of `u_prod1` and `u_prod2` | `runs/routing.rst` |
| Routing, DRC, LVS | clean | routing and LVS clean; DRC: 1 marker (npc.2 at a tie cell's neighbour in the next row) | `runs/signoff_aa67a37.rst` |
| Antennas | no violation | 165 nets | sign-off `antenna` |
| Setup and hold at ss, tt and ff, every mode | no violation | av setup -1.26 ns at ss (an SRAM read path through a weak gate), ghn -0.05 ns (`rx_data[6]`); hold and every shift check pass | `runs/signoff_aa67a37.rst` |
| clk_samp insertion and skew, av | 3.0 ns, 0.6 ns | 5.16 ns, 3.73 ns with the port branch at 1.43 ns (routed SPEF) | `scripts/clock_report.tcl` |
| clk_samp phases at the sinks, av | at least 6.6 ns | high 6.01 ns, low 6.61 ns (routed SPEF) | `scripts/clock_report.tcl` |
| Clock pin slew at typical | at most 150 ps | 153 ps at 16 of 7,634 pins | sign-off `clocks` |
| Port register skew | within 0.5 ns of the mean arrival | pass; the 30 converter port flops are listed as clocked apart for pin timing | sign-off `clocks` |
| Slew and capacitance at ss | none over | 1,790 pins over slew, 222 over capacitance | sign-off `electrical` |
| Static IR drop | 2% per rail | 0.04% on VDD and VSS (0.76 and 0.69 mV) at 122 mW | sign-off `ir` |

The matched filter has 64 taps. The first synthesis at the planned TAPS = 128 counted 77,718 logic cells, twice the plan, because ABC's delay mapping breaks the compressor trees into two-input gates. With TAPS = 64, the low end of the accepted range, and ABC's `&nf` area-delay mapping the count is 42,210, the nearest to 39,000 that the range allows.

## Open

- Electrical and timing. No repair on routed parasitics runs in the chain to the GDS, so 1,790 pins miss the slew limit at ss, and an SRAM read path of `u_prod2` misses setup by 1.26 ns behind a `nand2_1` that drives 431 fF. The ECO stage (`make eco`) does that repair on the routed database and routes what it changed, but it is not in the chain yet (`runs/routing.rst`).
- Antennas. Repair at global route cut the antenna nets from 1,088 to 165; the rest come from the detailed router's wires. The ECO stage has one antenna round for them.
- DRC. One npc.2 marker at (1534.18, 1815.34) um, between the `conb_1` tie cell of a held-open leaf gate and the cell in the row above it. The tie cells' left and right padding does not cover a neighbour in the next row.
- Clock tree. `clk_samp` insertion is 5.16 ns and skew 3.73 ns against 3.0 and 0.6 ns, and the high phase at the sinks is 6.01 ns against 6.6 ns. From the mux at the west end the far sinks lie 3.6 mm away, and each `clkbuf_16` level costs 0.5 to 1 ns at ss (`runs/clock_tree.rst`). The converter port flops sit on a branch of their own at 1.43 ns, for the converter output budget. 16 clock pins see 153 ps of slew at typical against 150 ps.
- The clock mux needs `clk_s75` to run for three cycles after the release of `rst_samp_n` in G.hn, and `rate_sel` must be stable around the reset (`doc/integration.rst`).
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
| `make gds` | The flow through the clock tree, hold repair in scan shift, global routing with antenna repair, detailed routing, fill, the final netlist, parasitics and the GDS |
| `make eco` | Repair of timing, slew and capacitance on the detailed route with extracted parasitics, its incremental routing and one antenna round, beside the chain to the GDS |
| `make views` | The hand-off views in `build/lewisia_dfe/handoff/` (GDS, abstract, netlists, SPEF, timing models, SDC), with a check of the abstract and of each timing model against flat timing (`doc/integration.rst`) |
| `make pin-table` | Writes the pin table of the integration notes (`doc/pins.inc`) from the final database |
| `make signoff` | The whole flow, `signoff run signoff/lewisia_dfe.toml` in every mode and corner, and the own checks (`scripts/own_checks.sh`) |

`build/` holds every generated file and is never committed.
