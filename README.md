# Lewisia-DFE

Lewisia-DFE is the digital front end of a dual-standard powerline OFDM modem. It sits between the converters and the frequency-domain PHY engine and carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV and at 50 Msps for the G.hn 25 MHz bandplan. The transmit side frames symbols with a cyclic prefix of up to 3,534 samples, windows and overlaps them, and filters them with a 16-tap symmetric FIR. The receive side controls the converter gain, detects the preamble with a sliding-window autocorrelator and a matched filter whose template follows the mains half-cycle, and strips the guard intervals. The block is `lewisia_dfe`, one flat layout on sky130hd at 75 MHz (ss, 1.60 V, 100 C) with nine 512x32 SRAMs, in the modes av, ghn and scan shift.

![Routed layout of the release build of commit 505efe8, the same picture as that of the build of commit 4a3b122](runs/route_layout_4a3b122.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst`, `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.

## Status

Release 2.0 replaces the `clk_samp` clocking: the mux has an output for each clock group (TX, RX and common), each branch gate is a latch and a NAND of the combining NAND's kind, clock gating is part of the mux, and the flow builds a tree of `clkinv_16` stages of at most 0.2 pF for each output, eight inversions on every path (`doc/floorplan.rst`, Clock distribution; `runs/clock_tree.rst`). Its third build, one `make signoff` from an empty build of commit `4bfafb1`, meets every clock target of the specification with the routed layout's parasitics, and every sign-off check passed on it except that `clocks` and `record` failed on their pending rows only: the clock pin slew at tt now passes (137.23 ps at most, 0 pins over 150 ps), and `runs/signoff.csv` still held release 1.2's figures. A `signoff run --record` on that build wrote this build's figures to `runs/signoff.csv`, the two rows were removed, and `signoff run` on the same build with the rows removed gave **`SIGNOFF PASS`** (29 checks passed, `record` 20 of 20; `lock` not applicable in that run) (`runs/release_2_0_build_4bfafb1.rst`). The own checks pass. The hand-off views of release 2.0 (`make views`), its release run with `--release` and its release record are not made yet, so release 1.2, commit `505efe8`, stays the released layout (second table). The earlier release 2.0 builds, of commits `d721cd4` and `30664e0`, are recorded in `runs/release_2_0_build.rst` and `runs/release_2_0_build_30664e0.rst`. The table's figures come from the build of commit `4bfafb1` unless a row names another run; commits `4509cbd` to `49d32bc` change the flow for antennas, and the figures of the build of commit `49d32bc` are in the next paragraph and in `runs/antenna_gds.rst`.

Antennas. The GDS of that layout, SRAM layouts included, breaks the technology LEF's antenna limits on 137 nets (138 findings on met2 to met4, worst 22,209 against 4,513 on met3), measured by the own check `antenna_gds` (`scripts/antenna_gds.py`) on a rebuild of the same flow, although sign-off's `antenna` check passed: the kit's cell LEF gives the antenna diode's pin 0.4347 um² of gate, which its layout does not have, so `check_antennas` and `repair_antennas` counted each diode as gate (`runs/antenna_gds.rst`). The flow now reads a copy of that LEF without the diode's gate area (commit `4509cbd`), and a gate pin that diodes and jumpers leave over the limit gets an antenna buffer, a `buf_16` beside it that takes the long wire (commits `19dc9dd`, `49d32bc`). The build of commit `49d32bc` (stages up to the shift repair from an empty build of commit `4509cbd`, whose inputs are the same) passes the GDS check on every layer and sign-off's `antenna`, `drc`, `lvs`, `slack`, `clocks` and every other check but two: **`SIGNOFF FAIL`** with `electrical` failing on the port net `clk_host` alone, which now carries 83 diodes on its 1.5 mm wire to the test mux (slew 1.691 ns against 1.5 ns at 85 pins, 393.4 fF against 353.4 fF at the port, at ss in every mode), and `record` failing on the cell area (652,975 um², with 23,591 diodes and 83 antenna buffers) and the excepted endpoints. Both stand in `signoff/pending`. So no layout with a clean GDS is signed off yet.

![Routed layout of the release 2.0 build of commit 4bfafb1](runs/route_layout_4bfafb1.png)

![Routed layout of the build of commit 49d32bc, with the antenna fix](runs/route_layout_49d32bc.png)

| Target | Limit | Release 2.0 build of commit `4bfafb1` | Run |
|---|---|---|---|
| Bench, gate-level simulation, equivalence, structure | pass | pass (19 of 19, 24 of 24), with the checks of frame starts, aborts and resets that meet | sign-off of that build |
| Mutants caught, all modules / control | 85% / 70% | pass; survivors have tests in `scripts/mutant_tests.sh` | sign-off `mutants` |
| Coverage of lines and branches | 90% | pass | sign-off `coverage` |
| Crossings | every crossing listed and of its scheme's structure | pass (16 of 16) | sign-off `crossings` |
| clk_samp insertion and skew | 3.0 ns, 0.6 ns | 2.718 ns and 0.476 ns in av, 2.770 and 0.471 ns in ghn; port flops at 2.242 to 2.247 ns in av | `scripts/clock_report.tcl` with the build's SPEF, in the own checks |
| clk_samp phases at the sinks | at least 6.6 ns | av 6.666 / 6.618 ns at ss, 6.660 / 6.667 ns at ff; ghn 9.951 ns or more | the same |
| Rate switch with cell delays | no phase under 6.6 ns at each mux output and tree | 200 flips: every phase at the three outputs and the latest sink of each tree at least 6.623 ns at ss and 6.636 ns at ff, bench checks pass (the RX group enable held asserted) | `scripts/rate_switch_gate.sh` in the own checks (200 flips, ss and ff side by side) |
| Clock pin slew at typical | at most 150 ps | 137.23 ps at `u_host_port.cap_we`, 0 of 7,664 pins over | sign-off `clocks` |
| Setup at ss | no violation | 0 ns at a branch latch of the mux (time borrowed) | sign-off `slack` |
| Hold at ff | no violation | +0.099 ns | sign-off `slack` |
| Routing, DRC, LVS | clean | clean | sign-off `routing`, `drc`, `lvs` |
| Antennas | no violation | none in the database, but 138 findings on 137 nets on met2 to met4 in the GDS (worst 22,209 against 4,513 on met3): sign-off's check counted each antenna diode as gate | sign-off `antenna`; own check `antenna_gds` on a rebuild of the same flow (`runs/antenna_gds.rst`) |
| Slew, capacitance and fanout at every corner | none over | none | sign-off `electrical` |
| Power | figure | 121.5 mW (133.8 mW on release 1.2) | sign-off `power`, `ir` (pass) |
| Scan shift | 0 wrong bits | 8 chains of 955 to 958 flops, 0 wrong bits without delays and with the routed delays at ss and ff | `scripts/scan_shift.sh`, `scripts/scan_shift_timed.sh` in the own checks |
| Floorplan, 22 items | pass | 22 of 22, every converter port flop within 50 um of its pin | `scripts/check_floorplan.py` in the own checks |
| CI time | about 20 minutes | 12 min 20 s under the load of a build run beside it | `.ci/run` on a clean clone of commit `4bfafb1` with an empty `HOME` |

The release 1.2 table's figures come from the release build of commit `505efe8` (release 1.2, `runs/release_1_2.rst`): one `make signoff` from an empty build in a clean clone of that commit, whose flow, constraints and sign-off configuration are those of commit `4a3b122`. It gave **`SIGNOFF PASS`** with 30 checks passed, `lock` and `record` (20 of 20 figures against `runs/signoff.csv`) included, and its own checks passed or stood in the pending list. Every sign-off figure, the final DEF and the final netlist equal those of the earlier build of commit `4a3b122` (`runs/shift_constraints.rst`). Commit `e16a885` adds the scan shift simulation with the routed layout's delays to the own checks; `scripts/own_checks.sh` of that commit ran on the release build and passed with the same pending items. Since commit `6aca366` the shift constraints time every register: the sample clock's scan branch is held open by case analysis, and every port group counts its shift budgets from its own registers, so 60,010 endpoints are timed. Release 1.2's own checks miss the clk_samp tree's insertion, skew and av high phase, and the gate-level rate switch at ss for the same phase (its record); the release 2.0 build meets those targets. Release 1.1 (commit `08e1b20`, `runs/release_1_1.rst`) is the earlier layout, signed off with shift timed only outside `clk_samp`.

| Target | Limit | Measured | Run (release build of commit `505efe8` unless the row names another) |
|---|---|---|---|
| Bench runs on the RTL | 12 of 12 pass | 12 of 12 pass (19 of 19 items) | sign-off `bench` |
| Throughput | 1.0 sample per clock | 1.0 | bench run `workload` in sign-off `bench` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93%) / 18 of 20 (90%) | sign-off `mutants` |
| Coverage of lines and branches | 90% | 99.0% / 98.2% | sign-off `coverage` |
| Bench on the synthesized and routed netlists | pass | pass (24 of 24 items) | sign-off `gatesim` |
| Routed netlist equal to synthesis and RTL | proved | proved | sign-off `equiv`, `rtl` |
| Crossings | every crossing listed and of its scheme's structure | 16 of 16 | sign-off `crossings` |
| Clock mux exclusion and whole phases | proved | proved (PDR) | `tests/clock_mux/run.sh` in `.ci/run` on a clean clone of commit `4859f7f` (same RTL as `4a3b122`) |
| AGC loop, `adc_data` to `agc_gain` | at most 7 cycles | 6 in av and ghn | `scripts/agc_latency.sh` |
| No unknown control output after reset | none | none | `scripts/four_state.sh` |
| Scan shift through every chain | 8 chains shift | 8 chains of 964 to 966 cycles, 0 wrong bits without delays, and 0 wrong bits with the routed layout's delays at ss and at ff (`scan_out` 8.073 to 9.917 ns after the clock edge at ss) | `scripts/scan_shift.sh` in the release run's own checks, and `scripts/scan_shift_timed.sh` in the own checks of commit `e16a885` on the release build (`runs/scan_shift_timed.rst`) |
| Synthesized cells | about 39,000 planned, at most 117,000 | 45,108 | sign-off `size` |
| Outline | rectangle 1.6:1, long edges west and east, die at most 6,757,000 um² | 2,055 x 3,288 um (6,756,840 um², 1.6000:1) | sign-off figures and floorplan check (21 of 21) |
| clk_samp insertion and skew | 3.0 ns, 0.6 ns | 4.566 ns and 2.213 ns in av, 4.606 and 2.213 ns in ghn, port flops from 2.353 ns | `scripts/clock_report.tcl` |
| clk_samp phases at the sinks | at least 6.6 ns | av high 6.485 ns, low 6.616 ns; ghn 9.814 and 9.955 ns | `scripts/clock_report.tcl` |
| Rate switch with cell delays | no phase under 6.6 ns, symbols bit-exact | 200 flips: mux output 6.672 / 6.662 ns at ss, 6.675 / 6.659 ns at ff; latest sink high phase 6.524 ns at ss (fail), 6.627 ns at ff; bench checks pass at both (30 flips in the own checks give the same figures) | `RATE_SWITCH_GATE_FLIPS=200 scripts/rate_switch_gate.sh` by hand on the release build, and `scripts/rate_switch_gate.sh` with 30 flips in the own checks (a shortfall against 200) |
| Routing, DRC, LVS | clean | clean: no router marker, no KLayout marker, LVS matches | sign-off `routing`, `drc`, `lvs` |
| Antennas | no violation | none in the database; the GDS was not checked (the flow counted each antenna diode as gate, as on the layout of commit `4bfafb1`, which fails in the GDS) | sign-off `antenna` |
| Setup at ss | no violation | av +0.179 ns, ghn +0.238 ns, shift +6.605 ns | sign-off `slack` |
| Hold at ff | no violation | +0.080 ns in av, ghn and shift (a scan hop inside `clk_samp`); shift output hold +0.232 ns | sign-off `slack` |
| Clock pin slew at typical | at most 150 ps | 140.30 ps | sign-off `clocks` |
| Slew, capacitance and fanout at every corner | none over | none (worst slew 1.411 ns of 1.5 ns, at an SRAM address pin held to the SDC's limit) | sign-off `electrical` |
| Static IR drop | 2% per rail | 0.042% (0.755 mV) at 133.8 mW | sign-off `ir`, `power` |
| Hand-off views | every view built and checked | abstract check passes, six timing models pass (498 arcs each, within 0.6 ps of flat timing), hand-off SDCs pass in av, ghn and shift at every corner (shift: hold +0.141 ns at ff, +0.480 ns at ss) | `make views` on the release build |
| CI time | about 20 minutes | 6 min 46 s | `.ci/run` on a clean clone of commit `ced83e7` with an empty `HOME` (7 min 28 s on commit `b84a762`) |

The matched filter has 64 taps. The first synthesis at the planned TAPS = 128 counted 77,718 logic cells (synthesis run `synth-taps128`, commit `2114395`, `runs/synthesis.rst`), twice the plan, because ABC's delay mapping breaks the compressor trees into two-input gates. With TAPS = 64, the low end of the accepted range, and ABC's `&nf` area-delay mapping the count is the nearest to 39,000 that the range allows (45,108 cells in sign-off `size` on the release build).

## Closed

- Floorplan and routability. Soft blockages keep all logic in the band, and the global routes and the detailed route end clean.
- DRC and LVS. No KLayout marker and a matching layout, with the npc.2 padding of `and2_0` and `conb_1` in every legalization.
- Setup and hold in every mode and corner, shift included. The ECO stage repairs twice, first on the detailed route's extracted parasitics and then on a fresh global route's, where the nets that the first repair adds have wires, with ghn's tighter converter output budget and a 1 mm wire limit (`runs/routing.rst`); its electrical rounds repair setup again on the routed layout's extracted parasitics (`runs/shift_constraints.rst`).
- Slew, capacitance and fanout at every corner. After its antenna rounds, the ECO stage extracts the routed layout and repairs slew and capacitance on those parasitics with `test_mode` free, repairs setup and hold, routes the changed nets in the same session and repairs their antennas, up to two rounds; a `clkbuf_16` repeater where the scan clock's net branches takes that net from 1.70 ns to within the limit (`runs/routing.rst`).
- Antennas in the GDS, on the build of commit `49d32bc`: no net over the technology LEF's limits on li1 or met1 to met5 with the SRAMs' own layout (own check `antenna_gds`), and none in the database (sign-off `antenna`). The flow's cell LEF counts the antenna diode as diffusion only (`make check-cell-antennas` holds every input pin's gate area to its layout); global-route repair with a 30% ratio margin, antenna buffers where diodes and jumpers do not suffice, up to three rounds after the ECO stage's detailed route and two after each electrical round, each followed by a buffer round where nets are left (`runs/antenna_gds.rst`).
- Clock pin slew at typical. On release 1.2 the leaf gates of at most 12 sinks keep every clock pin within 150 ps; on release 2.0 the tree leaves are filled to 0.125 pF within 300 um of their loads, and a register that the stock tree builder leaves on an upper level of the `clk_phy` or `clk_host` tree moves to a leaf, which gives 137.23 ps at most on the build of commit `4bfafb1` (`runs/clock_tree.rst`, Leaf reach and Leaf load).
- Scan chains are balanced to within two flops and shift on the routed netlist.
- Shift timing over every register. The shift constraints hold the scan branch of the sample clock mux open (OpenSTA reads its `sdlclkp_4`, whose GATE is tied low and whose SCE is `test_mode`, as a constant otherwise), hold the resets inactive, name `clk_scan` again at each clock root so that each port group counts its budgets from its own registers, and take the hold relation off the unselected functional D inputs of the scan flops for paths from registers and SRAMs; `scripts/check_scan_enable.tcl` checks by the timer's own constant propagation that every SCE is 1 in shift and is seen to fail in every `make check-constraints` on a copy without the `scan_en` case analysis (`runs/shift_constraints.rst`).
- The sign-off record, `runs/signoff.csv`, written by `signoff run --record` on the release 2.0 build of commit `4bfafb1` (18 figures); release 1.2's record was written on the build of commit `4a3b122` and matched by its release run (20 of 20 figures).
- One `make signoff` from an empty build: the release run of commit `505efe8` gave `SIGNOFF PASS` with `lock` and `record` judged (`runs/release_1_2.rst`).
- Release 2.0 RTL: the three-output mux passes the bench, the mux proof (which fails on a gate without its latch), coverage and mutant runs above; the surviving mutants have tests of their own (`scripts/mutant_tests.sh`, in `make ci`).
- Release 2.0 clock targets: insertion, skew, both phases at every sink at ss and ff, and the port flop branch, with the routed parasitics of the builds of commits `d721cd4`, `30664e0` and `4bfafb1` (`runs/release_2_0_build.rst`, `runs/release_2_0_build_30664e0.rst`, `runs/release_2_0_build_4bfafb1.rst`, `runs/clock_tree.rst`). The tree script estimates each stage's load with the detour round the SRAMs, fills stages that meet at the middle of the band, and puts a `clkinv_16` after each combining NAND to recentre the phases (`doc/design_review.rst`, known weaknesses).
- The scan clock's nets are clock nets with a stage beside the mux and one beside the root test muxes; shift timing and hold pass on both release 2.0 builds.
- Scan shift with delays: every chain shifts with the routed layout's delays at ss and at ff, and the check fails with one flop's clock 5 ns late (`runs/scan_shift_timed.rst`).
- Release 2.0 crossings: the template write data register loads only under its request (`338e418`), and every crossing passes on the builds of commits `30664e0` and `4bfafb1`.
- Converter port flops by their pins through repair: antenna repair's release of FIRM cells is undone, and a resized FIRM cell keeps its place while its locked neighbours make room (`flow/legalize.tcl`); all 30 within 50 um on the builds of commits `30664e0` and `4bfafb1`.
- Scan chain ends chosen together, so that the chains stay within 1% of each other on every placement seen (955 to 958 flops on that build).
- Frame starts, aborts and resets that meet (commit `51b5c6c`): a detection is made only where its frame can run, so every `FRAME_DET` is followed by its `RX_END` and no receive frame runs in transmit or at a new rate; `ABORT` and a mode change flush the transmit FIFO as well as the framer's ring; a `rst_phy_n` pulse of any width aborts; the SFO division keeps its own peak; and the register port's held data keeps no reset. Each case has checks in a bench run that fail on the RTL before the change (commit `8622a97`, `doc/verification.rst`), and the bench, gate-level simulation and the other sign-off checks pass on the layout of commit `4bfafb1` (`runs/release_2_0_build_4bfafb1.rst`). No ECO script or metal patch was made for this change; the layout is a new run.

## Open

- `clk_host` on the build of commit `49d32bc`: 83 antenna diodes on the 1.5 mm wire from the pin to `u_test_mux_host.u_cell/A0` take the slew to 1.691 ns against 1.5 ns at 85 pins and the port's load to 393.4 fF against 353.4 fF at ss (sign-off `electrical`, in `signoff/pending`). An input port has no driver that repair can size; an antenna buffer before the test mux would let a few diodes do, but the flow puts one only where diodes do not suffice. Not built yet.
- The layouts before commit `49d32bc` break the antenna rule in their GDS: 137 nets on the build of the flow of commit `4bfafb1`, whose `SIGNOFF PASS` rested on a check that counted each diode as gate; release 1.2's GDS was built with the same cell LEF and has not been measured. `runs/signoff.csv` still holds the figures of the build of commit `4bfafb1` (`signoff/pending`, `record`).
- Own checks on the build of commit `49d32bc` (`scripts/own_checks.sh`, started after the GDS): `four_state`, `agc_latency`, `scan_shift`, `scan_shift_timed` (0 wrong bits at ss and ff), the 22 floorplan items, the 14 clock items (av insertion 2.714 ns, skew 0.480 ns, least phase 6.625 ns at ss) and the six `antenna_gds` items pass; the gate-level rate switch (`rate_switch_gate`) was still running when this record was written, so it has no result on that build.
- Release 2.0 hand-off. The layout of commit `4bfafb1` is checked by sign-off (above), but `make views`, a release run with `--release` from an empty build and the release 2.0 record with its comparison against release 1.2 are not made, so release 2.0 is not released.
- The timed scan shift and the gate-level rate switch each report one own check item for both corners (`scan_shift_timed`, `rate_switch_gate`), so a pending row under either key would excuse both corners; these two are not held corner by corner. Every other own check reports its items separately, and `scripts/own_checks.sh` lists a failing item as pending only under a row of `signoff/pending` with exactly its key, while a check that crashes, times out or reports no items fails whatever the rows say (`doc/verification.rst`, Own check items; `runs/own_checks.rst`).
- The gate-level rate switch holds the RX group enable of the mux asserted through the flips, because the bench's `rate_switch` run transmits; TX and RX then run together, which the chip never does, and only the clocks are checked in that time (`doc/verification.rst`).
- The worst setup paths of release 2.0 in av and ghn end at the D input of a branch latch of the mux, where sign-off reads 0 ns because the latch borrows time.
- The shift repair of release 2.0 runs one corner a session, because with both corners loaded OpenSTA mixed the corners in the scan clock's latency at the three mux outputs and asked for 3,984 hold buffers. The ECO stage and the functional repairs still load both corners.
- Clock tree of release 1.2, the signed-off layout. The mux takes 0.85 ns to its NAND output and the leaf gate 0.42 ns, and about 1,750 leaf gates need six inverting stages from the root, so insertion is about 4.6 ns against 3.0 ns and skew about 2.2 ns against 0.6 ns (4.566 and 2.213 ns in av by `scripts/clock_report.tcl` on the release build of commit `505efe8`), with the port flops at the early edge for the converter output budget. Three structures were tried (`runs/clock_tree.rst`). The `nand3_4` of the mux falls slower than it rises, which takes the av high phase to 6.485 ns against 6.6 ns (same run). Release 2.0 changes the mux and the trees for it (above).
- On release 1.2 the gate-level rate switch fails at ss at the latest free-running sink, for the same cause as the clock phase, while the mux output keeps 6.672 ns and ff passes. With the specification's 200 flips by hand on the release build the sink's high phase is 6.524 ns at ss (fail) and 6.627 ns at ff, 61 minutes a corner (`runs/release_1_2.rst`); inside `make signoff` the own check runs 30 flips to save time, which is a shortfall that it reports, and gives the same figures.
- The scan shift simulation with delays gives the data wires no delay of their own (Icarus cannot annotate all 137,000 in reasonable time), which makes it stricter for hold but says nothing of setup in shift; that rests on the sign-off's static timing (`runs/scan_shift_timed.rst`).
- Capture is not constrained as a mode of its own, so flops that capture across the functional clock domains, and those that capture SRAM read data, should be masked in the patterns (`doc/integration.rst`, Scan and test mode).
- The clock mux needs `clk_s75` to run for three cycles after the release of `rst_samp_n` in G.hn (`doc/integration.rst`). On release 1.2 `rate_sel` must also be stable around the reset; the release 2.0 mux closes every branch in reset instead.
- A reset asserted while a branch latch of the release 2.0 mux closes can leave one short pulse on its outputs, while every register is being reset (E11 in `doc/design_review.rst`).
- The hand-off timing models keep one delay table per output arc, from the latest path, so hold at the PHY engine must be checked on flat timing, and they carry no arc for the maximum delays that bound the resets, `mains_zc`, `rate_sel` and `scan_in` (`doc/integration.rst`).
- The SRAM has only a typical timing view, so every SRAM figure is an estimate with a 10% derate.

## Use

The project needs the machine's installed tools: Yosys (with `read_slang`), SymbiYosys with Yices, OpenROAD, OpenROAD-flow-scripts under `$FLOW_HOME` (for the KLayout technology template and the GDS merge script), KLayout, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, a Python with KLayout's module (`$PYTHON_EXE`, for the GDS antenna check), the sky130A kit under `$PDK_ROOT`, and the sign-off command `signoff`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's pytest, the clock mux proof and its run on a branch gate without its latch (`tests/clock_mux/fault.sh`), the tests of the surviving mutants (`scripts/mutant_tests.sh`), the own checks' item judgement on stub logs (`tests/own_checks/items.sh`), the GDS antenna check on small layouts (`tests/antenna_gds/run.sh`), the cell LEF's gate areas against the cells' layouts (`make check-cell-antennas`), then side by side `signoff run --only lock,design,bench,mutants,coverage` and the flow through global placement (without its timing-driven passes), the constraint and floorplan checks and `signoff run --early` on the placed database |
| `make vectors` | Writes the bench's vectors in `tests/cases/` from the model |
| `make bench` | Builds the bench with Verilator and runs its twelve runs |
| `make place` | Synthesis through detailed placement, with timing reports at ss in av and ghn |
| `make gds` | The flow through the clock tree, hold repair in scan shift, global routing with repair and antenna repair, detailed routing, the ECO stage, fill, the final netlist, parasitics and the GDS |
| `make eco` | The ECO stage alone: repair on the detailed route's extracted parasitics, a fresh global route, a second repair on its parasitics, the whole route again, up to three antenna rounds, and up to two electrical rounds on the extracted parasitics of the route |
| `make views` | The hand-off views in `build/lewisia_dfe/handoff/` (GDS, abstract, netlists, SPEF, timing models, SDC), with a check of the abstract, of each timing model against flat timing and of each hand-off SDC as the chip's top reads it (`doc/integration.rst`); it goes on past a failed check |
| `make pin-table` | Writes the pin table of the integration notes (`doc/pins.inc`) from the final database |
| `make signoff` | The whole flow, `signoff run signoff/lewisia_dfe.toml` in every mode and corner, and the own checks (`scripts/own_checks.sh`, with the scan shift with delays of `scripts/scan_shift_timed.sh`, the GDS antenna check of `scripts/antenna_gds.py` and the gate-level rate switch of `scripts/rate_switch_gate.sh`) |

`build/` holds every generated file and is never committed.
