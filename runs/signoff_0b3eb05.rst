Sign-off on the layout with the wider channels
==============================================

The second whole sign-off ran on the layout of the current floorplan: the RTL of commit f3cb522 (the clock mux of finding C1), the template under the east column with 100 and 160 um side channels, global routing with 510 of overflow and 31 iterations of detailed routing that left 23 router markers on one net (``runs/routing.rst``), then fill, extraction and the GDS of commit 0b3eb05's flow, without the ECO stage. The run (``signoff run signoff/lewisia_dfe.toml -j 8`` at commit 0b3eb05) covered every check in av, ghn and shift at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The lock was not compared in this run, because the checkout stood outside the project's usual place. The verdict was ``SIGNOFF OPEN``: every check that failed is on the pending list.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Items
     - Result
   * - design, size, structure, bench, coverage, mutants, gatesim, equiv, rtl
     - all pass
     - bench 19 of 19 on the RTL, the synthesized and the routed netlist; the routed netlist equals the RTL
   * - crossings
     - 16 of 16
     - finding C1 is closed on the layout
   * - placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions
     - all pass
     - utilization 47.9%, power 132.4 mW on the workload, static IR drop 0.04% on VDD and VSS (0.76 and 0.69 mV)
   * - routing
     - 3 of 7
     - 2 shorts and 24 markers, all on ``net8887``, which crosses ``u_prod2`` between two repair buffers
   * - lvs
     - 9 of 10
     - the same net shorts VDD and VSS at the SRAM's supply rings; the wires at the SRAM edges of the first layout are gone
   * - antenna
     - 0 of 1
     - 1,088 nets over the ratio limits, no repair in the flow
   * - drc
     - 3 of 4
     - one marker of the KLayout deck, npc.2 at (1531.88, 1815.34) um, the spacing of the npc layer between a ``conb_1`` tie cell and its neighbour; the GDS holds every shape and cell of the database
   * - slack
     - 54 of 69
     - see below
   * - clocks
     - 18 of 27
     - converter port flops 4.16 ns before the mean ``clk_samp`` arrival (limit 0.5 ns); clock pin slew up to 206 ps at typical on the mux's select flops, behind the unbuffered ``clk_s50`` and ``clk_s75`` ports
   * - electrical
     - 9 of 28
     - 798 pins over the slew limit and 169 over capacitance at ss, worst at the test muxes of the select flops (3.6 ns); no buffer at ``clk_s50``, ``clk_s75`` and ``clk_scan``
   * - record
     - 0 of 1
     - no ``runs/signoff.csv`` yet

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode
     - ss_100C_1v60 setup / hold
     - tt_025C_1v80 setup / hold
     - ff_n40C_1v95 setup / hold
   * - av
     - -1.89 / -0.19
     - -1.20 / -0.12
     - -0.94 / -0.05
   * - ghn
     - -1.89 / -0.19
     - -1.20 / -0.12
     - -0.94 / -0.05
   * - shift
     - +8.96 / -0.90 (removal)
     - +11.19 / -0.41 (removal)
     - +12.10 / -0.25 (removal)

Hold in shift mode passes on this layout, where the first layout missed it by 4.15 ns; what changed it (the new mux, the floorplan or the tree) has not been traced yet. The shift misses are the removal of ``rst_phy_n`` at six flops of its synchronizer (``u_reset_phy.meta``), 0.90 ns at ss. No pulse width item fails.

The worst setup paths in av at ss:

.. code-block:: text

   -1.8879 u_clock_mux.handover_s75$_DFFE_NN0P_ -> u_host_port.cap_wdata[12]$_DFFE_PN0P_ (SCD)
   -1.4049 adc_q[0]$_DFF_P_ -> u_rx_agc.magnitude[1]$_DFF_PN0_
   -1.0672 u_template.u_macro -> u_template.rdata0[12]$_DFFE_PP_
   -0.9453 u_det_autocorr.sample_line[0][36]$_DFF_P_ -> u_det_autocorr.product[0][63]$_DFF_P_
   hold/av/ss_100C_1v60: -0.18642 ns, u_prod0.address1[8]$_DFF_P_/Q to u_prod0.u_macro/addr1[8]; 4 of 16797 endpoints miss

The worst miss is a scan hop. Scan stitching passes from the mux's select flops (``clk_s75``, falling edge) to a register of ``u_host_port`` (``clk_host``), and the functional constraints time the scan input of that register against the unrelated converter clock. Only shift mode uses that path, so the fix is in the stitching or in the functional constraints, with a written reason. The others are real paths that the ECO stage, once it routes, is meant to repair. The AGC path starts at a converter port flop on the early branch, about 1 mm from the AGC logic, which the global placer put in the middle of the band.

Compared with the first layout (``runs/signoff_16c2c12.rst``), the router's markers fell from 5,107 to 23, the DRC markers from 4,647 to 1, worst av setup at ss from -5.98 to -1.89 ns, and LVS lost the 28,164 faults at the SRAM edges.

The project's own checks on the same database (``scripts/own_checks.sh`` at 0b3eb05):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - Four-state simulation
     - Passes
   * - AGC loop latency
     - Passes, 6 cycles
   * - Scan shift simulation
     - Passes: chains of 954, 952, 954, 956, 952, 954, 954 and 954 cycles, 0 wrong bits
   * - Floorplan check
     - Passes, all 21 checks on the routed database
   * - Clock report, av (routed SPEF)
     - Insertion 6.56 ns and skew 5.17 ns (limits 3.0 and 0.6 ns); high phase 6.66 ns passes, low phase 6.38 ns misses 6.6 ns
   * - Clock report, ghn (routed SPEF)
     - Insertion 6.62 ns and skew 5.17 ns; phases 9.96 and 9.75 ns pass
