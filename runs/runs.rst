Runs
====

One row for each run of the flow that decided something. Slack is at ss_100C_1v60 in av with 5% derates and 3% setup uncertainty, ideal clocks and placement parasitics unless the row says otherwise. Hold before the clock tree is not meaningful and is given only as read. Overflow comes from a trial global route of the placed design (``make inspect``). DRC counts the router's markers and the sign-off deck's.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 9 9 9 8 7 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - ``synth-taps128``
     - 2114395
     - synthesis
     -
     -
     -
     -
     -
     - 80,109 cells, 0.544 mm²
   * - ``gplace-taps128-timing``
     - 2114395 RTL, flow before 29ae17f
     - global placement and repair_design
     - +0.26
     - 0.00
     -
     - not run
     - not run
     -
   * - ``gplace-taps128-plain``
     - 2114395 RTL, flow before 29ae17f, no ``-timing_driven``
     - global placement and repair_design
     - -2.19
     - -26.3
     -
     - not run
     - not run
     -
   * - ``place-taps128``
     - 29ae17f
     - detailed placement
     - +0.13 (ghn +0.13)
     - 0.00
     - -0.13
     - 2,614 (trial route)
     - not run
     - 47% of the core
   * - ``synth-taps64-trial``
     - 29ae17f with TAPS = 64 and the area mapping
     - synthesis
     -
     -
     -
     -
     -
     - 44,722 cells, 0.417 mm²
   * - ``place-taps64-trial``
     - 29ae17f with TAPS = 64 and the area mapping
     - detailed placement
     - +0.06 (ghn +0.06)
     - 0.00
     - -0.11
     - not run
     - not run
     - 47% of the core
   * - ``place-taps64``
     - ac0c45b
     - detailed placement
     - +0.09 (ghn +0.09)
     - 0.00
     - -0.21
     - 30,023 (trial route)
     - not run
     - 47% of the core
   * - ``place-taps64-slot``
     - 5aff8f5 with the template-row slot blocked
     - detailed placement
     - +0.17 (ghn +0.17)
     - 0.00
     - -0.22
     - 30,474 (trial route)
     - not run
     - 47% of the core
   * - ``place-8001c09``
     - 8001c09
     - detailed placement
     - +0.17 (ghn +0.17)
     - 0.00
     - -0.22
     -
     - not run
     - 47% of the core
   * - ``cts-stock``
     - 8001c09 flow, stock tree builder
     - clock tree and repair
     - -6.49
     - -113.3
     - -7.58
     -
     - not run
     - worst latency 9.37 ns
   * - ``cts-port-branch``
     - 2ba835a (gate clones, held-open gates, port branch)
     - clock tree and repair, propagated clocks
     - +0.10
     - 0.00
     - +0.10
     - 17,006 (trial route, 5 iterations)
     - not run
     - 377 hold buffers; insertion 6.33 ns, skew 4.86 ns
   * - ``grt-10``
     - 2ba835a, global route with 10 extra iterations
     - global route (timing and antenna repair tried and stopped)
     - -4.71 (global route parasitics, no repair)
     -
     - -0.17
     - 9,676
     - not run
     - detailed routing not finished

   * - ``route-16c2c12``
     - 16c2c12 (the ``grt-10`` route)
     - detailed routing (11 iterations), fill, GDS, whole sign-off
     - -5.98 (ghn -2.82), sign-off at ss with extracted parasitics
     - -108.5
     - -0.23 (shift -4.15)
     - 9,676
     - 5,107 router markers, 4,647 DRC markers
     - 47.9% of the core; 4.38 m of wire
   * - ``trial-template-east``
     - 16c2c12 with the template under the east column
     - global placement, port flops, trial route (5 iterations)
     -
     -
     -
     - 6,120 (trial route)
     - not run
     -
   * - ``trial-channels``
     - 7b065ad (template east, 100 and 160 um channels)
     - global placement, port flops, trial route (5 iterations)
     -
     -
     -
     - 1,501 (trial route; 11,572 for 16c2c12 in the same route)
     - not run
     -
   * - ``cts-f3cb522``
     - f3cb522 (clock mux of C1, floorplan of 7b065ad)
     - clock tree and repair, propagated clocks
     - -1.96 (worst path a scan hop from the mux to ``u_host_port``, timed only because the flow leaves ``scan_en`` free)
     - -5.13
     - +0.10
     -
     - not run
     -
   * - ``grt-e1fe078``
     - f3cb522 RTL, e1fe078 flow (no antenna repair)
     - global route
     - -2.09 (global route parasitics, no repair)
     - -17.23
     - -0.01
     - 510
     - detailed routing started
     -

   * - ``route-0b3eb05``
     - f3cb522 RTL, 0b3eb05 flow (the ``grt-e1fe078`` route)
     - detailed routing (31 iterations), fill, GDS, whole sign-off
     - -1.89 (a scan hop timed in av; -1.40 on a functional path), sign-off at ss with extracted parasitics
     - -12.82
     - -0.19
     - 510
     - 23 router markers on one net; 1 DRC marker
     - 47.9% of the core; 3.81 m of wire
   * - ``eco-0b3eb05``
     - 0b3eb05 flow, ``make eco`` on the ``route-0b3eb05`` route
     - timing repair with extracted parasitics; incremental detailed route stopped (DRT-1010)
     - -1.91 before repair (nominal rules)
     - -8.13
     - -0.16
     -
     -
     - 118 + 21 cells resized, 13 slew and 17 hold buffers, not routed
   * - ``cts-bottomup``
     - 0b3eb05 placement, the tree of b60e11d
     - clock tree and its repair (trials of both trees in ``runs/clock_tree.rst``)
     - +0.05 (placement parasitics, after repair)
     - 0
     - +0.10
     -
     -
     - 68, 16 and 4 tree buffers; 130 hold buffers
   * - ``grt-repair-043ad42``
     - 043ad42 flow, repair of slew, capacitance and timing at global route
     - global route, repair stopped
     - -1.94 (global route parasitics, before repair)
     -
     - +0.01
     - 51
     - ``repair_design`` had not finished its first pass after 17 minutes
     -
   * - ``route-aa67a37``
     - f3cb522 RTL, aa67a37 flow
     - global route with antenna repair, detailed routing (10 iterations), fill, GDS, whole sign-off
     - -1.26 (sign-off, av at ss, SRAM read path of ``u_prod2``)
     - see ``runs/signoff_aa67a37.rst``
     - +0.09 (ff)
     - 51
     - 0 router markers
     - 3.77 m of wire
   * - ``eco-aa67a37``
     - aa67a37 route, ``make eco`` with the wire restore after extraction
     - timing, slew and capacitance repair with extracted parasitics, incremental detailed route
     - -1.13 after routing (kit's max rules, flow view; +0.11 after repair, before routing)
     - -1.98
     - +0.09 (fast corner)
     -
     - 0 router markers; antenna nets 201 to 23
     - 389 cells added, moved or resized, 892 nets rerouted; 51 minutes
   * - ``tree-middle-root``
     - 31cca60 flow on the old RTL (trial folder, not committed)
     - clock tree and its repair on the second-pass floorplan (east strip closed, placement density 0.5)
     - +0.07 after repair
     - 0
     - +0.10
     -
     -
     - clk_samp 4.76 ns insertion, 2.38 ns skew (t5 of eight trials, ``runs/clock_tree.rst``)
   * - ``grt-repair-trial``
     - aa67a37 database, incremental repair at global route
     - ``repair_design`` and ``repair_timing`` under ``global_route -start_incremental``
     - -0.36 before repair (test mode held off)
     - -0.79
     - +0.07
     - 51
     -
     - 30 rounds: first pass unfinished after 16 min; 3 rounds: repair in 2.5 min, closing incremental route unfinished after 15 min (``runs/routing.rst``)
   * - ``grt-dense``
     - 31cca60 flow on the old RTL
     - first global route of the density 0.5 placement of the second-pass floorplan
     -
     -
     -
     -
     -
     - stopped after 47 minutes in its first route, against 8.5 minutes on the aa67a37 placement; the band logic packed into 1.2 mm of the band (``runs/routing.rst``)

   * - ``grt-f5c5a5d``
     - 3cdaf1b RTL, f5c5a5d flow
     - trial global routes of the placement with 40 um of each bank channel open
     -
     -
     -
     - 6,564 after 30 rounds (wide rule dropped)
     -
     - 132 nets over the macros, 7.05 m of wire; the stage itself restarted its rounds each time it dropped the wide rule from a clock net (``runs/routing.rst``)
   * - ``route-52be7af``
     - 3cdaf1b RTL, 52be7af flow
     - placement with the keep-outs beside the banks, global route with repair, detailed route
     - +0.08 after the tree's repair (placement parasitics)
     - 0
     - +0.10
     - 0 (first route 1 min 56 s)
     - 0 router markers (18 min, twelve threads)
     - 4.64 m of wire; 176 antenna nets after routing
   * - ``eco-86c1a30``
     - 52be7af route, 86c1a30 ECO stage
     - repair on extracted parasitics, whole route again, antenna round
     - +0.105 after repair, -1.271 after routing (av, ss)
     - -1.92
     - +0.088 (ff)
     -
     - 0 router markers
     - 162 cells changed; antenna nets 189 to 13; 28 minutes (``runs/routing.rst``)
   * - ``signoff-062af3c``
     - 062af3c
     - whole sign-off, every mode and corner
     - -1.26 (av, ss, template read path)
     - see ``runs/signoff_062af3c.rst``
     - -0.09 (shift); av and ghn pass
     - 0
     - 0 router markers, no KLayout marker, LVS clean
     - ``SIGNOFF FAIL``, 23 checks pass; antenna 13 nets, 375 slew pins
   * - ``eco-2c522fa``
     - 062af3c route (copy), 2c522fa ECO stage
     - two repairs, global route before the second, whole route; first antenna round stopped (DRT-0352)
     - -0.046 after the second repair (global-route parasitics, ghn output budget)
     - -0.05
     - +0.095 (ff)
     - 4 (second global route)
     - 0 router markers
     - 60 cells added by the second repair; unrouted nets after the stopped round (``runs/routing.rst``)
   * - ``eco-809822b``
     - 062af3c route (copy), 809822b ECO stage
     - chain buffers removed, guides unmarked for the antenna rounds
     - -0.031 after routing (av, ss); ghn +0.188; shift hold -0.748
     - -0.03
     - -0.181 (shift, ff)
     - 0 (second global route)
     - 0 router markers
     - antenna nets 165 to 0 in three rounds; 274 slew pins; 35 minutes
   * - ``eco-3070e08``
     - 062af3c route (copy), 3070e08 ECO stage
     - scan clock held, 1 mm wire limit, 0.25 ns setup margin
     - +0.172 after routing (av, ss); ghn +0.219; shift +8.863
     - 0
     - +0.077 (av and ghn, ff); shift +0.106 (ff)
     - 8 (second global route)
     - 0 router markers
     - 1,012 buffers for the wire limit; antenna nets 173 to 0; 67 slew pins; 47 minutes
   * - ``eco-slew-trial``
     - 062af3c route (copy), 3070e08 ECO stage with ``test_mode`` and the scan clock free in the second repair, 30% margins
     - trial outside the flow, four router threads
     - -0.283 after routing (av, ss)
     - -0.55
     - +0.072 (ff)
     -
     - 0 router markers
     - 160 slew pins, 8 capacitance pins; not adopted
   * - ``release-1.0``
     - 3070e08
     - ``make signoff`` in a fresh clone, empty build
     - +0.172 (av, ss); ghn +0.235; shift +8.994
     - 0
     - +0.077 (av and ghn, ff); shift +0.104
     - 8 (ECO stage's second global route)
     - 0 router markers, no KLayout marker, LVS clean, no antenna
     - ``SIGNOFF FAIL``, 25 checks pass; antenna and slack fail on stale pending rows; 67 slew and 5 capacitance pins (``runs/release_1_0.rst``)
   * - ``eco-electrical-trial``
     - 3070e08 route (copy), ECO stage as first written with electrical rounds (not committed)
     - first electrical round, stopped at its repair (EST-0104)
     - +0.271 before the round (av, ss)
     - 0
     - +0.064 (ff)
     - 0 (second global route)
     - 0 router markers
     - antenna nets 173 to 12, 1 and 1; 39 slew and 5 capacitance pins on extracted parasitics
   * - ``eco-8ed6d97``
     - 3070e08 route (copy), 8ed6d97 ECO stage
     - first electrical round, stopped at its repair (EST-0104)
     - +0.270 before the round (av, ss)
     - 0
     - +0.063 (ff)
     - 0 (second global route)
     - 0 router markers
     - antenna nets 173 to 12, 10 and 3 with a 30% ratio margin in the later rounds; 42 slew and 5 capacitance pins
   * - ``signoff-6ebb5d0``
     - 6ebb5d0 (clone brought from 8ed6d97 through f3a5ed6, ``runs/signoff_6ebb5d0.rst``)
     - ``make signoff``, ECO stage with the scan clock repeater and one electrical round
     - +0.278 (av and ghn, ss); shift +8.802
     - 0
     - +0.063 (av and ghn, ff); shift +0.060
     - 0 (ECO stage's second global route)
     - 0 router markers, no KLayout marker, LVS clean, no antenna
     - ``SIGNOFF OPEN``, 28 checks pass, only ``record`` open; no pin over slew, capacitance or fanout; 60,126 cells placed; a second run with ``--record`` on the same build: ``SIGNOFF PASS``, 28 checks pass
   * - ``release-1.1``
     - 08e1b20 (fresh clone, empty build)
     - ``make signoff``
     - +0.278 (av and ghn, ss); shift +8.802 (registers outside ``clk_samp`` only)
     - 0
     - +0.063 (av and ghn, ff); shift +0.060 (registers outside ``clk_samp`` only)
     - 0 (ECO stage's second global route)
     - 0 router markers, no KLayout marker, LVS clean, no antenna
     - ``SIGNOFF PASS``, 29 checks pass, record included; the same layout as ``signoff-6ebb5d0`` (``runs/release_1_1.rst``)
   * - ``release-1.1-rebuild``
     - 3e5bf24 (fresh clone, empty build, new machine; flow of 08e1b20)
     - ``make signoff``, then ``make views`` and the 200-flip rate switch by hand
     - +0.278 (av and ghn, ss); shift +8.802 (registers outside ``clk_samp`` only)
     - 0
     - +0.063 (av and ghn, ff); shift +0.060 (registers outside ``clk_samp`` only)
     - 0 (ECO stage's second global route)
     - 0 router markers, no KLayout marker, LVS clean, no antenna
     - ``SIGNOFF PASS``, 29 checks pass, record included, every figure as in ``release-1.1``; the hand-off shift SDC check fails on hold (``runs/release_1_1.rst``, Rebuild)
   * - ``shift-constraints-probe``
     - 6aca366 constraints on the layout of 3e5bf24
     - ``signoff run --only timing`` on the routed release 1.1 rebuild
     - +0.278 (av and ghn, ss)
     - 0
     - +0.044 (shift, ff, ``mains_zc``)
     -
     -
     - timing group passes with every ``clk_samp`` register timed in shift: 60,032 endpoints (43,275 before); the first version failed ``constrained`` (71 ports with hold cut) and ``sdc`` (no clock entry for the generated clocks) (``runs/shift_constraints.rst``)
   * - ``shift-layout-7581d1e``
     - 7581d1e (fresh clone, empty build), and a copy of the release 1.1 rebuild's build from the shift repair on
     - ``make gds``; ``signoff run --only timing`` on the copy
     - -0.057 (av, ss, ``u_mains_phase.threshold[11]``); shift +6.606
     - -0.06
     - +0.080 (av, ghn and shift, ff)
     - 0 (ECO stage's second global route)
     - 0 router markers
     - shift repair adds 83 hold buffers (worst -1.47 ns before, at the converter port flops' scan hops); the ECO stage's electrical rounds met slew and capacitance but not setup on the extracted parasitics; both runs ended the same; the clean run's sign-off was stopped (``runs/shift_constraints.rst``)
   * - ``signoff-4a3b122``
     - 4a3b122 (the clean run's build through detailed routing, ECO stage onward again)
     - ``make gds``, ``signoff run -j 8 --record``, own checks, ``make views``
     - +0.179 (av, ss), +0.238 (ghn, ss); shift +6.605
     - 0
     - +0.080 (av, ghn and shift, ff)
     - 0 (ECO stage's second global route)
     - 0 router markers, no KLayout marker, LVS clean, no antenna
     - ``SIGNOFF PASS``, 28 checks pass (lock not applicable outside the project's home, record written); 60,479 cells placed; every hand-off SDC passes, shift included (``runs/shift_constraints.rst``)
   * - ``release-1.2``
     - 505efe8 (fresh clone, empty build)
     - ``make signoff`` (flow, ``signoff run -j 8``, own checks), ``make views``; own checks of e16a885 and the rate switch with 200 flips on the same build
     - +0.179 (av, ss), +0.238 (ghn, ss); shift +6.605
     - 0
     - +0.080 (av, ghn and shift, ff)
     - 0 (ECO stage's second global route)
     - 0 router markers, no KLayout marker, LVS clean, no antenna
     - ``SIGNOFF PASS``, 30 checks pass, lock and record (20 of 20) included; 60,479 cells placed; the final DEF and netlist equal those of ``signoff-4a3b122``; scan shift with delays passes at ss and ff (``runs/release_1_2.rst``)

Records: ``runs/synthesis.rst`` (first synthesis and outline), ``runs/global_placement.rst`` (timing-driven against plain global placement), ``runs/placement.rst`` (placement at TAPS = 128 and the TAPS = 64 trial), ``runs/congestion.rst`` (trial global routes, the template-row slot and the detector bank), ``runs/clock_tree.rst`` (the tree attempts), ``runs/routing.rst`` (global and detailed routing), ``runs/rtl_freeze.rst`` (freeze and outline), ``runs/floorplan_check.rst`` (the floorplan check on a faulty database and the chain trace), ``runs/signoff_16c2c12.rst`` (the whole sign-off on the first routed layout), ``runs/signoff_0b3eb05.rst`` (the whole sign-off on the layout with the wider channels), ``runs/signoff_aa67a37.rst`` (the whole sign-off on the layout with the flow's own clock tree), ``runs/signoff_062af3c.rst`` (the whole sign-off on the layout of the final RTL), ``runs/release_1_0.rst`` (the release run), ``runs/signoff_6ebb5d0.rst`` (the whole sign-off with the electrical rounds), ``runs/release_1_1.rst`` (the release 1.1 run, SIGNOFF PASS), ``runs/shift_constraints.rst`` (the shift constraints that time the sample clock, and the layout run on them), ``runs/scan_shift_timed.rst`` (the scan shift simulation with the layout's delays), ``runs/release_1_2.rst`` (the release 1.2 run, one ``make signoff`` from an empty build, SIGNOFF PASS).
