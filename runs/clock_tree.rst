Clock tree
==========

The tree is built on the detail-placed database of the flow (TAPS = 64, the 60 um channel floorplan). The attempts in the table before the last ran on the placement made before the stitching changes of commit 8001c09, and the last one on the flow of commit 2ba835a. Figures are at ss_100C_1v60 in av with placement parasitics. "Worst pair" is the launch and capture latency of the worst-skew path that ``report_clock_skew`` prints after the tree, before any timing repair. The sink spread is from ``scripts/clock_report.tcl`` over every ``clk_samp`` register and SRAM clock pin.

The first tree used the tree builder as it comes. It kept the fourteen block clock gates where the global placer had left them, next to their enable logic and up to 2.4 mm from their sinks. The builder then treated the gates as macros, built their fan-out as separate trees, and balanced those against the free registers by putting fourteen delay buffers in series after the mux. The worst ``clk_samp`` latency was 9.37 ns.

Each gate is now cloned once for every cluster of at most 16 sinks within 60 um (half perimeter), and the clone is placed at the cluster's middle. The registers that no block gate covers get clones of their own with the enable tied high, so every sink of the tree is a gate and the builder balances one kind of sink. The tree is limited to the nets that need one (``-clk_nets``), so the converter clocks between their pins and the mux keep their few cells.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Attempt
     - Worst pair (ns)
     - Setup WNS before repair (ns)
     - Finding
   * - Stock builder, gates where placed
     - 9.37 / 2.55
     - -6.80
     - 14 balancing delay buffers after the mux; a 675 um gated net without a buffer
   * - Clones of at most 24 sinks, no span limit
     - 6.19 / 3.14
     - -6.69
     - a clone driving 19 sinks along a macro edge (0.48 pF, 2.1 ns slew); the NAND of the mux driving the trunk directly (1.25 ns slew)
   * - Clones of at most 16 sinks within 60 um, root buffer, buffers every 150 um
     - 8.07 / 3.90
     - -21.6
     - 1,171 clones; the buffer distance gave a path depth of 15; the clone enables were not yet repaired (-21.6 ns is the enable net)
   * - The same without the buffer distance
     - 6.71 / 3.09
     - -21.6
     - gated sinks (depth 6 to 7) against free registers (depth 4 to 5), 3 ns apart
   * - Free registers behind held-open clones (357)
     - 7.56 / 4.53
     - -21.6
     - one kind of sink; 2.6 ns of setup skew
   * - Buffers every 350 um, long wires repaired at 600 um
     - 5.96 / 3.60
     - -21.6
     - all sinks 4.79 to 6.22 ns: 1.43 ns of skew, low phase 6.39 ns

   * - Converter port flops on a buffer of their own beside the mux (the flow)
     - 5.98 / 0.78
     - -21.6
     - port flops at 0.78 ns; after repair +0.10 ns setup and +0.10 ns hold in av, 377 hold buffers

After timing repair on the tree before it (347 hold buffers) every internal path met setup. The 18 converter outputs did not: ``dac_data[1]`` missed by 2.63 ns, because its port flop was clocked 5.06 ns after the ``clk_s75`` pin, through the middle of the die. The converter port flops therefore hang on one buffer beside the mux, off the tree.

The tree builder places its root at the middle of the sinks, about 1 mm east of the mux, and the farthest sinks lie about 2.6 mm from that root. At ss a ``clkbuf_16`` stage with a few hundred microns of met3 or met4 costs 0.3 to 0.45 ns, about twice the 0.5 ns per mm that the latency budget assumed. The 3.0 ns insertion and 0.6 ns skew of the design review's clock finding are therefore not met by this floorplan.

The flow's tree, after its timing repair, read by ``scripts/clock_report.tcl`` with placement parasitics (the database ``4_2_cts_repair.odb`` of the flow at commit 2ba835a):

.. code-block:: text

   sinks: 7279 register clock pins and 18 SRAM clock pins of 9 macros, 7643 register clock pins in the design
   insertion: 6.332 ns at u_template.din0[3]$_DFF_P_/CLK, limit 3.000 ns: FAIL
   skew: 4.862 ns (earliest 1.470 ns at adc_q[8]$_DFF_P_/CLK), limit 0.600 ns: FAIL
   high phase: 6.630 ns at u_tx_fir.staged[28]$_DFF_PN0_/CLK of a 13.333 ns period, limit 6.600 ns: PASS
   low phase: 6.385 ns at adc_q[8]$_DFF_P_/CLK of a 13.333 ns period, limit 6.600 ns: FAIL

In ghn the insertion is 6.36 ns and the skew the same, and both phases pass (9.94 and 9.74 ns of a 20 ns period). The timing repair after the tree met setup and hold in av at ss and ff with placement parasitics (+0.10 ns each, TNS 0).

Nothing here meets the design review's 3.0 ns and 0.6 ns, and the low phase at the port flops misses 6.6 ns by 0.22 ns. A shorter tree needs the far sinks nearer the root or faster trunk wires (wide met4 with a non-default rule), and the phase needs a branch gate with matched edges. Both are open.

Where the insertion goes
------------------------

The late ``clk_samp`` arrival at an autocorrelator register on the worst setup path of the same database (av, ss, placement parasitics, ``report_checks -format full_clock_expanded``) adds up as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Delay (ns)
     - Arrival (ns)
   * - ``clk_s75`` pin
     - 0.06
     - 0.06
   * - Branch gate ``u_gate_s75`` (sdlclkp_4)
     - 0.35
     - 0.41
   * - Inverter and ``u_combine`` (nand3_4, 0.56 ns slew into 0.115 pF)
     - 0.51
     - 0.93
   * - Repair buffer on the mux output, root buffer
     - 0.76
     - 1.69
   * - Seven ``clkbuf_16`` levels of the tree (0.33 to 0.41 ns each)
     - 2.60
     - 4.29
   * - Repair buffer, leaf buffer
     - 1.01
     - 5.30
   * - Leaf gate clone ``cg_autocorr.u_cell_18``
     - 0.30
     - 5.60

The mux and the leaf gate take 1.2 ns of the 3.0 ns budget before any wire is driven, and each tree level costs about 0.36 ns at ss, so the budget leaves room for about four levels. The NAND's slow edge comes from the wire to the root buffer, which therefore belongs right at the mux output. Fewer and stronger levels (wider clusters, a met4 trunk with a non-default rule) are the next things to try on the tree.

Tree built from the gates up
----------------------------

The tree builder's ``clk_samp`` tree is binary. With about 1,540 leaf gates it had nine ``clkbuf_16`` levels between the root and the gates, and it moved the root buffer to the middle of the sinks, about 1 mm east of the mux, with a repeater on the way. The flow now builds the ``clk_samp`` tree itself, from the gates up (``flow/cts.tcl``). Each level groups its sinks into clusters of at most a given count and span (half perimeter), by the same bisection that clusters the gates, and puts one ``clkbuf_16`` in the middle of each cluster. The root buffer beside the mux drives the last level. The tree builder still builds the ``clk_phy`` and ``clk_host`` trees. The port branch now starts with a buffer right at the NAND output, so the NAND sees two short loads.

Trials on the placement of commit 0b3eb05, one tree each, read by ``scripts/clock_report.tcl`` after the tree (av, ss, placement parasitics, before timing repair). Levels are given as count and span in um, from the gates up. The trials of the bottom-up tree had no port branch, so their skew is over the tree's own sinks. The tree builder's trials include the port flops, which then set the earliest arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Tree
     - Insertion (ns)
     - Skew (ns)
     - High phase (ns)
     - Low phase (ns)
     - Buffers per level
   * - Tree builder, flow of 0b3eb05
     - 6.72
     - 5.19
     - 6.73
     - 6.36
     - binary
   * - Tree builder, port branch buffer at the NAND
     - 6.70
     - 4.96
     - 6.71
     - 6.34
     - binary
   * - Tree builder, gate clusters within 250 um
     - 6.60
     - 4.86
     - 6.56
     - 6.34
     - binary
   * - Tree builder, clusters within 250 um, buffers every 800 um
     - 6.99
     - 5.25
     - 6.40
     - 6.34
     - binary
   * - Tree builder, two clustering levels, buffers every 600 um
     - 6.94
     - 5.20
     - 6.38
     - 6.34
     - binary
   * - Bottom-up, 20/250, 8/900, 4/2400
     - 5.69
     - 3.00
     - 5.72
     - 6.81
     - 205, 42, 16
   * - Bottom-up, 20/600, 9/1600, 4/any
     - 5.40
     - 0.88
     - 5.85
     - 7.24
     - 157, 30, 8
   * - Bottom-up, 24/900, 6/2400, 6/any
     - 5.08
     - 0.95
     - 5.91
     - 7.15
     - 79, 16, 4
   * - Bottom-up, the same with one buffer more at the top
     - 5.50
     - 0.96
     - 5.89
     - 7.17
     - 79, 16, 4, 1
   * - Bottom-up, 30/1200, 6/2400, 6/any
     - 5.05
     - 0.99
     - 5.94
     - 7.13
     - 68, 16, 4
   * - The same with ``clkinv_16`` at every level and the root
     - 7.62
     - 1.33
     - 8.34
     - 4.86
     - 68, 16, 4
   * - The same with inverters at the root and the top level only
     - 7.17
     - 1.15
     - 8.08
     - 5.04
     - 68, 16, 4

The last ``clkbuf_16`` row is the flow's tree. The per-level arrivals show where its time goes: the mux output switches at 0.60 ns, the root buffer, which drives four buffers spread over the die (about 5 mm of wire), at 1.58 ns with a 1.16 ns rising slew, the top level at 2.63 to 2.75 ns, the middle level at 3.14 to 3.56 ns, the leaf level at 3.67 to 4.40 ns, and the gate outputs by 4.55 ns. At ss a ``clkbuf_16`` costs about 1 ns per pF of load besides its 0.2 ns intrinsic delay, so a level that spans the die costs 0.5 to 1 ns whichever way it is split, and more levels cost 0.35 ns each. The reach from the mux at the west end to the far corners, about 3.6 mm, does not fit in the 3.0 ns of insertion with 0.9 ns of mux and 0.4 ns of leaf gate ahead of and behind the tree.

Every buffer level with a heavy load rises slower than it falls, by 0.1 to 0.2 ns, so the high phase shrinks from 6.64 ns at the mux output to 5.95 ns at the latest sink. The tree builder's lighter levels keep the high phase but lose the low phase at the port flops. Inverting levels reverse the distortion and double it, because ``clkinv_16`` under the same loads is slower still.

With the port branch, the flow's tree gives these figures before repair: insertion 5.10 ns, port flops at 1.23 ns, so 3.88 ns of skew over every sink (0.99 ns over the tree's own sinks), high phase 5.95 ns (fail) and low phase 6.63 ns (pass). Timing repair after it met setup (+0.05 ns) and hold (+0.10 ns) in av at ss and ff with placement parasitics, with 130 hold buffers. The tree builder's tree with the same port branch ended its repair at -0.70 ns on ``u_rx_agc.magnitude[1]``, where the hold buffers that the 3.8 ns from the port flops to the tree called for ate the setup margin. That repair ran with the functional constraints from before the exception for the scan hop from the mux into the register port, so its setup repair also spent effort on a path it could not mend, and the comparison is not exact.

Hold repair in scan shift
-------------------------

The functional constraints give the reset ports no hold relation, so the flow's hold repair never saw the shift mode's removal checks, where test mode joins each reset port straight to its synchronizer's reset pins. The 0b3eb05 sign-off missed removal of ``rst_phy_n`` at ``u_reset_phy.meta`` by 0.90 ns at ss. A stage after the functional repair (``flow/shift_repair.tcl``) now reads the shift constraints and repairs hold and removal with a 0.1 ns margin. On this flow, with placement parasitics:

.. code-block:: text

   shift before repair
   worst slack min -0.64
   u_reset_phy.meta$_DFF_PN0_/RESET_B      4.18    3.54   -0.64 (VIOLATED)
   u_reset_host.meta$_DFF_PN0_/RESET_B     4.22    4.03   -0.20 (VIOLATED)
   [INFO RSZ-0046] Found 44 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   shift after repair
   worst slack max 7.95
   worst slack min 0.11

Root in the middle of the band
------------------------------

The second pass moves the ``clk_samp`` root from the mux to the middle of the band and keeps the band logic out of the east side strip (``flow/floorplan.tcl``), so that no sink lies more than 2.2 mm from the root. A buffer abutting the NAND drives a 1 mm trunk to a ``clkinv_16`` root over the channel between the macro columns, and ``clkinv_16`` levels built from the gates up hang below it, six inversions on every path. The converter port flops keep a branch of their own: an inverter beside the NAND, one ``clkdlybuf4s50_2`` beside a ``clkinv_16`` at the flops' middle. Leaf gates now cluster at most 12 sinks within 50 um, about 40 fF, because 16 sinks within 60 um gave 0.153 ns of rising slew at the typical corner. Tree cells that would stand inside an SRAM's keep-out are moved to its nearest edge.

The structure was reviewed before it was built, by working its cases through with the Liberty at each stage's own input slew and load (the design review, T1 to T7). The review showed that the mux alone takes 0.85 ns to the NAND output and the leaf gate 0.42 ns, that 1,750 leaf gates at 4 fF each cannot be reached over 2.8 mm by six stages of 0.25 pF, and that its best top-down model still gave 4.50 ns. So the 3.0 ns of the specification is out of reach for this mux, gate and sink count, whatever the clustering.

Trials on the placement of the second-pass floorplan (old RTL, flow of the ``clock-tree`` trials), read by ``scripts/clock_report.tcl`` after the tree (av, ss, placement parasitics, before timing repair). Levels are count and span in um, from the gates up. The port flops are at 2.54 ns with the inverter driver and at 2.38 ns with the buffer driver.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 10 10 10 22

   * - Trial
     - Driver, root and levels
     - Insertion (ns)
     - Skew (ns)
     - High (ns)
     - Low (ns)
     - Cause of the latest arrival
   * - t1
     - inv, inv, 24/250 4/700 4/1500 4/any
     - 5.01
     - 2.46
     - 6.77
     - 6.41
     - root drives 8 inverters, 1.32 pF, 1.06 ns with a 1.26 ns slew
   * - t2
     - inv, buf, 24/300 4/800 4/any
     - 5.81
     - 3.27
     - 6.77
     - 5.42
     - three levels for 1,750 gates, each over 0.4 pF
   * - t3
     - inv, buf, 32/450 4/1000 8/any
     - 5.28
     - 2.74
     - 6.77
     - 5.80
     - as t2
   * - t4
     - inv, inv, 24/500 4/1000 4/any 2/any
     - 4.83
     - 2.28
     - 6.77
     - 6.40
     - root drives 8
   * - t5
     - buf, inv, 24/250 4/700 4/1500 3/any 3/any
     - 4.76
     - 2.38
     - 6.46
     - 6.61
     - root 0.67 pF (0.75 ns), then 0.58, 0.47, 0.54, 0.40, 0.21 and the gate 0.42 ns
   * - t6
     - inv, inv, 32/600 4/1200 2/any 2/any
     - 5.08
     - 2.54
     - 6.77
     - 6.38
     - root drives 10
   * - t7
     - buf, inv, 24/250 4/700 4/1500 3/any 4/any
     - 4.88
     - 2.50
     - 6.54
     - 6.61
     - root drives 2, each driving four over 0.5 pF
   * - t8
     - buf, inv, 24/250 4/700 3/1000 3/any 3/any
     - 5.39
     - 3.02
     - 6.39
     - 6.61
     - more top levels, each 0.35 ns

The flow takes t5. Its latest path (``u_template.din0[23]``) adds up as 0.85 ns to the NAND output, 0.53 ns for the driver on the trunk (0.26 pF), 0.75 ns for the root (four inverters, 0.67 pF), 2.19 ns for the five levels and 0.42 ns for the gate. The high phase falls to 6.46 ns at port flops of the far transmit bank. The heavily loaded levels (the root at 0.67 pF passes a 0.71 ns slew) rise and fall unequally, and with a buffer as driver the differences no longer cancel. With the inverter driver (t1) the high phase passes at 6.77 ns and the low phase falls to 6.41 ns instead, because the NAND falls 0.09 ns slower than it rises, so the low phase is already 6.57 ns at its output. The review's cure for the NAND is a matched gate ahead of it, in the RTL of the mux, which is not changed after the freeze.

On the final RTL (flow of commit 288c5af, placement density 0.35), the same tree after its repairs reads 4.92 ns insertion and 2.56 ns skew in av with placement parasitics (port flops at 2.37 ns), high phase 6.46 ns and low 6.61 ns, and 4.95 ns in ghn with both phases passing. Repair after the tree met setup (+0.06 ns) and hold (+0.10 ns), and the shift repair hold and removal (+0.10 ns). The tree over the floorplan (``scripts/clock_tree_picture.py``, flylines from each driver to its loads, the trunk and the root's net in red, the levels from the root down in magenta, orange, yellow, green and blue):

.. image:: clock_tree.png

The placement of the same run (``place_layout_288c5af.png``) spreads the band logic over the whole band.

Routed, on the layout of commit 062af3c (all logic in the band, the ECO stage's whole route without the wide rule), ``scripts/clock_report.tcl`` with the routed SPEF reads:

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 25 25

   * - Mode
     - Insertion (ns)
     - Skew (ns)
     - High phase (ns)
     - Low phase (ns)
   * - av
     - 5.030
     - 2.667
     - 6.462 (``u_tx_fir.taps[87]``)
     - 6.619
   * - ghn
     - 5.057
     - 2.667
     - 9.794
     - 9.953

The latest sink is a port flop of ``u_template`` (``din0[16]``), the earliest a converter port flop at 2.36 ns. The tree's placement figures grew by about 0.1 ns once routed. The gate-level rate switch on the same layout (``scripts/rate_switch_gate.sh``, 30 flips) measures 6.671 and 6.663 ns at the mux output and a 6.492 ns high phase at the latest free-running sink at ss.

.. image:: clock_tree_062af3c.png

Release layout
--------------

The ECO stage of commit 3070e08 takes the clock tree's non-default rules off for its incremental repair and puts them back on all 116 nets before the whole design is routed again in detail. The ``clk_samp`` trunk, root and levels of the release layout are therefore routed with their wide rule, whereas on the 062af3c layout the trunk had been routed at the default width. ``scripts/clock_report.tcl`` on the final database of the release run (``runs/release_1_0.rst``), with the routed SPEF at ss, over 7,375 register clock pins and 18 SRAM clock pins, reads:

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 20 24 20

   * - Mode
     - Insertion (ns)
     - Skew (ns)
     - Earliest sink (ns)
     - High phase (ns)
     - Low phase (ns)
   * - av
     - 4.553
     - 2.175
     - 2.378 (``adc_q[11]``)
     - 6.476 (``u_tx_fir.taps[87]``)
     - 6.625
   * - ghn
     - 4.568
     - 2.175
     - 2.394 (``adc_q[11]``)
     - 9.812
     - 9.955

The latest sink is a port flop of ``u_template`` (``address1[7]``) in both modes. Insertion and skew still miss their limits of 3.0 ns and 0.6 ns, and the high phase in av still misses 6.6 ns, while the low phase and both phases in ghn pass. The gate-level rate switch on the release layout (``scripts/rate_switch_gate.sh``, 30 flips) measures 6.665 and 6.669 ns at the mux output and a 6.517 ns high phase at the latest free-running sink at ss. The routed tree of the release layout, drawn by ``scripts/clock_tree_picture.py`` from its ``6_final.odb`` in the colours described above:

.. image:: clock_tree_3070e08.png

On the layout of commit 6ebb5d0, whose ECO stage adds the scan clock repeater and the electrical rounds (``runs/signoff_6ebb5d0.rst``), the same tree reads 4.623 ns insertion and 2.237 ns skew in av (latest sink ``u_prod2.din0[9]``, earliest a converter port flop at 2.386 ns), 4.636 and 2.237 ns in ghn, and a 6.479 ns high phase and 6.625 ns low phase in av (both phases pass in ghn), by ``scripts/clock_report.tcl`` on its routed SPEF. The routed tree of that layout:

.. image:: clock_tree_6ebb5d0.png

Release 2.0: three trees behind the mux
---------------------------------------

From release 2.0 the mux gates each clock group itself, with an output for TX, RX and common, and no other clock gate remains (Floorplan and clocking, section Clock distribution). The sinks are the registers and SRAM clock pins themselves: 1,922 on TX, 3,074 on RX and 2,191 on common, 30 converter port flops among them. ``flow/cts.tcl`` builds one tree for each output: a small inverter and a trunk stage beside the combining NAND, and six ``clkinv_16`` levels filled to 0.18 pF, each driver moved towards the middle of the band until its load reaches the limit. Every path holds eight inversions after its combining NAND.

A first script built the levels from the sinks up until four nodes fitted the root's load. Replayed on the placed sinks, it never finished (design review, E1): the top nodes lie 1.6 to 2.2 mm apart, and no four ``clkinv_16`` inputs fit in 0.18 pF over that span. The two attempts below are of the script as it now stands, on the placement of commit 0d00664, read by ``scripts/clock_report.tcl`` after the clock tree stage with placement parasitics at ss in av (phases at ss and ff).

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 12 14

   * - Attempt
     - Insertion (ns)
     - Skew (ns)
     - High ss (ns)
     - Low ss (ns)
     - High ff (ns)
     - Port flops (ns)
   * - Leaves 0.18 pF, stages 0.19 pF, ``clkinv_4`` after the NAND
     - 2.727
     - 0.602
     - 6.595
     - 6.701
     - 6.612
     - 2.395
   * - Leaves 0.175 pF, stages 0.18 pF, ``clkinv_8`` after the NAND
     - 2.743
     - 0.583
     - 6.649
     - 6.643
     - 6.632
     - 2.380

In the first attempt one level-2 stage carried 0.217 pF in the placement estimate, and the high phase lost 72 ps at a ``tx_framer`` register. The ``clkinv_4`` after each combining NAND falls 23 ps slower than it rises into the trunk stage's input at ss, which adds to the NAND pair's loss. A ``clkinv_8`` there, computed from the Liberty at the same slews and loads, takes about 21 ps of it back and is 0.08 ns faster, and the lower fill targets keep more stages under 0.2 pF. The second attempt is the flow's tree. In ghn it reads 2.770 ns of insertion and 0.583 ns of skew, and both phases have ample room at 20 ns. Its latest path in av:

.. code-block:: text

   u_clock_mux.u_combine_rx     nand3_4     0.023 pF rise  0.742 ns
   clk_samp_rx_drive            clkinv_8    0.042 pF fall  0.902 ns  0.159 ns
   clk_samp_rx_trunk            clkinv_16   0.190 pF rise  1.102 ns  0.199 ns
   clk_samp_rx_6_0              clkinv_16   0.187 pF fall  1.374 ns  0.256 ns
   clk_samp_rx_5_1              clkinv_16   0.169 pF rise  1.628 ns  0.245 ns
   clk_samp_rx_4_2              clkinv_16   0.180 pF fall  1.880 ns  0.247 ns
   clk_samp_rx_3_5              clkinv_16   0.178 pF rise  2.134 ns  0.247 ns
   clk_samp_rx_2_1              clkinv_16   0.226 pF fall  2.429 ns  0.284 ns
   clk_samp_rx_1_0              clkinv_16   0.153 pF rise  2.683 ns  0.236 ns

The latest sink is ``clk1`` of ``u_template`` at 2.743 ns and the earliest a ``tx_fir`` register at 2.160 ns. One stage (``clk_samp_rx_2_1``) still reads 0.226 pF in the placement estimate, which takes every clock wire at met3's capacitance. The skew margin is 17 ps, so the routed figures decide.

After the global route of the same flow (commit 9d753f3, ``5_1_global_route.odb``), ``scripts/clock_report.tcl`` with global-route parasitics (``ESTIMATE=global_routing``) reads:

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 20 22 22

   * - Mode
     - Insertion (ns)
     - Skew (ns)
     - Port flops (ns)
     - Phases at ss (ns)
     - Phases at ff (ns)
   * - av
     - 2.858
     - 0.623
     - 2.443 to 2.448
     - 6.625 high, 6.654 low
     - 6.615 high, 6.694 low
   * - ghn
     - 2.868
     - 0.628
     - 2.473 to 2.479
     - 9.978 high, 9.969 low
     - 9.968 high, 10.010 low

The skew misses 0.6 ns by 23 ps. The latest path is the same as at the tree stage, to ``clk1`` of ``u_template`` in the far south, and one stage on it, ``clk_samp_rx_2_1``, now carries 0.304 pF and takes 0.336 ns: its route to the template row detours round the detector bank, which the script's Steiner estimate does not see. Every other stage on the path stays between 0.16 and 0.18 pF. A stage that reaches a far SRAM row needs its load estimated along the channel it must take, or a lower fill, which is the next change to the script. The global router took two passes of 29 and 21 minutes, against 11 minutes a pass on release 1.2, and ended with no overflow and 5.75 m of wire. Setup at global route read -0.35 ns (TNS -6.04 ns) after the stage's repair, against -0.78 ns on release 1.2, and hold +0.09 ns.


Release 2.0: detours round the macros and filled stages
-------------------------------------------------------

The SRAMs' obstructions reach met4, and clock nets are routed on met3 and met4, so a wire from a stage to a load beyond a macro must go round it. Since commit 97fafbd the script adds that detour to every load estimate: a wire whose horizontal extent lies within a macro's and whose vertical run crosses it (or the same turned through a right angle) is charged twice the distance to the macro's nearer side, and an SRAM clock pin counts from the edge of its keep-out. Three further changes came from reading the first tree built with it:

- With the detours in, the RX tree's last level has two stages, which a trunk stage beside the mux would drive with 0.23 pF. A trunk stage now stands beside the small inverter only if its loads fit in 0.18 pF from there, and is otherwise drawn from the mux towards its loads until they do. The small inverter then drives about 0.1 pF (RX and common) instead of 0.04 pF.
- Stages piled at the middle of the band carried 0.04 to 0.15 pF, and the TX sinks below them came 0.39 ns ahead of the latest TX sink (2.207 against 2.600 ns). Below level 5 a cluster that reaches the middle of the band with load to spare goes on towards the mux until it is filled. Level 5 is left at the middle of the band: drawn on as well, the common tree's last level split into a stage beside the mux and one 400 um away, and its trunk came to 0.23 pF.
- The port branch's steps were cut from 450 to 400 um. With 450 um the port flops came to 2.487 ns against their 2.5 ns, with 300 um they were the earliest sinks of all (2.274 ns) and the skew grew to 0.551 ns.

The flow of commit 97fafbd on the placement of commit 571de95 (``4_1_cts.odb``), read by ``scripts/clock_report.tcl`` with placement parasitics:

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 20 22 22

   * - Mode
     - Insertion (ns)
     - Skew (ns)
     - Port flops (ns)
     - Phases at ss (ns)
     - Phases at ff (ns)
   * - av
     - 2.825
     - 0.418
     - 2.416 to 2.418
     - 6.622 high, 6.652 low
     - 6.628 high, 6.682 low
   * - ghn
     - 2.853
     - 0.418
     - 2.446 to 2.448
     - 9.970 high, 9.971 low
     - 9.976 high, 10.001 low

The skew fell from 0.583 to 0.418 ns for 0.08 ns more insertion, most of it in the small inverters that now drive a wire to the trunk stage. The trees' ranges at ss in av are 2.408 to 2.710 ns (TX), 2.612 to 2.825 ns (RX) and 2.416 to 2.777 ns (common). Every stage on the latest path carries 0.16 to 0.19 pF:

.. code-block:: text

   u_clock_mux.u_combine_rx     nand3_4     0.023 pF rise  0.742 ns
   clk_samp_rx_drive            clkinv_8    0.103 pF fall  0.976 ns  0.233 ns
   clk_samp_rx_trunk            clkinv_16   0.179 pF rise  1.228 ns  0.246 ns
   clk_samp_rx_6_0              clkinv_16   0.182 pF fall  1.486 ns  0.249 ns
   clk_samp_rx_5_0              clkinv_16   0.180 pF rise  1.737 ns  0.245 ns
   clk_samp_rx_4_7              clkinv_16   0.181 pF fall  2.008 ns  0.255 ns
   clk_samp_rx_3_13             clkinv_16   0.180 pF rise  2.276 ns  0.254 ns
   clk_samp_rx_2_24             clkinv_16   0.185 pF fall  2.537 ns  0.253 ns
   clk_samp_rx_1_2              clkinv_16   0.161 pF rise  2.760 ns  0.216 ns

The high phase at ss is 22 ps over its limit at ``u_template``, 27 ps less than before. Its loss is made in the tree, not in the small inverter: along that path the high phase is 6.636 ns at the combining NAND's output and loses 12 ps in the stage that reaches the template row round the detector bank (``clk_samp_rx_2_0``), and a few picoseconds in each of three other stages. The routed figures decide whether this margin holds.

.. image:: clock_tree_97fafbd.png

The picture draws each net as straight lines from its driver, the TX tree in blue, RX in green and common in red, the converter port branch in purple.

The ``clkinv_8`` after each combining NAND held the high phase at ss to 6.622 ns at the tree stage, and at global route (flow of commit 5a7095a on the same placement) the trees read 2.864 ns of insertion and 0.374 ns of skew, but a high phase of 6.594 ns at ``u_template``, 6 ps short. Along that path the high phase fell by 8 to 12 ps at each stage whose output falls on the rising edge (levels 6, 4 and 2): the loaded ``clkinv_16``'s falling output is its slower edge, and the next stage rises from it. From commit d681b5f the inverter after the combining NAND is a ``clkinv_16`` (design review, known weaknesses). On the same placement at the tree stage it gave 2.839 ns of insertion, 0.406 ns of skew, and phases of 6.670 / 6.613 ns at ss and 6.652 / 6.657 ns at ff.

The release build of commit d721cd4 (one ``make signoff`` from an empty build) reads at global route, with global-route parasitics:

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 20 22 22

   * - Mode
     - Insertion (ns)
     - Skew (ns)
     - Port flops (ns)
     - Phases at ss (ns)
     - Phases at ff (ns)
   * - av
     - 2.902
     - 0.398
     - 2.503 to 2.506
     - 6.636 high, 6.627 low
     - 6.630 high, 6.674 low
   * - ghn
     - 2.912
     - 0.378
     - 2.534 to 2.537
     - 9.981 high, 9.947 low
     - 9.976 high, 9.993 low

The global router took about a minute a pass on this build (5.43 m of wire), against 29 and 21 minutes on the trial build. The trial build's trees and scan clock nets differ from these, and which of the changes made the difference was not isolated.

Leaf reach
----------

On the build of commit d721cd4 sign-off found 112 of 7,530 clock pins over 150 ps at tt, worst 248.18 ps at ``u_txbuf3.din0[28]``. The global router keeps its clock layer range (met3 and met4) for the nets above the leaves and routes every leaf net as a signal, mostly on met2 at 0.89 ohm/um. Each leaf driver had been drawn from its cluster towards the middle of the band until it carried 0.175 pF, so a leaf with few loads ran up to 850 um of met2 (``clk_samp_rx_1_2``, an SRAM clock pin, 843 um of met2), and its far pins saw 150 to 330 ps.

From commit 55ee416 every leaf driver stays within 300 um of each of its loads, as a Manhattan run with the detour round the macros, and leaf clusters are also cut on that reach. At 300 um a drawn leaf's wire adds an Elmore delay of about 40 ps, whose rise stays near 100 ps. The levels above the leaves, on the wide rule on met3 and met4, carry the distance instead. That changed the shape of the upper levels, and two more changes were needed:

- The drive points were found by bisection along the line to the goal. The detour estimate jumps where that line passes a macro, so a lone level-5 stage of the RX tree south of the detector bank stayed where it started, with 0.055 pF. The points are now tried in 64 steps back from the goal.
- The last level was drawn to the mux. With more stages at the top, the TX tree's two last-level stages ended 460 um apart, one beside the mux, and its trunk stage estimated 0.206 pF (the tree stage stops above 0.2 pF). The last level now stays at the middle of the band, where the trunk stage reaches all its stages, unless it is one stage, which is still drawn to the mux.

The trees of this flow on the placement of a build of commit 525794e, with placement parasitics after the tree (``scripts/clock_report.tcl``), had 69, 94 and 60 leaves (TX, RX, common), every leaf within 300 um of its loads, and trunk stages of 0.177 to 0.180 pF. They read 2.891 ns of insertion and 0.460 ns of skew in av, with phases of 6.658 / 6.626 ns at ss and 6.653 / 6.667 ns at ff, and 2.924 / 0.457 ns in ghn.

The release 2.0 build of commit 30664e0 (``runs/release_2_0_build_30664e0.rst``) read, by ``scripts/clock_report.tcl`` with its SPEF:

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 20 22 22

   * - Mode
     - Insertion (ns)
     - Skew (ns)
     - Port flops (ns)
     - Phases at ss (ns)
     - Phases at ff (ns)
   * - av
     - 2.776
     - 0.538
     - 2.238 to 2.246
     - 6.653 high, 6.626 low
     - 6.650 high, 6.669 low
   * - ghn
     - 2.836
     - 0.514
     - 2.322 to 2.330
     - 9.987 high, 9.956 low
     - 9.984 high, 10.009 low

Sign-off still found clock pins over 150 ps at tt: 126 of 7,664, worst 161.66 ps at ``u_det_control.denominator[26]``, on seven leaves and one leaf of the ``clk_phy`` tree. The long SRAM leaves are gone (the SRAM clock pins read 93 ps or less), but the worst leaf, ``clk_samp_common_1_9``, carries 0.18 pF over 46 loads, and its ``clkinv_16`` alone rises in 127 ps at tt into that load. The leaf load of 0.175 pF is therefore too high for 150 ps at tt, whatever the reach, and it must come down to about 0.13 pF, which gives more leaves and more stages above them.

An engineering check before the ECO stage had read no clock pin over 150 ps on the detailed routes of two builds of this flow. It is withdrawn: the stage cells then had the names of their output nets, and the SPEF that the check wrote and read back could not tell them apart, so the leaf nets lost their wire (``clk_samp_common_1_9`` read 0.078 pF). The ECO stage renames those cells, and the final SPEF, the flow's and sign-off's alike, agree on 0.18 pF.
Leaf load
---------

On the final SPEF of the build of commit 30664e0 at tt (read with the tt Liberty and ``av.sdc``), the leaves that the tree script had filled to an estimated 0.175 pF carried 0.17 to 0.20 pF, and their ``clkinv_16`` rose in 124 to 137 ps at its own output. The leaf wire added up to 34 ps at the far pins, on leaves of 140 um reach as well as of 300 um, so the reach is not the cause. Below 0.155 pF extracted the driver rises in about 110 ps or less, which leaves room for that wire. From commit 4bfafb1 the leaves are filled to 0.125 pF. Two more changes came with it:

- The smaller leaves give the common tree two stages at its last level, and its trunk stage, which also drove the converter port branch about 450 um away, estimated 0.257 pF, above the tree stage's 0.2 pF stop. The port branch now hangs on the common group's small inverter, with six stages where it had the trunk stage and five, so it keeps eight inversions. Its steps are 440 um: with 400 um the port flops were the earliest sinks at 2.371 ns and the skew 0.470 ns.
- The tree builder had left ``u_rx_fifo.read_count[0]`` on the ``clk_phy`` tree's first level, a net of 0.14 pF that also drives seven leaf buffers and a balancing load; its ``clkbuf_16`` rises in 152 ps there at tt, and the register's clock pin read 156 ps. A register on a net that also drives the tree builder's buffers is now moved to the leaf net whose driver is nearest (one register on that placement, 70 um from its new driver).

The trees on the placement of the build of commit 30664e0, with placement parasitics after the tree (``scripts/clock_report.tcl``), have 87, 122 and 79 leaves (TX, RX, common), trunk stages of 0.177 to 0.180 pF and small inverters of 0.154 to 0.194 pF. Placement parasitics at tt give at most 104 ps at any leaf pin, against 140 ps for the leaves of 0.175 pF on the same placement (whose routed worst was 161.66 ps). They read:

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 20 22 22

   * - Mode
     - Insertion (ns)
     - Skew (ns)
     - Port flops (ns)
     - Phases at ss (ns)
     - Phases at ff (ns)
   * - av
     - 2.841
     - 0.414
     - 2.427 to 2.429
     - 6.659 high, 6.613 low
     - 6.651 high, 6.659 low
   * - ghn
     - 2.886
     - 0.411
     - 2.475 to 2.477
     - 9.997 high, 9.944 low
     - 9.989 high, 9.990 low

The leaves of 0.175 pF read 2.864 ns and 0.454 ns in av on the same placement with the same parasitics. The routed figures of the build of commit 4bfafb1 are in its run record.

