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
