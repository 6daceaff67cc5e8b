Congestion at placement
=======================

``make inspect`` runs a trial global route on the detail-placed database with the layer adjustments planned for routing (0.45, 0.35, 0.1 and 0.1 on met1 to met4) and at most 20 extra congestion iterations, and writes the violations to ``build/lewisia_dfe/reports/3_5_place_congestion.rpt``. The route is not saved. Signals stay on met1 to met4, so nothing crosses an SRAM.

On the TAPS = 64 placement at ac0c45b the trial route finished with heavy overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            660140        173038           26.21%             6 /  1 / 12123
   met2            687940        231036           33.58%             1 /  9 / 15196
   met3            730197        135673           18.58%             4 /  1 / 1744
   met4            468395         58316           12.45%             1 /  3 / 960
   Total          2546672        598063           23.48%            12 / 14 / 30023
   [INFO GRT-0303] Global routing runtime = 00:08:59

Average usage is low. Nearly all the overflow lies over the two columns of the detector bank (x = 400 to 1,400 um, y = 600 to 1,400 um), in cells of no capacity, so the router had pushed nets straight across ``u_delay``, ``u_prod0``, ``u_prod1`` and ``u_prod2``. The global placer had put most of the matched filter (``u_det_matched``) into the open slot of the template row, east of ``u_template`` and south of the detector bank, which looked like the cause.

The floorplan now puts a soft placement blockage over that slot, from the east column's west edge to its east edge and from the core's south edge to 20 um below the detector bank's far row. The template's east-edge pins keep their 60 um channel, and the far row keeps its strip for port flops. The matched filter moved out of the slot and setup slack improved, but the overflow did not fall:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial global route, TAPS = 64
     - Slot open (ac0c45b)
     - Slot blocked
   * - Total overflow
     - 30,023
     - 30,474
   * - Worst setup slack, av
     - +0.09 ns
     - +0.17 ns
   * - Worst ``clk_samp`` slack, av
     - +0.58 ns
     - +0.83 ns
   * - Route time
     - 9 min
     - 9 min

The overflow still lies over the detector bank and the template row (x = 0 to 1,600 um, y = 400 to 1,600 um). The nets named most often in the report are SRAM nets of the south stack, for example ``u_template.din0[7]`` and ``cg_prod0.gated_clk``. The pins that face away from the band (port 0 of the far row and of ``u_template``, port 1 of the near row) can be reached from the band only through the 60 um west strip, the 60 um channel between the columns and the east strip. The router charges less for overflow over the macros than for the detour, so the real demand of those channels is not known yet. This is a floorplan matter for the routing step: wider side channels, or fewer nets to the far edges, since signals may not use met5 to cross the macros. The soft blockage over the slot stays, because it keeps the matched filter in the band.

.. image:: place_layout.png

The picture (``make inspect``, from ``scripts/layout_picture.py``) shows this placement: the logic fills the band from the west end to the middle, the port flops line the macro edges, and the slot beside ``u_template`` stays empty.

The TAPS = 128 placement at 29ae17f, whose SRAM port flops were still where the global placer left them, had given 2,614 of overflow in the same kind of trial route (with 50 extra iterations, 37 minutes). Routing itself, and its DRC count, are the next step and have not been run.

After the clock tree
--------------------

A trial global route of the repaired clock tree database (``4_2_cts_repair.odb``, commit 8001c09's flow with the tree of ``runs/clock_tree.rst``), with the same layer adjustments and five extra congestion iterations, took 74 seconds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            656435        143876           21.92%             2 /  1 / 2199
   met2            687940        209268           30.42%             1 /  5 / 12328
   met3            730197        153450           21.01%             3 /  1 / 689
   met4            468395         71211           15.20%             1 /  4 / 1790
   Total          2542967        577805           22.72%             7 / 11 / 17006

.. image:: congestion_trial.png

Every marker in the picture (``scripts/congestion_picture.py``) lies over the two rows of the detector bank, and nearly all of them are cells of no capacity with one net across. 481 nets account for 12,748 markers. The most frequent ones run from the port flops of ``u_template`` and of the far detector row (``u_prod1``, ``u_prod2`` port 0) south of the bank to buffers and logic in the band, for example ``u_template.address1[4]`` (flop at y = 156 um, driver at y = 1,323 um) and ``u_prod1.address0[7]``. The only ways round the bank are the 60 um west channel, the 60 um channel between the columns and the east strip. The transmit bank, whose far row has no third row behind it, shows almost none.

The same route with 50 extra iterations had not finished after 30 minutes in two runs (with adjustments of 0.45 and 0.35 on met1 and met2, and with 0.2 on both), and both were stopped. The flow's global route now stops after 10 extra iterations and carries on with the congestion that is left, so that detailed routing and the sign-off run can be reached. Detailed routing is limited to 10 iterations for the same reason.

The cause is the floorplan: three macro rows south of the band send about 500 nets through two 60 um channels. The wider channels of a trial floorplan (100 um between rows, 120 um between the columns, band 715 um) placed at +0.02 ns, but its trial global route stopped at the eighth extra iteration with ``GRT-0229`` (an edge usage of 65,535 at x = 1,511 um, y = 1,546 um, the corner of the near detector row's east macro), so it was not taken. Moving the template out from behind the detector bank, or turning the far detector row's busy port towards a wide channel, is the next floorplan change.

Wider channels and the template under the east column
-----------------------------------------------------

Two trial floorplans were taken through global placement and the port-flop stage of the flow and then routed globally with the routing step's layer adjustments and five extra congestion iterations. The same route was run on the port-flop database of the 60 um floorplan for comparison. The databases are not legalized, so the figures compare floorplans and do not predict the final overflow.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Overflow after five extra iterations
     - 60 um channels, template west (16c2c12)
     - Template under the east column
     - Template east, 100 um west and 160 um middle channel (7b065ad)
   * - met1
     - 688
     - 775
     - 645
   * - met2
     - 9,739
     - 4,308
     - 681
   * - met3
     - 61
     - 151
     - 105
   * - met4
     - 1,084
     - 886
     - 70
   * - Total
     - 11,572
     - 6,120
     - 1,501

Under the east column the template's nets reach the band through the east strip, which halved the overflow. Widening the west channel to 100 um and the middle channel to 160 um, out of the east strip, removed most of the rest. The remaining markers are single nets at macro pin rows and at the mouth of the middle channel, where the near detector row's port 1 nets turn into the band.

.. image:: congestion_channels.png

The floorplan of commit 7b065ad takes both changes. The macros keep R0 and MX, 60 um channels between the rows and the top edges on the 6.9 um grid, and the band keeps its 860 um. The global placer now puts the logic in the middle and east of the band and a group of cells in the east strip beside the template.
