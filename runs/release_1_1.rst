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

Rebuild
-------

The build of the release run did not survive the machine, so the release was built again on a new machine of the same kind: one ``make signoff`` in a fresh clone of commit 3e5bf24, whose flow, constraints and sign-off configuration are those of commit 08e1b20 (the commits between change only the README and records), with ``build/`` a link to an empty folder and the same pinned thread counts. Nothing in the clone was changed while it ran. It began at 16:51:00 UTC on 2026-12-22; synthesis ended at 16:51:29, global placement at 17:04:46, global route at 17:23:20, detailed route at 17:37:20, the ECO stage at 18:31:17 and the final SPEF at 18:33:01; the verdict was written at 19:03:26 (2 h 12 min) and the own checks ended at 19:29:50 (2 h 39 min in all).

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lewisia_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure quoted above for the release run came out the same: setup +0.278 ns at ss in av and ghn (``rx_data[11]``), hold +0.063 ns in av and ghn and +0.060 ns in shift at ff, shift setup +8.802 ns, 133.71 mW (28.07 mW clock, 71.97 mW SRAMs), IR drop 0.755 mV, and from the own checks insertion 4.623 ns and skew 2.237 ns in av (4.636 and 2.237 ns in ghn), phases 6.479 and 6.625 ns in av and 9.816 and 9.954 ns in ghn, the 30-flip rate switch with 6.666 and 6.668 ns at the mux output and a 6.524 ns high phase at the latest free-running sink at ss (fail, simulation 1,262 s) and 6.627 ns at ff (pass, 1,329 s). Four-state, AGC latency, scan shift (chains of 964 to 966 cycles, 0 wrong bits) and the floorplan check passed.

Rate switch with 200 flips
~~~~~~~~~~~~~~~~~~~~~~~~~~

Started by hand on this build once the final SPEF was written, at each corner side by side, with ``RATE_SWITCH_GATE_FLIPS=200`` and ``RATE_SWITCH_GATE_SECONDS=6000``:

.. code-block:: text

   rate_switch_gate ss: 200 flips (specification 200), mux output high 6.666 low 6.668 ns, latest sink u_mains_phase.count[16]$_DFF_PN0_/CLK high 6.524 low 6.810 ns, 195410 and 195411 phases, 200 clock changes, sink 3.470 ns after the mux output: FAIL (57633 phases under 6.6 ns at the latest_sink)
   rate_switch_gate ss: simulation 3541 s
   rate_switch_gate ff: 200 flips (specification 200), mux output high 6.673 low 6.661 ns, latest sink u_mains_phase.count[16]$_DFF_PN0_/CLK high 6.627 low 6.707 ns, 202160 and 202161 phases, 200 clock changes, sink 1.449 ns after the mux output: PASS
   rate_switch_gate ff: simulation 3574 s

The bench's own checks (``BENCH PASS``, a bit-exact symbol after each of the last five flips) passed at both corners. With the specification's 200 flips the mux output keeps every phase at 6.6 ns or more at both corners, and the latest free-running sink misses at ss by 0.076 ns, which is the ``clock_phase`` miss.

Views and the hand-off SDC check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` ran on this build from 19:40:17 to 19:45:12 UTC with the hand-off SDC check of commit a2b97a7 in a first form: the abstract check passed (172 signal pins, west 33, east 40, north 80, south 19, 120 supply straps of each net on met5), the six timing models passed with 498 arcs each (worst difference 0.6 ps), and the SDC check passed in av and ghn and failed in shift at every corner with 14,073 unconstrained endpoints. The cause is OpenSTA's reading of the mux's scan branch, a ``sdlclkp_4`` with GATE tied low and SCE from ``test_mode``: it takes GCLK for a constant 0, so no ``clk_samp`` register has ``clk_scan`` in shift. The same holds for the block's own shift constraints (14,073 unconstrained endpoints on the hand-off netlist), so the flow's shift repair and the sign-off's shift figures cover only the registers outside ``clk_samp``. After the hand-off shift SDC and the views' shift session were given a case analysis that holds GATE at 1 (commit a2b97a7), the shift parts were built again (20:33 to 20:38 UTC):

.. code-block:: text

   check_handoff_sdc: PASS (lewisia_dfe_av.sdc at ss_100C_1v60 around the model ...: worst setup +0.517 ns at rx_data[11], worst hold +0.578 ns at u_block/adc_data[6])
   check_handoff_sdc: PASS (lewisia_dfe_av.sdc at ff_n40C_1v95 around the model ...: worst setup +3.060 ns at agc_gain[5], worst hold +0.236 ns at u_block/tx_data[9])
   check_handoff_sdc: FAIL (hold -1.939 ns at u_reg_file.u_sync_req.meta$_DFF_PN0_/D with lewisia_dfe_shift.sdc at ss_100C_1v60)
   check_handoff_sdc: FAIL (hold -1.194 ns at u_reg_file.u_sync_req.meta$_DFF_PN0_/D with lewisia_dfe_shift.sdc at tt_025C_1v80)
   check_handoff_sdc: FAIL (hold -0.866 ns at u_reg_file.u_sync_req.meta$_DFF_PN0_/D with lewisia_dfe_shift.sdc at ff_n40C_1v95)

The av and ghn SDCs pass at every corner. In shift, with the branch open, the mean ``clk_scan`` arrival is 6.518 ns at ss and 2.375 ns at ff. A by-hand OpenSTA reading of the same shift SDC on the flat netlist listed every failing endpoint: at ff 616 functional D inputs of scan flops (not selected while ``scan_en`` is high) and 71 output ports (67 at ss), whose registers are clocked before the mean arrival from which the output hold budget counts; no scan hop and no lockup latch fails, the closest scan hop holding by 0.164 ns at ff and 0.740 ns at ss, and setup passes with 6.91 ns at ss. The check was also seen to fail on a copy of the av SDC with one port pattern misspelled (``Warning 366 ... port 'adc_dta*' not found``, twice). The shift failure is a listed miss.

Shift with the scan branch open, in sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see what the block's own shift constraints would give with the same change, ``signoff run signoff/lewisia_dfe.toml --only slack -j 8`` ran on the rebuild's database with one line added to a scratch copy of ``constraints/shift.sdc`` (``set_case_analysis 1 [get_pins u_clock_mux.u_gate_scan/GATE]``); the committed constraints are unchanged. Its shift lines:

.. code-block:: text

   fail removal/shift/ss_100C_1v60: -2.4366 ns (at least 0), rst_samp_n to u_reset_samp.meta$_DFF_PN0_/RESET_B; 150 of 3413 endpoints miss, by 43.77 ns in all
   fail hold/shift/ss_100C_1v60: -2.6789 ns (at least 0), mains_zc to u_sync_mains.meta$_DFF_PN0_/D; 584 of 17564 endpoints miss, by 370.7 ns in all
   fail removal/shift/ff_n40C_1v95: -0.97143 ns (at least 0), rst_samp_n to u_reset_samp.meta$_DFF_PN0_/RESET_B; 208 of 3413 endpoints miss, by 37.24 ns in all
   fail hold/shift/ff_n40C_1v95: -1.1046 ns (at least 0), mains_zc to u_sync_mains.meta$_DFF_PN0_/D; 781 of 17564 endpoints miss, by 298.1 ns in all

The timed shift endpoints rise from about 690 to 17,564. At ff the misses are 701 hold checks at functional D inputs launched by registers (not selected while ``scan_en`` is high), 205 removal and 60 clock-gate checks from ``rst_samp_n`` and a few from ``rst_phy_n``, 12 D inputs from ``adc_data``, ``rst_phy_n`` and ``mains_zc``, and 7 chain heads from ``scan_in``, all against budgets that count from a mean arrival of ``clk_scan``. So the change alone would turn sign-off's shift slack from a pass over part of the block into a failure over all of it. It needs, with it, shift budgets referred to each port group's own registers and a proved treatment of the unselected D inputs, and then a layout run whose shift repair sees the ``clk_samp`` chains. None of that was done here.

In the same run every scan hop between registers holds: all 7,719 hold checks at scan inputs (SCD) launched by a register pass, the closest by 0.063 ns at ff (``u_det_matched.coefficients[253]`` from ``u_template.rdata1[6]``) and 0.492 ns at ss, with the sign-off's derates. Only the seven chain heads from ``scan_in`` fail, against the mean-arrival budget.
