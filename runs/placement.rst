Placement at TAPS = 128
=======================

The flow ran from synthesis to detailed placement on the full RTL (``make place``, four threads): floorplan with the nine SRAMs in the two banks and the template SRAM below the detector bank, every flop swapped for its scan twin, the power grid, timing-driven global placement, scan stitching, repair and detailed placement. Global placement took 47 minutes, most of it in the timing-driven repair passes on 80,000 cells.

.. code-block:: text

   mode av, ideal clocks, placement parasitics
   worst slack max 0.13
   tns max 0.00
   rx_data[15] (output)                    5.20    5.07    0.13 (MET)
   u_det_autocorr.change[0][13]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.42   10.82    1.61 (MET)
   Design area 3265567 um^2 47% utilization.

The worst path in both rate modes is the receive FIFO's read side to ``rx_data``, against the 4.5 ns output budget on ``clk_phy``. In ``clk_samp`` the worst paths are the autocorrelator's split moving sums and the template SRAM's port-0 read data, with 1.61 ns to spare in av and 4.75 ns in ghn. Placed timing is therefore well inside the target of this step (no worse than -0.67 ns).

.. image:: place_layout.png

The picture (``scripts/layout_picture.py``, 8 um a pixel, darker is denser) is of the TAPS = 64 placement in the last section, which looks the same in this respect. It shows the standard cells packed into the middle and east of the band and down the channel beside the detector bank, with the west end of the band almost empty. The SRAM port flops pull the logic towards the macros' pin edges, and nothing holds the AGC, FIR and window logic near the converter pins apart from the 30 port flops, which the floorplan script moves to their pins. This is to be read again once the clock tree shows the converter-port insertion.

What failed or was not judged:

- ``scan_en`` is not buffered in this run. It drives the SCE pin of all 8,942 scan flops, and the placed report lists each of them at a 246 ns slew against the 1.5 ns limit. Repair at placement skips the net from the input port. It must be buffered as a tree before the clock tree step.
- Hold is read with ideal clocks and is not meaningful before the tree.
- No global route was run, so there is no overflow figure.

TAPS = 64 trial
---------------

The first synthesis counted 77,718 logic cells against the planned 39,000, so TAPS must move within 64 to 192 towards that figure. A trial synthesis of the same commit with TAPS = 64 and ABC's ``&nf`` area-delay mapping in place of the delay script (``strash; &get -n; &dch; &nf -D 9000; &put; buffer -c; topo; stime -c; upsize -c; dnsize -c``) gave:

.. code-block:: text

   44722  2.98E+06 cells
   Chip area for module '\lewisia_dfe': 2978128.973200

This is the nearest count to 39,000 in the accepted range. The same trial tree was then placed with the flow of that day, which differed from commit 29ae17f only in the port buffers' cell (``buffer_ports`` without ``-buffer_cell``). Global placement took 28 minutes instead of 47, and placed timing stayed inside the target:

.. code-block:: text

   mode av, ideal clocks, placement parasitics
   worst slack max 0.06
   tns max 0.00
   rx_data[3] (output)                     5.20    5.14    0.06 (MET)
   u_det_autocorr.product[0][15]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.64   12.05    0.59 (MET)
   Design area 3119517 um^2 47% utilization.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Placement, ss, av, ideal clocks
     - TAPS 128, delay mapping
     - TAPS 64, ``&nf`` mapping
     - Change
   * - Synthesized cells
     - 80,109
     - 44,722
     - -44%
   * - Worst setup slack
     - +0.13 ns
     - +0.06 ns
     - -0.07 ns
   * - Worst ``clk_samp`` slack
     - +1.61 ns
     - +0.59 ns
     - -1.02 ns
   * - Global placement time
     - 47 min
     - 28 min
     -
   * - Scan flops
     - 8,942
     - 7,636
     -

The worst ``clk_samp`` path moves to the autocorrelator's lag products, whose multipliers the area mapping no longer spreads for delay. TAPS = 64 and the ``&nf`` mapping were then taken into the design with the model's vectors regenerated for 64-tap templates. The bench, the mutants (27 of 30 and 18 of 20) and coverage (98.9% of lines, 98.1% of branches) pass on it as they did at TAPS = 128.

TAPS = 64 at commit ac0c45b
---------------------------

The design at TAPS = 64 was placed once more with the committed flow, in a clean clone (``make ci-flow`` and then ``make place``). This flow buffers the input ports ahead of repair, so ``scan_en`` is now driven through a buffer tree and no SCE pin breaks the slew limit. The only slew misses left are 15 pins of the unbuffered ``clk_scan`` net, which the clock tree step will drive.

.. code-block:: text

   mode av, ideal clocks, placement parasitics
   worst slack max 0.09
   tns max 0.00
   rx_sof (output)                         5.20    5.10    0.10 (MET)
   u_det_autocorr.product[0][31]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.47   11.83    0.64 (MET)
   Design area 3120766 um^2 47% utilization.

The picture at the top of this record is of this placement. Global placement took 28 minutes, the constraint check passed in every mode and the floorplan check passed all 20 items (eight chains of 952 or 953 flops).
