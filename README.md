# Lewisia-DFE

Lewisia-DFE is the digital front end of a dual-standard powerline OFDM modem. It sits between the converters and the frequency-domain PHY engine and carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV and at 50 Msps for the G.hn 25 MHz bandplan. The transmit side frames symbols with a cyclic prefix of up to 3,534 samples, windows and overlaps them, and filters them with a 16-tap symmetric FIR. The receive side controls the converter gain, detects the preamble with a sliding-window autocorrelator and a matched filter whose template follows the mains half-cycle, and strips the guard intervals. The block is `lewisia_dfe`, one flat layout on sky130hd at 75 MHz (ss, 1.60 V, 100 C) with nine 512x32 SRAMs, in the modes av, ghn and scan shift.

![Routed layout of commit 062af3c](runs/route_layout_062af3c.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst`, `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.

## Status

The design is **not signed off**. The whole sign-off last ran on the layout of commit `062af3c`, the final RTL (`runs/signoff_062af3c.rst`): `SIGNOFF FAIL` with 23 checks passed. Routing, DRC and LVS are clean. DRC, clocks and crossings failed only on the pending list and a stale crossing name, which commit `3ad600d` removes. With that configuration crossings passes 16 of 16, clocks 27 of 27 and DRC 3 of 3 (`signoff run --only crossings,clocks,drc` on the same layout). Antennas, slack and slew stay open, and so do the clock tree targets. The build of that run began empty and ran every stage on the committed files, but in steps, not as one `make signoff` from a clean checkout, so no release run exists. Every figure below comes from that layout unless its row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | 12 of 12 pass | 12 of 12 pass (19 of 19 items), and `tx_schedule` alone | sign-off `bench` of `062af3c` |
| Throughput | 1.0 sample per clock | 1.0 | bench run `workload`, sign-off of `062af3c` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93%) / 18 of 20 (90%) | sign-off `mutants` of `062af3c` |
| Coverage of lines and branches | 90% | 99.0% / 98.2% | sign-off `coverage` of `062af3c` |
| Bench on the synthesized and routed netlists | pass | pass (24 of 24 items) | sign-off `gatesim` of `062af3c` |
| Routed netlist equal to synthesis and RTL | proved | proved | sign-off `equiv`, `rtl` of `062af3c` |
| Crossings | every crossing listed and of its scheme's structure | 15 of 16 (stale name), 16 of 16 with the configuration of `3ad600d` | sign-off `crossings` of `062af3c` and its rerun |
| Clock mux exclusion and whole phases | proved | proved (PDR) | `tests/clock_mux/run.sh`, CI on `ddf4c3b` |
| AGC loop, `adc_data` to `agc_gain` | at most 7 cycles | 6 in av and ghn | `scripts/agc_latency.sh` after the sign-off of `062af3c` |
| No unknown control output after reset | none | none | `scripts/four_state.sh` after the sign-off of `062af3c` |
| Scan shift through every chain | 8 chains shift | 8 chains of 964 to 966 cycles, 0 wrong bits | `scripts/scan_shift.sh` on the `062af3c` layout |
| Synthesized cells | about 39,000 planned, at most 117,000 | 45,108 | sign-off `size` of `062af3c` |
| Outline | rectangle 1.6:1, long edges west and east, die at most 6,757,000 um² | 2,055 x 3,288 um (6,756,840 um², 1.6000:1) | floorplan check on the `062af3c` layout |
| Starting utilization | 45% | 44.92% | floorplan check on the `062af3c` layout |
| clk_samp insertion and skew | 3.0 ns, 0.6 ns | 5.03 ns and 2.67 ns in av, 5.06 and 2.67 ns in ghn, port flops at 2.36 ns | `scripts/clock_report.tcl` with the routed SPEF of `062af3c` |
| clk_samp phases at the sinks | at least 6.6 ns | av high 6.46 ns, low 6.62 ns; ghn passes | `scripts/clock_report.tcl` with the routed SPEF of `062af3c` |
| Rate switch with cell delays | no phase under 6.6 ns, symbols bit-exact | 30 of 200 flips; mux output 6.671 / 6.663 ns; latest sink 6.492 ns at ss, 6.613 ns at ff; symbols bit-exact | `scripts/rate_switch_gate.sh` on the `062af3c` layout |
| Global route overflow | none | 0 (first route 1 min 56 s) | global route of `52be7af` (`runs/routing.rst`) |
| Routing, DRC, LVS | clean | clean: no router marker, no KLayout marker, LVS matches | `runs/signoff_062af3c.rst` |
| Antennas | no violation | 13 nets | sign-off `antenna` of `062af3c` |
| Setup and hold at ss, tt and ff, every mode | no violation | av setup -1.26 ns at ss (2 endpoints); ghn output setup -0.11 ns; shift removal -0.51 ns and hold -0.09 ns; av and ghn hold pass | `runs/signoff_062af3c.rst` |
| Clock pin slew at typical | at most 150 ps | within the limit | sign-off `clocks` of `062af3c` |
| Slew and capacitance at ss | none over | 375 pins over slew, 34 over capacitance | sign-off `electrical` of `062af3c` |
| Static IR drop | 2% per rail | 0.04% at 133.1 mW | sign-off `ir`, `power` of `062af3c` |
| CI time | about 20 minutes | 9 min 12 s (`.ci/run`, clean clone, empty `HOME`) | CI on `3ad600d` |

The matched filter has 64 taps. The first synthesis at the planned TAPS = 128 counted 77,718 logic cells, twice the plan, because ABC's delay mapping breaks the compressor trees into two-input gates. With TAPS = 64, the low end of the accepted range, and ABC's `&nf` area-delay mapping the count is the nearest to 39,000 that the range allows.

## Closed

- Floorplan and routability. Soft blockages keep all logic in the band, and the first global route has no overflow and no route over an SRAM. The detailed route ends clean.
- DRC and LVS. No KLayout marker and a matching layout, with the npc.2 padding of `and2_0` and `conb_1` in every legalization.
- Clock pin slew at typical. The leaf gates of at most 12 sinks keep every clock pin within 150 ps.
- Scan chains are balanced to within two flops and shift on the routed netlist.

## Open

- Setup in av at ss, -1.26 ns on two `u_template` port 0 read nets. The ECO stage's repair put a `clkbuf_1` beside the pin buffer because the new net has no parasitics in its SPEF, and the whole route then made the net 1.9 mm long. A second repair on the parasitics of the stage's own route made it worse in a trial (-2.55 ns), for the same reason, so the repair on a routed database needs parasitics for the nets that it adds (`runs/routing.rst`).
- Shift-mode removal and hold at the register port and host reset (-0.51 ns and -0.09 ns at ss). Their pins on the north edge now lie about 1.2 mm from the flops in the band, and the ECO stage repairs av only.
- ghn output setup at `agc_gain`, -0.11 ns on 12 of 79 endpoints.
- Slew and capacitance, 375 and 34 pins at ss, led by the same `clkbuf_1` nets and by antenna diodes.
- Antennas, 13 nets after the ECO stage's one round.
- The ECO stage routes the whole design again without the clock tree's wide rule, because the incremental route on the routed database stops on DRT-1231 (`runs/routing.rst`).
- Clock tree. The mux takes 0.85 ns to its NAND output and the leaf gate 0.42 ns, and about 1,750 leaf gates need six inverting stages from the root, so insertion is about 5.0 ns against 3.0 ns and skew about 2.7 ns against 0.6 ns, with the port flops at the early edge for the converter output budget. Three structures were tried (the tree builder, a buffered tree from the mux, an inverting tree from a middle root with eight trials of its levels, `runs/clock_tree.rst`). The `nand3_4` of the mux falls 0.09 ns slower than it rises, which takes the av high phase to 6.46 ns against 6.6 ns. The cure is a matched gate in the mux RTL, which is frozen (T2 and T3 in `doc/design_review.rst`).
- The gate-level rate switch runs 30 of the 200 flips, because Icarus needs about 100 minutes a corner for 200, and fails at ss at the latest sink for the same phase.
- The scan clock pin lies about 3.4 mm from the mux with one `clkbuf_16` (T5).
- No release run: one `make signoff` from a clean checkout of the README's commit has not been made.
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
| `make eco` | The ECO stage alone: repair of timing, slew and capacitance on the detailed route with extracted parasitics, the whole route again from the guides, and one antenna round |
| `make views` | The hand-off views in `build/lewisia_dfe/handoff/` (GDS, abstract, netlists, SPEF, timing models, SDC), with a check of the abstract and of each timing model against flat timing (`doc/integration.rst`) |
| `make pin-table` | Writes the pin table of the integration notes (`doc/pins.inc`) from the final database |
| `make signoff` | The whole flow, `signoff run signoff/lewisia_dfe.toml` in every mode and corner, and the own checks (`scripts/own_checks.sh`, with the gate-level rate switch of `scripts/rate_switch_gate.sh`) |

`build/` holds every generated file and is never committed.
