# Lewisia-DFE

Lewisia-DFE is the digital front end of a dual-standard powerline OFDM modem. It sits between the converters and the frequency-domain PHY engine and carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV and at 50 Msps for the G.hn 25 MHz bandplan. The transmit side frames symbols with a cyclic prefix of up to 3,534 samples, windows and overlaps them, and filters them with a 16-tap symmetric FIR. The receive side controls the converter gain, detects the preamble with a sliding-window autocorrelator and a matched filter whose template follows the mains half-cycle, and strips the guard intervals. The block is `lewisia_dfe`, one flat layout on sky130hd at 75 MHz (ss, 1.60 V, 100 C) with nine 512x32 SRAMs, in the modes av, ghn and scan shift.

![Routed layout of the 0b3eb05 flow](runs/route_layout.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst`, `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL was frozen at commit `0dff9c0` (`runs/rtl_freeze.rst`) and changed once since, at commit `f3cb522`, for the clock mux finding C1 that the sign-off crossings check reported. The flow runs from synthesis to a routed, filled and extracted database and a GDS, and the whole sign-off has run on two layouts. The first, from the flow of commit `16c2c12`, had 9,676 of global route overflow over the detector bank (`runs/signoff_16c2c12.rst`). The current one, from the flow of commit `0b3eb05` with the floorplan of `7b065ad` (template under the east column, wider side channels), routes with 23 markers on one net, and its sign-off run (`runs/signoff_0b3eb05.rst`) gave `SIGNOFF OPEN`: 21 checks pass, and routing, antenna, DRC, LVS, slack, clocks, electrical and the record stay open on the pending list. The figures below come from that run unless the row names another. `signoff/pending` lists every open item with its figure.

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
| Global route overflow | none | 510 | `runs/routing.rst` |
| Routing, DRC, LVS | clean | 2 shorts and 24 router markers on one net across `u_prod2`, which also shorts VDD and VSS in LVS; 1 DRC marker (npc.2 beside a tie cell) | `runs/signoff_0b3eb05.rst` |
| Antennas | no violation | 1,088 nets | sign-off `antenna` |
| Setup and hold at ss, tt and ff, every mode | no violation | av and ghn setup -1.89 ns at ss (a scan hop timed in av), hold -0.19 ns; shift removal -0.90 ns | `runs/signoff_0b3eb05.rst` |
| clk_samp insertion and skew, av | 3.0 ns, 0.6 ns | 6.56 ns, 5.17 ns (routed SPEF) | `scripts/clock_report.tcl` |
| clk_samp phases at the sinks, av | at least 6.6 ns | high 6.66 ns, low 6.38 ns (routed SPEF) | `scripts/clock_report.tcl` |
| Static IR drop | 2% per rail | 0.04% on VDD and VSS (0.76 and 0.69 mV) at 132.4 mW | sign-off `ir` |

The matched filter has 64 taps. The first synthesis at the planned TAPS = 128 counted 77,718 logic cells, twice the plan, because ABC's delay mapping breaks the compressor trees into two-input gates. With TAPS = 64, the low end of the accepted range, and ABC's `&nf` area-delay mapping the count is 42,210, the nearest to 39,000 that the range allows.

## Open

- Routing. One net (`net8887`, between two repair buffers on either side of `u_prod2`) is routed across the macro, which gives the only routing markers and the only LVS short. The DRC deck finds one npc.2 marker beside a `conb_1` tie cell. No antenna repair runs, so 1,088 nets break the antenna rule: repair after global route did not finish its reroute in 28 minutes (`runs/routing.rst`).
- ECO stage. `flow/eco.tcl` repairs timing with extracted parasitics, but its incremental detailed route stops on DRT-1010 (non-orthogonal wires read back on 103 untouched nets), so it is run as `make eco` and is not in the chain to the GDS.
- Timing. The worst av setup miss (-1.89 ns) is a scan hop from the clock mux's select flops into `u_host_port` that the functional constraints time against `clk_s75`. Real misses of up to -1.40 ns (converter port flop to the AGC, the template SRAM's read port, the autocorrelator) and -0.19 ns of hold at SRAM address pins remain for the ECO stage. In shift mode the removal of `rst_phy_n` at its synchronizer misses by 0.90 ns.
- Clock tree. `clk_samp` insertion is 6.56 ns and skew 5.17 ns against 3.0 and 0.6 ns. The mux and the leaf gate take 1.2 ns and the tree has seven `clkbuf_16` levels of about 0.36 ns each (`runs/clock_tree.rst`). The early branch of the converter port flops keeps the converter budget but breaks sign-off's port skew limit (4.16 ns from the mean arrival against 0.5 ns), and the low phase at the sinks is 6.38 ns against 6.6 ns. A shorter tree is the cure for all three.
- Electrical. `clk_s50`, `clk_s75` and `clk_scan` have no input buffer, and the select flops' test muxes see 3.6 ns of slew at ss.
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
| `make gds` | The flow through detailed routing, fill, the final netlist, parasitics and the GDS |
| `make signoff` | The whole flow, `signoff run signoff/lewisia_dfe.toml` in every mode and corner, and the own checks (`scripts/own_checks.sh`) |

`build/` holds every generated file and is never committed.
