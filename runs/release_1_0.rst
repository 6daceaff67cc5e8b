Release 1.0
===========

Release 1.0 is commit 3070e08, named by its commit because the project keeps no tags. The release run was ``make signoff`` in a fresh clone of that commit, with ``build/`` a link to an empty folder, on the 15-core machine with the flow's pinned thread counts (four threads a stage, twelve for detailed routing and the ECO stage). It began at 22:05:28 UTC and ended at 00:17:20 UTC, 2 h 12 min in all.

The verdict is ``SIGNOFF FAIL``, so release 1.0 is **not signed off**:

.. code-block:: text

   SIGNOFF FAIL lewisia_dfe (not signed off): 25 passed; failed: antenna, slack; open: electrical, record;
   not applicable: lock, frozen, rebuilt, levels, faults

The two failed checks failed only on the pending list. Antennas and every setup and hold check passed, and the list still held their rows from the 062af3c layout:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 353 s
           fail pending/*: nothing fails under the pending row lewisia_dfe:antenna: remove the row
   FAIL  slack        69 of 70 items passed, 475 s
           fail pending/*: nothing fails under the pending row lewisia_dfe:slack: remove the row

Electrical stays open with 67 pins over the slew limit and 5 over capacitance at ss in each mode, and the record check stays open because no whole run has passed. ``lock`` is not applicable in a clone outside the project's folder, where the locked limits have no reference copy. The clone's ``make`` stopped at the failed verdict, so the project's own checks did not run inside ``make signoff``. They ran afterwards, by ``scripts/own_checks.sh`` in the same clone on the same build (below).

Flow
----

The flow's stages, from the files' times in the build:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Time
   * - Synthesis
     - 36 s
   * - Floorplan, scan replacement and power grid
     - 19 s
   * - Global placement (timing driven)
     - 12 min 49 s
   * - Port flops, scan stitching, repair, detailed placement
     - 3 min 33 s
   * - Clock tree, its repair and shift hold repair
     - 1 min 42 s
   * - Global route with repair and antenna repair
     - 13 min 8 s
   * - Detailed route (twelve threads)
     - 17 min 34 s
   * - ECO stage (twelve threads)
     - 50 min 22 s
   * - Fill, final netlist, GDS and extraction
     - 1 min 45 s
   * - ``signoff run signoff/lewisia_dfe.toml -j 8``
     - 29 min 57 s

The stages up to the detailed route repeated the 062af3c build exactly (same logs, 4,643,051 um of wire and 471,317 vias after detailed routing), and the ECO stage repeated the trial of its commit on a copy of that route (``runs/routing.rst``): setup +0.172 ns at ss in av after routing, antenna nets 173 to 0 in three rounds, no router marker.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release run
   * - Setup slack at ss (av, ghn, shift)
     - +0.172, +0.235, +8.994 ns
   * - Hold slack at ff (av, ghn, shift)
     - +0.077, +0.077, +0.104 ns
   * - Hold slack at ss and tt, worst
     - +0.343 ns (shift, ss), +0.175 ns (av and ghn, tt)
   * - Antennas, router markers, DRC, LVS
     - none, 0, no marker (3 of 3), match (10 of 10)
   * - Slew and capacitance at ss
     - 67 pins over slew (worst ``test_mode`` at ``u_test_mux_host``, 1.826 ns against 1.5 ns), 5 over capacitance (worst ``place10263/X``, 219 fF against 198.7 fF)
   * - Clock pin slew at typical, port skew
     - 138.95 ps, 0.857 ns
   * - Power at tt in av
     - 133.73 mW (clock 28.03 mW, SRAMs 71.97 mW, leakage 0.16 mW)
   * - Static IR drop
     - 0.755 mV, 0.042%
   * - Cells, wire
     - 45,108 synthesized, 59,691 placed (48.98% of the core), 4.71 m of wire, 482,142 vias
   * - Bench, coverage, mutants, gate-level bench
     - 19 of 19 items, 99.0% of lines and 98.2% of branches, 93% and 90%, 24 of 24

Own checks
----------

``scripts/own_checks.sh`` ran in the same clone on the release build after the sign-off run, from 00:23 UTC:

.. code-block:: text

   PASS     four_state
   PASS     agc_latency
   PASS     scan_shift
   PASS     floorplan
   PENDING  clock_av (see build/checks/clock_av.log)
   PENDING  clock_ghn (see build/checks/clock_ghn.log)
   PENDING  rate_switch_gate (see build/checks/rate_switch_gate.log)

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Result on the release layout
   * - ``four_state.sh``
     - No unknown output from two ``clk_host`` cycles into reset to the end of the run (22,190 edges checked)
   * - ``agc_latency.sh``
     - 6 cycles of the converter clock in av and ghn
   * - ``scan_shift.sh``
     - 8 chains of 964 to 966 cycles, 1,030 bits compared in each, 0 wrong
   * - ``check_floorplan.py``
     - 21 of 21 pass (chains 965 and 966 flops long)
   * - ``clock_report.tcl``, av
     - insertion 4.553 ns (limit 3.0), skew 2.175 ns (limit 0.6), high phase 6.476 ns (limit 6.6), low phase 6.625 ns: fails, pending
   * - ``clock_report.tcl``, ghn
     - insertion 4.568 ns, skew 2.175 ns, phases 9.812 and 9.955 ns: fails on insertion and skew, pending
   * - ``rate_switch_gate.sh``
     - 30 flips of the specification's 200 at each corner. At ss the mux output keeps 6.665 and 6.669 ns, but the latest free-running sink (``u_mains_phase.count[22]``, 3.442 ns after the mux output) has a 6.517 ns high phase: fails, pending. At ff 6.674 and 6.660 ns at the mux output and 6.629 and 6.705 ns at the sink: passes. The bench checks pass at both corners, with about 29 minutes of simulation each

Views
-----

``make views`` ran in the same clone on the release build after the sign-off run, from 00:23 to 00:28 UTC, beside the own checks. It wrote every view. The abstract check passed (172 signal pins, west 33, east 40, north 80, south 19, and 120 supply straps of each net on met5), and each of the six timing models (av and ghn at ss, tt and ff) passed its check against flat timing with 498 arcs, the worst difference 0.6 ps. The fastest output path of the flat netlist is up to 2.679 ns earlier than the model at ss (``rx_data[1]``), 1.239 ns at tt and 0.749 ns at ff, as ``doc/integration.rst`` explains.

Comparison with the README
--------------------------

Each figure in the README's table was read from this run's printed log and ``report.json``, from the own scripts' logs on its build and from ``make views`` on its build, and matches them. Two rows come from CI instead: the clock mux proof and the CI time (``.ci/run`` on a clean clone of commit e80fb75 with an empty ``HOME``, 6 min 43 s).

A ``make pin-table`` from the project's main checkout, pointed at the release build afterwards, ran synthesis again because the stage digests then held absolute RTL paths, and rewrote ``1_synth.v`` at 00:29. The new netlist is byte for byte the one of the run (compared with the 062af3c build's, which the run's own equalled), so no later stage ran and no figure changed. The digests now name their inputs relative to the checkout (commit e80fb75).

With the pending list brought up to date (commit e1bcddb: the antenna and slack rows taken out, the electrical row given this layout's figures), ``signoff run`` on the same build gave:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 192 s
   OPEN  electrical   22 of 28 items passed, 536 s
   PASS  slack        69 of 69 items passed, 538 s
   PASS  drc          3 of 3 items passed, 2326 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN lewisia_dfe (not signed off): 28 passed; open: electrical, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed as in the release run, ``lock`` included, which compares the locked limits in the main checkout.
