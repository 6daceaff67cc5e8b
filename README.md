# Lewisia-DFE

Lewisia-DFE is the digital front end of a dual-standard powerline OFDM modem. It sits between the converters and the frequency-domain PHY engine and carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV and at 50 Msps for the G.hn 25 MHz bandplan. The transmit side frames symbols with a cyclic prefix of up to 3,534 samples, windows and overlaps them, and filters them with a 16-tap symmetric FIR. The receive side controls the converter gain, detects the preamble with a sliding-window autocorrelator and a matched filter whose template follows the mains half-cycle, and strips the guard intervals. The block is `lewisia_dfe`, one flat layout on sky130hd at 75 MHz (ss, 1.60 V, 100 C) with nine 512x32 SRAMs, in the modes av, ghn and scan shift.

![Routed layout of commit 6ebb5d0](runs/route_layout_6ebb5d0.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst`, `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.

## Status

Release 1.1 is commit `08e1b20`. One `make signoff` from an empty build in a clean clone of that commit, with nothing changed while it ran, gave **`SIGNOFF PASS`** with 29 checks passed, `record` included: its 20 recorded figures match `runs/signoff.csv` from the run on commit `6ebb5d0` (`runs/release_1_1.rst`). The layout is the same as that of commit `6ebb5d0` (same detailed route, same clock and own-check figures to the picosecond), so the table's figures, from the run on commit `6ebb5d0` and the own scripts on its build, hold for release 1.1. The release was built again on a new machine from an empty build in a clean clone of commit `3e5bf24` (flow and constraints of `08e1b20`): `SIGNOFF PASS` again, 29 checks, every figure the same (`runs/release_1_1.rst`, Rebuild). `make views` on that build wrote every view and passed its abstract check, six timing model checks and the hand-off SDC check in av and ghn; the hand-off SDC check fails in shift. The shift figures of the sign-off cover only the registers outside `clk_samp`, because OpenSTA reads the mux's scan-branch clock gate as a constant (see Open). The project's own checks still miss the clk_samp tree's insertion, skew and av high phase, and the gate-level rate switch at ss for the same phase, which stand in the pending list.

| Target | Limit | Measured | Run (commit `6ebb5d0` unless the row names another) |
|---|---|---|---|
| Bench runs on the RTL | 12 of 12 pass | 12 of 12 pass (19 of 19 items) | sign-off `bench` |
| Throughput | 1.0 sample per clock | 1.0 | bench run `workload` in sign-off `bench` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93%) / 18 of 20 (90%) | sign-off `mutants` |
| Coverage of lines and branches | 90% | 99.0% / 98.2% | sign-off `coverage` |
| Bench on the synthesized and routed netlists | pass | pass (24 of 24 items) | sign-off `gatesim` |
| Routed netlist equal to synthesis and RTL | proved | proved | sign-off `equiv`, `rtl` |
| Crossings | every crossing listed and of its scheme's structure | 16 of 16 | sign-off `crossings` |
| Clock mux exclusion and whole phases | proved | proved (PDR) | `tests/clock_mux/run.sh` in `.ci/run` on a clean clone of commit `4859f7f` (same RTL as `6ebb5d0`) |
| AGC loop, `adc_data` to `agc_gain` | at most 7 cycles | 6 in av and ghn | `scripts/agc_latency.sh` |
| No unknown control output after reset | none | none | `scripts/four_state.sh` |
| Scan shift through every chain | 8 chains shift | 8 chains of 964 to 966 cycles, 0 wrong bits (a simulation without delays) | `scripts/scan_shift.sh` on the routed database |
| Synthesized cells | about 39,000 planned, at most 117,000 | 45,108 | sign-off `size` |
| Outline | rectangle 1.6:1, long edges west and east, die at most 6,757,000 um² | 2,055 x 3,288 um (6,756,840 um², 1.6000:1) | sign-off figures and floorplan check (21 of 21) |
| clk_samp insertion and skew | 3.0 ns, 0.6 ns | 4.62 ns and 2.24 ns in av, 4.64 and 2.24 ns in ghn, port flops at 2.39 ns | `scripts/clock_report.tcl` |
| clk_samp phases at the sinks | at least 6.6 ns | av high 6.48 ns, low 6.63 ns; ghn 9.82 and 9.95 ns | `scripts/clock_report.tcl` |
| Rate switch with cell delays | no phase under 6.6 ns, symbols bit-exact | 200 flips: mux output 6.666 / 6.668 ns at ss, 6.673 / 6.661 ns at ff; latest sink high phase 6.524 ns at ss (fail), 6.627 ns at ff; bench checks pass at both | `scripts/rate_switch_gate.sh` with `RATE_SWITCH_GATE_FLIPS=200`, by hand on the release 1.1 rebuild (commit `3e5bf24`) |
| Routing, DRC, LVS | clean | clean: no router marker, no KLayout marker, LVS matches | sign-off `routing`, `drc`, `lvs` |
| Antennas | no violation | none | sign-off `antenna` |
| Setup at ss | no violation | av +0.278 ns, ghn +0.278 ns, shift +8.802 ns over the registers outside `clk_samp` only | sign-off `slack` |
| Hold at ff | no violation | av and ghn +0.063 ns, shift +0.060 ns over the registers outside `clk_samp` only; with the scan branch held open, every scan hop between registers +0.063 ns or more (7,719 hops) | sign-off `slack`; `signoff run --only slack` with the branch held open in a scratch copy of the shift constraints, on the release 1.1 rebuild (commit `3e5bf24`, `runs/release_1_1.rst`) |
| Clock pin slew at typical | at most 150 ps | 140.41 ps | sign-off `clocks` |
| Slew, capacitance and fanout at every corner | none over | none (worst slew at ss 1.261 ns of 1.5 ns); 67 and 5 pins at ss in the release run of `3070e08` | sign-off `electrical` |
| Static IR drop | 2% per rail | 0.042% at 133.7 mW | sign-off `ir`, `power` |
| Hand-off views | every view built and checked | abstract check passes, six timing models pass (498 arcs each, within 0.6 ps of flat timing), hand-off SDCs pass in av and ghn at every corner and fail in shift (hold -0.866 ns at ff, -1.939 ns at ss) | `make views` on the release 1.1 rebuild (commit `3e5bf24`, hand-off SDC check of commit `a2b97a7`) |
| CI time | about 20 minutes | 6 min 53 s | `.ci/run` on a clean clone of commit `53ffe6e` with an empty `HOME` (6 min 30 s on commit `08e1b20`, 7 min 50 s on commit `4859f7f`) |

The matched filter has 64 taps. The first synthesis at the planned TAPS = 128 counted 77,718 logic cells, twice the plan, because ABC's delay mapping breaks the compressor trees into two-input gates. With TAPS = 64, the low end of the accepted range, and ABC's `&nf` area-delay mapping the count is the nearest to 39,000 that the range allows.

## Closed

- Floorplan and routability. Soft blockages keep all logic in the band, and the global routes and the detailed route end clean.
- DRC and LVS. No KLayout marker and a matching layout, with the npc.2 padding of `and2_0` and `conb_1` in every legalization.
- Setup and hold in every mode and corner as the sign-off times them; in shift that is only the registers outside `clk_samp` (see Open). The ECO stage repairs twice, first on the detailed route's extracted parasitics and then on a fresh global route's, where the nets that the first repair adds have wires, with ghn's tighter converter output budget and a 1 mm wire limit (`runs/routing.rst`).
- Slew, capacitance and fanout at every corner. After its antenna rounds, the ECO stage extracts the routed layout and repairs slew and capacitance on those parasitics with `test_mode` free, repairs hold, routes the changed nets in the same session and repairs their antennas, up to two rounds; a `clkbuf_16` repeater where the scan clock's net branches takes that net from 1.70 ns to within the limit (`runs/routing.rst`).
- Antennas. Global-route repair with a 30% ratio margin, up to three rounds after the ECO stage's detailed route and two after each electrical round.
- Clock pin slew at typical. The leaf gates of at most 12 sinks keep every clock pin within 150 ps.
- Scan chains are balanced to within two flops and shift on the routed netlist.
- Hand-off views in av and ghn, rebuilt and checked on the release 1.1 build, and the release run of release 1.1 (commit `08e1b20`, SIGNOFF PASS, `runs/release_1_1.rst`), repeated from an empty build on a new machine with the same result.
- The integration notes (`doc/integration.rst`), brought to the release 1.1 build: pins, port margins, clock arrivals, model checks, power, IR drop and test mode.
- The sign-off record, `runs/signoff.csv`, from the passing run on commit `6ebb5d0`; the release 1.1 run compared its 20 figures with it and passed.

## Open

- Clock tree. The mux takes 0.85 ns to its NAND output and the leaf gate 0.42 ns, and about 1,750 leaf gates need six inverting stages from the root, so insertion is about 4.6 ns against 3.0 ns and skew about 2.2 ns against 0.6 ns (4.623 and 2.237 ns in av by `scripts/clock_report.tcl` in the release 1.1 run and its rebuild, `runs/release_1_1.rst`), with the port flops at the early edge for the converter output budget. Three structures were tried (`runs/clock_tree.rst`). The `nand3_4` of the mux falls slower than it rises, which takes the av high phase to 6.479 ns against 6.6 ns (same runs). The cure is a matched gate in the mux RTL, which is frozen (T2 and T3 in `doc/design_review.rst`).
- The gate-level rate switch fails at ss at the latest free-running sink (6.524 ns high phase against 6.6 ns), for the same cause as the clock phase, while the mux output keeps 6.666 ns and ff passes. It ran with the specification's 200 flips by hand on the release 1.1 rebuild (59 minutes a corner); inside `make signoff` the own check runs 30 flips to save time, which is a shortfall that it reports.
- Shift is timed only outside `clk_samp`. OpenSTA takes the mux's scan branch (a `sdlclkp_4` with GATE tied low, opened by SCE from `test_mode`) for a constant 0, so in shift no `clk_samp` register has `clk_scan`: the flow's shift repair and the sign-off's shift figures cover about 690 endpoints, and 14,073 are unconstrained (OpenSTA on the hand-off netlist of the release 1.1 rebuild, commit `3e5bf24`). The scan shift simulation has no delays. The hand-off shift SDC holds the gate open; read so, every scan hop between registers holds on the release layout (+0.063 ns at ff with the sign-off's derates, `runs/release_1_1.rst`). The block's own shift constraints need the same change, and with it alone sign-off's shift slack fails on 781 hold and 208 removal endpoints at ff, mostly unselected functional D inputs and reset removal against the single mean-arrival budget (`runs/release_1_1.rst`), so the change waits for shift budgets per port group, a proved treatment of the unselected D inputs and a new layout run.
- The hand-off shift SDC counts every strobed port from one mean `clk_scan` arrival, which the `clk_samp` registers set at 6.5 ns at ss; output holds then fail at 67 to 71 ports, and OpenSTA also fails hold at functional D inputs of scan flops, which shift does not select: worst -0.866 ns at ff and -1.939 ns at ss (hand-off SDC check in `make views` on the release 1.1 rebuild, commit `3e5bf24`; `doc/integration.rst`, Scan and test mode).
- The clock mux needs `clk_s75` to run for three cycles after the release of `rst_samp_n` in G.hn, and `rate_sel` must be stable around the reset (`doc/integration.rst`).
- The hand-off timing models keep one delay table per output arc, from the latest path, so hold at the PHY engine must be checked on flat timing, and they carry no arc for the maximum delays that bound the resets, `mains_zc`, `rate_sel` and `scan_in` (`doc/integration.rst`).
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
| `make eco` | The ECO stage alone: repair on the detailed route's extracted parasitics, a fresh global route, a second repair on its parasitics, the whole route again, up to three antenna rounds, and up to two electrical rounds on the extracted parasitics of the route |
| `make views` | The hand-off views in `build/lewisia_dfe/handoff/` (GDS, abstract, netlists, SPEF, timing models, SDC), with a check of the abstract, of each timing model against flat timing and of each hand-off SDC as the chip's top reads it (`doc/integration.rst`); it goes on past a failed check |
| `make pin-table` | Writes the pin table of the integration notes (`doc/pins.inc`) from the final database |
| `make signoff` | The whole flow, `signoff run signoff/lewisia_dfe.toml` in every mode and corner, and the own checks (`scripts/own_checks.sh`, with the gate-level rate switch of `scripts/rate_switch_gate.sh`) |

`build/` holds every generated file and is never committed.
