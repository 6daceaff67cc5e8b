Release 1.2
===========

Release 1.2 is commit 505efe8, named by its commit because the project keeps no tags. Its flow, constraints and sign-off configuration are those of commit 4a3b122; the commits between change only records, documents and the figures in the reasons of ``signoff/pending``. The release run was one ``make signoff`` in a fresh clone of that commit beside the project's checkout, with ``build/`` a link to an empty folder, on the 15-core machine with the flow's pinned thread counts (four threads a stage, twelve for detailed routing and the ECO stage). Nothing in the clone was changed while it ran. It began at 02:42:30 UTC on 2026-12-23; the sign-off verdict was written at 05:08:06 UTC (2 h 26 min).

Until this run the signed-off build of the final flow (``runs/shift_constraints.rst``) joined a clean run of commit 7581d1e through detailed routing with the ECO stage of commit 4a3b122. This run builds everything from one checkout.

The verdict is ``SIGNOFF PASS``, with ``lock`` and ``record`` judged in the same run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        66 of 66 items passed, 478 s
   PASS  drc          3 of 3 items passed, 2032 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lewisia_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's figures with ``runs/signoff.csv`` (written by the run on the build of commit 4a3b122) and passed. Every one of the 138 figures of the run's report equals that run's, apart from the RTL simulation's seconds (11.43 s against 11.69 s): setup +0.179 ns (av, ss) and +0.238 ns (ghn, ss), shift +6.605 ns; hold +0.080 ns at ff in every mode; 60,010 endpoints timed, 12,022 under 85 exceptions; 60,479 cells placed, 4.71 m of wire, 479,531 vias; 133.8 mW; IR drop 0.755 mV (0.042%); clock pin slew 140.30 ps; no router marker and no KLayout marker.

Flow
----

From the files' times in the build (UTC):

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage ends
     - Time
   * - Synthesis
     - 02:43:12
   * - Global placement (timing driven)
     - 02:57:28
   * - Clock tree, its repair and the shift repair
     - 03:03:50
   * - Global route with repair and antenna repair
     - 03:14:44
   * - Detailed route (twelve threads)
     - 03:29:04 (471,014 vias, no violation)
   * - ECO stage (twelve threads)
     - 04:32:13 (``eco finished after 64 min``)
   * - Final database and GDS
     - 04:33:49
   * - Final SPEF
     - 04:34:12
   * - ``signoff run signoff/lewisia_dfe.toml -j 8``
     - 05:08:06

The synthesized netlist and the databases through the shift repair are the same files, byte for byte, as those of the clean run of commit 7581d1e. The global route and later databases are not the same files, but the final DEF and the final netlist are, byte for byte, the same as those of the build of commit 4a3b122, and the ECO stage printed the same summary lines (191 cells added, moved or resized and 380 nets routed again in its first repair, 35 buffers between the converter output flops and their port buffers, the scan clock repeater at (1712.12, 1729.92) um). The layout and clock tree pictures drawn from this build (``scripts/gds_picture.py``, ``scripts/clock_tree_picture.py``) equal ``runs/route_layout_4a3b122.png`` and ``runs/clock_tree_4a3b122.png`` byte for byte, so no new picture is committed.

Own checks
----------

``scripts/own_checks.sh`` of commit 505efe8, called by ``make signoff`` after the verdict, ended at 05:35:39 UTC (2 h 53 min in all), and ``make signoff`` exited with 0:

.. code-block:: text

   PASS     four_state
   PASS     agc_latency
   PASS     scan_shift
   PASS     floorplan
   PENDING  clock_av (see build/checks/clock_av.log)
   PENDING  clock_ghn (see build/checks/clock_ghn.log)
   PENDING  rate_switch_gate (see build/checks/rate_switch_gate.log)
   make signoff rc=0 05:35:39

Commit e16a885 adds the scan shift simulation with the routed layout's delays (``runs/scan_shift_timed.rst``) to the own checks and changes nothing that the flow or the sign-off reads. ``scripts/own_checks.sh`` of that commit ran on this build from a second clone (its ``build/`` holding only its own ``checks/`` and a link to this build's database folder), from 04:34:36 to 05:20:35 UTC, beside the sign-off:

.. code-block:: text

   PASS     four_state
   PASS     agc_latency
   PASS     scan_shift
   PASS     scan_shift_timed
   PASS     floorplan
   PENDING  clock_av (see build/checks/clock_av.log)
   PENDING  clock_ghn (see build/checks/clock_ghn.log)
   PENDING  rate_switch_gate (see build/checks/rate_switch_gate.log)
   own checks rc=0 05:20:35

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Result
   * - ``scan_shift.sh``
     - 8 chains of 964 to 966 cycles, 1,996 cycles shifted, 0 wrong bits: passes
   * - ``scan_shift_timed.sh``
     - the same shift with the routed delays (10,456 wires of the scan clock's network through 2,654 cells to 7,748 clock pins): 0 wrong bits at ss and at ff, ``scan_out`` changing 8.073 to 9.917 ns after the clock edge at ss (simulation 1,094 s) and 3.134 to 4.021 ns at ff (1,016 s): passes
   * - ``check_floorplan.py``
     - 21 of 21 checks: passes
   * - ``clock_report.tcl``, av
     - insertion 4.566 ns at ``u_template.din0[2]`` (limit 3.0), skew 2.213 ns with the earliest sink a converter port flop at 2.353 ns (limit 0.6), high phase 6.485 ns (limit 6.6), low phase 6.616 ns: fails, pending
   * - ``clock_report.tcl``, ghn
     - insertion 4.606 ns, skew 2.213 ns, phases 9.814 and 9.955 ns: fails on insertion and skew, pending
   * - ``rate_switch_gate.sh``
     - 30 flips of the specification's 200 at each corner (simulation 1,336 s at ss, 1,361 s at ff). At ss the mux output keeps 6.672 and 6.662 ns, and the latest free-running sink (``u_mains_phase.count[16]``, 3.485 ns after the mux output) has a 6.524 ns high phase (15,145 phases under 6.6 ns): fails, pending. At ff 6.675 and 6.659 ns at the mux output and 6.627 and 6.707 ns at the sink: passes

The figures of both own check runs are the same to the picosecond, and equal those of the build of commit 4a3b122. The gate-level rate switch with the specification's 200 flips ran by hand on this build from the second clone, from 04:34:36 to 05:36:37 UTC (``RATE_SWITCH_GATE_FLIPS=200 RATE_SWITCH_GATE_SECONDS=6000``, each corner in its own simulation beside the sign-off):

.. code-block:: text

   rate_switch_gate ss: 200 flips (specification 200), mux output high 6.672 low 6.662 ns, latest sink u_mains_phase.count[16]$_DFF_PN0_/CLK high 6.524 low 6.810 ns, 199584 and 199585 phases, 200 clock changes, sink 3.485 ns after the mux output: FAIL (59556 phases under 6.6 ns at the latest_sink)
   rate_switch_gate ss: simulation 3654 s
   rate_switch_gate ff: 200 flips (specification 200), mux output high 6.675 low 6.659 ns, latest sink u_mains_phase.count[16]$_DFF_PN0_/CLK high 6.627 low 6.707 ns, 202059 and 202060 phases, 200 clock changes, sink 1.453 ns after the mux output: PASS
   rate_switch_gate ff: simulation 3607 s
   rate_switch_gate: FAIL (ss ff, .../6_final.odb)

The bench's own checks passed at both corners (``BENCH PASS``). With 200 flips the figures are those of the 30-flip run: the mux output keeps its phases at both corners, and the latest free-running sink misses at ss by the clock phase miss, which stands in ``signoff/pending``.

Views
-----

``make views`` ran in the release clone on this build from 05:09:53 to 05:15:28 UTC and wrote every view. The abstract check passed (172 signal pins, west 33, east 40, north 80, south 19, and 120 supply straps of each net on met5), each of the six timing models (av and ghn at ss, tt and ff) passed its check against flat timing with 498 arcs (worst difference 0.6 ps), and every hand-off SDC passed: shift at ss with setup +7.075 ns, at tt +10.013 ns, and at ff +11.212 ns with hold +0.141 ns (``u_txbuf3`` ``addr1[0]``).

What stays open is listed in the README: the ``clk_samp`` tree's insertion, skew and av high phase, and the gate-level rate switch at ss, all in ``signoff/pending``; capture is not constrained as a mode of its own; the scan shift simulation with delays gives data wires no delay of their own.
