Integration notes
=================

Lewisia-DFE is delivered as one hard block, ``lewisia_dfe``, of 2,055 x 3,288 um. That outline is derived from the synthesis at TAPS = 64 (``runs/placement.rst``, :doc:`floorplan`) and is fixed at RTL freeze. The block takes the converter clocks, the PHY engine clock, the host bus clock and a scan clock, each with its own reset where it has logic behind it. Its ports and registers are described in :doc:`interface`, and this chapter gives what the chip must provide around them.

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

The 6.6 ns limit on each phase of ``clk_samp`` assumes ``clk_s75`` at 50% duty at the pin (6.667 ns phases). The block may use up to 0.067 ns of that for its own difference between rise and fall delay, and the clock phase report gives the figure. Each phase of ``clk_s75`` at the block pin must therefore be at least 6.6 ns plus that figure.

Crossings between ``clk_samp``, ``clk_phy`` and ``clk_host`` are bounded in the block's constraints by a maximum delay at the faster period, with hold removed. A chip-level SDC should keep those bounds and must not replace them by clock groups.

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

``CTRL.DET_ENABLE`` is 0 after every ``rst_samp_n``, because the template SRAM is not reset and holds unknown words at power-up. No frame is detected until the host has loaded the templates of the bank in use (``STATUS.TPL_BANK``) and set ``DET_ENABLE``. The templates survive a later ``rst_samp_n``, but ``DET_ENABLE`` must then be set again.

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
     - Asynchronous. It may change at any time out of reset, with both converter clocks running. While ``rst_samp_n`` is asserted the mux holds the selected branch open directly from ``rate_sel``, so ``rate_sel`` must be stable from a handover (about four cycles of the slower clock) before the reset is asserted until the release.
   * - ``mains_zc``
     - Asynchronous. Each level must last at least 4 ``clk_samp`` cycles.

Port timing
-----------

The converter ports are timed against the edge of the running converter clock at its block pin (``clk_s75`` in av, ``clk_s50`` in ghn). The stream and register ports are timed against the mean arrival of their clock at the block's port registers, so the chip adds the block's ``clk_phy`` and ``clk_host`` insertion, which the block's Liberty view carries. Every port is characterized with a ``sky130_fd_sc_hd__buf_4`` driver and a 10 fF load.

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
   * - Every strobed port
     - shift
     - 0.0, 10.0
     - 0.0, 10.0

The converter budgets are 65% of the 75 MHz period each way because the converters retime through their own latches. All converter ports are registered at the pin. ``rst_samp_n``, ``rst_phy_n``, ``rst_host_n``, ``mains_zc`` and ``rate_sel`` are asynchronous and carry no budget.

Scan and test mode
------------------

The block has full scan with mux-D flops in eight chains of about equal length, each within one clock domain or with a lockup latch where it changes domain. Every flop is swapped for its scan twin after the floorplan, and the chains are stitched after global placement. The placed design has 8,942 scan flops, about 1,118 a chain (``runs/placement.rst``). In the RTL, before stitching, ``scan_out`` is driven low.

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
     - Shift enable, also the test enable of every clock gate. Not yet buffered inside the block at placement, see below.
   * - ``clk_scan``
     - 1
     - Shift and capture clock, 20 MHz
   * - ``scan_in``
     - 8
     - Chain inputs
   * - ``scan_out``
     - 8
     - Chain outputs

With ``test_mode`` high, ``clk_samp`` runs from the mux's ``clk_scan`` branch, and balanced test muxes put ``clk_scan`` on the ``clk_phy`` and ``clk_host`` roots and on the mux's own enable flops. Each synchronized reset is replaced by its port, so the tester controls the resets directly. The synchronizers and the mux's enable flops are scanned like other flops, and no chain ends on the first stage of a synchronizer.

The testbench checks test mode at the ports: with ``test_mode`` high, ``clk_samp``, ``clk_phy`` and ``clk_host`` follow ``clk_scan``, and the port outputs change only on rising edges of ``clk_scan``. No pattern has been shifted through the chains yet, because the scan shift simulation is planned and not written. At placement ``scan_en`` still drives every SCE pin straight from the port (a 246 ns slew, ``runs/placement.rst``). A buffer tree inside the block is planned before the clock tree, and the pin load in the block's Liberty view will follow from it.

Shift is the only timed test mode. Capture runs on ``clk_scan`` with ``scan_en`` low but is not constrained as a mode of its own, so flops that capture across the functional clock domains should be masked in the patterns. The SRAMs are not scanned, and the flops that capture their read data should be masked as well.

Supplies and power grid
-----------------------

The block has one supply net and one ground net (``VDD``, ``VSS``). The SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside the block. The supply pins are the block's met5 straps, which run east and west at the pitch of the chip grid (27.2 um), and the chip's met5 grid joins them where it overlaps the block. Signals stay on met1 to met4. The block's static IR drop is limited to 2% of the supply on each rail, measured from its met5 pins, and the chip's own drop down to met5 comes on top of it. The budget is derived in :doc:`floorplan`.

SRAM views
----------

The SRAM macro (``sky130_sram_2kbyte_1rw1r_32x512_8``) has a Liberty view at the typical corner only. Timing at ss and ff uses that view with a 10% derate, so every SRAM figure is an estimate. This includes the slack of paths to and from the SRAMs, hold at the SRAM inputs at ff and the insertion at the SRAM clock pins. The IR-drop figure takes 6 mW per SRAM from the specification's limits rather than from the view, so it is an estimate as well. The macro gives read data after the falling edge of its clock (0.38 to 0.53 ns in the typical view), and the block captures it on the next rising edge beside the macro. Half a period is therefore left for the read, which keeps a margin of over 5 ns in av against the typical figure.
