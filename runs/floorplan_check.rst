Floorplan check on a faulty database
====================================

``scripts/check_floorplan.py`` holds a floorplan database and a placed database to the floorplan, pin and scan targets. To show that it fails where it should, it was run once on a copy of a detail-placed database with four faults put in by hand: ``u_txbuf0`` turned to MX, ``adc_data[3]`` moved to the north edge, the ``dac_q[5]`` port flop moved 300 um east, and the scan input of one FIR flop cut.

.. code-block:: text

   FAIL  macro orientation: u_txbuf0 MX (wants R0)
   FAIL  macro top edges: u_txbuf0 top at 2378.760
   FAIL  banks: template, detector bank, band 1456.7 to 1962.2 um (505.5 um tall), transmit bank, from south to north
   FAIL  rows around macros: 153 rows within 5 um of a macro
   FAIL  macro blockages: u_txbuf0
   note  cells around macros: not judged, since the cells are not legalized yet
   FAIL  pin sides: adc_data[3] at (1700.1, 3351.5) wants the west edge
   FAIL  converter port flops: adc_q\[3\]$_DFF_P_ 3321.4 um from adc_data[3], dac_q\[5\]$_DFF_PN0_ 326.0 um from dac_data[5]
   FAIL  scan chains: chain 7 ends at net u_tx_fir.taps\[23\] after 623 flops, not at scan_out
   FAIL  chain balance: lengths 1115, 1116, 1116, 1116, 1116, 1116, 1116, 623
   11 passed, 9 failed

The script exits with 1. Each fault shows in the check that covers it. Turning the macro about its origin also moved it down into the band, which the top-edge, bank, row and blockage checks report as well. The moved flop lies off the site grid, so the database no longer counts as legalized and the cells' keep-out is not judged. On the unaltered database all 21 checks pass.

Chains behind hold buffers
--------------------------

On the routed database of the 16c2c12 flow the chain trace stopped on three chains although the scan shift simulation shifted all eight:

.. code-block:: text

   FAIL  scan chains: chain 2 ends at net net11090 after 331 flops, not at scan_out; chain 5 ends at net net11217 after 36 flops, not at scan_out; chain 7 ends at net net10950 after 679 flops, not at scan_out

Hold repair had put delay cells on the functional fan-out of some flops whose scan successor hangs behind another buffer, and the trace followed the first buffer it met into a functional ``D`` pin. The trace now searches every buffer and delay cell behind a net and takes the scan inputs and lockup latches that it reaches, so a dead-end buffer is passed over and two scan successors still count as a fork. On the same database all 21 checks then pass, with chains of 952 and 953 flops. With the scan input of ``u_det_control.magnitude[1][47]`` disconnected (``odb``, written to a copy) the check fails again:

.. code-block:: text

   FAIL  scan chains: chain 3 ends at net u_det_autocorr.ready_line\[1\] after 97 flops, not at scan_out

Chain balance on the final RTL
------------------------------

On the first placement of the final RTL (7,727 scan flops, the flow of commit f5c5a5d) the check failed on balance:

.. code-block:: text

   PASS  scan chains: 8 chains of 960 to 971 flops, 0 flops on no chain
   FAIL  chain balance: lengths 971, 960, 967, 965, 966, 966, 966, 966
   19 passed, 1 failed

The stitcher cut each chain at an even share of the order and then moved the cut forward until the last flop fed no other flop of its domain. Chain 0 grew by five flops and chain 1, which starts after it, lost six, 11 apart against the limit of 1% (9.7 flops). The cut now goes to the nearer of the two valid positions on either side of the even share. On the placement of the flow with the keep-outs beside the banks, the chains hold 965 and 966 flops, and all 20 checks pass.
