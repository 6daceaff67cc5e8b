Scan shift simulation with the layout's delays
===============================================

Until this check the scan shift simulation (``scripts/scan_shift.sh``) ran the routed netlist without delays, so it showed the order of the chains but not their timing, and the timing of shift rested on the sign-off's static timing alone.

The check
---------

``scripts/scan_shift_timed.sh`` runs the same shift through all eight chains on the routed netlist with its delays, at ss and at ff side by side:

- ``scripts/scan_shift_sdf.tcl`` reads the routed database with the shift constraints and the routed SPEF, renames every instance to a plain identifier (as the gate-level rate switch does, since Icarus's SDF reader splits escaped names at the dot), writes the netlist and one SDF per corner, and walks the scan clock's network forward from the ``clk_scan`` port: through buffers, inverters, the mux's gates, the test muxes' data inputs and the clock gates' CLK pins, to the clock pin of every flop, lockup latch and SRAM. It fails on a cell of the network that the walk does not know, and on any sequential clock pin that the walk does not reach.
- ``scripts/scan_shift_sdf.py`` keeps every cell delay and the own delay of each wire of that network, and leaves out the SRAM cells (their behavioural model has no specify paths), the timing checks (Icarus does not apply them) and the data wires. Icarus looks up each interconnect's pins by a linear search of the top scope, and the netlist has about 137,000 data wires; without them a data wire's load stays in the delay of the cell that drives it, so data arrive earlier than on the layout. The run is thereby stricter for hold, the one relation that a 50 ns shift cycle can miss, and says nothing of setup, which static timing covers with 6.6 ns to spare.
- Icarus (``-gspecify -ginterconnect``) runs ``tests/scan_shift/scan_shift_tb.v`` with the SDF annotated. ``scan_in`` changes at the falling edge of ``clk_scan`` (``+drive_ns=25``), as a tester drives it, and ``scan_out`` is sampled 5 ns before the next rising edge. Each chain shifts 1,996 pseudo-random bits, and every bit must leave ``scan_out`` after the chain's traced length. The bench also measures when ``scan_out`` changes after each rising edge of ``clk_scan``; the run fails unless that is more than 1 ns, which shows that the SDF took effect.

``scripts/own_checks.sh`` runs it after the shift simulation without delays, under the key ``scan_shift_timed``.

Run on the build of commit 4a3b122
----------------------------------

On the routed database of the build of commit 4a3b122 (``runs/shift_constraints.rst``), with the check's files as committed with this record, 02:47 to 03:05 UTC on 2026-12-23:

.. code-block:: text

   scan_shift_timed: netlist and SDF written (SPEF .../6_final.spef, 9494 instances renamed); scan clock network of 10456 wires through 2654 cells to 7748 clock pins
   scan_shift_sdf: .../ss.sdf, 51804 cells, 10456 clock interconnects (0 of the network's wires not in the SDF); left out 9 SRAM cells, 789 SRAM bus and 135793 data interconnects
   scan_shift_timed ss: scan_out changes from 8.073 to 9.917 ns after a rising edge of clk_scan
   scan_shift_timed ss: PASS (simulation 1005 s, 1996 cycles, ...)
   scan_shift_timed ff: scan_out changes from 3.134 to 4.021 ns after a rising edge of clk_scan
   scan_shift_timed ff: PASS (simulation 996 s, 1996 cycles, ...)
   scan_shift_timed: PASS (chain lengths 964 966 966 966 966 966 966 966, 1996 cycles shifted at ss ff, .../6_final.odb)

Each chain compared 1,030 or 1,032 bits with no wrong bit at either corner. The 7,748 clock pins are the 7,727 scan flops, the three lockup latches of chain 0 and the 18 SRAM clock pins. The shift simulation without delays, run with the changed bench on the same database, still passes (964 to 966 cycles, 0 wrong bits).

Run on the release build
------------------------

``scripts/own_checks.sh`` of commit e16a885 ran the check on the release build of commit 505efe8 (``runs/release_1_2.rst``) and it passed with the same figures: 10,456 clock wires through 2,654 cells to 7,748 clock pins, no wrong bit at ss (simulation 1,094 s) or at ff (1,016 s), ``scan_out`` 8.073 to 9.917 ns after the clock edge at ss and 3.134 to 4.021 ns at ff.

The check on bad inputs
-----------------------

Two runs with a fault put in, at ff, on the same database:

.. code-block:: text

   SCAN_SHIFT_TIMED_FAULT=late
   scan_shift_timed: fault injected, the clock of u_tx_framer_buffer__1____188____DFFE_PP_ (position 482 of chain 0) 5 ns late
   scan_shift_timed ff: chain 0 first differs at cycle 968: scan_out 1, expected 0
   scan_shift_timed ff: chain 0 length 964: 1032 bits compared, 527 wrong
   scan_shift_timed ff: FAIL (scan_out differs from scan_in after the traced length, ...)

   SCAN_SHIFT_TIMED_FAULT=nodelay
   scan_shift_timed: fault injected, the SDF keeps no cell
   scan_shift_timed ff: chain 0 length 964: 1032 bits compared, 526 wrong
   scan_shift_timed ff: scan_out changes from 0.000 to 0.000 ns after a rising edge of clk_scan
   scan_shift_timed ff: FAIL (scan_out changes at most 0.000 ns after the clock edge, so the SDF did not take effect, ...)

With its clock 5 ns late, the flop takes its neighbour's new value, so chain 0 loses a bit. Without delays the falling-edge flops of chain 0 race in the simulator as well; the verdict comes from the test that the delays took effect. (The wording of that last message was changed to name the unit after this run.)

What it does not cover: setup in shift, since data wires carry no delay of their own; capture, which is not constrained as a mode; and the SRAMs' own timing, whose model has none.
