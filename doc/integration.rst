Integration notes
=================

Lewisia-DFE is delivered as one hard block, ``lewisia_dfe``, of 2,055 x 3,288 um. That outline is derived from the synthesis at TAPS = 64 (``runs/placement.rst``, :doc:`floorplan`) and is fixed at RTL freeze. The block takes the converter clocks, the PHY engine clock, the host bus clock and a scan clock, each with its own reset where it has logic behind it. Its ports and registers are described in :doc:`interface`, and this chapter gives what the chip must provide around them.

Measured figures in this chapter come from the layout of release 1.1 (commit 08e1b20, ``runs/release_1_1.rst``), which signed off with ``SIGNOFF PASS``. The run that gives them is ``make signoff`` from an empty build in a fresh clone of commit 3e5bf24, whose flow and constraints are those of release 1.1 and which rebuilt the same layout: its record check passed on all 20 recorded figures, and its slack, power and clock tree figures equal those of the release run; ``make views`` ran on its build. That run is called the release build below, and is recorded in ``runs/release_1_1.rst`` under Rebuild. Figures that were not measured on it keep the run they come from and name it. The shift constraints changed after release 1.1 (commit 6aca366), which gave a new layout, the build of commit 4a3b122 (``runs/shift_constraints.rst``, ``SIGNOFF PASS``). The port margins, the clock arrival table, the shift timing and the hand-off SDC checks below come from that build, and say so; the rest is from the release build, whose figures the new layout may move by a few picoseconds.

Pins
----

Every signal pin lies on the die edge. Pins on the west and east edges are met3 shapes of 0.30 x 0.80 um, and pins on the north and south edges are met2 shapes of 0.14 x 0.485 um. The supply pins are the met5 straps described under Supplies, power and IR drop. The table below is generated from the routed database by ``scripts/pin_table.py`` (``make pin-table``) and gives the span of each bus along its edge. It holds for the release layout. The exact shapes are in the abstract (see Views).

.. include:: pins.inc

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 22 42

   * - Clock
     - Edge
     - Frequency
     - Source
     - Relation to the others
   * - ``clk_s75``
     - W
     - 75 MHz
     - Converter PLL
     - Asynchronous to every other clock
   * - ``clk_s50``
     - W
     - 50 MHz
     - Converter PLL
     - Asynchronous to every other clock
   * - ``clk_phy``
     - E
     - 100 MHz
     - PHY engine
     - Asynchronous, streams cross in FIFOs
   * - ``clk_host``
     - N
     - 50 MHz
     - Host bus
     - Asynchronous, register handshake
   * - ``clk_scan``
     - S
     - 20 MHz
     - Tester
     - Used only while ``test_mode`` is high

The sample clock ``clk_samp`` is generated inside the block by a glitch-free mux of ``clk_s75``, ``clk_s50`` and ``clk_scan``, and ``rate_sel`` chooses between the two converter clocks. The block forwards no clock. The converters take the running converter clock directly from the chip, and the west port timing below counts from that clock's edge at the block pin.

The mux closes the running branch on that branch's own clock and opens the new branch on the new clock. Both converter clocks must therefore run for a change of ``rate_sel`` to complete. If the old clock has stopped, its branch never closes and the new one never opens, and if the new clock is not running, ``clk_samp`` stays stopped until it starts. The converter clock that ``rate_sel`` selects must run whenever the block is out of reset.

Every clock is constrained with a 50% duty cycle. The 6.6 ns limit on each phase of ``clk_samp`` assumes ``clk_s75`` at 50% duty at the pin (6.667 ns phases), and the block may use up to 0.067 ns of that for its own difference between rise and fall delay. On the routed database of the release layout, with routed parasitics at ss, the clock phase report (``scripts/clock_report.tcl``) gives a shortest high phase of 6.479 ns and a shortest low phase of 6.625 ns over the ``clk_samp`` sinks in av. The high phase therefore misses the limit inside the block (``signoff/pending``, ``clock_phase``), and no duty-cycle error of the converter PLL can be absorbed until the tree is rebuilt. In ghn the phases at the sinks are 9.816 and 9.954 ns (own checks of the release build, ``runs/release_1_1.rst``).

``clk_s75`` and ``clk_s50`` enter through a ``clkbuf_8``, and ``clk_scan`` and ``clk_host`` through a ``clkbuf_16``, beside the pin. ``clk_phy`` has no input buffer, and its pin drives its test mux over about 0.3 mm of routed wire with one antenna diode, so its insertion depends on the chip's driver. On the release layout, where ``clk_host`` had no input buffer either and its pin drove 1.5 mm of wire, the mean arrival at the port registers at ss is 1.34 ns for ``clk_phy`` and 1.27 ns for ``clk_host`` with an ideal edge at the pin (``make views``), and 1.53 and 2.61 ns behind a ``sky130_fd_sc_hd__buf_4`` (sign-off on the release build). On the layout of commit ``e0be227``, with the ``clk_host`` buffer, sign-off gives a mean arrival at ss of 1.46 ns for ``clk_phy`` and 1.93 ns for ``clk_host`` behind that driver (``runs/antenna_gds.rst``). The timing views assume an ideal edge at the clock pins, so the chip must drive ``clk_phy`` and ``clk_host`` with a strong clock buffer close to the pin or allow for the difference.

``clk_scan`` runs at 20 MHz in shift and must be held low in functional operation. Crossings between ``clk_samp``, ``clk_phy`` and ``clk_host`` are bounded in the block's constraints by a maximum delay at the faster period, with hold removed. A chip-level SDC for flat timing should keep those bounds and must not replace them by clock groups.

Resets
------

Each reset is active low, asserted asynchronously and released through a two-flop synchronizer in its own domain. Assertion needs no clock. The effect of each reset alone is given in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Released by
     - Requirement on the chip
   * - ``rst_samp_n``
     - ``clk_samp``
     - The converter clock that ``rate_sel`` selects must run at the release, because the mux leaves reset on that branch and ``clk_samp`` then clocks the synchronizer. In G.hn ``clk_s75`` must also run for three cycles after the release, because the ``clk_s75`` branch holds the mux's right to open after reset and hands it over.
   * - ``rst_phy_n``
     - ``clk_phy``
     - ``clk_phy`` must run at the release. The sample side of the FIFOs sees this reset through a synchronizer on ``clk_samp``.
   * - ``rst_host_n``
     - ``clk_host``
     - ``clk_host`` must run at the release.

A FIFO side comes out of the other side's reset only on its own clock. All three resets should therefore be asserted together at power-up and released once all clocks run. ``tx_ready``, ``rx_valid`` and ``reg_ack`` stay low while the logic behind them is in reset.

``CTRL.DET_ENABLE`` is 0 after every ``rst_samp_n``, because the template SRAM is not reset and holds unknown words at power-up. No frame is detected until the host has written the templates into the bank not in use (the bank that ``STATUS.TPL_BANK`` does not show), set ``CTRL.TPL_SWAP``, and set ``DET_ENABLE`` once ``STATUS.SWAP_PENDING`` and ``STATUS.LOADING`` read 0. The templates survive a later ``rst_samp_n``, but that reset returns ``STATUS.TPL_BANK`` to 0, so the host sets ``CTRL.TPL_SWAP`` again and sets ``DET_ENABLE`` once the swap has completed in the same way.

Static and asynchronous inputs
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Input
     - Requirement
   * - ``test_mode``
     - Held low in functional operation. The functional timing is closed with ``test_mode`` at 0 only. It may change only while ``rst_samp_n`` is asserted, because it closes the converter branches and opens the ``clk_scan`` branch directly, without the glitch-free handover that ``rate_sel`` gets. The testbench asserts all three resets around every change of ``test_mode``.
   * - ``scan_en``
     - Held low in functional operation, where the timing is closed with it at 0.
   * - ``clk_scan``
     - Not used in functional operation and should be held low then.
   * - ``rate_sel``
     - Asynchronous. It may change at any time out of reset, with both converter clocks running. While ``rst_samp_n`` is asserted every branch of the mux is closed, so ``rate_sel`` may change during the reset too, and the branch that it selects opens through the normal handover after the release.
   * - ``mains_zc``
     - Asynchronous. Each level must last at least 4 ``clk_samp`` cycles.

Port timing
-----------

The converter ports are timed against the edge of the running converter clock at its block pin (``clk_s75`` in av, ``clk_s50`` in ghn). The stream and register ports are timed against the mean arrival of their clock at the block's port registers, and the hand-off constraints move those budgets to the pin by that arrival (see Views). The block is closed with a ``sky130_fd_sc_hd__buf_4`` driving every input and a 10 fF load on every output.

.. list-table::
   :header-rows: 1
   :widths: 24 12 26 38

   * - Ports
     - Mode
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``adc_data``
     - av
     - 1.5, 8.7
     -
   * - ``adc_data``
     - ghn
     - 1.5, 13.0
     -
   * - ``dac_data``, ``agc_gain``
     - av
     -
     - -0.5, 8.733 (valid 4.6 ns after the edge, held 0.5 ns)
   * - ``dac_data``, ``agc_gain``
     - ghn
     -
     - -0.5, 15.4 (valid 4.6 ns after the edge, held 0.5 ns)
   * - ``tx_*``, ``rx_*``
     - av, ghn
     - 0.0, 4.5
     - 0.0, 4.5
   * - ``reg_*``
     - av, ghn
     - 0.0, 8.0
     - 0.0, 8.0
   * - Every strobed port, against its own group's registers
     - shift
     - 0.0, 10.0
     - 0.0, 10.0

The converter budgets are 65% of the 75 MHz period each way because the converters retime through their own latches. All converter ports are registered at the pin. ``rst_samp_n``, ``rst_phy_n``, ``rst_host_n``, ``mains_zc`` and ``rate_sel`` are asynchronous and carry no budget in av and ghn. In shift the resets are held inactive, and ``mains_zc`` and ``rate_sel`` carry the shift budget like the other ports (Scan and test mode).

The converter ports keep the margins below on the build of commit 4a3b122 (``runs/shift_constraints.rst``), as the worst bit of each port in that sign-off run's timing (ns, 5% derate and the constraints' uncertainty). Input setup and hold are at the port flops, and output setup and hold are the valid and hold times at the pin against the budget. The table is written by ``scripts/port_margins.py`` from the run's timing facts, and the script fails on a missing mode or corner and on a port with a bit missing (tried on a copy of the 062af3c run's facts with the ghn folder left out, and with one ``agc_gain`` bit deleted).

.. include:: port_margins.inc

The narrowest are the ADC hold at ss (0.37 ns in ghn and 0.41 ns in av), the valid times of ``dac_data`` and ``agc_gain`` at ss in ghn (0.43 and 0.42 ns) and the output holds at ff (0.50 to 0.52 ns). Every port of the block meets its budget in every mode and corner, and of the ports outside the converter edge ``rx_data`` has the least margin, 0.238 ns at ``rx_data[5]`` at ss in av and ghn; the block's worst setup slack is 0.179 ns, inside the block in av at ss (sign-off ``slack``).

Scan and test mode
------------------

The block has full scan with mux-D flops. Every flop is swapped for its scan twin after the floorplan, and the chains are stitched after global placement by ``flow/scan_stitch.tcl``, in each clock domain in location order. The routed database of the release layout has 7,727 scan flops in eight chains. By the stitching log of the release run, 7,375 are on ``clk_samp``, 252 on ``clk_phy``, 84 on ``clk_host`` and 8 on the falling edge of each converter clock (the mux's own flops). Chain 0 holds the small domains, with three lockup latches where it changes clock tree, and every chain ends on a ``clk_samp`` flop. In the RTL, before stitching, ``scan_out`` is driven low.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Chain
     - Scan flops
     - Lockup latches
     - Shift cycles
   * - 0
     - 965
     - 3
     - 964
   * - 1
     - 966
     - 0
     - 966
   * - 2
     - 966
     - 0
     - 966
   * - 3
     - 966
     - 0
     - 966
   * - 4
     - 966
     - 0
     - 966
   * - 5
     - 966
     - 0
     - 966
   * - 6
     - 966
     - 0
     - 966
   * - 7
     - 966
     - 0
     - 966

Chain 0 needs one cycle fewer than it has flops, because its falling-edge flops hand their last bit to the next rising-edge flop within the same ``clk_scan`` cycle. The shift cycles are traced from the routed database of the release layout by ``scripts/scan_shift.sh``, and its shift simulation through all eight chains found no wrong bit (own checks of the release build, ``runs/release_1_1.rst``). That simulation has no delays, so it shows the order of the chains and not their timing. ``scripts/scan_shift_timed.sh`` runs the same shift with the routed layout's delays at ss and at ff, with ``scan_in`` changing at the falling edge of ``clk_scan``; on the build of commit 4a3b122 it found no wrong bit at either corner, and ``scan_out`` changed 8.073 to 9.917 ns after the clock edge at ss and 3.134 to 4.021 ns at ff (``runs/scan_shift_timed.rst``).

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Port
     - Width
     - Function
   * - ``test_mode``
     - 1
     - High in every test mode
   * - ``scan_en``
     - 1
     - Shift enable, which also opens the mux's TX and RX outputs in test mode
   * - ``clk_scan``
     - 1
     - Shift and capture clock, 20 MHz
   * - ``scan_in``
     - 8
     - Chain inputs
   * - ``scan_out``
     - 8
     - Chain outputs

With ``test_mode`` high, ``clk_samp`` runs from the mux's ``clk_scan`` branch, and balanced test muxes put ``clk_scan`` on the ``clk_phy`` and ``clk_host`` roots and on the mux's own enable flops. The converter clocks should be held low. Each synchronized reset is replaced by its port, so the tester drives the resets of every flop directly. ``test_mode`` may change only while ``rst_samp_n`` is asserted (see Static and asynchronous inputs). The synchronizers and the mux's enable flops are scanned like other flops, and no chain ends on the first stage of a synchronizer. ``scan_en`` enters through a ``clkbuf_16`` and a buffer tree inside the block, whose last stages drive at most 121 scan enable pins each.

Shift is timed at 20 MHz (``constraints/shift.sdc``), with 10 ns of every 50 ns period for the tester on each port. The constraints hold ``test_mode`` and ``scan_en`` at 1 and the three resets inactive: with ``test_mode`` high each reset port drives its flops' reset pins directly, so a reset while the tester shifts clears the chains. Each scan branch of the mux is a latch and a NAND whose enable is ``test_mode``, with ``scan_en`` or the group enable for the TX and RX outputs, so the constants reach the gates without further case analysis. ``clk_scan`` reaches the registers through four roots at different times, so the constraints name it again where it leaves each root (``clk_scan_samp`` at the mux's three outputs, ``clk_scan_conv`` at the converter port branch, ``clk_scan_phy`` and ``clk_scan_host`` at the root test muxes, and ``clk_scan`` itself at the mux enable flops), and each port group counts its budgets from the mean arrival at its own registers: the converter ports from the port branch, the stream ports from the PHY root, the register port from the host root, ``scan_in[0]`` from the mux enable flops where the first chain starts, ``rate_sel`` from both of its groups, and the other scan ports and ``mains_zc`` from the sample clock tree. The scan flops' functional D inputs are not selected while ``scan_en`` is high, so the hold relation is taken off paths from registers and SRAMs into them; ``scripts/check_scan_enable.tcl`` holds every SCE at 1 under those constraints. On the build of commit 4a3b122 the sign-off gives a worst shift setup slack of 6.605 ns at ss and a worst shift hold slack of 0.080 ns at ff, at a scan hop inside ``clk_samp``, over every register (``runs/shift_constraints.rst``). Until commit 6aca366 the constraints left the scan branch closed, and the shift figures covered only the registers outside ``clk_samp``. Capture runs on ``clk_scan`` with ``scan_en`` low but is not constrained as a mode of its own, so flops that capture across the functional clock domains should be masked in the patterns. The SRAMs are not scanned, and the flops that capture their read data should be masked as well.

The testbench checks test mode at the ports: with ``test_mode`` high, ``clk_samp``, ``clk_phy`` and ``clk_host`` follow ``clk_scan``, and the port outputs change only on rising edges of ``clk_scan``.

Supplies, power and IR drop
---------------------------

The block has one supply net and one ground net (``VDD``, ``VSS``). The SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside the block. The supply pins are the block's met5 straps, 120 of each net, which run east and west at the pitch of the chip grid (27.2 um), and the chip's met5 grid joins them where it overlaps the block. Signals stay on met1 to met4. The budget of the block's own drop is derived in :doc:`floorplan`.

Sign-off's power analysis of the release layout gives 133.7 mW at tt_025C_1v80 in av, of which 28.1 mW is in the clock network, 72.0 mW in the SRAMs and 0.16 mW is leakage (133.1 mW on the 062af3c layout). It takes its switching activity from the testbench's ``workload`` run at the 75 MHz sample rate. Sign-off has no power figure for ghn, because that run and the power analysis use the av clocks only.

Sign-off's static IR analysis of the release layout, with the grid held at the supply along every met5 strap, gives a worst drop of 0.755 mV on ``VDD`` (0.042% of 1.8 V) and 0.689 mV on ``VSS``. The chip's limit of 2% per rail covers the chip's grid and the block's grid together, because their drops add, so the block takes 0.04 points of it and leaves 1.96% for the chip's grid down to the block's met5 straps.

Views
-----

``make views`` writes every hand-off view from the final database into ``build/lewisia_dfe/handoff/``, and none of them is committed. It runs at most two OpenROAD or OpenSTA sessions at a time, of four threads each (about 5 minutes on the release build, 11.5 minutes on the aa67a37 layout), and keeps going past a failed check, so that every view is written. The figures below come from ``make views`` on the release build.

.. list-table::
   :header-rows: 1
   :widths: 34 36 16 14

   * - File
     - View
     - Corner
     - Mode
   * - ``lewisia_dfe.gds``
     - Layout, filled, with the kit's cell and SRAM layouts merged (the flow's ``6_final.gds``)
     - all
     - all
   * - ``lewisia_dfe.lef``
     - Abstract
     - all
     - all
   * - ``lewisia_dfe.v``
     - Netlist without supply pins and without tap, fill and decap cells
     - all
     - all
   * - ``lewisia_dfe_pwr.v``
     - Netlist with ``VDD`` and ``VSS`` on every cell, for LVS
     - all
     - all
   * - ``lewisia_dfe_slow.spef``
     - Parasitics with the kit's maximum RC rules
     - ss_100C_1v60
     - all
   * - ``lewisia_dfe_typical.spef``
     - Parasitics with the kit's nominal RC rules
     - tt_025C_1v80
     - all
   * - ``lewisia_dfe_fast.spef``
     - Parasitics with the kit's minimum RC rules
     - ff_n40C_1v95
     - all
   * - ``lewisia_dfe_av_CORNER.lib``
     - Timing model, one for each corner
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - av
   * - ``lewisia_dfe_ghn_CORNER.lib``
     - Timing model, one for each corner
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - ghn
   * - ``lewisia_dfe_av.sdc``, ``lewisia_dfe_ghn.sdc``, ``lewisia_dfe_shift.sdc``
     - Constraints at the pins
     - every corner
     - av, ghn, shift

The abstract is written by ``write_abstract_lef`` and holds each signal pin on its edge, the supply straps as pins on met5, and obstructions over the whole block on li1 and met1 to met4 (with the wells). The tool also obstructs met5, and that obstruction is removed so that the chip's grid can reach the straps. ``scripts/check_abstract.py`` holds the abstract to the routed design on every run.

Each timing model is written by ``write_timing_model`` in an OpenROAD session of its own with only its corner loaded: the corner's cell library, the SRAM view, the routed database and the parasitics of the matching RC corner. The constraints are the mode's own without ``set_driving_cell``, so every pin takes an ideal edge. ``write_timing_model`` applies no derate, so the models carry none, and the chip applies its own derates to their arcs as to any cell. ``clk_samp`` is internal, and the models time its registers from ``clk_s75`` in av and ``clk_s50`` in ghn through the mux. The clock pins carry the insertion of their trees as clock tree path arcs, and a clock pin must be timed with a propagated clock, because an ideal clock would reach the model's clock pins early by that insertion.

``scripts/check_timing_model.tcl`` reads each model back into OpenSTA in a wrapper and times every port against each port clock with zero port delays, once through the model and once on the flat hand-off netlist with its parasitics. Setup and hold of the inputs, the latest clock-to-output of the outputs and any path from an input to an output must agree within 10 ps, and an arc that only one side has fails. An output arc of the model has one delay table, taken from the latest path, so the earliest clock-to-output is listed and not judged. For ``rx_data``, ``rx_sof`` and ``tx_ready``, which are driven through logic of unequal depth, the model is late by up to 2.59 ns at ss, which hides hold margin at the PHY engine. Hold at those receivers must be checked on flat timing or against the figures below. On the release build ``make views`` wrote every view, the abstract check passed (172 signal pins, 120 supply straps of each net on met5), and all six models passed with 498 arcs each. The largest early figure of ``rx_data`` is at ``rx_data[11]`` at ss, ``rx_data[14]`` at tt and ``rx_data[12]`` at ff.

.. list-table:: Model checks on the release build (``make views``)
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 14

   * - Corner
     - Arcs judged
     - Worst difference (ns)
     - ``rx_data`` early (ns)
     - ``rx_sof`` early (ns)
     - ``tx_ready`` early (ns)
     - ``rx_valid`` early (ns)
     - Other outputs early (ns)
   * - ss_100C_1v60
     - 498
     - 0.0006
     - 2.59
     - 2.41
     - 1.30
     - 1.12
     - 0.016
   * - tt_025C_1v80
     - 498
     - 0.0006
     - 1.24
     - 1.15
     - 0.63
     - 0.54
     - 0.008
   * - ff_n40C_1v95
     - 498
     - 0.0003
     - 0.74
     - 0.68
     - 0.37
     - 0.31
     - 0.003

The figures are the same for the av and ghn models. An early figure is how much sooner the fastest path of the flat netlist reaches the pin than the model's arc says.

The constraints at the pins define the port clocks with the uncertainties of the block's own constraints, hold the test inputs by case analysis, and keep the exceptions on the asynchronous and scan ports with their reasons. The stream, register and shift budgets count from the mean clock arrival at the port registers, so each hand-off SDC opens with the table of those arrivals that ``make views`` measures at every corner, and moves the budgets to the pin by them. The corner is chosen by setting ``lewisia_dfe_corner`` before the file is read (ss_100C_1v60 by default). The model's arcs from the converter clock to ``rx_data`` and ``rx_sof`` are the stream FIFO's crossing from the sample clock, which the SDC bounds by the block's 10 ns plus the mean ``clk_samp`` arrival. The other crossings inside the block refer to ``clk_samp`` at the mux output and are only in the block's own constraints (``constraints/av.sdc`` and the others), which flat timing of the chip must use. ``make views`` reads each hand-off SDC as the chip's top would, at every corner (``scripts/check_handoff_sdc.tcl``): around the mode's model in av and ghn, and around the flat netlist with its parasitics in shift, which has no model. It fails on any warning while the SDC is read, on any entry of OpenSTA's ``check_setup`` that no maximum delay from a pin in the SDC explains, and on a negative setup or hold slack, without derates. It was seen to fail on a copy of the av SDC with one port pattern misspelled (two warnings while reading), on the shift SDC as it stood before the scan branch was held open (14,073 unconstrained endpoints), and on the shift SDC that counted every port from one mean arrival (hold -1.939 ns at ss). On the build of commit 4a3b122 every hand-off SDC passes at every corner. The 13 inputs that the SDC bounds only by a maximum delay from the pin (the resets, ``mains_zc``, ``rate_sel`` and ``scan_in``) have no input delay, and around the model, whose arcs at those pins are setup checks against a clock, OpenSTA lists them as unconstrained: the model does not carry those bounds, which only flat timing checks. The worst setup slack is 0.463 ns at ``rx_data[5]`` at ss in av and ghn, and the worst hold slack 0.180 ns at ``tx_data[8]`` at ff. The shift SDC, read around the flat netlist, has its worst setup slack at ss (7.075 ns) and its worst hold slack at ff (0.141 ns at an SRAM address pin, 0.480 ns at ss).

.. list-table:: Mean clock arrival at the registers with an ideal edge at the pin, build of commit 4a3b122 (``make views``, ns)
   :header-rows: 1
   :widths: 16 10 10 10 10 11 11 11 11 10

   * - Corner
     - ``clk_phy``
     - ``clk_host``
     - ``clk_samp`` av
     - ``clk_samp`` ghn
     - ``clk_scan`` mux flops
     - ``clk_scan_conv``
     - ``clk_scan_phy``
     - ``clk_scan_host``
     - ``clk_scan_samp``
   * - ss_100C_1v60
     - 1.334
     - 1.255
     - 4.063
     - 4.096
     - 2.741
     - 4.610
     - 3.863
     - 3.745
     - 6.509
   * - tt_025C_1v80
     - 0.739
     - 0.697
     - 2.267
     - 2.289
     - 1.554
     - 2.503
     - 2.100
     - 2.038
     - 3.601
   * - ff_n40C_1v95
     - 0.500
     - 0.462
     - 1.533
     - 1.549
     - 1.002
     - 1.608
     - 1.350
     - 1.304
     - 2.367

The last five columns are shift: ``clk_scan`` as it reaches each group of port registers, with the mux's scan branch held open (see Scan and test mode). The hand-off shift SDC moves each group's budgets to the pin by its own column, and ``rate_sel``, whose registers lie in two groups, takes the earlier arrival for hold and the later one for setup. No derate is applied, so these arrivals differ slightly from the sign-off's.

SRAM views
----------

The SRAM macro (``sky130_sram_2kbyte_1rw1r_32x512_8``) has a Liberty view at the typical corner only. Timing at ss and ff uses that view with a 10% derate, so every SRAM figure is an estimate. This includes the slack of paths to and from the SRAMs, hold at the SRAM inputs at ff and the insertion at the SRAM clock pins. The IR-drop figure takes 6 mW per SRAM from the specification's limits rather than from the view, so it is an estimate as well. The macro gives read data after the falling edge of its clock (0.38 to 0.53 ns in the typical view), and the block captures it on the next rising edge beside the macro. Half a period is therefore left for the read, which keeps a margin of over 5 ns in av against the typical figure.

The timing models of the hand-off are written with the same typical view at every corner, without the derate.
