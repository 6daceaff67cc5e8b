Sign-off on the layout of the final RTL
=======================================

The fourth whole sign-off ran on the layout of commit 062af3c: the RTL with the transmit prefix schedule (commit 3cdaf1b), the floorplan with soft blockages over every part of the core outside the band (commit 52be7af), the ``clk_samp`` tree from a root in the middle of the band (``runs/clock_tree.rst``), repair on global route parasitics, a clean detailed route, and the ECO stage of commit 86c1a30, which repairs on extracted parasitics, routes the whole design again and runs one antenna round (``runs/routing.rst``). The build began empty at 14:59 and every stage ran on the files of these commits. The stages were started in steps (placement, global route, detailed route, then ``make signoff``), because the floorplan, the stitcher and the ECO stage were changed and committed while the run went on, each before the make of that stage began, so the run is not one ``make signoff`` from a clean checkout. Sign-off was ``signoff run signoff/lewisia_dfe.toml -j 8``, with every check, every mode and corner, and took 42 minutes.

The verdict was ``SIGNOFF FAIL`` with 23 checks passed:

.. code-block:: text

   SIGNOFF FAIL lewisia_dfe (not signed off): 23 passed; failed: crossings, drc, clocks; open: antenna, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

DRC and clocks failed only because the pending list still held rows for them. Every item under them passed: KLayout found no marker, and no clock pin slew is over 150 ps. Crossings failed on a stale name in the configuration. The stream FIFO entry named ``u_tx_fifo.read_count[4]``, under which synthesis of the earlier RTL had kept the top read pointer bit, and synthesis of the final RTL keeps it as ``read_gray[4]``, which the same entry already covers. Commit 3ad600d takes the stale name and the two rows out, and with its configuration ``signoff run --only crossings,clocks,drc`` on the same layout passed crossings (16 of 16), clocks (27 of 27) and DRC (3 of 3).

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Items
     - Result
   * - lock, design, size, structure, bench, coverage, mutants, gatesim, equiv, rtl
     - all pass
     - bench 19 of 19 on the RTL, 24 of 24 on the synthesized and routed netlists; the routed netlist equals the RTL; lines 99.0%, branches 98.2%; mutants 93% and 90% (control), survivors 1, 8, 91 and 109
   * - placement, macros, grid, power, ir, corners, parasitics, sdc, constrained, exceptions, goals, routing, lvs
     - all pass
     - no marker of the router's checker; the layout matches the netlist with the SRAMs as black boxes; 133.1 mW at tt in av, 28.2 mW of it in the clock network; static IR drop 0.04%
   * - drc
     - 3 of 4
     - no KLayout marker; the fourth item is the stale pending row
   * - clocks
     - 27 of 28
     - clock pin slew within 150 ps; the 28th item is the stale pending row
   * - crossings
     - 15 of 16
     - the stale name ``u_tx_fifo.read_count[4]``
   * - antenna
     - 0 of 1
     - 13 nets over the ratio limits (165 on the aa67a37 layout), worst ``net9615`` on met3 at ``u_prod0.address1[2]``, ratio 3,978 against 2,956
   * - slack
     - 61 of 69
     - see below
   * - electrical
     - 10 of 28
     - at ss 375 pins over the slew limit and 34 over capacitance, worst ``wire13255`` (``clkbuf_1``, 7.1 ns, 388 fF); 1,790 and 222 on the aa67a37 layout
   * - record
     - 0 of 1
     - no ``runs/signoff.csv`` yet

The slack items that fail:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Mode, check, corner
     - Worst (ns)
     - Path
   * - av, setup, ss
     - -1.263
     - ``u_template.u_macro/dout0[26]`` to ``u_template.rdata0[26]``, 2 of 17,688 endpoints, -1.90 ns in all
   * - ghn, output setup, ss
     - -0.109
     - ``gain_q[2]`` to ``agc_gain[2]``, 12 of 79 endpoints
   * - shift, removal, ss / tt / ff
     - -0.512 / -0.287 / -0.153
     - ``rst_host_n`` to ``u_reset_host.released``, 2 endpoints
   * - shift, hold, ss / tt / ff
     - -0.094 / -0.125 / -0.113
     - ``reg_addr[7]`` to ``u_host_port.cap_addr[7]``, 2, 10 and 19 endpoints

Setup in ghn at ss keeps +0.208 ns and hold in av and ghn passes at every corner (+0.088 ns at ff). The av setup miss is the template read net behind the ECO's ``clkbuf_1`` (``runs/routing.rst``). The shift misses are on the register port and host reset, whose pins on the north edge now lie about 1.2 mm from the flops in the band, and the ECO stage repairs av only. The ghn output miss is at the converter gain outputs, whose budget is tighter in ghn.

Own checks on this layout (``scripts/own_checks.sh`` and ``scripts/rate_switch_gate.sh``, run after the sign-off) are in the README with their figures.

The hand-off views (``make views``) were not built on this layout.
