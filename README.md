# Lewisia-DFE

Lewisia-DFE is the digital front end of a dual-standard powerline OFDM modem. It sits between the converters and the frequency-domain PHY engine and carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV and at 50 Msps for the G.hn 25 MHz bandplan. The transmit side frames symbols with a cyclic prefix of up to 3,534 samples, windows and overlaps them, and filters them with a 16-tap symmetric FIR. The receive side controls the converter gain, detects the preamble with a sliding-window autocorrelator and a matched filter whose template follows the mains half-cycle, and strips the guard intervals. The block is `lewisia_dfe`, one flat layout on sky130hd at 75 MHz (ss, 1.60 V, 100 C) with nine 512x32 SRAMs, in the modes av, ghn and scan shift.

![Routed layout of the release build of commit 505efe8, the same picture as that of the build of commit 4a3b122](runs/route_layout_4a3b122.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst`, `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.

## Status

Release 2.0 replaces the `clk_samp` clocking: the mux has an output for each clock group (TX, RX and common), each branch gate is a latch and a NAND of the combining NAND's kind, clock gating is part of the mux, and the flow builds a tree of `clkinv_16` stages of at most 0.2 pF for each output, eight inversions on every path (`doc/floorplan.rst`, Clock distribution; `runs/clock_tree.rst`). The build of commit `e0be227` meets the specification's insertion, skew and phase targets of `clk_samp` with the routed layout's parasitics, its GDS passes the own antenna check on every layer, and `signoff run` on it gave **`SIGNOFF PASS`** with 30 checks passed, `record` 20 of 20 against the figures that `signoff run --record` wrote on the same build (`runs/antenna_gds.rst`, The build of commit e0be227; `runs/signoff_e0be227.txt`). That build was made in stages: `make gds` began at the resize stage, from a copy of the build of commit `49d32bc`, whose stages up to the shift repair come from an empty build of commit `4509cbd` with the same inputs; no single `make signoff` from an empty build has been run on this flow. The own checks on that build pass. The gate-level rate switch (`rate_switch_gate`) failed inside `scripts/own_checks.sh`, run beside sign-off and a CI run, when both simulations reached their 5,400 s limit with no result; run again alone with the same command and judged by the same item script, it passed, with 5,348 s at ss and 5,249 s at ff, close to that limit (Open). The hand-off views of release 2.0 (`make views`), its release run with `--release` from an empty build and its release record are not made yet, so release 1.2, commit `505efe8`, stays the released layout (second table). The earlier release 2.0 builds, of commits `d721cd4`, `30664e0` and `4bfafb1`, are recorded in `runs/release_2_0_build.rst`, `runs/release_2_0_build_30664e0.rst` and `runs/release_2_0_build_4bfafb1.rst`. The table's figures come from the build of commit `e0be227` unless a row names another run.

Antennas. The layouts up to the build of commit `4bfafb1` passed sign-off's `antenna` check, but their GDS, SRAM layouts included, breaks the technology LEF's antenna limits: on a rebuild of the flow of commit `4bfafb1`, 137 nets (138 findings on met2 to met4, worst 22,209 against 4,513 on met3), measured by the own check `antenna_gds` (`scripts/antenna_gds.py`). The kit's cell LEF gives the antenna diode's pin 0.4347 um² of gate, which its layout does not have, so `check_antennas` and `repair_antennas` counted each diode as gate (`runs/antenna_gds.rst`). The flow now reads a copy of that LEF without the diode's gate area (commit `4509cbd`), a gate pin that diodes and jumpers leave over the limit gets an antenna buffer, a `buf_16` beside it that takes the long wire (commits `19dc9dd`, `49d32bc`), and the `clk_host` pin gets a `clkbuf_16` beside it (commit `e0be227`): a port has no diffusion, so its 1.5 mm wire to the host root's test mux took 83 diodes on the build of commit `49d32bc`, which broke sign-off's slew and capacitance limits on that net. Release 1.2's GDS was built with the kit's LEF and has not been measured.

![Routed layout of the build of commit e0be227](runs/route_layout_e0be227.png)

| Target | Limit | Build of commit `e0be227` | Run |
|---|---|---|---|
| Bench, gate-level simulation, equivalence, structure | pass | pass (19 of 19, 24 of 24), with the checks of frame starts, aborts and resets that meet | sign-off of that build |
| Mutants caught, all modules / control | 85% / 70% | pass; survivors have tests in `scripts/mutant_tests.sh` | sign-off `mutants` |
| Coverage of lines and branches | 90% | pass | sign-off `coverage` |
| Crossings | every crossing listed and of its scheme's structure | pass (16 of 16) | sign-off `crossings` |
| clk_samp insertion and skew | 3.0 ns, 0.6 ns | 2.750 ns and 0.506 ns in av, 2.787 and 0.484 ns in ghn; earliest sink a converter port flop at 2.244 ns in av | `scripts/clock_report.tcl` with the build's SPEF, in the own checks |
| clk_samp phases at the sinks | at least 6.6 ns | av 6.657 / 6.617 ns at ss, 6.657 / 6.664 ns at ff; ghn 9.951 ns or more | the same |
| Rate switch with cell delays | no phase under 6.6 ns at each mux output and tree | 200 flips: every phase at the three outputs and the latest sink of each tree at least 6.628 ns at ss and 6.633 ns at ff, bench checks pass (the RX group enable held asserted); run alone after a run beside sign-off stopped at the time limit | `scripts/rate_switch_gate.sh` in the own checks (200 flips, ss and ff side by side) |
| Clock pin slew at typical | at most 150 ps | 149.71 ps at `u_host_port.cap_addr[0]`, 0 of 7,664 pins over (0.29 ps under the limit) | sign-off `clocks` |
| Setup at ss | no violation | 0 ns at a branch latch of the mux (time borrowed); shift +8.485 ns | sign-off `slack` |
| Hold at ff | no violation | +0.102 ns | sign-off `slack` |
| Routing, DRC, LVS | clean | clean | sign-off `routing`, `drc`, `lvs` |
| Antennas | no violation | none in the database; none in the GDS on li1 and met1 to met5, SRAM layouts included (24,600 diodes, 82 antenna buffers) | sign-off `antenna`; own check `antenna_gds` (`runs/antenna_gds.rst`) |
| Slew, capacitance and fanout at every corner | none over | none (28 of 28 items) | sign-off `electrical` |
| Power | figure | 121.9 mW (133.8 mW on release 1.2); static IR drop 0.832 mV | sign-off `power`, `ir` (pass) |
| Scan shift | 0 wrong bits | 8 chains of 955 to 958 flops, 0 wrong bits without delays and with the routed delays at ss and ff | `scripts/scan_shift.sh`, `scripts/scan_shift_timed.sh` in the own checks |
| Floorplan, 22 items | pass | 22 of 22, every converter port flop within 50 um of its pin | `scripts/check_floorplan.py` in the own checks |
| CI time | about 20 minutes | 11 min 9 s, beside the gate-level rate switch of the own checks | `.ci/run` on a clean clone of commit `e0be227` with an empty `HOME` |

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
- Antennas in the GDS, on the builds of commits `49d32bc` and `e0be227`: no net over the technology LEF's limits on li1 or met1 to met5 with the SRAMs' own layout (own check `antenna_gds`), and none in the database (sign-off `antenna`). The flow's cell LEF counts the antenna diode as diffusion only (`make check-cell-antennas` holds every input pin's gate area to its layout); global-route repair with a 30% ratio margin, antenna buffers where diodes and jumpers do not suffice, up to three rounds after the ECO stage's detailed route and two after each electrical round, each followed by a buffer round where nets are left; every clock port but `clk_phy` (0.3 mm to its test mux, one diode) enters through a clock buffer beside its pin, so that no clock port drives a long wire (`runs/antenna_gds.rst`).
- Sign-off of the build of commit `e0be227`: `SIGNOFF PASS`, 30 checks passed, `electrical` 28 of 28 with the `clk_host` port buffer (`runs/signoff_e0be227.txt`).
- Clock pin slew at typical. On release 1.2 the leaf gates of at most 12 sinks keep every clock pin within 150 ps; on release 2.0 the tree leaves are filled to 0.125 pF within 300 um of their loads, and a register that the stock tree builder leaves on an upper level of the `clk_phy` or `clk_host` tree moves to a leaf, which gave 137.23 ps at most on the build of commit `4bfafb1` and gives 149.71 ps on the build of commit `e0be227`, where the `clk_host` tree was built again behind its new port buffer (`runs/clock_tree.rst`, Leaf reach and Leaf load; the small margin is listed under Open).
- Scan chains are balanced to within two flops and shift on the routed netlist.
- Shift timing over every register. The shift constraints hold the scan branch of the sample clock mux open (OpenSTA reads its `sdlclkp_4`, whose GATE is tied low and whose SCE is `test_mode`, as a constant otherwise), hold the resets inactive, name `clk_scan` again at each clock root so that each port group counts its budgets from its own registers, and take the hold relation off the unselected functional D inputs of the scan flops for paths from registers and SRAMs; `scripts/check_scan_enable.tcl` checks by the timer's own constant propagation that every SCE is 1 in shift and is seen to fail in every `make check-constraints` on a copy without the `scan_en` case analysis (`runs/shift_constraints.rst`).
- The sign-off record, `runs/signoff.csv`, written by `signoff run --record` on the build of commit `e0be227` (18 figures) and matched 20 of 20 by the next run on that build; release 1.2's record was written on the build of commit `4a3b122` and matched by its release run (20 of 20 figures).
- One `make signoff` from an empty build: the release run of commit `505efe8` gave `SIGNOFF PASS` with `lock` and `record` judged (`runs/release_1_2.rst`).
- Release 2.0 RTL: the three-output mux passes the bench, the mux proof (which fails on a gate without its latch), coverage and mutant runs above; the surviving mutants have tests of their own (`scripts/mutant_tests.sh`, in `make ci`).
- Release 2.0 clock targets: insertion, skew, both phases at every sink at ss and ff, and the port flop branch, with the routed parasitics of the builds of commits `d721cd4`, `30664e0`, `4bfafb1` and `e0be227` (`runs/release_2_0_build.rst`, `runs/release_2_0_build_30664e0.rst`, `runs/release_2_0_build_4bfafb1.rst`, `runs/antenna_gds.rst`, `runs/clock_tree.rst`). The tree script estimates each stage's load with the detour round the SRAMs, fills stages that meet at the middle of the band, and puts a `clkinv_16` after each combining NAND to recentre the phases (`doc/design_review.rst`, known weaknesses).
- The scan clock's nets are clock nets with a stage beside the mux and one beside the root test muxes; shift timing and hold pass on both release 2.0 builds.
- Scan shift with delays: every chain shifts with the routed layout's delays at ss and at ff, and the check fails with one flop's clock 5 ns late (`runs/scan_shift_timed.rst`).
- Release 2.0 crossings: the template write data register loads only under its request (`338e418`), and every crossing passes on the builds of commits `30664e0`, `4bfafb1` and `e0be227`.
- Converter port flops by their pins through repair: antenna repair's release of FIRM cells is undone, and a resized FIRM cell keeps its place while its locked neighbours make room (`flow/legalize.tcl`); all 30 within 50 um on the builds of commits `30664e0`, `4bfafb1` and `e0be227`.
- Scan chain ends chosen together, so that the chains stay within 1% of each other on every placement seen (955 to 958 flops on that build).
- Frame starts, aborts and resets that meet (commit `51b5c6c`): a detection is made only where its frame can run, so every `FRAME_DET` is followed by its `RX_END` and no receive frame runs in transmit or at a new rate; `ABORT` and a mode change flush the transmit FIFO as well as the framer's ring; a `rst_phy_n` pulse of any width aborts; the SFO division keeps its own peak; and the register port's held data keeps no reset. Each case has checks in a bench run that fail on the RTL before the change (commit `8622a97`, `doc/verification.rst`), and the bench, gate-level simulation and the other sign-off checks pass on the layout of commit `4bfafb1` (`runs/release_2_0_build_4bfafb1.rst`). No ECO script or metal patch was made for this change; the layout is a new run.

## Open

- The `clk_host` tree's worst clock pin, `u_host_port.cap_addr[0]`, rises in 149.71 ps at tt on the build of commit `e0be227`, 0.29 ps under the 150 ps limit: the check passes, but with almost no margin. The `clk_phy` and `clk_host` trees are the stock tree builder's, not the own tree script's load-filled leaves (`doc/design_review.rst`, known weaknesses).
- The layouts before commit `49d32bc` break the antenna rule in their GDS: 137 nets on the build of the flow of commit `4bfafb1`, whose `SIGNOFF PASS` rested on a check that counted each diode as gate; release 1.2's GDS was built with the same cell LEF and has not been measured.
- The GDS antenna check measures each layer's side area from the merged shapes' perimeter; it does not check the cut (via) layers' ratios, which only sign-off's `antenna` check covers, on the database.
- Release 2.0 hand-off. The layout of commit `e0be227` is signed off (above), but it was built in stages from earlier builds, and `make views`, a release run with `--release` from an empty build and the release 2.0 record with its comparison against release 1.2 are not made, so release 2.0 is not released.
- The gate-level rate switch's simulations take 5,249 to 5,348 s a corner alone on the machine on the build of commit `e0be227`, against the own check's 5,400 s limit: beside sign-off and a CI run both corners reached the limit and the check failed. `make signoff` runs the own checks after sign-off, not beside it, but the margin is under 1%.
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
