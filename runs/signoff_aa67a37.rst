Sign-off on the layout with the flow's own clock tree
=====================================================

The third whole sign-off ran on the layout of commit aa67a37: the RTL of commit f3cb522, the floorplan of commit 7b065ad, clock input buffers, the ``clk_samp`` tree built from the gates up (``runs/clock_tree.rst``), hold repair in scan shift, global routing with antenna repair and no guide over an SRAM, and a clean detailed route (``runs/routing.rst``). The ECO stage is not in the chain to the GDS. The run was ``signoff run signoff/lewisia_dfe.toml -j 8``, with every check, every mode and corner.

The verdict was ``SIGNOFF FAIL`` (22 checks passed), and the two checks that failed, routing and LVS, failed only because the pending list still held rows for them: every item under them passed, and sign-off requires a row with nothing under it to be removed. Those rows are gone now. The checks left open are antenna, DRC, slack, clocks, electrical and the record.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Items
     - Result
   * - lock, design, size, structure, bench, coverage, mutants, gatesim, equiv, rtl
     - all pass
     - bench 19 of 19 on the RTL, the synthesized and the routed netlist; the routed netlist equals the RTL
   * - crossings
     - 16 of 16
     -
   * - placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, goals
     - all pass
     -
   * - routing
     - 5 of 6
     - no marker of the router's checker in any tile; the sixth item is the stale pending row
   * - lvs
     - 10 of 11
     - the layout matches the netlist, the SRAMs as the kit's black boxes; the eleventh item is the stale pending row
   * - drc
     - 3 of 4
     - one KLayout marker, npc.2 at (1534.18, 1815.34) um, where the ``conb_1`` tie cell of the held-open gate ``cg_free_296`` sits below a cell whose npc shape comes within 0.27 um; the 0b3eb05 layout had its one marker at the same spot
   * - antenna
     - 0 of 1
     - 165 nets over the ratio limits (1,088 on the 0b3eb05 layout)
   * - slack
     - 66 of 69
     - setup in av at ss -1.26 ns from ``u_prod2.u_macro/dout1[4]`` to ``u_prod2.rdata1[4]`` (6 endpoints), and ``rx_data[6]`` -0.05 ns in av and ghn; hold passes everywhere, and so does every check in shift
   * - clocks
     - 25 of 27
     - clock pin slew 153 ps at typical at 16 pins of the ``clk_samp`` tree (limit 150 ps); port skew passes, with the 30 converter port flops listed as clocked apart
   * - electrical
     - 10 of 28
     - 1,790 pins over the slew limit and 222 over capacitance at ss, worst 7.1 ns on a net that a ``nand2_1`` drives with 431 fF
   * - record
     - 0 of 1
     - no ``runs/signoff.csv`` yet

Worst slack by mode and corner (ns), from the sign-off's path reports, removal and recovery included:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode
     - ss_100C_1v60 setup / hold
     - tt_025C_1v80 setup / hold
     - ff_n40C_1v95 setup / hold
   * - av
     - -1.26 / +0.31
     - +2.34 / +0.12
     - +3.07 / +0.09
   * - ghn
     - -0.05 / +0.31
     - +2.25 / +0.12
     - +2.86 / +0.09
   * - shift
     - +7.19 / +0.44
     - +10.20 / +0.23
     - +11.43 / +0.14

The worst miss is a read path of ``u_prod2``. The SRAM's ``dout1[4]`` feeds a ``nand2_1`` that drives 431 fF of wire and antenna diodes with a 6.9 ns slew, and the capture flop sees it 4.6 ns later:

.. code-block:: text

   10.7648 v u_prod2.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
   11.2040 ^ u_prod2.u_macro/dout1[4]
   15.8244 v _57966_/Y (sky130_fd_sc_hd__nand2_1)       431.07 fF, slew 6.906 ns
   18.2178 ^ _57967_/Y (sky130_fd_sc_hd__o21ai_0)
   -1.2602   slack (VIOLATED)

Repair of slew and capacitance on the routed wires is what such a net needs, and that is the ECO stage's work, which ran beside this sign-off (``runs/routing.rst``). The scan hop of the 0b3eb05 layout is bounded now, the shift removal misses are repaired by the shift stage, and the converter port flops pass the port skew check as registers clocked apart.

Compared with the 0b3eb05 layout (``runs/signoff_0b3eb05.rst``), the router's markers fell from 23 to 0, LVS lost its only short, antenna nets fell from 1,088 to 165, worst av setup at ss went from -1.89 to -1.26 ns and hold from -0.19 to +0.09 ns, and the clocks check went from 18 to 25 of 27 items. Electrical got worse, from 798 to 1,790 slew pins at ss, because the antenna diodes load nets that no repair on routed parasitics has seen.

The project's own checks on the same database (``scripts/own_checks.sh`` at aa67a37):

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
     - Insertion 5.16 ns and skew 3.73 ns (limits 3.0 and 0.6 ns), with the port flops at 1.43 ns; high phase 6.01 ns misses 6.6 ns, low phase 6.61 ns passes
   * - Clock report, ghn (routed SPEF)
     - Insertion 5.19 ns and skew 3.73 ns; phases 9.34 and 9.95 ns pass
