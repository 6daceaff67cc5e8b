Runs
====

One row for each run of the flow that decided something. Slack is at ss_100C_1v60 in av with 5% derates and 3% setup uncertainty, ideal clocks and placement parasitics unless the row says otherwise. Hold before the clock tree is not meaningful and is given only as read. Overflow comes from a trial global route of the placed design (``make inspect``). DRC needs detailed routing, which no run has reached yet.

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

Records: ``runs/synthesis.rst`` (first synthesis and outline), ``runs/global_placement.rst`` (timing-driven against plain global placement), ``runs/placement.rst`` (placement at TAPS = 128 and the TAPS = 64 trial), ``runs/congestion.rst`` (trial global routes, the template-row slot and the detector bank), ``runs/clock_tree.rst`` (the tree attempts), ``runs/routing.rst`` (global and detailed routing), ``runs/rtl_freeze.rst`` (freeze and outline), ``runs/floorplan_check.rst`` (the floorplan check on a faulty database).
