Timing-driven global placement
==============================

The first full placement used ``global_placement -timing_driven -density 0.5``. It took 48 minutes, most of them in the resizer that the placer calls at its first timing-driven iteration:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 1462 buffers in 903 nets.
      Iter   |    Area   | Removed | Inserted |   Pins
           0 |     +0.0% |       0 |        0 |     77710
       final |     -0.5% |    3763 |     2514 |         0
   [INFO GPL-1014] Final placement area: 674590.20 (+2.82%)

To see whether the time buys anything, the same floorplan was placed once more without ``-timing_driven`` (3 minutes 54 seconds), and both results went through ``repair_design`` and a timing report in av at ss, with ideal clocks and placement parasitics. Without the timing-driven passes, ``repair_design`` itself took 19 minutes, most of it stalled on a few nets, and the placement missed the period:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global placement
     - Time
     - WNS after repair_design
     - TNS
   * - Timing-driven
     - 48 min
     - +0.26 ns
     - 0
   * - Plain
     - 4 min, and 19 min of repair
     - -2.19 ns
     - -26.3 ns

The flow keeps the timing-driven placement. It makes the CI flow about an hour long, against the 20 minutes aimed at, which the 180-minute limit still allows. The nets that hold up the resizer were not identified, and they are the first thing to look at for a shorter run.
