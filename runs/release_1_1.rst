Release 1.1
===========

Release 1.1 is commit 08e1b20, named by its commit because the project keeps no tags. The release run was one ``make signoff`` in a fresh clone of that commit, with ``build/`` a link to an empty folder, on the 15-core machine with the flow's pinned thread counts (four threads a stage, twelve for detailed routing and the ECO stage). Nothing in the clone was changed while it ran. It began at 09:12:49 UTC; the sign-off verdict was written at 11:31:35 UTC (2 h 19 min) and the project's own checks ended at 11:57:25 UTC (2 h 45 min in all).

The verdict is ``SIGNOFF PASS``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lewisia_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` compared the run's figures with ``runs/signoff.csv`` (written by the run on the layout of commit 6ebb5d0) and passed. ``lock`` is not applicable in a clone outside the project's folder, where the locked limits have no reference copy; in the project's folder ``signoff run --only lock`` passes.

Flow
----

From the files' times in the build (UTC):

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage ends
     - Time
   * - Synthesis
     - 09:13:24
   * - Global placement (timing driven)
     - 09:26:34
   * - Global route with repair and antenna repair
     - 09:46:34
   * - Detailed route (twelve threads)
     - 10:00:24 (471,317 vias, as in the runs on commits 3070e08 and 6ebb5d0)
   * - ECO stage (twelve threads)
     - 11:00:29
   * - Final SPEF
     - 11:02:15
   * - ``signoff run signoff/lewisia_dfe.toml -j 8``
     - 11:31:35

The ECO stage of this commit names each antenna net that its rounds leave: after three rounds it printed ``antenna nets left after the rounds: 1: net13723``, which the electrical round's antenna rounds then repaired (sign-off ``antenna`` passes). No file with a garbled name was left in the clone's root after the stage, where the run on commit 6ebb5d0 left one (``doc/design_review.rst``).

Own checks
----------

``scripts/own_checks.sh``, called by ``make signoff`` after the verdict:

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
     - Result
   * - ``clock_report.tcl``, av
     - insertion 4.623 ns at ``u_prod2.din0[9]`` (limit 3.0), skew 2.237 ns with the earliest sink a converter port flop at 2.386 ns (limit 0.6), high phase 6.479 ns (limit 6.6), low phase 6.625 ns: fails, pending
   * - ``clock_report.tcl``, ghn
     - insertion 4.636 ns, skew 2.237 ns, phases 9.816 and 9.954 ns: fails on insertion and skew, pending
   * - ``rate_switch_gate.sh``
     - 30 flips of the specification's 200 at each corner (simulation 1,186 s at ss, 1,305 s at ff). At ss the mux output keeps 6.666 and 6.668 ns, the latest free-running sink (``u_mains_phase.count[16]``, 3.470 ns after the mux output) has a 6.524 ns high phase (15,145 phases under 6.6 ns): fails, pending. At ff 6.673 and 6.661 ns at the mux output and 6.627 and 6.707 ns at the sink: passes

These are the figures of the run on commit 6ebb5d0 to the picosecond, so the layout is the same. The run with the specification's 200 flips was started by hand on this build at 14:19 UTC, once at each corner, without ``RATE_SWITCH_GATE_SECONDS``, so each simulation was stopped by the script's default limit of 3,000 s and the script failed with no phase figures ("the simulation did not finish within 3000 s"). That run gives no result; with 200 flips the simulation needs about 4,250 s at ss and 3,860 s at ff (``runs/signoff_6ebb5d0.rst``, on the same layout, where it failed at ss with 6.524 ns and passed at ff with 6.627 ns). It has not been run again on this build.

Views
-----

``make views`` ran in the same clone on the release build from 14:19:30 to 14:23:59 UTC. It wrote every view. The abstract check passed (172 signal pins, west 33, east 40, north 80, south 19, and 120 supply straps of each net on met5), and each of the six timing models (av and ghn at ss, tt and ff) passed its check against flat timing with 498 arcs, the worst difference 0.6 ps.
