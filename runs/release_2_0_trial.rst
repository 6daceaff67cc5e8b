Release 2.0 trial build
=======================

The first build of the release 2.0 clocking ran the flow of commit 9d753f3 (RTL of commit 1637666) from synthesis in one build folder, with the stages after placement run again as the flow changed. Its figures judge the structure before routing and show what the next build must change. It is not a sign-off of release 2.0.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Synthesis to detailed placement
     - 45,000 or so logic cells as on release 1.2; the mux's latches and NANDs kept from repair and set in rows of their own (commit 0d00664)
   * - Clock tree
     - 2.743 ns insertion and 0.583 ns skew in av, phases 6.649 / 6.643 ns at ss and 6.632 / 6.682 ns at ff, placement parasitics (``runs/clock_tree.rst``)
   * - Functional repair after the tree
     - setup -0.04 ns and hold -0.59 ns before, 121 hold buffers, +0.10 ns hold after
   * - Shift repair, one corner a session
     - hold +0.12 ns at ff and +0.53 ns at ss before repair, no buffer (3,984 buffers with both corners loaded, commit c1a6c0f)
   * - Global route
     - no overflow, 5.75 m of wire, two router passes of 29 and 21 minutes; setup -0.35 ns (TNS -6.04 ns) and hold +0.09 ns after the stage's repair; insertion 2.858 ns and skew 0.623 ns with global-route parasitics
   * - Detailed route
     - done in about 4 minutes
   * - ECO stage
     - after its first repair on the detailed route's parasitics, setup -0.368 ns (TNS -1.04 ns) and hold +0.051 ns at ff; after its second repair on a fresh global route (22 minutes), setup -0.329 ns (TNS -1.25 ns) at ss, with 88 pins over the slew limit and 26 over capacitance, and 864 cells added in 35 minutes; its detailed route was still running when this record was written

Sign-off timing on the detailed route
-------------------------------------

``signoff run --only timing -D final=5_2_route`` on the detailed route, before the ECO stage, reads:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail ss_100C_1v60: 363 of 51118 loaded nets have no or partial parasitics (unrouted or open?): clk_samp_rx_trunk, clk_samp_common_trunk, clk_samp_port_2, clk_samp_port_1, clk_samp_common_2_3 and 358 more
   FAIL  slack        83 of 84 items passed
           fail gating_setup/av/ss_100C_1v60: -0.41802 ns (at least 0), u_clock_mux.u_tx_s75.u_latch/Q to u_clock_mux.u_tx_s75.u_nand/C; 3 of 3 endpoints miss, by 1.193 ns in all
   FAIL  clocks       35 of 36 items passed
           fail slew/shift/tt_025C_1v80: 580.35 ps (at most 150), u_clock_mux.u_common_scan.u_latch/GATE_N; 3 of 7527 pins over
   figures: setup_slack_ns=-0.41802 hold_slack_ns=0.11821 timed_endpoints=53701

The three findings, with their causes:

- The trees' nets on the wide rule were not all routed to the end at this stage, so the clock figures of this run are not used. The ECO stage takes the rule off, repairs and routes every net again with the rule back on, as on release 1.2.
- Gating setup at the three clk_s75 branch latches. The branch enable leaves ``u_clock_mux.enable_s75`` at 8.48 ns and reaches the latches at 12.86 ns, through five long-wire buffers, an inverter and a NOR and three more buffers: synthesis gave the enable logic cells names of their own, and they stayed where global placement had put the mux, while the mux cells were moved to the clock pins. The latch then borrows 6.26 ns and its output reaches the NAND 0.42 ns after the clock rises. Since commit 571de95 the port flop stage moves every combinational cell whose outputs reach only mux cells beside the mux as well (24 cells on this placement).
- The scan clock's slew at the three scan branch latches' clock pins is 580 ps at the typical corner: the repeater drives about 1.8 mm to the mux. The next build needs a stage beside the mux for the scan branches, with a matching stage for the root test muxes.

Electrical misses at this stage (206 pins over the slew limit at ss, 25 over capacitance) are of the kind that the ECO stage's electrical rounds repaired on release 1.2.
