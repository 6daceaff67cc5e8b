Sign-off on the first routed layout
===================================

The sign-off command ran every check in every mode (av, ghn, shift) and corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) on the routed database and GDS of commit 16c2c12's flow: the 60 um channel floorplan, the clock tree of ``runs/clock_tree.rst``, global routing with 9,676 of overflow and ten iterations of detailed routing that left 5,107 router markers (``runs/routing.rst``). Fill, extraction and the GDS ran with that commit's scripts. The run used that commit's RTL, constraints and configuration (``signoff run signoff/lewisia_dfe.toml -j 8``) and took 70 minutes, most of it in the DRC deck. The lock was not compared in this run, because the checkout stood outside the project's usual place. The verdict was ``SIGNOFF FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Items
     - Result
   * - design, size, structure, bench, coverage, mutants
     - all pass
     - bench 19 of 19; lines 98.9%, branches 98.1%; mutants 90% and 90%
   * - gatesim, equiv, rtl
     - all pass
     - the routed netlist runs the bench and equals the synthesized netlist and the RTL
   * - crossings
     - 13 of 16
     - the three items of the clock mux interlock (finding C1), fixed in the RTL since
   * - placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions
     - all items pass
     - each failed only on its own pending row, which named no miss any more; utilization 47.9%, power 132.8 mW on the workload, static IR drop 0.04% (0.76 mV)
   * - routing
     - 3 of 12
     - 307 shorts between nets, and spacing and short markers on met1 to met4, nearly all over the detector bank
   * - antenna
     - 0 of 1
     - 1,034 nets over the ratio limits, no repair in the flow
   * - drc
     - 3 of 12
     - 4,647 markers of the KLayout deck (m1.2 1,522, m2.2 2,528, m3.2 270 and others); the GDS holds every shape and cell of the database
   * - lvs
     - 8 of 10
     - 28,164 wires touch the SRAMs' inner met1 at their edges; one short of VDD and VSS through a cell in the band
   * - slack
     - 54 of 72
     - see below
   * - clocks
     - 14 of 27
     - converter port flops 3.88 ns before the mean ``clk_samp`` arrival (limit 0.5 ns); ``clk_scan`` spread 7.2 ns over its registers in shift; clock pin slew up to 2.2 ns at the mux's scan flops
   * - electrical
     - 9 of 28
     - 1,518 pins over the slew limit and 378 over capacitance at ss, worst on the far detector row's address nets; no buffer at ``clk_s50``, ``clk_s75`` and ``clk_scan``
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
     - -5.98 / -0.23
     - -1.06 / -0.17
     - +1.44 / -0.10
   * - ghn
     - -2.82 / -0.23
     - +2.10 / -0.17
     - +2.90 / -0.10
   * - shift
     - +0.63 / -4.15
     - +5.87 / -2.34
     - +8.65 / -1.53

The worst paths, from the tool's reports:

.. code-block:: text

   setup/av/ss_100C_1v60: -5.9825 ns, u_template.u_macro/dout0[0] to u_template.rdata0[0]$_DFFE_PP_/D; 89 of 16872 endpoints miss
   hold/av/ss_100C_1v60: -0.2279 ns, u_template.din0[1]$_DFF_P_/Q to u_template.u_macro/din0[1]; 3 of 16796 endpoints miss
   hold/av/ff_n40C_1v95: -0.10068 ns, u_template.din0[1]$_DFF_P_/Q to u_template.u_macro/din0[1]; 5 of 16796 endpoints miss
   setup/ghn/ss_100C_1v60: -2.8243 ns, u_template.u_macro/dout0[0] to u_template.rdata0[0]$_DFFE_PP_/D; 2 of 16872 endpoints miss
   hold/shift/ss_100C_1v60: -4.1473 ns, u_rx_fifo.read_gray[0]$_DFF_PN0_/Q to u_rx_fifo.g_pointer_sync[0].u_sync_read.meta$_DFF_PN0_/D; 691 of 16869 endpoints miss
   hold/shift/ff_n40C_1v95: -1.5279 ns, u_host_port.cap_wdata[20]$_DFFE_PN0P_/Q to u_reg_file.settings[415]$_DFFE_PN0P_/D; 750 of 16869 endpoints miss
   output_hold/shift/ss_100C_1v60: -2.4407 ns, gain_q[4]$_DFF_PN0_/Q to agc_gain[4]; 71 of 79 endpoints miss
   removal/shift/ss_100C_1v60: -1.0401 ns, rst_phy_n to u_reset_phy_in_samp.released$_DFF_PN0_/RESET_B; 9 of 3307 endpoints miss

The functional misses sit on the template SRAM and the far detector row, whose nets were routed round the congestion and carry slews of up to 10.9 ns. They follow from the routing and are not judged further on this layout. The misses in shift mode are of another kind and stand for the next layout too. ``clk_scan`` reaches the sample, PHY and host trees through their test muxes and arrives at its registers 8.7 ns after the pin on average at ss. The PHY and host trees are much shorter than the sample tree, so every path from a PHY or host register into the sample domain (``u_rx_fifo.read_gray`` into its synchronizer, ``u_host_port.cap_wdata`` into ``u_reg_file``) misses hold by up to 4 ns in shift. The clocks check also fails the converter port branch itself: sign-off holds port registers within 0.5 ns of the mean arrival, which the early branch of ``runs/clock_tree.rst`` breaks by design. Both point at the same cure, a ``clk_samp`` tree with an insertion near the converter budget, which is the design review's 3.0 ns.

The project's own checks on the same database (``scripts/own_checks.sh`` at 16c2c12):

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
     - Passes: chains of 951, 953, 952, 953, 953, 952, 953 and 953 cycles, 0 wrong bits
   * - Floorplan check
     - Failed on three chains, a fault of the check's chain trace (``runs/floorplan_check.rst``); with the trace corrected all 21 checks pass on this database
   * - Clock report, av (routed SPEF)
     - Insertion 6.97 ns and skew 5.43 ns (limits 3.0 and 0.6 ns); high phase 6.59 ns and low phase 6.33 ns (limit 6.6 ns)
   * - Clock report, ghn (routed SPEF)
     - Insertion 7.00 ns and skew 5.43 ns; phases 9.90 and 9.69 ns pass
