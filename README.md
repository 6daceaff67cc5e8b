# Lewisia-DFE

Lewisia-DFE is the digital front end of a dual-standard powerline OFDM modem. It sits between the converters and the frequency-domain PHY engine and carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV and at 50 Msps for the G.hn 25 MHz bandplan. The transmit side frames symbols with a cyclic prefix of up to 3,534 samples, windows and overlaps them, and filters them with a 16-tap symmetric FIR. The receive side controls the converter gain, detects the preamble with a sliding-window autocorrelator and a matched filter whose template follows the mains half-cycle, and strips the guard intervals. The block is `lewisia_dfe`, one flat layout on sky130hd at 75 MHz (ss, 1.60 V, 100 C) with nine 512x32 SRAMs, in the modes av, ghn and scan shift.

![Routed layout of release 1.0, commit 3070e08](runs/route_layout_3070e08.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst`, `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.

## Status

Release 1.0 is commit `3070e08`, and it is **not signed off**. Its release run, `make signoff` in a fresh clone of that commit with an empty build (`runs/release_1_0.rst`), ended `SIGNOFF FAIL` with 25 checks passed. Routing, DRC, LVS and antennas are clean, and every setup and hold check passes in av, ghn and shift at ss, tt and ff. The two failed checks, `antenna` and `slack`, failed only because the pending list still held their rows from the earlier layout. Slew and capacitance stay open (67 and 5 pins at ss), and so does the clk_samp tree against its insertion, skew and high-phase targets. With the pending list brought up to date (commit `e1bcddb`), `signoff run` on the same build gives `SIGNOFF OPEN`: 28 checks pass, and electrical and record are open. Every figure below comes from the release run, or from the own scripts and views run on its build afterwards, unless its row says otherwise.

| Target | Limit | Measured | Run (commit `3070e08` unless the row names another) |
|---|---|---|---|
| Bench runs on the RTL | 12 of 12 pass | 12 of 12 pass (19 of 19 items) | sign-off `bench`, release run |
| Throughput | 1.0 sample per clock | 1.0 | bench run `workload`, release run |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93%) / 18 of 20 (90%) | sign-off `mutants`, release run |
| Coverage of lines and branches | 90% | 99.0% / 98.2% | sign-off `coverage`, release run |
| Bench on the synthesized and routed netlists | pass | pass (24 of 24 items) | sign-off `gatesim`, release run |
| Routed netlist equal to synthesis and RTL | proved | proved | sign-off `equiv`, `rtl`, release run |
| Crossings | every crossing listed and of its scheme's structure | 16 of 16 | sign-off `crossings`, release run |
| Clock mux exclusion and whole phases | proved | proved (PDR) | `tests/clock_mux/run.sh` in `.ci/run` on a clean clone of commit `e80fb75` (same RTL as `3070e08`) |
| AGC loop, `adc_data` to `agc_gain` | at most 7 cycles | 6 in av and ghn | `scripts/agc_latency.sh`, release build |
| No unknown control output after reset | none | none | `scripts/four_state.sh`, release build |
| Scan shift through every chain | 8 chains shift | 8 chains of 964 to 966 cycles, 0 wrong bits | `scripts/scan_shift.sh`, release layout |
| Synthesized cells | about 39,000 planned, at most 117,000 | 45,108 | sign-off `size`, release run |
| Outline | rectangle 1.6:1, long edges west and east, die at most 6,757,000 um² | 2,055 x 3,288 um (6,756,840 um², 1.6000:1) | sign-off figures and floorplan check (21 of 21), release layout |
| clk_samp insertion and skew | 3.0 ns, 0.6 ns | 4.55 ns and 2.18 ns in av, 4.57 and 2.18 ns in ghn, port flops at 2.38 ns | `scripts/clock_report.tcl`, release layout |
| clk_samp phases at the sinks | at least 6.6 ns | av high 6.48 ns, low 6.63 ns; ghn 9.81 and 9.96 ns | `scripts/clock_report.tcl`, release layout |
| Rate switch with cell delays | no phase under 6.6 ns, symbols bit-exact | 30 of 200 flips; mux output 6.665 / 6.669 ns; latest sink high phase 6.517 ns at ss, 6.629 ns at ff; bench checks pass | `scripts/rate_switch_gate.sh`, release layout |
| Routing, DRC, LVS | clean | clean: no router marker, no KLayout marker, LVS matches | sign-off `routing`, `drc`, `lvs`, release run |
| Antennas | no violation | none (173 nets after routing, 0 after three rounds) | sign-off `antenna`, release run |
| Setup at ss | no violation | av +0.172 ns, ghn +0.235 ns, shift +8.994 ns | sign-off `slack`, release run |
| Hold at ff | no violation | av and ghn +0.077 ns, shift +0.104 ns | sign-off `slack`, release run |
| Clock pin slew at typical | at most 150 ps | 138.95 ps | sign-off `clocks`, release run |
| Slew and capacitance at ss | none over | 67 pins over slew, 5 over capacitance in each mode | sign-off `electrical`, release run |
| Static IR drop | 2% per rail | 0.042% at 133.7 mW | sign-off `ir`, `power`, release run |
| Hand-off views | every view built and checked | abstract check passes, six timing models pass (498 arcs each, within 0.6 ps of flat timing) | `make views` on the release build of `3070e08` |
| CI time | about 20 minutes | 6 min 43 s | `.ci/run` on a clean clone of commit `e80fb75`, empty `HOME` |

The matched filter has 64 taps. The first synthesis at the planned TAPS = 128 counted 77,718 logic cells, twice the plan, because ABC's delay mapping breaks the compressor trees into two-input gates. With TAPS = 64, the low end of the accepted range, and ABC's `&nf` area-delay mapping the count is the nearest to 39,000 that the range allows.

## Closed

- Floorplan and routability. Soft blockages keep all logic in the band, and the global routes and the detailed route end clean.
- DRC and LVS. No KLayout marker and a matching layout, with the npc.2 padding of `and2_0` and `conb_1` in every legalization.
- Setup and hold in every mode and corner. The ECO stage repairs twice, first on the detailed route's extracted parasitics and then on a fresh global route's, where the nets that the first repair adds have wires, with ghn's tighter converter output budget and a 1 mm wire limit (`runs/routing.rst`).
- Antennas. Global-route repair with a 30% ratio margin and up to three rounds after the ECO stage's detailed route.
- Clock pin slew at typical. The leaf gates of at most 12 sinks keep every clock pin within 150 ps.
- Scan chains are balanced to within two flops and shift on the routed netlist.
- Hand-off views, integration notes and the release run.

## Open

- Slew and capacitance at ss, 67 and 5 pins. The worst is `test_mode` at the test muxes (1.83 ns against 1.5 ns), which the ECO stage's second repair skips because its timing step holds test mode at 0. Next come the scan clock's net at the clock mux's test inputs (1.70 ns), left out of repair because repeaters placed there by av repair broke shift removal, and nets whose antenna diodes came after the last repair (up to 1.64 ns). A trial that freed both nets for the second repair and raised its slew margin to 30% did worse on global-route parasitics (127 pins), so the fix is still open.
- Clock tree. The mux takes 0.85 ns to its NAND output and the leaf gate 0.42 ns, and about 1,750 leaf gates need six inverting stages from the root, so insertion is about 4.6 ns against 3.0 ns and skew about 2.2 ns against 0.6 ns, with the port flops at the early edge for the converter output budget. Three structures were tried (`runs/clock_tree.rst`). The `nand3_4` of the mux falls slower than it rises, which takes the av high phase to 6.48 ns against 6.6 ns. The cure is a matched gate in the mux RTL, which is frozen (T2 and T3 in `doc/design_review.rst`).
- The gate-level rate switch runs 30 of the 200 flips, because Icarus needs about 100 minutes a corner for 200. At ss it fails at the latest free-running sink (6.517 ns high phase), for the same cause as the clock phase.
- The scan clock pin lies about 3.4 mm from the mux with one `clkbuf_16` (T5).
- No run has passed, so `runs/signoff.csv` (the record check) is not written.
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
| `make eco` | The ECO stage alone: repair on the detailed route's extracted parasitics, a fresh global route, a second repair on its parasitics, the whole route again and up to three antenna rounds |
| `make views` | The hand-off views in `build/lewisia_dfe/handoff/` (GDS, abstract, netlists, SPEF, timing models, SDC), with a check of the abstract and of each timing model against flat timing (`doc/integration.rst`) |
| `make pin-table` | Writes the pin table of the integration notes (`doc/pins.inc`) from the final database |
| `make signoff` | The whole flow, `signoff run signoff/lewisia_dfe.toml` in every mode and corner, and the own checks (`scripts/own_checks.sh`, with the gate-level rate switch of `scripts/rate_switch_gate.sh`) |

`build/` holds every generated file and is never committed.
