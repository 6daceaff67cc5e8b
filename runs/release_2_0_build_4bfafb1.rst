Release 2.0 build of commit 4bfafb1
===================================

One ``make signoff`` from an empty build in a fresh clone of commit 4bfafb1, with an empty ``HOME``, from 10:56:04 to 13:17:03 UTC. Commit 4bfafb1 changes only the clock tree stage against the build of commit 30664e0 (``runs/release_2_0_build_30664e0.rst``): leaves filled to 0.125 pF instead of 0.175 pF, the converter port branch on the common group's small inverter with six stages of 440 um, and a register that the stock tree builder leaves on an upper level of the ``clk_phy`` or ``clk_host`` tree moved to the nearest leaf net (``runs/clock_tree.rst``, Leaf load). The RTL is that of commit 51b5c6c (frame starts, aborts and resets that meet) and the bench that of commit 8622a97.

The own checks ran by ``scripts/own_checks.sh`` of commit 4bfafb1 in a second clone whose ``build/lewisia_dfe`` links to that build's, from 12:48:15 to 14:02:58, beside the sign-off run. A third clone of commit 4bfafb1, linked the same way, ran ``signoff run signoff/lewisia_dfe.toml --record -j 8`` on the same build from 13:17:04 to 13:42:50, which wrote ``runs/signoff.csv``.

Sign-off in ``make signoff``
----------------------------

.. code-block:: text

   FAIL  clocks       36 of 37 items passed, 646 s
           fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row
           lewisia_dfe:clocks:slew/*/tt_025C_1v80: remove the row
           fail cell_area_um2: 6.1038e+05, recorded as 6.3168e+05 (within 1.26e+04) [open: ...]
   SIGNOFF FAIL lewisia_dfe (not signed off): 27 passed; failed: clocks, record;
   not applicable: lock, frozen, rebuilt, levels, faults

- **clocks.** The clock pin slew at tt passes in every mode: 137.23 ps at most, at ``u_host_port.cap_we`` on the ``clk_host`` tree, 0 of 7,664 pins over 150 ps (161.66 ps and 126 pins on the build of commit 30664e0). The check failed only on the pending row for the old figure, which is removed.
- **record.** ``runs/signoff.csv`` still held release 1.2's figures, which the new clocking moves (power, cell area, wire, endpoints, exceptions). The record run above wrote this build's 18 figures, and the pending row is removed.

Every other check passed: bench (19 of 19, the twelve runs with the checks of frame starts, aborts and resets that meet), gate-level simulation (24 of 24), equivalence, RTL, mutants, coverage, crossings (16 of 16), structure, placement, macros, grid, routing, antennas, DRC, LVS, parasitics, slack, corners, electrical, power, IR drop, constraints, exceptions and goals.

Sign-off with the rows removed
------------------------------

In the third clone, with ``runs/signoff.csv`` as the record run wrote it and both pending rows removed (``signoff/pending`` empty, as committed after this record), ``signoff run signoff/lewisia_dfe.toml -j 12`` on the same build, from 15:00:36 to 15:40:24 UTC:

.. code-block:: text

   PASS  clocks       36 of 36 items passed, 746 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lewisia_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` has nothing to judge in this run, as in ``make signoff``: the locked limits were not compared by this run.

Own checks
----------

Every item passed: four_state, agc_latency, scan_shift, scan_shift_timed, the 22 floorplan items and the 14 clock items, and rate_switch_gate. The port flops all lie within 50 um of their pins. The scan chains hold 955 to 958 flops and shift with 0 wrong bits without delays and with the routed delays at ss and ff. The gate-level rate switch passed with 200 flips at ss and ff side by side: every phase at the three mux outputs and the latest sink of each tree at least 6.623 ns at ss (the common tree's latest sink) and 6.636 ns at ff (the RX tree's latest sink), with the bench checks passing (3,057 s at ff). The runner ended with exit 0.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Build of commit 30664e0
     - Build of commit 4bfafb1
   * - Insertion and skew in av (``scripts/clock_report.tcl``, SPEF)
     - 2.776 ns, 0.538 ns
     - 2.718 ns, 0.476 ns
   * - Insertion and skew in ghn
     - 2.836 ns, 0.514 ns
     - 2.770 ns, 0.471 ns
   * - Phases in av at ss, high / low
     - 6.653 / 6.626 ns
     - 6.666 / 6.618 ns
   * - Phases in av at ff, high / low
     - 6.650 / 6.669 ns
     - 6.660 / 6.667 ns
   * - Phases in ghn at ss and ff, least
     - 9.956 ns
     - 9.951 ns
   * - Port flops in av / ghn
     - 2.238 to 2.246 ns / 2.322 to 2.330 ns
     - 2.242 to 2.247 ns / 2.299 to 2.303 ns
   * - Worst clock pin at tt
     - 161.66 ps, 126 pins over 150 ps
     - 137.23 ps, 0 pins over
   * - Rate switch, least phase at ss / ff
     - 6.639 / 6.636 ns
     - 6.623 / 6.636 ns
   * - Setup at ss / hold at ff
     - 0 ns (latch) / +0.104 ns
     - 0 ns (latch) / +0.099 ns
   * - Power
     - 120.16 mW
     - 121.5 mW
   * - Cell area, wire
     - 606,610 um2, 4.63 m
     - 610,380 um2, 4.65 m
   * - Synthesized cells, timed endpoints
     - 45,572, 54,369
     - 45,572, 54,375
   * - Scan chains
     - 955 to 958 flops
     - 955 to 958 flops

The layout (``route_layout_4bfafb1.png``) and the trees (``clock_tree_4bfafb1.png``):

.. image:: route_layout_4bfafb1.png

.. image:: clock_tree_4bfafb1.png
