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
