Floorplan and clocking
======================

The block is a rectangle of 1.6:1 with its long edges west and east. A logic band crosses the core from west to east, so that both streams run straight between the converter pins on the west edge and the PHY pins on the east edge. The four transmit buffers form a 2 x 2 bank north of the band, and the delay line and the three product histories a 2 x 2 bank south of it. The template SRAM, which is read only at coefficient loads, sits below the detector bank's east column. The banks keep to the west so that a side strip of open core runs along the east edge from the north edge to the south edge. The clock mux sits at the west end of the band, and the ``clk_samp`` root in the middle of the band over the channel between the macro columns.

The floorplan script (``flow/floorplan.tcl``) takes the outline fixed at RTL freeze, 2,055 x 3,288 um, which the rules below derived from the synthesized netlist of that commit, and places every macro by those rules. The outline and the band come from the first synthesis (``runs/synthesis.rst``). Macro positions, pin spans, tap cells and sink distances were read from the floorplan and detail-placed databases of the placement run (``runs/placement.rst``), which has the same outline. Both runs are at TAPS = 128. TAPS is now 64, and its outline is given below. The latency, port and IR-drop budgets are estimates from the specification's figures and the plan, because no clock tree or routing exists yet.

Outline
-------

The starting utilization counts the synthesized standard cells and the macros over the core area. The plan's estimate is kept beside the figures of the first synthesis, which replace it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Plan estimate
     - ``runs/synthesis.rst``
   * - Standard cells
     - 0.45 mm² (39,000 cells)
     - 0.5409 mm²
   * - Nine SRAM macros of 683.1 x 416.54 um
     - 2.561 mm²
     - 2.5608 mm²
   * - Cells and macros
     - 3.011 mm²
     - 3.1017 mm²
   * - Core area at 45% utilization
     - 6.691 mm²
     - 6.893 mm²
   * - Die width *W*
     - 2,061.2 um, rounded to 2,065 um
     - 2,091.8 um, rounded to 2,095 um
   * - Die
     - 2,065 x 3,304 um
     - 2,095 x 3,352 um
   * - Core
     - 2,045 x 3,284 um
     - 2,074.6 x 3,329.3 um on the site grid (6.907 mm²)
   * - Starting utilization
     - 44.8%
     - 44.9%

The die is *W* wide and 1.6 *W* tall, and the core lies 10 um inside it on every side. The core area (*W* - 20)(1.6 *W* - 20) must be at least the cells and macros over 0.45, and *W* is rounded up to 5 um. The rows then snap to the site grid, so the core runs from (10.12, 10.88) to (2,084.72, 3,340.16) um. Tap cells (``sky130_fd_sc_hd__tapvpwrvgnd_1``, 0.46 x 2.72 um, in a checkerboard) are added after this count. The placed database holds 56,489 of them, 0.071 mm² of the 4.35 mm² that the macros leave free, so sign-off's utilization figure reads about one point higher.

With TAPS = 64, the trial synthesis (``runs/placement.rst``) gives 0.417 mm² of standard cells. The same derivation gives a core of 6.618 mm² and a die of 2,055 x 3,288 um, which the floorplan of the TAPS = 64 netlist confirms (44.8% effective utilization, band 860.0 um tall). Macro positions and sink distances below are still those of the TAPS = 128 placement.

Macro placement
---------------

The SRAM has signal pins on all four edges (see the table under Pins), so no macro can abut the core edge. Every macro row therefore has a channel of at least 60 um on both sides, including the rows at the north and south core edges. The west column stands 100 um from the west core edge and the columns 160 um apart, because about 450 nets run from the rows behind the near detector row to the band and the first floorplan's 60 um side channels overflowed in global routing (``runs/congestion.rst``). The channels carry the SRAM port flops, which are placed beside the pins, and the routes from the far rows. Each macro is then moved towards the band until its top edge lies 0.8 um above a multiple of 6.9 um, because that position routes cleanly on sky130hd. This widens each channel behind a macro by up to 6.9 um and narrows the band.

.. list-table:: Vertical stack, die coordinates
   :header-rows: 1
   :widths: 46 18 18 18

   * - Region
     - Height (um)
     - From y (um)
     - To y (um)
   * - Channel at the south core edge
     - 63.28
     - 10.88
     - 74.16
   * - Template row
     - 416.54
     - 74.16
     - 490.70
   * - Channel
     - 66.46
     - 490.70
     - 557.16
   * - Detector bank, far row
     - 416.54
     - 557.16
     - 973.70
   * - Channel
     - 66.46
     - 973.70
     - 1,040.16
   * - Detector bank, near row
     - 416.54
     - 1,040.16
     - 1,456.70
   * - Logic band
     - 922.06
     - 1,456.70
     - 2,378.76
   * - Transmit bank, near row
     - 416.54
     - 2,378.76
     - 2,795.30
   * - Channel
     - 66.46
     - 2,795.30
     - 2,861.76
   * - Transmit bank, far row
     - 416.54
     - 2,861.76
     - 3,278.30
   * - Channel at the north core edge
     - 61.86
     - 3,278.30
     - 3,340.16

Before the macros are moved, the band between the near rows is 3,329.28 - 5 x 416.54 - 5 x 60 = 946.6 um tall, and the moves take 24.5 um of it. The 60 um along each near row are channels for that row's port flops. The band covers 1.91 mm² of the 4.35 mm² that the macros leave free.

Across the core of the TAPS = 64 outline, the west channel runs from x = 10.12 to 110.12 um, the west column from 110.12 to 793.22 um, the channel between the columns from 793.22 to 953.58 um and the east column from 953.58 to 1,636.68 um. The east column starts on the site grid, which makes its channel 160.36 um wide. The east side strip is the remaining 408 um up to the core edge at x = 2,044.7 um. The template sits under the east column, so that its nets reach the band through the east strip, and a soft blockage covers the empty slot under the west column.

.. list-table:: Macro instances
   :header-rows: 1
   :widths: 18 34 14 14 20

   * - Instance
     - Row
     - Column
     - Orientation
     - Facing the band
   * - ``u_txbuf2``
     - Transmit bank, far
     - West
     - MX
     -
   * - ``u_txbuf3``
     - Transmit bank, far
     - East
     - MX
     -
   * - ``u_txbuf0``
     - Transmit bank, near
     - West
     - R0
     - Port 0, ``clk0``
   * - ``u_txbuf1``
     - Transmit bank, near
     - East
     - R0
     - Port 0, ``clk0``
   * - ``u_delay``
     - Detector bank, near
     - West
     - MX
     - Port 0, ``clk0``
   * - ``u_prod0``
     - Detector bank, near
     - East
     - MX
     - Port 0, ``clk0``
   * - ``u_prod1``
     - Detector bank, far
     - West
     - R0
     -
   * - ``u_prod2``
     - Detector bank, far
     - East
     - R0
     -
   * - ``u_template``
     - Template row
     - East
     - R0
     -

The near rows turn port 0, the edge with the most pins, towards the band, and ``clk0`` then lies 41.7 um from the band side of the macro. In the east column the far rows are mirrored against the near rows, so that the port 1 edges of both rows share the channel between them. In the west column the far rows repeat the near rows' orientation, so that ``clk0``, the clock pin farther from the root, comes to the channel between the rows: it then lies 1.68 mm from the root instead of 2.05 mm. Port 1 of ``u_template`` (coefficient loads) faces the detector bank and port 0 (host access) the south core edge, and its east edge faces the east strip. Port 0 of the transmit and detector SRAMs only writes, so ``dout0`` is left open on those eight macros. Read data that passes a mux or gate before its capture flop leaves each SRAM through a ``buf_4`` placed 10 um outside the pin, so that the macro's output drives only a short net.

Soft placement blockages cover every part of the core outside the band that no macro takes: the channels between the rows and between the columns, the west channel beside both banks, the strips along the north and south core edges, the slot beside the template and the east side strip north and south of the band. The global placer therefore keeps all logic in the band. The SRAM port flops and read buffers are moved beside their pins after global placement and the clock gates of those flops are placed at their middle, so they are the only cells outside the band, together with the repair buffers on their nets. When 20 um along each macro edge stayed open, the placer filled the 40 um left of each detector bank channel and the strip under the template with matched filter logic, and 132 nets then crossed ``u_prod0``, ``u_prod2`` and ``u_template`` in the first global route (``runs/routing.rst``). In the first layout the placer had spread the autocorrelator and the decision logic down the east side strip to the south core edge, 3.1 mm from the clock mux. Rows stop 5 um from each macro, and a hard blockage covers the same keep-out.

.. list-table:: Logic regions
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - Band, west end
     - Clock mux and test muxes, converter port flops within 50 um of their pins, AGC, transmit filter, window and overlap-add
   * - Band, middle
     - Framer under the transmit bank, autocorrelator over the detector bank, matched filter between them and the west end
   * - Band, east end
     - Stream FIFOs, guard strip, register file and the host side of the register port
   * - Channels and side strip
     - SRAM port flops and read buffers, the clock gates of those flops, routes from the far bank rows

The regions are the plan. In the placement run only the macros and the 30 converter port flops were placed by the flow's own rules, and the run shows the rest of the logic packed into the middle and east of the band and down the channel beside the detector bank (``runs/placement.rst``).

Pins
----

.. list-table:: Block pins
   :header-rows: 1
   :widths: 10 42 8 40

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - ``clk_s75``, ``clk_s50``, ``rst_samp_n``, ``adc_data``, ``dac_data``, ``agc_gain``
     - 33
     - Within 200 um of the band's middle, y = 1,686.7 to 2,086.7 um. Placed at y = 1,686.7 to 1,730.3 um.
   * - East
     - ``clk_phy``, ``rst_phy_n``, ``tx_*``, ``rx_*``
     - 40
     - Same span. Placed at y = 1,686.7 to 1,739.8 um.
   * - North
     - ``clk_host``, ``rst_host_n``, ``reg_*``, ``mains_zc``, ``rate_sel``
     - 80
     - Above the east side strip, x = 1,696.7 to 2,024.7 um. Placed at x = 1,697.2 to 1,769.9 um.
   * - South
     - ``clk_scan``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - Below the east side strip, same span. Placed at x = 1,697.2 to 1,713.7 um.

Pins on the west and east edges are on met3 and pins on the north and south edges on met2. The north and south pins keep 60 um clear of the east column. The pin placer packs each group at the low end of its span, so the west pins and the clock mux beside them sit about 180 um below the band's middle. The placed spans in the table are those of the 52be7af flow.

.. list-table:: SRAM pins in R0 (MX exchanges north and south)
   :header-rows: 1
   :widths: 12 60 12 16

   * - Edge
     - Pins
     - Layer
     - Port
   * - South
     - ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``
     - met4
     - 0, two bits of 1
   * - West
     - ``clk0`` (41.7 um from the south edge), ``csb0``, ``web0``, ``addr0[8:2]``
     - met3
     - 0
   * - North
     - ``dout1``, ``addr1[1:0]``, ``clk1`` (654.3 um from the west edge)
     - met4
     - 1
   * - East
     - ``csb1``, ``addr1[6:2]``
     - met3
     - 1

Note that ``addr1[8:7]`` lie on the port 0 edge, 616 um from the west edge of the macro. Their flops belong with the rest of port 1, and the two nets are routed round the east end of the macro. The supply rings (``vccd1``, ``vssd1``) run on met4 along the west and east sides and on met3 along the south and north sides, inside the outline.

Clock distribution
------------------

The ``clk_samp`` mux stands at the west end of the band beside the converter clock pins. It has an output for each clock group (TX, RX and common), and each output's four gates, three branch gates of a latch and a NAND and the combining NAND, stand in a row of their own, so that the NAND pair sees short and equal wires. Each output has a tree of its own, built by ``flow/cts.tcl``. A ``clkinv_16`` beside the combining NAND drives a trunk stage, a ``clkinv_16`` that stands beside it unless its loads are too far for 0.18 pF from there, and six levels of ``clkinv_16`` hang below that. Every path therefore holds eight inverters after its combining NAND and keeps the clock's polarity.

The leaves are filled to an estimated 0.125 pF, which keeps the rise at their clock pins under 150 ps at tt, taking the sinks in a serpentine through 100 um strips, and each SRAM clock pin has a leaf of its own, since the two pins of a macro lie over 1 mm apart. Each level above joins every node with its nearest neighbours, three at most, while a driver for them stays within 0.18 pF. Every driver then moves from the middle of its loads towards the middle of the band over the channel between the macro columns (towards the mux for the sixth level) as far as its load allows, and below the fifth level a driver that reaches the middle of the band with load to spare goes on towards the mux. Far and near stages thus carry about the same load, and far sinks are balanced against near ones by stage length rather than by delay cells. Loads are estimated from the pins and a Steiner estimate of the wire at met3's 0.215 fF per um above the leaves and 0.19 fF per um on leaf nets, with the detour round any SRAM that lies across a wire, because the SRAMs' obstructions reach met4. The trunk stages, the port branch and the levels above the leaves run on a rule of twice the width and spacing on met3 and met4.

The 30 converter port flops hang on a branch of the common group's small inverter: six ``clkinv_16`` stages that zigzag beside the flops, each driving 440 um of wire, and a ``clkinv_16`` leaf over the flops. The branch has the same eight inverters and puts the flops a little ahead of the latest sink, within the 0.6 ns skew and under the 2.5 ns that the output budget allows. The tree builder builds the ``clk_phy`` and ``clk_host`` trees, and a register that it leaves on a net that also drives its buffers is moved to the nearest leaf net.

Only the SRAM port flops and their read buffers lie outside the band, because soft blockages hold all other logic out of the channels and strips beside the banks. The far macro of the west column in each bank is turned so that its farther clock pin faces the channel between its rows.

Latency budget
~~~~~~~~~~~~~~

The mux stages below are computed from the ss Liberty at each stage's own input slew and load, with the clock pin driven by the ``buf_4`` of the constraints and modelled wires, and carry the 5% late derate. The tree stages are those of the latest path of the routed build of commit d721cd4, from ``scripts/clock_report.tcl`` with its extracted parasitics in av.

.. list-table:: ``clk_samp`` latency to the latest sink at ss, av
   :header-rows: 1
   :widths: 46 14 20 20

   * - Stage
     - Load (pF)
     - Delay, rise / fall (ns)
     - Arrival (ns)
   * - Pin, ``buf_4`` driver
     - 0.006
     - 0.030 / 0.024
     - 0.03
   * - Input buffer ``clkbuf_8``
     - 0.047
     - 0.299 / 0.302
     - 0.33
   * - Branch NAND ``nand3_4``
     - 0.012
     - 0.178 / 0.132
     - 0.51
   * - Combining NAND ``nand3_4``
     - 0.012
     - 0.144 / 0.159
     - 0.65
   * - Inverter ``clkinv_16`` after the NAND (measured from here on)
     - 0.079
     - 0.196
     - 1.01
   * - Trunk stage ``clkinv_16``
     - 0.149
     - 0.185
     - 1.20
   * - Six levels ``clkinv_16``
     - 0.156 to 0.197
     - 0.219 to 0.232
     - 2.62
   * - Latest sink (``u_prod0`` ``clk1``)
     -
     -
     - 2.69

The mux takes about 0.65 ns from the pin to each combining NAND's output, 0.3 ns of it in the input buffer that sign-off asks for at a switching port. The measured combining NAND output was 0.82 ns on the routed build, with the 0.04 pF of the ``clkinv_16`` after it. Six ``clkinv_16`` stages at 0.16 to 0.2 pF take 0.22 to 0.23 ns each on the routed wires, so eight inversions reach the latest sink at 2.69 ns against the limit of 3.0 ns, and at 2.72 ns in ghn, where the ``clk_s50`` branch enters both NANDs on pin B.

At 75 MHz and 50% duty each phase is 6.667 ns. The 6.6 ns limit on every phase at the sinks leaves 0.067 ns for the difference between rise and fall delay along the whole path, from the ``clk_s75`` pin to the sink, at the slew that the input buffer gives on the built clock input net (0.15 ns rising and 0.11 ns falling at the branch NANDs at ss). Every edge passes a branch NAND and the combining NAND once rising and once falling, but the pair does not cancel: it shortens the high phase by 36 to 55 ps at ss, depending on the branch NAND's load, and by 8 to 13 ps at ff. A ``clkinv_4`` after the NAND added 19 ps more at ss and left the high phase at 6.595 ns at the tree. A ``clkinv_8``, whose fall and the trunk stage's rise are closer, takes about 21 ps off that. The tree's own stages lose more on the routed wires, because a loaded ``clkinv_16`` falls more slowly than it rises, and with the ``clkinv_8`` the high phase came to 6.594 ns at global route. The inverter after the combining NAND is therefore a ``clkinv_16``. Its 0.04 pF slows the combining NAND's fall, which ends the high phase, by about 25 ps more than its rise, so the NAND pair no longer matches in load and lengthens the high phase instead. With the routed parasitics of the build of commit d721cd4 the sinks see 6.657 ns high and 6.618 ns low at ss and 6.657 and 6.661 ns at ff. The SRAM drives its read data after the falling edge, so the low phase matters as much as the high phase. The ``clk_s50`` branch has the same cells, and at 20 ns the phases have ample room.

West edge budgets
-----------------

The converter ports are timed against the edge of the running converter clock at its block pin, at ss with a 5% derate. The input and output budgets of the specification give the port delays below. The output must be valid 4.6 ns after the edge, so the output delay is the period less 4.6 ns. The margins below are estimates until the clock tree gives the port flop insertion.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - av
     - ghn
   * - Period
     - 13.333 ns
     - 20.0 ns
   * - Setup uncertainty (3% of the period)
     - 0.40 ns
     - 0.60 ns
   * - Hold uncertainty
     - 0.05 ns
     - 0.05 ns
   * - ADC input delay, min and max
     - 1.5, 8.7 ns
     - 1.5, 13.0 ns
   * - DAC and gain output delay, min and max
     - -0.5, 8.733 ns
     - -0.5, 15.4 ns

**Output setup.** Data must reach the pin within 4.6 ns less the setup uncertainty, which is 4.2 ns in av and 4.0 ns in ghn. The arrival is the port flop insertion plus clock-to-output and the output path, all derated by 5%. With the flop and output path held to 1.2 ns (clock-to-output of ``dfxtp`` is about 0.6 ns at ss, the output buffer about 0.2 ns, and the flop sits within 50 um of the pin) and the insertion at most 2.3 ns, the arrival is 1.05 x (2.3 + 1.2) = 3.68 ns. The margin is 0.52 ns in av and 0.32 ns in ghn. The output budget is tighter in ghn, because the uncertainty grows with the period while the 4.6 ns does not.

**Output hold.** The outputs must hold for 0.5 ns, so the arrival must be at least 0.5 + 0.05 = 0.55 ns at ff. Cell delays at ff are about 0.4 times those at ss in the kit's Liberty, which puts the port flop insertion near 0.8 ns and clock-to-output near 0.2 ns, a margin of about 0.45 ns.

**ADC hold.** The sample may change 1.5 ns after the edge at the pin, and the port flop captures on its own clock, which arrives later. The input path *D* (pin buffer and delay cells) must satisfy 1.5 + 0.95 *D* ≥ 1.05 x 2.3 + *t*\ :sub:`hold` + 0.05. Taking the flop's hold time as zero (it is slightly negative at ss), this gives *D* ≥ 1.01 ns. About 1.4 ns is planned, one ``dlygate4sd3_1`` (1.0 ns at ss) and the pin buffer with some padding, which keeps 0.37 ns of margin. Note that this hold check binds at ss and not at ff, because the converter's 1.5 ns does not scale with the corner while the insertion does. At ff the same cells give a margin of about 1 ns. The delay goes between pin and flop, and the flop is never moved away from the pin to gain it.

**ADC setup.** The sample is valid 8.7 ns after the edge in av. With *D* = 1.4 ns and a setup time of at most 0.3 ns, the data path needs 8.7 + 1.05 x 1.4 + 0.3 = 10.47 ns. The capture edge arrives at 13.333 + 0.95 x 2.1 - 0.40 = 14.93 ns, so the slack is about 4.5 ns. In ghn the same sum gives 14.77 ns against 21.40 ns, a slack of about 6.6 ns.

Power grid
----------

The grid (``flow/pdn.tcl``) has met1 rails along the cell rows, met4 straps running north and south (1.6 um wide at a pitch of 27.14 um) and met5 straps running east and west (1.6 um wide at a pitch of 27.2 um). The met5 straps are the block's supply pins and must match the pitch of the chip grid. The met4 straps stop at the macros, and the met5 straps pass over them and join each SRAM's met4 ring sides by via4 at every crossing. About 15 straps of each net cross a macro, which gives about 30 joints per net on each SRAM.

The IR-drop limit of the specification is 2% of 1.80 V at the typical corner, 36 mV on each rail. Each SRAM draws 6 mW, which is 3.3 mA on each rail. The logic is bounded at 0.3 uW per um² of cell area. This is a region packed with ``dfxtp`` flops that all toggle every cycle at 75 MHz (about 0.06 pJ a cycle on 20 um² in the typical Liberty), rounded up for wire switching. The average over the block is well below it.

.. list-table:: Static drop per rail at the bound, fed on every met5 strap
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Estimate (mV)
   * - met1 rail between two met4 straps, 0.91 uA per um over 27.14 um
     - 0.02
   * - Via stack from met1 to met4, 25 uA through about 3.4 ohm
     - 0.08
   * - met4 strap between two met5 straps
     - 0.01
   * - via4 at a met4 and met5 crossing, 0.12 mA through 0.38 ohm
     - 0.05
   * - SRAM joints and ring, 3.3 mA over about 30 joints
     - 0.08
   * - Total
     - 0.24

The drop inside the SRAM is not in its abstract and is not counted. The estimate leaves nearly all of the 36 mV unused.

If the chip fed each met5 strap only at the west and east die edges, a strap over the band would carry the logic of a strip 27.2 um tall and 2,074.6 um long. The placed design holds 0.705 mm² of standard cells (``runs/placement.rst``, 3,265,567 um² less the macros). Even with all of them in the band, the density there is 37%, and at the bound such a strap carries 3.5 mA and drops 16 mV at its middle (met5 at 0.0285 ohm per square), under half of the limit. The plan's density of 25% gave 2.3 mA and 11 mV.
