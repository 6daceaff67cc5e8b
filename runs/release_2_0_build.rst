Release 2.0 build of commit d721cd4
===================================

This build is the first routed and signed-off run of the release 2.0 clocking (three mux outputs, branch gates of a latch and a NAND, a ``clkinv_16`` tree for each output). It was one ``make signoff`` in a fresh clone of commit d721cd4 beside the project's checkout, with ``build/`` a link to an empty folder, on the 15-core machine with the flow's pinned thread counts. Nothing in the clone was changed while it ran. It began at 17:27:55 UTC on 2026-12-23, and the sign-off verdict was written at 19:41:50 UTC (2 h 14 min). The verdict is ``SIGNOFF FAIL``, so ``make`` stopped before the own checks, and release 1.2 (commit 505efe8) stays the signed-off layout.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage ends
     - Time (UTC)
   * - Synthesis
     - 17:28:35
   * - Global placement (timing driven)
     - 17:43:43
   * - Clock tree, its repair and the shift repair
     - 17:50:21
   * - Global route with repair and antenna repair
     - 17:59:54
   * - Detailed route (twelve threads)
     - 18:16:18
   * - ECO stage (twelve threads)
     - 19:08:54
   * - Final database, GDS and SPEF
     - 19:10:49
   * - ``signoff run signoff/lewisia_dfe.toml -j 8``
     - 19:41:50

Setup after the global route stage's repair read -0.37 ns (TNS -13.74 ns) and hold +0.08 ns. The ECO stage added, moved or resized 182 cells in its first repair and 852 in its second, and ended with no pin over the slew, capacitance or fanout limits.

Sign-off
--------

.. code-block:: text

   FAIL  crossings    15 of 16 items passed
           fail qualified/u_host_port.cap_we: u_template.din0[0] takes u_host_port.cap_wdata with no select,
           enable or clock gate that follows from a listed synchroniser out of clk_host ...
   FAIL  clocks       33 of 36 items passed
           fail slew/av/tt_025C_1v80: 248.18 ps (at most 150), u_txbuf3.din0[28]$_SDFF_PN0_/CLK; 112 of 7530 pins over
           (the same in ghn and shift)
   PASS  drc          3 of 3 items passed, 1853 s
   FAIL  record       14 of 20 items passed, 0 s
   SIGNOFF FAIL lewisia_dfe (not signed off): 26 passed; failed: crossings, clocks, record

Every other check passed: bench, gate-level simulation, equivalence, mutants, coverage, structure, placement, routing, antennas, DRC, LVS, slack, electrical, power, IR drop, constraints and goals. ``lock`` had no locked limits beside the clone.

- **crossings.** Release 2.0 removed the port 0 clock gate of the template SRAM, and that port now runs on the ungated common clock. The wrapper's write data register ``u_template.din0`` loaded the held host data ``cap_wdata`` on every edge, 64 crossings in av and ghn with no enable or select that follows from the request's synchronizer. Release 1.2 qualified them with that clock gate. Since commit 338e418 the register loads only under ``en0``, which reg_file raises after the synchronized request (bench, mutants and coverage pass on that RTL). A new build must confirm it.
- **clocks.** The global router keeps its clock layer range (met3 and met4) for the upper tree stages only and routes the leaf nets as signals, mostly on met2. The SRAM clock pin leaves, each drawn towards the middle of the band until it carries 0.175 pF, run about 850 um of met2 (``clk_samp_rx_1_2``: 843 um of met2, 49 of met1, 6 of met3). Their far ends and some of the longest register leaves see 150 to 330 ps at tt. The leaves need a shorter reach or a wider rule on met2.
- **record.** ``runs/signoff.csv`` holds release 1.2's figures. Power, cell area, wire, timed endpoints and exceptions moved by more than 2%, which is the point of the new structure, and the file is recorded again only from a build that signs off.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 26 26

   * - Figure
     - Release 1.2 (505efe8)
     - This build (d721cd4)
   * - clk_samp insertion in av / ghn (ns)
     - 4.566 / 4.606
     - 2.687 / 2.720
   * - Skew over every sink in av / ghn (ns)
     - 2.213 / 2.213
     - 0.497 / 0.485
   * - Converter port flops at ss (ns)
     - from 2.353
     - 2.189 to 2.196
   * - High / low phase at ss, av (ns)
     - 6.485 / 6.616
     - 6.657 / 6.618
   * - High / low phase at ff, av (ns)
     - not recorded
     - 6.657 / 6.661
   * - Rate switch, 200 flips, shortest phase at ss / ff (ns)
     - 6.524 at the latest sink (fail) / 6.627
     - 6.637 / 6.635
   * - Setup at ss, av / ghn (ns)
     - +0.179 / +0.238
     - 0 / 0 (latch D of the mux's branch gates, time borrowed)
   * - Hold at ff (ns)
     - +0.080
     - +0.109 (av and ghn), +0.116 (shift)
   * - Shift setup at ss (ns)
     - +6.605
     - +8.738
   * - Power, workload in av at tt (mW)
     - 133.8
     - 120.1
   * - IR drop (mV)
     - 0.755
     - 0.755 (VDD), 0.832 (VSS)
   * - Synthesized cells
     - 45,108
     - 45,000
   * - Cell area (um²)
     - 631,677
     - 592,480
   * - Wire (m)
     - 4.71
     - 4.46
   * - Timed endpoints
     - 60,010
     - 53,755

The clock figures are those of ``scripts/clock_report.tcl`` with the build's extracted parasitics. The latest path in av runs through the RX tree to ``u_prod0`` ``clk1``, each ``clkinv_16`` stage carrying 0.16 to 0.2 pF and taking 0.22 to 0.23 ns. The worst setup paths in av and ghn end at a branch latch of the clock mux, which borrows time, so sign-off reads 0 ns there. Sign-off's power uses the bench's workload in av only, so there is no ghn power figure for either release.

Own checks
----------

``make signoff`` stopped at the failed verdict, so ``scripts/own_checks.sh`` ran on this build from a second clone (commit 2543ad3, whose flow and constraints equal d721cd4's; its ``build/`` links to this build's database folder), from 19:29:41 UTC:

.. code-block:: text

   PASS     four_state
   PASS     agc_latency
   PASS     scan_shift
   FAIL     scan_shift_timed
   FAIL     floorplan
   PASS     clock_av
   PASS     clock_ghn
   PASS     rate_switch_gate

The gate-level rate switch ran the specification's 200 flips at ss and ff side by side (4,153 s and 4,018 s of simulation), with the RX group enable held asserted by the monitor. Every point saw 200 clock changes and the bench's checks passed:

.. code-block:: text

   rate_switch_gate ss: rx mux output u_clock_mux.u_combine_rx/Y: high 6.661 low 6.673 ns, 95529 high and 95529 low phases, 200 clock changes
   rate_switch_gate ss: rx latest sink u_prod0.u_macro/clk1 (2.687 ns at ss): high 6.697 low 6.637 ns, ...
   rate_switch_gate ss: tx latest sink u_tx_framer.setup_remainder[0]$_DFFE_PN0P_/CLK (2.640 ns at ss): high 6.696 low 6.638 ns, ...
   rate_switch_gate ss: common latest sink u_template.din0[30]$_DFF_P_/CLK (2.672 ns at ss): high 6.689 low 6.645 ns, ...
   rate_switch_gate ff: tx mux output u_clock_mux.u_combine_tx/Y: high 6.635 low 6.699 ns, ...
   rate_switch_gate: PASS (ss ff, 200 flips, .../6_final.odb)

- **scan_shift_timed.** The script required every sequential clock pin on the scan clock's network, and the six latches of the mux's ``clk_s75`` and ``clk_s50`` branches hang on the converter clocks. Their D input is held at 0 by ``test_mode`` ahead of them, so in shift they keep their branches shut whatever their clock does. Since commit 0fd2468 the script exempts exactly those six and fails if it finds another number. Run again on this build from the project's checkout, it passed: 8 chains of 939 to 942 flops, 0 wrong bits at ss and ff, ``scan_out`` 5.803 to 6.869 ns after the clock edge at ss and 2.356 to 2.805 ns at ff (1,207 s and 1,104 s of simulation).
- **floorplan.** 20 of 21 checks pass. The ECO stage resized the port flop ``gain_q[5]`` (``sdfstp_1`` to ``sdfstp_2``) and legalization moved it 40 um east, to 59.9 um from ``agc_gain[5]`` against the limit of 50 um. The port flops are FIRM up to the shift repair and PLACED after the global route stage, where the cause was not isolated, so the ECO stage legalizes a resized one like any other cell.

Pictures
--------

.. image:: route_layout_d721cd4.png

.. image:: clock_tree_d721cd4.png

The clock tree picture draws each net as straight lines from its driver, the TX tree in blue, RX in green and common in red, the converter port branch in purple.
