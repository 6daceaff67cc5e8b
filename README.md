# Lewisia-DFE

Lewisia-DFE is the digital front end of a dual-standard powerline OFDM modem. It sits between the converters and the frequency-domain PHY engine and carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV and at 50 Msps for the G.hn 25 MHz bandplan. The transmit side frames symbols with a cyclic prefix of up to 3,534 samples, windows and overlaps them, and filters them with a 16-tap symmetric FIR. The receive side controls the converter gain, detects the preamble with a sliding-window autocorrelator and a matched filter whose template follows the mains half-cycle, and strips the guard intervals. The block is `lewisia_dfe`, one flat layout on sky130hd at 75 MHz (ss, 1.60 V, 100 C) with nine 512x32 SRAMs, in the modes av, ghn and scan shift.

![Placed layout](runs/place_layout.png)

The specification is in `doc/` (reStructuredText): `doc/specification.rst`, `doc/interface.rst`, `doc/floorplan.rst`, `doc/integration.rst`, `doc/verification.rst` and `doc/design_review.rst`.

## Status

The figures below come from commit `ac0c45b` (TAPS 64) and the runs named beside them; the first synthesis and the TAPS 128 placement are from commit `29ae17f`. The design is **not signed off**: the flow stops after detailed placement, so every layout, timing and deck check of the sign-off is open and listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench runs on the RTL | 12 of 12 pass | 12 of 12 pass | `signoff --only bench` |
| Throughput | 1.0 sample per clock | 1.0 | bench run `workload` |
| Mutants caught, all modules / control | 85% / 70% | 27 of 30 (90%) / 18 of 20 (90%) | `signoff --only mutants` |
| Coverage of lines and branches | 90% | passes (3 of 3 items) | `signoff --only coverage` |
| AGC loop, `adc_data` to `agc_gain` | at most 7 cycles | 6 in av and ghn | `scripts/agc_latency.sh` |
| No unknown control output after reset | none | none | `scripts/four_state.sh` |
| Synthesized logic cells | about 39,000 planned, at most 117,000 | 42,210 (TAPS = 64; 77,718 at the first synthesis with TAPS = 128) | `runs/synthesis.rst`, `runs/placement.rst` |
| Outline | rectangle 1.6:1, long edges west and east | 2,055 x 3,288 um | floorplan of `runs/placement.rst` (TAPS 64) |
| Starting utilization | 45% | 44.8% | floorplan of `runs/placement.rst` (TAPS 64) |
| Placed setup slack, ss, av (ideal clocks) | within 5% of the period (-0.67 ns) | +0.09 ns (TNS 0) | `runs/placement.rst`, TAPS 64 at HEAD's flow |
| Placed setup slack, ss, ghn (ideal clocks) | reported | +0.09 ns (TNS 0) | `runs/placement.rst`, TAPS 64 at HEAD's flow |
| Setup and hold at ss and ff, every mode, routed | no violation | not run | open |
| clk_samp insertion and skew | 3.0 ns, 0.6 ns | not run, no clock tree yet | open |
| clk_samp phases at the sinks | at least 6.6 ns | 6.667 ns at the ports in the bench; routed report not run | open |
| Static IR drop | 2% per rail | not run | open |
| DRC, LVS, antennas | clean | not run, no routing yet | open |

The matched filter has 64 taps. The first synthesis at the planned TAPS = 128 counted 77,718 logic cells, twice the plan, because ABC's delay mapping breaks the compressor trees into two-input gates. With TAPS = 64, the low end of the accepted range, and ABC's `&nf` area-delay mapping the count is 42,210, the nearest to 39,000 that the range allows.


## Open

- Clock tree, routing, GDS and the full sign-off run (`make signoff`) are not built yet. The scan chains are stitched after global placement, but the scan shift simulation through every chain, the clk_samp insertion, skew and phase reports and the utilization report of the routed design are not written yet.
- The transmit prefix is one value per rate. A frame that needs a different prefix for its header and its payload symbols cannot be sent yet.
- In the TAPS 128 placement 1,077 flops and one SRAM clock pin lie more than 2.5 mm from the clock mux, up to 3.09 mm, which the 3.0 ns insertion budget does not allow (`doc/floorplan.rst`). The west end of the band is nearly empty.
- Scan chain 7 ends on the clock mux's scan-branch enable flop, which no clock reaches in av or ghn, so `signoff run --early` reports `scan_out[7]` as an output without a budget. It is on the pending list; the stitching must end every chain on a `clk_samp` flop, and no chain may end on a synchronizer's first stage.
- `make signoff` does not yet run the project's own scripts (`scripts/four_state.sh`, `scripts/agc_latency.sh`), which pass when run by hand.
- The SRAM has only a typical timing view, so every SRAM figure is an estimate with a 10% derate.

## Use

The project needs the machine's installed tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, the sky130A kit under `$PDK_ROOT`, and the sign-off command `signoff`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's pytest, `signoff run --only lock,design,bench,mutants,coverage`, then synthesis, floorplan, power grid, global placement, the constraint and floorplan checks and `signoff run --early` on the placed database |
| `make vectors` | Writes the bench's vectors in `tests/cases/` from the model |
| `make bench` | Builds the bench with Verilator and runs its twelve runs |
| `make place` | Synthesis through detailed placement, with timing reports at ss in av and ghn |
| `make signoff` | The whole flow and `signoff run signoff/lewisia_dfe.toml` (the flow stops at placement today) |

`build/` holds every generated file and is never committed.
