Antennas in the GDS
===================

Sign-off's ``antenna`` check runs ``check_antennas`` on the final database and passed on the build of commit ``4bfafb1`` (``runs/release_2_0_build_4bfafb1.rst``). The layout's GDS, SRAM layouts included, breaks the technology LEF's side-area limits on many nets. This record gives the runs that measured it, the cause, and the flow's answer.

The check
---------

``scripts/antenna_gds.py`` (:doc:`../doc/verification`, Antennas in the GDS) traces the streamed GDS once for each of li1 and met1 to met5 with only the layers up to that one joined, and holds each net's side area on that layer over its gate area to the LEF's ``ANTENNADIFFSIDEAREARATIO`` for the diffusion that the net joins at that step. ``scripts/antenna_gds_pins.py`` names the nets and gate pins from the database. The check takes about 12.5 minutes on eight threads for the full layout. ``tests/antenna_gds/run.sh`` shows it failing on a long met3 wire and on a diode joined only through met4.

The layout of commit 4bfafb1
----------------------------

The flow of commits ``4bfafb1`` to ``3aa4a59`` (the same flow) was built again from an empty build in this checkout (``make gds``, 11:27 to 13:15 UTC on 2026-12-25). The check on its ``6_final.gds``:

.. code-block:: text

   ITEM antenna_gds_li1 PASS no net over the limit
   ITEM antenna_gds_met1 PASS no net over the limit
   ITEM antenna_gds_met2 FAIL 1 nets over the limit; worst net17707 3458 against 2774
   ITEM antenna_gds_met3 FAIL 58 nets over the limit; worst net12848 22209 against 4513
   ITEM antenna_gds_met4 FAIL 79 nets over the limit; worst clk_host 11339 against 4513
   ITEM antenna_gds_met5 PASS no net over the limit

That is 138 findings on 137 nets, each of them a net that antenna repair had given diodes. The worst ratios (layer, net, ratio, limit, gate area, diffusion area, side area):

.. code-block:: text

   met3  net12848                  22209  4513  0.1260 um2  4.7817 um2  2798.38 um2  (test_mode to the clock mux and test muxes)
   met4  clk_host                  11339  4513  0.1590      4.7817      1802.85      (the pin to u_test_mux_host.u_cell/A0)
   met4  net17291                  10621  5938  0.1260      8.3457      1338.27      (_58485_/A1)
   met4  net17298                  10595  5938  0.1260      8.3457      1334.99      (_58492_/A1)
   met4  net17355                   9185  5069  0.1260      6.1722      1157.33      (_55430_/A1)

Twelve nets of the same layout had been measured on the GDS of a clean checkout of commit ``3aa4a59`` by another tool. This check finds all twelve, on the same layer and against the same limit, with ratios within 0.5% of those figures and a little lower (net12848 22209 against 22281, clk_host 11339 against 11363): the side area here is the perimeter of the merged shapes.

The cause
---------

The kit's cell LEF gives the antenna diode's pin (``sky130_fd_sc_hd__diode_2``, ``DIODE``) an ``ANTENNAGATEAREA`` of 0.4347 um2, as large as its diffusion, but the diode's layout has no gate. ``check_antennas`` and ``repair_antennas`` therefore counted each diode that they added as gate, and a net passed once enough diodes stood on it. On the detailed route of the same flow (``5_2_route.odb``), ``u_template.dout0[27]`` runs 1,449 um of met4 from a ``buf_16`` near ``u_template`` to one ``mux2_1`` input (0.126 um2) with 11 diodes:

.. code-block:: text

   check_antennas -net u_template.dout0\[27\] -verbose, met4:  partial side ratio 472.65, required 5047.28
   scripts/antenna_gds.py, met4:  18410 against 5047 (side 2319.6 um2, gate 0.1260 um2, diffusion 6.1182 um2)

The two agree on the limit, so both join the same diffusion; 2319.6 / (0.126 + 11 x 0.4347) = 472.7. On nets without diodes the two agree (net12783, met1: 1912.14 and 1912).

``scripts/antenna_gds_cells.py`` compared every input pin's LEF gate area with the gate that the cell's layout joins to it through met1: all 1,311 input pins of the kit's 416 cells with inputs agree except the diode's.

The SRAM's own layout, traced alone to met4 from each pin label: each input joins 0.6 um2 of gate inside the macro (the flow's LEF copy gives 0.06), and each data output joins 0.554 um2 of driver diffusion and 50.1 um2 (``dout1``) or 105.6 um2 (``dout0``) of met4 side area, which no LEF states. The SRAM alone passes the check on every layer.

The flow's answer
-----------------

1. The flow reads a run-time copy of the kit's cell LEF without the diode's ``ANTENNAGATEAREA`` (commit ``4509cbd``, ``Makefile``). The diode pin is the one input pin left without a gate area; giving it 0.06 um2, as for the SRAM's inputs, would hide the same fault again, since its layout has no gate. Built from an empty build (commit ``4509cbd``): repair at global route inserted 14,821 diodes in five iterations (5,840 before) and left 78 nets; the detailed route had 232 nets over the limit by ``check_antennas``. That run was stopped in its ECO stage.
2. Antenna buffers (commits ``19dc9dd`` and ``49d32bc``, ``flow/legalize.tcl``): each gate pin that ``check_antennas`` still finds over the limit after repair gets a ``buf_16`` beside it (a ``clkbuf_16`` on a clock net), which takes the long wire on its 1.485 um2 input and drives the gate over a short stub. The global route stage does so after its repair, routes again and repairs once more; the ECO stage does so after its antenna rounds and after those of each electrical round, routing the changed nets again in detail.
3. A ``clkbuf_16`` beside the ``clk_host`` pin (commit ``e0be227``, ``flow/resize.tcl``), as ``clk_scan`` has. A port has no diffusion, so the 1.5 mm wire from the pin to the host root's test mux needed 83 diodes on the build of commit ``49d32bc``, which took the port net over sign-off's slew and capacitance limits. The buffer's output, with its driver's diffusion, carries that wire on the clock layers and the wide rule.

The build of commit 49d32bc
---------------------------

The stages up to the shift repair (``4_3_shift_repair.odb``) are those of the empty build of commit ``4509cbd``: their inputs are the same files, so the build's digests held and ``make gds`` in a clean clone of commit ``49d32bc`` began at the global route stage (13:33 UTC); the global route was written at 13:49, the detailed route at 14:09, the ECO stage at 15:21, and the GDS at 15:23 (2026-12-25).

- Global route: repair in five iterations inserted 14,821 diodes and 1,300 jumpers and left 78 nets; 81 antenna buffers on those nets, the route again, and five more iterations (6,447 diodes, 956 jumpers) left 26.
- Detailed route: ``check_antennas`` found 168 nets over the limit.
- ECO stage: the antenna rounds took 144 nets to 10, 3 and 2 (``net16990`` and ``net17543``, both into an SRAM data input); the buffer round put a ``buf_16`` before ``u_prod1.u_macro/din0[25]`` and ``din0[10]`` and left none. The first electrical round's rounds took 11 nets to 0, the second's 1 to 0. The layout holds 23,591 antenna diodes and 83 antenna buffers.

The GDS check on its ``6_final.gds`` (own check command, four threads, 759 s):

.. code-block:: text

   ITEM antenna_gds_li1 PASS no net over the limit
   ITEM antenna_gds_met1 PASS no net over the limit
   ITEM antenna_gds_met2 PASS no net over the limit
   ITEM antenna_gds_met3 PASS no net over the limit
   ITEM antenna_gds_met4 PASS no net over the limit
   ITEM antenna_gds_met5 PASS no net over the limit

``signoff run signoff/lewisia_dfe.toml -j 8`` on the same build (15:24 to 15:59 UTC), with the pending list empty:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed
           fail slew/av/ss_100C_1v60: 85 pins over; worst ANTENNA_6390/DIODE 1.691 ns (at most 1.5)
           fail capacitance/av/ss_100C_1v60: 1 pins over; worst clk_host 393.4 fF (at most 353.4)
           (the same in ghn and shift)
   FAIL  record       18 of 20 items passed
           fail cell_area_um2: 6.5298e+05, recorded as 6.1038e+05 (within 1.22e+04)
           fail excepted_endpoints: 12749, recorded as 11705 (within 0.02)
   SIGNOFF FAIL lewisia_dfe (not signed off): 28 passed; failed: electrical, record

Every other check passed: antenna, bench (19 of 19), gate-level simulation (24 of 24), equivalence, RTL, mutants, coverage, crossings (16 of 16), structure, placement, macros, grid, routing, DRC, LVS, parasitics, slack, clocks, corners, IR drop, power, constraints, exceptions and goals. Figures: setup 0 ns (a branch latch of the mux borrows time), hold +0.099 ns at ff, shift setup +8.635 ns at ss; power 121.81 mW; cell area 652,975 um2 (610,380 on the build of commit ``4bfafb1``); wire 4.692 m; 496,144 vias; IR drop 0.832 mV; clock pin slew at tt 135.33 ps.

Both electrical misses are the port net ``clk_host``: its 1.5 mm wire from the pin to ``u_test_mux_host.u_cell/A0`` now carries 83 diodes (11 on the build of commit ``4bfafb1``), and an input port has no driver that repair could size. An antenna buffer before the test mux would let the wire end at a 0.852 um2 gate and need a few diodes; the flow inserts one only where the diodes do not suffice, and here they did.

Own checks on the same build (``scripts/own_checks.sh``, started at 15:37 UTC beside sign-off): ``four_state``, ``agc_latency``, ``scan_shift``, ``scan_shift_timed`` (0 wrong bits at ss and ff) and the six ``antenna_gds`` items (756 s on eight threads) pass; the gate-level rate switch, which had no result when the other checks ended, was run again on the same build with the own check's command (17:47 to 19:07 UTC, ss and ff side by side) and passed: 200 flips, shortest phase 6.630 ns at ss (the common group's latest sink) and 6.635 ns at ff (the TX group's latest sink). The floorplan check passes 22 of 22 items (30 port flops within 50 um, chains of 956 to 958 flops); ``scripts/clock_report.tcl`` with the build's SPEF gives av insertion 2.714 ns and skew 0.480 ns, phases 6.660 / 6.625 ns at ss and 6.655 / 6.671 ns at ff, ghn 2.765 / 0.493 ns, every clock item passing.

With the three rows of ``signoff/pending`` (the two electrical items and ``record``), ``signoff run signoff/lewisia_dfe.toml --only electrical,record -j 4`` on the same build (16:00 to 16:09 UTC) gave ``OPEN electrical 22 of 28 items passed`` and ``OPEN record``, ``SIGNOFF PARTIAL`` for that subset; every other check passed in the full run above.

The build of commit e0be227
---------------------------

The build of commit ``49d32bc`` was copied, and ``make gds`` in this checkout of commit ``e0be227`` began at the resize stage, whose script had changed (17:48 UTC on 2026-12-25); the tree stage was written at 17:52, the global route at 18:08, the detailed route at 18:25 and the GDS at 19:22. The ``clk_host`` net now holds the pin and ``clk_host_input12569`` (a ``clkbuf_16``) alone, with no diode.

- Global route: repair in five iterations inserted 15,090 diodes and 1,289 jumpers; 82 antenna buffers on 81 nets, the route again, and five more iterations (6,572 diodes, 920 jumpers) left 27 nets.
- Detailed route: ``check_antennas`` found 197 nets over the limit.
- ECO stage (56 minutes): the antenna rounds took 155 nets to 5, 1 and 0, so the buffer round had nothing to do. The first electrical round mended 12 pins over the slew limit and 3 over capacitance, and its antenna rounds took 7 nets to 2 and 0; the second round found none. The layout holds 24,600 antenna diodes and 82 antenna buffers.

``signoff run signoff/lewisia_dfe.toml -j 8 --record`` on this build (19:29 to 20:05 UTC, the pending list empty): ``SIGNOFF PASS``, 29 checks passed, ``record`` not applicable (18 figures written to ``runs/signoff.csv``). ``electrical`` passed 28 of 28 items. Figures: setup 0 ns (a branch latch of the mux borrows time), hold +0.102 ns at ff, shift setup +8.485 ns at ss; power 121.9 mW; cell area 655,085 um2; wire 4.697 m; 498,529 vias; IR drop 0.832 mV; clock pin slew at tt 149.71 ps at ``u_host_port.cap_addr[0]``, 0.29 ps under the 150 ps limit (135.33 ps on the build of commit ``49d32bc``, where the host tree was built behind the unbuffered pin). The mean ``clk_host`` arrival at its port registers at ss is 1.93 ns behind the SDC's ``buf_4`` driver.

The pending rows of the build of commit ``49d32bc`` (the two electrical items and ``record``) were removed before that run. ``signoff run signoff/lewisia_dfe.toml -j 8`` on the same build with the new record (20:06 to 20:52 UTC) gave **``SIGNOFF PASS``**: 30 checks passed, ``record`` 20 of 20, ``lock`` 2 of 2, ``drc`` 3 of 3 (KLayout, 236 rules), not applicable ``frozen``, ``rebuilt``, ``levels`` and ``faults`` (``runs/signoff_e0be227.txt``, the run's output). The routed layout's picture is ``runs/route_layout_e0be227.png``.

The own check ``antenna_gds`` on its ``6_final.gds`` (inside ``scripts/own_checks.sh``, eight threads, 804 s):

.. code-block:: text

   ITEM antenna_gds_li1 PASS no net over the limit
   ITEM antenna_gds_met1 PASS no net over the limit
   ITEM antenna_gds_met2 PASS no net over the limit
   ITEM antenna_gds_met3 PASS no net over the limit
   ITEM antenna_gds_met4 PASS no net over the limit
   ITEM antenna_gds_met5 PASS no net over the limit

The other own checks on the same build (``scripts/own_checks.sh``, 19:29 to 21:46 UTC, beside the two sign-off runs and a CI run): ``four_state``, ``agc_latency``, ``scan_shift``, ``scan_shift_timed`` (0 wrong bits at ss and ff), the 22 floorplan items (30 port flops within 50 um, chains of 956 to 958 flops) and the 14 clock items pass: av insertion 2.750 ns and skew 0.506 ns, phases 6.657 / 6.617 ns at ss and 6.657 / 6.664 ns at ff; ghn 2.787 / 0.484 ns, phases 9.951 ns or more. ``rate_switch_gate`` failed: both corners' simulations (started 20:16) were stopped at their 5,400 s limit with no figures, and the check reports no item, which counts as a failure. On the build of commit ``49d32bc``, alone on the machine, the ff simulation took 4,396 s. The same command (``scripts/own_checks.sh``'s, judged by ``scripts/own_check_items.py``) was run again alone on the machine (21:50 to 23:20 UTC) and passed: 200 flips, shortest phase 6.628 ns at ss (the common group's latest sink) and 6.633 ns at ff (the RX group's latest sink), bench checks pass at both; the simulations took 5,348 s at ss and 5,249 s at ff, within 1% of the 5,400 s limit.
