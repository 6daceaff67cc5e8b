Routing
=======

Global routing runs on the repaired clock tree database with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 and ten extra congestion iterations, and carries on with the congestion that is left (``flow/global_route.tcl``). The figures below are from the run on the flow of commit 2ba835a. Pin access took about 8 minutes and the route 4 to 5 minutes on four threads.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            656435        168317           25.64%             3 /  1 / 1664
   met2            687940        232507           33.80%             1 /  4 / 6475
   met3            730197        156530           21.44%             4 /  1 / 678
   met4            468395         71549           15.28%             1 /  3 / 859
   Total          2542967        628903           24.73%             9 /  9 / 9676
   global route parasitics
   worst slack max -4.71
   worst slack min -0.17

.. image:: congestion_route.png

The congestion picture (``scripts/congestion_picture.py`` on ``5_1_congestion.rpt``, 8,581 markers) shows the same region as the trial route in ``runs/congestion.rst``: the two rows of the detector bank, crossed by the nets between the band and the port flops of ``u_template`` and of the far detector row. The setup miss with global route parasitics comes from those detours.

Timing repair at this stage was tried and stopped: ``repair_design`` with global route parasitics had not finished its first pass after 25 minutes. Antenna repair was tried next and stopped as well. It found 1,484 violations, inserted 782 jumpers on 603 nets and 4,709 diodes, and then spent 27 minutes rerouting 2,535 nets through the congested region without finishing its first round. The stage now reads timing and writes the route without either repair, so that detailed routing can start.

Detailed routing ran on eight threads with its iteration limit set to ten (``-droute_end_iter 10``, iterations 0 to 10), on the flow of commit 5b20df3 from this global route. It took 1 h 52 min and counted:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Iteration
     - Violations
   * - 0
     - 44,219
   * - 1
     - 21,513
   * - 2
     - 20,353
   * - 3
     - 10,014
   * - 4
     - 7,812
   * - 5
     - 7,073
   * - 6
     - 6,686
   * - 7
     - 6,252
   * - 8
     - 5,855
   * - 9
     - 5,549
   * - 10
     - 5,107

The count fell by about 6% an iteration at the end and would not have reached zero in any useful time. The router's last report (``5_2_route_drc.rpt``) holds 3,771 shorts, 1,324 metal spacing markers and 12 to be rechecked, almost all over the detector bank and its channels. The wires are 4.38 m long with 463,290 vias, met2 carrying the most (1.62 m). ``check_antennas`` after the route found 1,034 nets and 1,357 pins over the ratio limits, since no antenna repair ran.

Fill (302,920 filler and decap cells), extraction and the GDS of the 16c2c12 flow then ran on this route in 19, 42 and 21 seconds, so this is the first routed GDS of the block, dirty as it is. Its picture (``scripts/gds_picture.py``) shows met1 to met4 with their vias, the met4 straps of the supply grid among them, and hides met5 and the layers below met1:

.. image:: route_layout_16c2c12.png

The sign-off run on it is recorded in ``runs/signoff_16c2c12.rst``. The first run of the stage stopped at once on the deprecated ``-bottom_routing_layer`` option, and the stage now takes its layers from ``flow/rc.tcl`` like the others.

Routing with the wider channels
-------------------------------

The floorplan of commit 7b065ad (the template under the east column, a 100 um west channel and a 160 um channel between the columns) was taken through the whole flow on the RTL of commit f3cb522 and the flow of commit e1fe078. Global routing (same adjustments, ten extra iterations, 2 min 42 s) ended with 510 of overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            659076        141115           21.41%             2 /  1 / 77
   met2            689322        196118           28.45%             1 /  3 / 265
   met3            732613        129361           17.66%             2 /  0 / 85
   met4            469518         77043           16.41%             0 /  1 / 83
   global route parasitics
   worst slack max -2.09
   worst slack min -0.01

.. image:: congestion_route_channels.png

The 447 markers left lie at the mouth of the middle channel beside the east detector column and across the east strip at the height of ``u_prod2``, where the cells that the global placer put beside the template reach the band. Antenna repair at this stage was tried once more and stopped: its first round found 1,459 violations, inserted 809 jumpers and 4,820 diodes, and the reroute of 2,782 nets had not finished after 28 minutes. It is not in the flow.

Detailed routing with up to 30 iterations took 40 minutes on eight threads. It fell below 100 markers by the sixth iteration and then stalled:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Iteration
     - Violations
   * - 0
     - 28,701
   * - 1
     - 9,955
   * - 2
     - 8,831
   * - 3
     - 1,271
   * - 4
     - 240
   * - 6
     - 74
   * - 12
     - 19
   * - 16
     - 18
   * - 17
     - 46
   * - 30
     - 23

All 23 markers left belong to one net, ``net8887``, between two repair buffers (``wire8898`` at y = 536 um below ``u_prod2`` and ``wire8897`` at y = 980 um above it), whose route the global router had laid across the macro. The wires are 3.81 m long with 441,633 vias, 13% less wire than the congested layout. ``check_antennas`` found 1,088 nets and 1,346 pins over the ratio limits.

The ECO stage (``flow/eco.tcl``) then ran on this route. With the nominal extraction rules it read setup -1.91 ns (TNS -8.13 ns) and hold -0.16 ns in av, resized 118 cells and added 13 buffers for slew, resized 21 cells for setup, added 17 hold buffers, and marked 601 nets for routing again. The incremental detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(109.02, 597.38) end=(110.4, 597.47), layer met2 on net u_prod1.macro_select0_n
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(411.47, 983.45) end=(423.43, 983.79), layer met2 on net clknet_leaf_450_clk_samp_root
   Error: eco.tcl, 92 DRT-1010

The router, reading back the wires of 103 untouched nets (30 of them SRAM pin nets, most of the rest clock leaf nets), found segments that are not orthogonal. The routed database itself holds none: a scan of every wire of ``5_2_route.odb`` and of the repaired database before rerouting with the ODB wire decoder found no such segment, so they were thought to come from the router's own pin access and patch shapes. The real cause, the extraction's rewrite of every wire, was found later (see the ECO section below). The stage stays in the flow as ``make eco`` and out of the chain to the GDS until it routes. Fill, extraction and the GDS then ran on the detailed route (``make gds`` at commit 0b3eb05):

.. image:: route_layout_0b3eb05.png

The sign-off run on this layout is recorded in ``runs/signoff_0b3eb05.rst``.

Routing without macro crossings
-------------------------------

The global router gives every gcell inside an SRAM zero capacity on met1 to met4, but with ``-allow_congestion`` a path through such a gcell costs one unit of overflow, like any crowded gcell. On the 0b3eb05 database 42 guides of 14 signal nets lay inside ``u_prod0`` and ``u_prod2`` (``net8887`` among them), pushed there by two full regions: the west mouth of the channel between ``u_prod2`` and ``u_prod0``, and the strip east of ``u_prod2``. The router also gives the vertical edges out of the gcell row along each SRAM's top edge a capacity equal to the SRAM pins in that gcell, although the row lies almost wholly outside the macro, and all the overflow left at the end is in that row.

The stage now uses adjustments of 0.3 and 0.2 on met1 and met2 (0.1 on met3 and met4 as before) and 30 congestion iterations, and a check (``macro_crossings`` in ``flow/global_route.tcl``) fails it on any signal guide inside a macro outline, apart from the edge ring of a macro that the net has a pin on. The check failed on the 0b3eb05 database (42 guides) and on a trial with ten iterations (3 guides). Antenna repair is back in the stage with ``-allow_congestion``, because without it the reroute after each round keeps ripping up the nets around the top-edge overflow and never ends. Trials on the 0b3eb05 database:

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Settings
     - Overflow (met1/met2/met3/met4)
     - Guides over SRAMs
     - Router time
   * - 0.45/0.35, 10 iterations (0b3eb05)
     - 77/265/85/83 = 510
     - 42 (14 nets)
     - 2:42
   * - met2 at 0.2
     - 39/137/67/10 = 253
     - 21 (8 nets)
     - 2:26
   * - met1 at 0.3, met2 at 0.2, 10 iterations
     - 0/91/9/10 = 110
     - 3 (2 nets)
     - 2:05
   * - the same, 30 iterations
     - 1/45/8/7 = 61
     - 0
     - 8:33

On this flow (commit 043ad42, the bottom-up clock tree) the stage took pin access about 8 minutes, the router 8 min 34 s, and antenna repair about 8 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            853717        157954           18.50%             1 /  0 /  2
   met2            860633        208445           24.22%             0 /  1 / 38
   met3            732613        110243           15.05%             1 /  1 /  5
   met4            469518         59419           12.66%             0 /  1 /  6
   Total          2916481        536061           18.38%             2 /  3 / 51
   macro crossings: none in 456510 route guides

Antenna repair found 1,501 violations in its first round and 2 in its fifth, and inserted 1,231 jumpers and 5,117 diodes. Its reroute left one guide of ``net8018`` over ``u_prod0`` on met3, so the check after antenna repair lists such guides and leaves them to the detailed router instead of failing the stage.

Repair of slew, capacitance and timing at this stage, with global route parasitics and incremental global routing, was tried on this flow and stopped: ``repair_design`` had not finished its first pass over 50,252 nets after 17 minutes. Electrical and timing repair stay in the ECO stage on the routed database.

Detailed routing (commit aa67a37 flow, 8 threads) took 55 minutes, about twice the 0b3eb05 route, because the first three iterations shared the machine with a CI run. It ended clean after the tenth iteration:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Iteration
     - Violations
   * - 0
     - 37,082
   * - 1
     - 18,143
   * - 2
     - 16,920
   * - 3
     - 2,931
   * - 4
     - 376
   * - 5
     - 65
   * - 6
     - 32
   * - 7, 8
     - 29 (met1 shorts and spacing, one mcon cut spacing)
   * - 9 (stubborn tiles, 6 min 41 s)
     - 0

The ``net8018`` guide over ``u_prod0`` that the antenna reroute left was routed round the macro without a marker. The wires are 3.77 m long with 446,435 vias. ``check_antennas`` after the route found 165 nets and 177 pins over the ratio limits, against 1,088 nets without repair at global route: the repair works on global route wires with a 30% margin, and the detailed router's wires and layer changes break the rule on the rest. Fill, extraction and the GDS followed (``make gds``).

.. image:: route_layout.png

The congestion left by global routing on this flow (``congestion_route_tree.png``) lies in the gcell row along the top edges of ``u_prod1`` and ``u_prod2``:

.. image:: congestion_route_tree.png

ECO on the clean route
----------------------

The ECO stage's incremental detailed route had stopped on DRT-1010 on the 0b3eb05 route. The cause is the extraction: ``extract_parasitics`` rewrites every net's wire in its own order, with long paths and junctions, and the detailed router reads some of those paths as diagonal wires. For ``u_prod1.macro_select0_n`` the rewritten path runs (109.02, 597.38), (109.02, 597.47), (110.4, 597.47), and DRT-1010 reported a wire from the first point to the last. The stage now puts every wire back from the routed database after extraction (3 seconds). It also extracts each corner with the kit's max or min rules, drops the clock nets' non-default rules before incremental global routing (GRT-0183 inside ``repair_antennas`` otherwise), keeps unchanged cells locked while it legalizes, repairs slew and capacitance with 10% margins, and holds test mode off for timing repair. On the 0b3eb05 route it then ended with net8887's 22 markers only.

``make eco`` on the aa67a37 route first stopped at ``check_placement``, whose padding check failed at 41 tie cells that the antenna diodes of global routing abut. The check in the stage now judges legality only. The second run took 51 minutes on eight threads. Its figures are in the flow's view (``scan_en`` and ``clk_scan`` free), with the kit's max rules at the slow corner and min rules at the fast one:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Point
     - Slow setup / hold (ns)
     - Fast hold (ns)
     - Slow slew / capacitance pins over
   * - Before repair (test mode free)
     - -3.03 / +0.31
     - +0.09
     - 1,789 / 222
   * - After repair, before routing
     - +0.11 / +0.31
     - +0.09
     - 267 / 33
   * - After routing and one antenna round
     - -1.13 / +0.30
     - +0.09
     - 513 / 59

The repair resized or added 389 cells and rerouted 892 nets, and the route ended with no marker after 21 minutes. The antenna round took the antenna nets from 201 to 23, again with no router marker. The figure before repair includes the reset bypass paths, which exist in test mode only, so it is not comparable with the others. The repaired nets lose part of their gain once routed, because repair on the routed database cannot see the parasitics of the nets that it adds (EST-0027). The stage is therefore still beside the chain to the GDS, and no sign-off has run on its output.

Repair at global route
----------------------

Repair of slew, capacitance and timing on global route parasitics was tried again on the aa67a37 database (its ``4_3_shift_repair.odb``), with incremental global routing started before ``repair_design`` as in the ECO stage. After 16 minutes it had still not finished its first pass. A backtrace of the running tool showed where the time went:

.. code-block:: text

   grt::Graph2D::updateUsageH
   grt::FastRouteCore::mazeRouteMSMD
   grt::FastRouteCore::run
   grt::GlobalRouter::findRouting
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::updateParasitics
   rsz::RepairDesign::repairNet

After each net it repairs, the resizer asks for the changed nets to be routed again, and the router then runs its rip-up and reroute rounds on the whole overflow, which stays in the gcell row along the SRAM top edges whatever it does. With the first route's 30 rounds each such call took seconds. Started with three rounds instead (``global_route -start_incremental -congestion_iterations 3 -allow_congestion``) on the same database after antenna repair, ``repair_design`` finished in 1.5 minutes (268 cells resized, 441 buffers, 295 nets), setup repair in 30 seconds and hold repair in 10 seconds. The closing ``global_route -end_incremental`` then spent 15 minutes looking for nets near the same overflow (``grt::FastRouteCore::getCongestionNets``) and was stopped.

The stage therefore repairs on the parasitics of its first route without incremental routing, legalizes the new and resized cells with the rest locked, and routes the whole design again with the first route's settings. Antenna repair comes last, on the final guides. With test mode held off, the first route's parasitics read -0.36 ns of setup (TNS -0.79 ns) in av on the aa67a37 database; the -2.35 ns that the same database reads with test mode free is a reset bypass path that exists in shift only.

With the east side strip closed to the band logic and the placer's target density left at 0.5, the old RTL's placement packed the band logic into the middle 1.2 mm of the 2 mm band (``scripts/layout_picture.py`` on its ``3_5_place.odb``), and the first global route of that placement was still running after 47 minutes, against 8.5 minutes on the aa67a37 placement. It was stopped, and global placement now aims at a density of 0.35, so that the logic spreads over the whole band.

Logic in the bank channels
--------------------------

The first global route of the final RTL on the flow of commit f5c5a5d was stopped again after more than 55 minutes. Trial routes of its ``4_3_shift_repair.odb`` (layer adjustments of the stage, own script outside the flow) showed two causes. The first is the placement. Route guides of 132 signal nets lay inside ``u_prod0``, ``u_prod2`` and ``u_template``, and after 30 rounds the overflow was still 6,564, with 7.05 m of wire:

.. code-block:: text

   met1            848975        253780           29.89%             4 /  1 / 1882
   met2            860633        344408           40.02%             1 /  3 / 4127
   met3            732608        156656           21.38%             4 /  1 / 295
   met4            469518         66399           14.14%             0 /  1 / 260
   Total          2911734        821243           28.20%             9 /  6 / 6564

The soft blockages left 20 um along each macro edge open, so 40 um of each 60 um channel of the detector bank and the whole strip under the template were open to the global placer. At a target density of 0.35 it filled them with matched filter logic (``u_det_matched``), whose nets to the band then ran straight over the macros, for example from ``_47189_`` at (1,472, 505) um under ``u_prod2`` to ``place8987`` at (1,470, 1,032) um between ``u_prod0`` and ``u_prod2``.

The second cause is the router's handling of the wide clock rule. While overflow is left after its rounds, it drops the rule from a congested ``clk_samp`` net and starts all rounds again:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_samp_root
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_samp_tree_4_1_out
   [INFO GRT-0102] Start extra iteration 1/5

A trial with five rounds restarted them nine times in 11 minutes and dropped the rule from 19 nets. With the stage's 30 rounds each restart costs the whole route again, which is what kept the first route running.

The floorplan now puts soft blockages over every part of the core outside the band that no macro takes (15 of them), and the port flops, read buffers and clock gates are placed beside their pins by later stages as before. With all other logic in the band the stage of commit f5c5a5d's successor reads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route
     - f5c5a5d placement (trial, rule dropped)
     - keep-outs beside the banks
   * - First route
     - 11 min 48 s, overflow 6,564
     - 1 min 56 s, overflow 0
   * - Wire
     - 7.05 m
     - 5.70 m, 5.76 m after repair
   * - Second route after repair
     -
     - 4 min 33 s, overflow 0, rule dropped from one net (``clk_samp_tree_3_7_out``)
   * - Macro crossings
     - 132 nets
     - none in 512,559 guides

The overflow along the SRAM top edges, which every earlier route kept, is gone as well. Repair on the first route's parasitics found 489 slew and 51 capacitance violations, resized 370 cells and added 277 buffers in 2 minutes, and setup and hold repair each fixed 11 endpoints. Antenna repair added 1,254 jumpers on 1,019 nets and 3 diodes and left 2 nets over the ratio. The whole stage, with pin access twice, took 17 minutes.

Detailed routing with all logic in the band
-------------------------------------------

On that global route (flow of commit 52be7af, twelve threads) the detailed router ended clean after its tenth iteration in 18 min 15 s, with 4.64 m of wire (met1 1.41 m, met2 1.98 m, met3 0.81 m, met4 0.44 m) and 471,317 vias:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Iteration
     - Markers
   * - 0
     - 43,309
   * - 1
     - 23,327
   * - 2
     - 21,429
   * - 3
     - 3,316
   * - 4
     - 379
   * - 5
     - 77
   * - 6 to 8 (guides tiles)
     - 11, 5, 5
   * - 9 (stubborn tiles)
     - 0

``check_antennas`` after the route counted 176 nets (196 pins) over the ratio, which the ECO stage's antenna round takes next.

ECO stage on the routed parasitics
----------------------------------

The ECO stage of commit 52be7af stopped in its incremental detailed route, in the first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_tx_framer.tail_index\[0\]$_DFFE_PN0P_/RESET_B does not have access point

Neither the flop, its neighbours in the row nor the cells of its net (``net10064``) had been changed by the repair, and the net's guides were those of the global route. Four trials with the router stopped after one iteration, each on a copy, gave the same error at the same pin: with ``pin_access`` run again before the route, with every stored access point and each cell's access pattern cleared first, in a fresh session on the database written just before the route, and in a fresh session on the detailed route's own ``5_2_route.odb`` with no edit at all. The same pin had routed from the guides alone. The router therefore fails on this pin whenever it starts from the routed database, whatever the repair did. The stage now removes every signal wire after the repair and routes the whole design again from the guides, and the antenna round that follows runs in the same session. If that round's route stops, its diodes are taken out again and the route stands as before the round.

On the 52be7af route, run with the flow of commit 86c1a30 (twelve threads):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ECO stage (av, slow corner, kit's max rules)
     - Setup (TNS), hold
     - Pins over slew, capacitance
   * - Before repair (test mode free)
     - -0.603 ns (-48.93 ns), +0.335 ns
     - 494, 23
   * - After repair, before routing (test mode held off)
     - +0.105 ns, +0.335 ns
     - 132, 5
   * - After the whole route and the antenna round
     - -1.271 ns (-1.92 ns), +0.366 ns
     - 375, 35

The fast corner keeps +0.088 ns of hold. The repair changed 162 cells, the new route ended with no marker after 21 minutes, and the antenna round took the nets over the ratio from 189 to 13, again with no marker. The stage took 28 minutes.

The setup figure after routing is worse than before repair, and its cause is the repair itself. The read data of ``u_template`` port 0 leave the south edge of the core, and ``u_template.dout0[26]`` ran 2.8 mm from its pin buffer to a ``mux2_1`` in the band. ``repair_design`` put a ``clkbuf_1`` (``wire13255``) beside the pin buffer, because the new net that it drives has no parasitics in the SPEF that the repair reads (EST-0027) and looked short. Routed, that net is 1.9 mm long with 0.388 pF, and the ``clkbuf_1`` drives it with a 7.1 ns slew:

.. code-block:: text

        1    0.388    7.131    4.847   16.306 ^ wire13255/X (sky130_fd_sc_hd__clkbuf_1)
                      7.251    0.781   17.087 ^ _61491_/A1 (sky130_fd_sc_hd__mux2_1)
                                        -1.271   slack (VIOLATED)

The stage also takes the clock tree's wide rule off before its incremental global route (GRT-0183), so the whole route now lays the ``clk_samp`` trunk and levels at the default width. Both are open for the next run of the stage: a second repair in the same session on the parasitics of the new route, and the wide rule given back to the clock nets before the route.

A second repair in the same session was tried on a copy of the 52be7af route, with the router on eight threads (outside the flow, not committed). After the whole route it extracted again, repaired on those parasitics and routed the changed nets incrementally in the same session, where the router did not stop:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Trial (av, slow corner)
     - Setup (TNS)
     - Pins over slew, capacitance
   * - After the whole route
     - -0.808 ns (-0.85 ns)
     - 300, 34
   * - After the second repair, before routing
     - +0.103 ns
     - 98, 0
   * - After the incremental route and the antenna round
     - -2.549 ns (-3.67 ns)
     - 196, 20

The second repair changed 78 cells and 113 nets, its route ended with no marker, and the antenna round left 15 nets. Setup came out worse, for the same reason as the first repair: the nets that a repair adds have no parasitics in the SPEF that it reads, so it sizes their drivers for no wire. The second pass is therefore not in the stage. The repair on a routed database needs parasitics for its new nets, for example from the incremental global route.

Repair on global-route parasitics in the ECO stage
--------------------------------------------------

The ECO stage now repairs twice. The first repair reads the extracted parasitics of the detailed route, as before. The stage then takes every wire off, gives the clock nets their wide rule back, routes the whole design globally with the global route stage's settings and repairs again on those parasitics, where the nets that the first repair added have wires. A second global route follows, with antenna repair at a 30% ratio margin, then the whole detailed route and up to three antenna rounds. Each version was tried on a copy of the 062af3c route, outside the flow and with the same twelve router threads.

Under incremental global routing, and without it on routes that incremental routing had rebuilt from the stored guides, the second ``repair_design`` stopped at once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7884/X' and net 'net7884'
   at grid (1342050, 2183850): found route to 1 pins, expected 3

A fresh global route before the second repair cured it (commit 2c522fa). That trial's detailed route ended without a marker, but its first antenna round stopped:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

The second global route had ended with 4 units of overflow in gcells along the SRAM top edges, and about 4,000 guides were marked congested. The whole detailed route accepts such guides, and routed them clean, but an incremental route refuses them. Worse, the stage's fallback for a stopped round took the diodes out and carried on, while ``repair_antennas`` had already taken the wires off the nets that it repaired, so the database that it wrote had those nets unrouted. ``check_antennas`` then counted no violation, since an unrouted net has no antenna. The stage now writes the marked guides again unmarked before each round's route, and a round that stops takes its diodes out and puts every wire back from a database written before the round. In a separate session ``repair_antennas -allow_congestion`` did not avoid DRT-0352, and with the guides unmarked that session stopped on DRT-1231 (a pin without an access point), as every incremental route in a fresh session on this route has done, so the rounds stay in the stage's own session.

The same trials showed why ``agc_gain`` missed its ghn budget: each converter output flop drove its port buffer through a synthesis buffer and a buffer that placement had added, 0.55 ns in all, 60 um from the pin. Repair did not take them out, and the stage now removes the 35 such buffers before the second repair, which repairs with ghn's output budget, 0.2 ns tighter than av's.

.. list-table:: ECO stage trials on the 062af3c route, av at the slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Step (flow of commit 809822b)
     - Setup (TNS)
     - Pins over slew, capacitance
   * - Before repair, test mode free
     - -0.603 ns (-49.71 ns)
     - 494, 23
   * - After the first repair, its own parasitics
     - -0.011 ns (-0.01 ns)
     - 132, 5
   * - After the first global route (overflow 3)
     - -1.433 ns (-1.68 ns)
     - 255, 44
   * - After the second repair and global route (overflow 0)
     - +0.110 ns
     - 0, 1
   * - After detailed routing and antenna rounds, extracted
     - -0.031 ns (-0.03 ns)
     - 274, 3

The first global route reads worse than the first repair because the chain buffers were just removed. The second repair added 99 cells, the detailed route ended without a marker after 22 minutes, and the three antenna rounds took the antenna nets from 165 to 9, 4 and 0, without a marker. The stage took 35 minutes. A timing session on its output (the stage's own extraction, outside the flow) then read ghn setup +0.188 ns at the slow corner, but shift removal -0.75 ns at ``u_reset_host`` and shift hold -0.22 ns at the register port's capture flops. Both repairs had put repeaters on the scan clock's net, whose case analysis the stage took off: they delay the reference of the register port's budgets (the clock mux's test input) and the host clock's test mux by different amounts. On the 062af3c detailed route, before the ECO stage and without such repeaters, the scan clock's net is within the slew limit in shift and shift hold passes (+0.11 ns at ff). The 274 slew pins lie on nets of 1.4 to 1.6 mm from a ``buf_16`` to one gate, most of them the ``u_template`` data paths, for example:

.. code-block:: text

   wire12116/X (sky130_fd_sc_hd__buf_16) (1221, 534)  net12105  0.504 pF, 11 antenna diodes
           2.09    1.10   13.29 v _61511_/A1 (sky130_fd_sc_hd__mux2_1) (1262, 2131)

They met the limit on global-route parasitics. The stage of commit 3070e08 therefore leaves the scan clock held, cuts wires at 1 mm (``repair_design -max_wire_length 1000``) and repairs setup with a 0.25 ns margin, since the routed setup came out 0.14 ns below its global-route figure.

On the same copy the stage of commit 3070e08 read:

.. list-table:: ECO stage of commit 3070e08 on the 062af3c route, av at the slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Setup (TNS)
     - Pins over slew, capacitance
   * - After the first repair, its own parasitics
     - -0.011 ns (-0.01 ns)
     - 132, 5
   * - After the first global route (overflow 4)
     - -0.846 ns (-1.03 ns)
     - 276, 45
   * - After the second repair and global route (overflow 8)
     - +0.084 ns
     - 0, 5
   * - After detailed routing and antenna rounds, extracted
     - +0.172 ns
     - 67, 5

The second repair inserted 1,012 buffers on 859 nets, nearly all for the 1 mm wire limit, and took 11 minutes. The second global route marked 4,268 guides congested, and the detailed route and all three antenna rounds routed over them without a marker once they were written again unmarked. The antenna rounds took the antenna nets from 173 to 15, 2 and 0, and the stage took 47 minutes. The timing session on its output read, at the slow and fast corners:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup ss
     - Hold ss
     - Setup ff
     - Hold ff
   * - av
     - +0.172 ns
     - +0.384 ns
     - +2.393 ns
     - +0.077 ns
   * - ghn
     - +0.219 ns
     - +0.371 ns
     - +2.173 ns
     - +0.077 ns
   * - shift
     - +8.863 ns
     - +0.461 ns
     - +11.975 ns
     - +0.106 ns

About 70 pins stay over the slew limit at the slow corner. The largest are on ``test_mode`` (1.83 ns at the test muxes), which the first repair's timing step holds at 0 and the second repair therefore skips as a constant, on the scan clock's net (1.70 ns at the clock mux's test inputs, routed about 3.4 mm from its ``clkbuf_16`` at the pin), and on nets with antenna diodes from the rounds after the last repair (up to 1.64 ns). These are open. The flow up to the detailed route gave the same logs as the 062af3c build, so this copy stands for the release run's own stage.

A further trial on the same copy (outside the flow, not committed, with the router on four threads) let the second repair see ``test_mode`` and the scan clock's net, by taking their case analysis off around its ``repair_design``, and raised its slew and capacitance margins to 30%. It did worse: 127 pins over the slew limit and 7 over capacitance on the second global route's parasitics, and after routing av setup -0.283 ns (TNS -0.55 ns) with 160 pins over the slew limit and 8 over capacitance. The stage of commit 3070e08 stays as it is, and the slew left on ``test_mode``, the scan clock and the diode nets is open.

A last trial let the second repair see ``test_mode`` alone, with the stage's 20% margins. On the second global route's parasitics it left 20 pins over the slew limit and 6 over capacitance (against 0 and 5 for the stage of commit 3070e08) at +0.200 ns of setup, so freeing that net moves the slew misses rather than removing them. The trial was stopped in its detailed route, and the slew left stays open.

Electrical rounds after the antenna rounds
------------------------------------------

The release layout of commit 3070e08 kept 67 pins over the slew limit and 5 over capacitance at ss in every mode (``runs/release_1_0.rst``). A script that lists each such pin's net, driver, loads, diodes and extent on the release database (outside the flow) sorted them into four groups:

- ``test_mode``: a ``buf_6`` at y = 585 um drives the test muxes of the PHY and host roots about 1.4 mm away (1.83 ns). The first repair's timing step holds ``test_mode`` at 0, and ``repair_design`` skips a constant net, so the second repair never saw it.
- The scan clock: its port buffer, a ``clkbuf_16`` beside the pin at (1712, 14) um on the south edge, drives one net to the test muxes at (1593, 1996) and (1960, 1809) um and west to the sample clock mux at x = 24 um, about 3.9 mm of wire with 13 antenna diodes (1.70 ns).
- Nets whose routed wire, with the diodes of the antenna rounds, came out longer than their global route: a ``buf_2`` (``place10263``) driving 960 um with 11 diodes (1.64 ns, 219 fF against 198.7 fF) and a ``sdfxtp_2`` port flop of ``u_txbuf3`` driving 685 um with 12 diodes (1.55 ns, 200 fF against 194 fF).
- A few nets 0.01 to 0.04 ns over, in the detector bank.

The ECO stage now puts a ``clkbuf_16`` repeater on the scan clock's net where it branches, straight above the port buffer and level with the middle one of its five loads, with all five loads on it, so that the PHY and host roots and the sample clock mux are still reached through the same two stages. Its case analysis stays, so no repair puts repeaters on single branches (the cause of the shift removal misses recorded above). After the antenna rounds, up to two electrical rounds extract the routed layout, repair slew and capacitance on the extracted parasitics with 20% margins and ``test_mode`` free, repair hold, legalize the changed cells with the rest locked, route the changed nets in detail beside the kept wires and run up to two antenna rounds on them.

Trials on the way there:

- A fresh session on the release database (outside the flow, twelve router threads) read the release SPEF, repaired with 20% margins (178 slew and 14 capacitance violations found, 157 cells resized, 28 buffers added, 607 nets to route again) and routed the changed nets incrementally. The detailed router stopped at a pin of an unchanged flop, as it had on the 52be7af route, and with its pin access step skipped (``-no_pin_access``) it crashed in its guide processing:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_tx_framer.left\[4\]$_DFFE_PN0P_/RESET_B does not have access point
     ... GuideProcessor::coverPins ... Assertion '__n < this->size()' failed.

  The rounds therefore run inside the ECO stage, after its own detailed route, where the antenna rounds already route incrementally.
- The stage as first written (not committed), run on a copy of the release build and so from the release route of commit 3070e08, routed as before up to its antenna rounds, which took the antenna nets from 173 to 12, 1 and 1. The first electrical round read 39 pins over the slew limit and 5 over capacitance on the extracted parasitics (av setup +0.271 ns at ss, hold +0.064 ns at ff) and stopped at the start of its repair:

  .. code-block:: text

     [ERROR EST-0104] inconsistent parasitics state

- The stage of commit 8ed6d97 set the estimator's source to placement before that repair and gave the later antenna rounds a 30% ratio margin. It stopped the same way after reading 42 and 5 pins, and its antenna rounds went from 173 to 12, 10 and 3 nets, worse than without the margin, which was taken out again.
- A trial session on the release build's detailed route, before its ECO stage (a global route, an estimate on its parasitics, one antenna round with 176 nets, then the SPEF) reproduced EST-0104 with the source set alone, and passed with ``estimate_parasitics -placement`` followed by the SPEF. The stage of commit f3a5ed6 uses that order, so that the nets that repair leaves keep the extracted parasitics and the nets that it changes or adds get placement estimates.

The stage of commit f3a5ed6 then ran in the closure run (``make signoff`` in a clone, ``runs/signoff_6ebb5d0.rst``), from a detailed route whose global and detailed routing logs match the release run's apart from run times. It read, in av at the slow corner:

.. list-table:: ECO stage of commit f3a5ed6, av at the slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Setup (TNS)
     - Pins over slew, capacitance
   * - After the first repair, its own parasitics
     - -0.011 ns (-0.01 ns)
     - 132, 5
   * - After the first global route
     - -0.166 ns (-0.24 ns)
     - 176, 33
   * - After the second repair and global route
     - +0.244 ns
     - 3, 1
   * - After detailed routing and three antenna rounds (173, 12, 1 and 1 nets), extracted
     - +0.271 ns
     - 39, 5
   * - After the first electrical round and two antenna rounds (10, 3 and 0 nets), extracted
     - +0.271 ns
     - 0, 0

The repeater stood 9.6 um from its computed point after legalization. The first electrical round found 164 slew and 10 capacitance violations within its 20% margins, resized 147 cells and added 20 buffers on 32 nets. Its hold repair then found ``u_rx_agc.sample[3]`` at -0.077 ns at the fast corner, on the placement estimates of the changed nets, and added one buffer. It legalized 168 cells (at most 118 um of displacement) and routed 561 nets again with no router marker, 8 minutes for the round from extraction to route. The second round found nothing to repair, so the stage ended with no pin over the slew, capacitance or fanout limit, no antenna net and no router marker, at av setup +0.271 ns at ss and hold +0.063 ns at ff, after 69 minutes. The net that the first three antenna rounds left was not named in the log, because ``check_antennas -report_violating_nets`` is deprecated in this OpenROAD and printed only the count; it was repaired in the electrical round's antenna rounds.
