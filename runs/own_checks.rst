Own checks judged by item
=========================

``scripts/own_checks.sh`` of commit 525794e judged each own check as a whole. A check that failed for any reason was reported as ``PENDING`` while ``signoff/pending`` held a row under the check's name. The row ``floorplan`` names one miss, the port flop ``gain_q[5]`` at 59.9 um from ``agc_gain[5]``, yet it stood for every item of ``scripts/check_floorplan.py``, and it also excused a floorplan check that could not run at all. The rows ``clock_insertion`` and ``clock_phase`` stood in the same way for the whole clock report of a mode.

Every own check now prints one line per item (``ITEM``, key, ``PASS`` or ``FAIL``, figure), and the runner judges these lines with ``scripts/own_check_items.py``. A failing item is pending only under a row with exactly its key, and a check that crashes, times out or leaves an item without a result fails whatever the rows say. The keys are listed in Verification, Own check items. The row ``floorplan`` became ``floorplan_port_flops`` with its reason unchanged. ``scripts/check_floorplan.py`` also counted 21 items as passed on a passing database, because the scan flop item handed on the set of flops instead of a truth value. An empty set would then have printed a failing item while the script exited with 0. Each item is now counted, 22 in all.

Demonstration
-------------

The databases are copies of ``2_1_floorplan.odb`` and ``3_5_place.odb``, the floorplan and the detail-placed database of a build of commit 525794e. ``tests/own_checks/move_pin.py`` wrote a copy of the placed database with ``agc_gain[5]`` mirrored to the east edge at the same height, inside the band's span. The floorplan check and the runner's judgement ran on each copy with the ``signoff/pending`` of this change, which holds the row ``floorplan_port_flops``.

On the placed copy all 22 items pass (``22 passed, 0 failed``, 26 s). On the copy with the moved pin:

.. code-block:: text

   ITEM floorplan_pin_sides FAIL agc_gain[5] at (2054.6, 1708.5) wants the west edge
   ITEM floorplan_port_flops FAIL gain_q\[5\]$_DFF_PN1_ 2039.3 um from agc_gain[5]
   20 passed, 2 failed

   FAIL     floorplan_pin_sides: agc_gain[5] at (2054.6, 1708.5) wants the west edge
   PENDING  floorplan_port_flops: gain_q\[5\]$_DFF_PN1_ 2039.3 um from agc_gain[5]

The other 20 items print ``PASS`` and the judgement exits with 1. With no placed database the script stops on ``no database .../6_final.odb`` and the judgement reads:

.. code-block:: text

   FAIL     floorplan: no item reported; exit status 1 without a failing item (see .../missing.log)

The check on the moved copy, stopped by ``timeout`` after 5 s, printed 20 items and was judged ``FAIL     floorplan: no result for floorplan_scan_chains, floorplan_chain_balance; timed out``, although the pin side and port flop lines that it had printed were the same as above.

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - Input
     - Runner of commit 525794e
     - Runner now
   * - Placed copy
     - ``PASS floorplan``
     - 22 items pass
   * - ``agc_gain[5]`` on the east edge
     - ``PENDING floorplan``
     - ``floorplan_pin_sides`` fails, ``floorplan_port_flops`` pending, run fails
   * - No placed database
     - ``PENDING floorplan``
     - ``floorplan`` fails, run fails

The column for commit 525794e comes from its ``scripts/check_floorplan.py`` on the same copies and the decision of its runner, a failed check and a row whose key is the check's name.

``scripts/own_checks.sh`` itself also ran, in a copy whose loop held only ``floorplan`` and ``clock_av``, with ``build/lewisia_dfe/6_final.odb`` linked to the moved copy. It printed the 22 floorplan lines above and ``FAIL     clock_av: no item reported; exit status 1 without a failing item``, because there is no SPEF for the clock report to read, and it exited with 1. With the placed copy linked instead, the floorplan check alone gave 22 passing items and exit 0.

``tests/own_checks/pin_side.sh`` repeats the three floorplan runs with a pending list of its own that holds only the port flop row, and took 50 s on these copies. ``tests/own_checks/items.sh`` holds the judgement to 14 stub logs (a listed and an unlisted failing item, a row under the check's name, a crash before and after the first item, a signal, a time-out, an exit status that contradicts the items, item lines that cannot be read, a key of another check, a key reported twice) in under a second.

The clock report on the same placed copy, which has no clock tree yet, gives its seven items in ghn and fails on insertion, skew and both low phases, as it must without a tree. The single-item checks that need no routed layout printed their lines as well:

.. code-block:: text

   ITEM four_state PASS no unknown output at 22190 edges checked
   ITEM agc_latency PASS 6 cycles at most in av and ghn, limit 7
   ITEM scan_shift PASS 0 wrong bits, chain lengths 952 954 954 954 954 955 955 952

The first two ran on the RTL, and the scan shift simulation on the placed copy.

Not run
-------

The whole runner did not run, because no routed database of this commit was at hand. The item lines of ``scripts/scan_shift_timed.sh`` and ``scripts/rate_switch_gate.sh`` were not seen on a simulation. The rate switch summary was run on hand-written logs only, where a phase under 6.6 ns gave a miss (exit 1) and a log without the bench's verdict a corner not measured (exit 2).
