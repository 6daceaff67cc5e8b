Release 2.0 build of commit 30664e0
===================================

One ``make signoff`` from an empty build in a fresh clone of commit 30664e0, with an empty ``HOME``, from 06:03:03 to 08:23:34 UTC. The clone was at commit 30664e0 throughout, and its flow inputs are those of every later commit of this session (the later commits change documents, records and ``signoff/pending`` only). The own checks ran by ``scripts/own_checks.sh`` of commit 5930961 in a second clone whose ``build/lewisia_dfe`` links to that build's, from 07:53:57, beside the sign-off run.

The build carries the RTL of commit 51b5c6c (frame starts, aborts and resets that meet), the bench checks of commit 8622a97, and the flow changes of commits 55ee416 (leaf reach, last tree level, FIRM cells through resizing and antenna repair) and 30664e0 (scan chain ends).

Sign-off
--------

.. code-block:: text

   FAIL  crossings    16 of 17 items passed
           fail pending/qualified/u_host_port.cap_we: nothing fails under the pending row
           lewisia_dfe:crossings:qualified/u_host_port.cap_we: remove the row
   PASS  ir           2 of 2 items passed
           fail slew/av/tt_025C_1v80: 161.66 ps (at most 150), u_det_control.denominator[26]$_DFFE_PP_/CLK;
           126 of 7664 pins over [open: ...]   (the same in ghn and shift)
           fail cell_area_um2: 6.0661e+05, recorded as 6.3168e+05 (within 1.26e+04) [open: ...]
           fail power_mw: 120.16, recorded as 133.77 (within 2.68) [open: ...]
   SIGNOFF FAIL lewisia_dfe (not signed off): 26 passed; failed: crossings; open: clocks, record

- **crossings.** The template write data register now loads only under ``en0``, and every crossing is of its scheme's structure. The check failed only because the pending row for the old finding still stood, and the row is removed.
- **clocks.** The long SRAM leaves of the build of commit d721cd4 are gone (SRAM clock pins 93 ps or less at tt), but seven ``clk_samp`` leaves of 0.18 pF and one ``clk_phy`` leaf of the stock tree builder see 150 to 162 ps at tt. The worst leaf's ``clkinv_16`` rises in 127 ps into its own load, so the leaf load of the tree script must come down (``runs/clock_tree.rst``, Leaf reach). Pending.
- **record.** Power, cell area, wire, timed endpoints and exceptions moved from release 1.2's figures, as the new clocking intends. Pending until a build signs off.

Every other check passed: bench (19 of 19, the twelve runs with the new checks), gate-level simulation (24 of 24), equivalence, RTL, mutants, coverage, structure, placement, routing, antennas, DRC, LVS, slack, electrical, power, IR drop, constraints and goals.

Own checks
----------

Every item of four_state, agc_latency, scan_shift, scan_shift_timed, the 22 floorplan items and the 14 clock items passed. The port flops all lie within 50 um of their pins, and the global route stage kept a resized port flop (``adc_q[2]``) in place and set 7 FIRM cells FIRM again after antenna repair. The scan chains hold 955 to 958 flops and shift with 0 wrong bits without delays and with the routed delays at ss and ff. The gate-level rate switch passed with 200 flips at ss and ff side by side: every phase at the three mux outputs and the latest sink of each tree at least 6.639 ns at ss (the common tree's latest sink) and 6.636 ns at ff (the RX output), with the bench checks passing. The runner ended with exit 0 at 09:20:13 UTC.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Build of commit d721cd4
     - Build of commit 30664e0
   * - Insertion and skew in av (``scripts/clock_report.tcl``, SPEF)
     - 2.687 ns, 0.497 ns
     - 2.776 ns, 0.538 ns
   * - Insertion and skew in ghn
     - 2.720 ns, 0.485 ns
     - 2.836 ns, 0.514 ns
   * - Phases in av at ss, high / low
     - 6.657 / 6.618 ns
     - 6.653 / 6.626 ns
   * - Phases in av at ff, high / low
     - 6.657 / 6.661 ns
     - 6.650 / 6.669 ns
   * - Port flops in av
     - 2.189 to 2.196 ns
     - 2.238 to 2.246 ns
   * - Worst clock pin at tt
     - 248.18 ps, 112 pins over 150 ps
     - 161.66 ps, 126 pins over 150 ps
   * - Setup at ss / hold at ff
     - 0 ns (latch) / +0.109 ns
     - 0 ns (latch) / +0.104 ns
   * - Power
     - 120.1 mW
     - 120.16 mW
   * - Cell area, wire
     - 592,480 um2, 4.46 m
     - 606,610 um2, 4.63 m
   * - Synthesized cells, timed endpoints
     - 45,000, 53,755
     - 45,572, 54,369
   * - Port flops beyond 50 um
     - 1 (``gain_q[5]`` at 59.9 um)
     - 0

The layout (``route_layout_30664e0.png``) and the trees (``clock_tree_30664e0.png``):

.. image:: route_layout_30664e0.png

.. image:: clock_tree_30664e0.png
