Interface
=========

Lewisia-DFE has four functional interfaces (converters, PHY streams, host register port, mains zero crossing) and one test interface. This chapter gives everything that can be seen at the ports and in the registers. Timing figures are at the block pins.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 6 14 50

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk_s75``
     - in
     - 1
     - W
     -
     - 75 MHz converter clock, HomePlug AV rate
   * - ``clk_s50``
     - in
     - 1
     - W
     -
     - 50 MHz converter clock, G.hn rate, asynchronous to ``clk_s75``
   * - ``rst_samp_n``
     - in
     - 1
     - W
     - async
     - Sample-domain reset, active low. Also resets the clock mux.
   * - ``adc_data``
     - in
     - 12
     - W
     - clk_samp
     - ADC sample, two's complement
   * - ``dac_data``
     - out
     - 12
     - W
     - clk_samp
     - DAC sample, two's complement, zero while receiving
   * - ``agc_gain``
     - out
     - 6
     - W
     - clk_samp
     - Receive gain code for the converter's amplifier, unsigned
   * - ``clk_phy``
     - in
     - 1
     - E
     -
     - 100 MHz PHY engine clock
   * - ``rst_phy_n``
     - in
     - 1
     - E
     - async
     - PHY-domain reset, active low
   * - ``tx_data``
     - in
     - 16
     - E
     - clk_phy
     - Transmit sample in bits 11:0 (two's complement), bits 15:12 ignored
   * - ``tx_valid``
     - in
     - 1
     - E
     - clk_phy
     - Transmit word valid
   * - ``tx_last``
     - in
     - 1
     - E
     - clk_phy
     - Marks the last sample of the last symbol of a frame
   * - ``tx_ready``
     - out
     - 1
     - E
     - clk_phy
     - Transmit FIFO can take a word
   * - ``rx_data``
     - out
     - 16
     - E
     - clk_phy
     - Received sample, 12 bits sign-extended to 16
   * - ``rx_valid``
     - out
     - 1
     - E
     - clk_phy
     - Receive word valid
   * - ``rx_sof``
     - out
     - 1
     - E
     - clk_phy
     - First sample of a frame (first body sample of the frame's first symbol)
   * - ``rx_ready``
     - in
     - 1
     - E
     - clk_phy
     - PHY can take a word
   * - ``clk_host``
     - in
     - 1
     - N
     -
     - 50 MHz host bus clock
   * - ``rst_host_n``
     - in
     - 1
     - N
     - async
     - Host-domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - N
     - clk_host
     - Request of the four-phase handshake
   * - ``reg_we``
     - in
     - 1
     - N
     - clk_host
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - N
     - clk_host
     - Register index
   * - ``reg_wdata``
     - in
     - 32
     - N
     - clk_host
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - N
     - clk_host
     - Acknowledge of the four-phase handshake
   * - ``reg_rdata``
     - out
     - 32
     - N
     - clk_host
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``reg_irq``
     - out
     - 1
     - N
     - clk_host
     - Interrupt, high while any enabled status bit is set
   * - ``mains_zc``
     - in
     - 1
     - N
     - async
     - Mains zero-crossing comparator. Each edge is a zero crossing.
   * - ``rate_sel``
     - in
     - 1
     - N
     - async
     - Rate select, 0 for HomePlug AV (``clk_s75``), 1 for G.hn (``clk_s50``)
   * - ``clk_scan``
     - in
     - 1
     - S
     -
     - 20 MHz scan shift clock
   * - ``test_mode``
     - in
     - 1
     - S
     - static
     - 1 in every test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - S
     - clk_scan
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - S
     - clk_scan
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - S
     - clk_scan
     - Scan chain outputs, driven low until the chains are stitched

In functional operation ``test_mode`` and ``scan_en`` must be held low.

Converter port
--------------

One sample moves each way on every ``clk_samp`` cycle. ``adc_data`` is captured by a flip-flop at the pin on the rising edge of ``clk_samp`` and must be valid from 8.7 ns after the clock edge at the pin (1.5 ns minimum) in AV mode. ``dac_data`` and ``agc_gain`` leave flip-flops at the pins and are valid within 4.6 ns after the edge and held for 0.5 ns. ``clk_samp`` is not a port. The converters take the running converter clock, ``clk_s75`` or ``clk_s50``, and the block forwards no clock.

While the block transmits, ``dac_data`` carries the filtered transmit signal. While it receives, and while no frame is being sent, ``dac_data`` is zero.

PHY streams
-----------

Both streams use valid/ready on ``clk_phy``. A word moves on a rising edge at which valid and ready are both high. Each stream passes through a 16-word asynchronous FIFO.

**Transmit.** The PHY delivers each symbol as exactly *N* consecutive samples (*N* is the symbol length of the rate in effect, see ``SYM_LEN``). ``tx_last`` is set on the last sample of the last symbol of a frame and is ignored on every other sample. The block inserts the prefix, windows and overlaps the symbols, filters them and sends them to the DAC. ``tx_ready`` is low while the FIFO is full, while ``rst_phy_n`` or ``rst_samp_n`` is asserted, and for the synchronizer delay after either is released.

``ABORT`` and a change of ``rate_sel`` discard every transmit sample that the block holds, in the FIFO and in the framer. A PHY that is sending therefore stops before the host writes ``ABORT`` and sends the next frame once the write is acknowledged. At a change of ``rate_sel`` it stops and sends again once ``STATUS.RATE`` shows the new rate. A word written between those points may be discarded or sent. The first word after them begins a new symbol.

**Receive.** After a frame is detected, the block sends the *N* body samples of every symbol, without guard intervals, in order. ``rx_sof`` is high on the first sample of the frame. The PHY counts *N* samples per symbol from ``rx_sof``. ``rx_valid`` stays low while either reset is asserted.

While a frame is being received, the PHY may hold ``rx_ready`` low for at most 12 ``clk_phy`` cycles at a time, and must then hold it high for at least 48 cycles before the next stall. A stall of 12 cycles adds at most 9 samples at 75 Msps to the words in flight, and the 48 cycles drain them again. A longer stall can fill the FIFO. A sample that finds the FIFO full is an overflow: the rest of the frame is discarded, ``IRQ_STATUS.RX_OVERFLOW`` is set, and output resumes with the next detected frame and its ``rx_sof``. No partial symbol is ever delivered after a lost sample.

Register port
-------------

The host port is a four-phase request/acknowledge handshake on ``clk_host``:

1. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It holds them until ``reg_ack`` is high.
2. The block performs the access in the sample domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again on the cycle after it sees ``reg_ack`` low.

An access takes about 10 ``clk_host`` cycles at 75 MHz ``clk_samp``, and at most 24 cycles in every mode, template accesses included. A request raised while ``rst_samp_n`` is asserted waits and is performed once the sample domain is out of reset, so ``reg_ack`` stays low until then. A request is taken only when the acknowledge of the previous access has returned low in the sample domain, so the first request after a host reset is never acknowledged by an access from before it.

Accesses to an unused address read 0 and writes to it are ignored. Reads have no side effects, except that a read of ``TPL_DATA`` advances ``TPL_ADDR``.

Mains zero crossing and rate select
-----------------------------------

``mains_zc`` and ``rate_sel`` are asynchronous and are synchronized inside the block. ``mains_zc`` must stay at each level for at least 4 ``clk_samp`` cycles. ``rate_sel`` may change at any time. The clock mux then stops the running converter clock at its low phase and starts the other one, so that ``clk_samp`` has no phase shorter than 6.6 ns. The new rate is in effect (``STATUS.RATE``) within 8 cycles of the new clock.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own clock domain.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect of this reset alone
   * - ``rst_samp_n``
     - Resets the clock mux, every register and state in ``clk_samp``, the sample side of both FIFOs and, through synchronizers, their PHY sides. A frame being sent or received is lost, ``dac_data`` and ``agc_gain`` return to 0 and ``INIT_GAIN`` as soon as the reset is asserted. The detector refills before its first decision. A pending host request waits and is performed after the release. Templates and the other SRAM contents are kept, but the transmit ring is emptied.
   * - ``rst_phy_n``
     - Clears both FIFOs (each side through a synchronizer). In the sample domain it is an abort: a transmit frame ends at once with its partial symbol discarded, the transmit filter is flushed with zeros, and a receive frame ends. Receive output resumes at the next detected frame with ``rx_sof``. Registers keep their values. A pulse of any width has this whole effect.
   * - ``rst_host_n``
     - Resets the host side of the register handshake. ``reg_ack`` and ``reg_irq`` go low. An access in flight may or may not have been performed, and if it was, it used the address and data of its own request. Every register in the sample domain keeps its value.

Registers
---------

Registers are 32 bits wide, indexed by ``reg_addr``, and live in the sample domain. Reserved bits read 0 and ignore writes. Access types: RW read/write, RO read only, W1C write 1 to clear, W1S write 1 to start (reads 0).

.. list-table::
   :header-rows: 1
   :widths: 8 16 6 16 54

   * - Index
     - Name
     - Type
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x4C44_4645
     - Block identifier
   * - 0x01
     - ``CTRL``
     - RW/W1S
     - 0
     - Direction and commands, below
   * - 0x02
     - ``STATUS``
     - RO
     - see below
     - State of the block
   * - 0x03
     - ``IRQ_STATUS``
     - W1C
     - 0
     - Sticky events, below
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 6:0, one for each ``IRQ_STATUS`` bit. ``reg_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``.
   * - 0x05
     - ``FRAME_TIME``
     - RO
     - 0
     - Sample index of the matched-filter peak of the last detected frame
   * - 0x06
     - ``SFO``
     - RO
     - 0
     - Bits 15:0, signed lag offset at the autocorrelator peak in 1/256 sample. Bits 31:16, sample index bits 15:0 of that peak.
   * - 0x07
     - ``MAINS``
     - RO
     - 0
     - Bits 23:0, last half-cycle length less one sample period, in units of 1/150 us. After the first crossing since reset it is the count since the release of ``rst_samp_n``. Bits 26:24, eighth index now.
   * - 0x08
     - ``DET_CFG``
     - RW
     - 0x0010_0402
     - Bits 3:0 ``ACQ_SHIFT``, bits 15:8 ``ENERGY_MIN``, bits 31:16 ``ARM_TIME``
   * - 0x09
     - ``MF_THRESH``
     - RW
     - 0x0000_2000
     - Bits 18:0, matched-filter threshold (unsigned)
   * - 0x0A
     - ``TPL_ADDR``
     - RW
     - 0
     - Bits 8:0, template word address. Bit 8 selects the bank. An advance from 511 wraps to 0.
   * - 0x0B
     - ``TPL_DATA``
     - RW
     - 0
     - Template word at ``TPL_ADDR``. An access advances ``TPL_ADDR`` by one.
   * - 0x0C
     - ``AGC_LEVEL``
     - RW
     - 0x0300_0100
     - Bits 10:0 ``LOW``, bits 26:16 ``HIGH``
   * - 0x0D
     - ``AGC_CTRL``
     - RW
     - 0x0020_1004
     - Bits 3:0 ``SHIFT``, bits 15:8 ``HOLDOFF``, bits 21:16 ``INIT_GAIN``, bit 24 ``FREEZE``. ``INIT_GAIN`` is used only at reset, when it has itself returned to 32, so a written value is only read back.
   * - 0x10 to 0x1C
     - AV rate settings
     - RW
     - see below
     - Used while ``STATUS.RATE`` is 0
   * - 0x20 to 0x2C
     - G.hn rate settings
     - RW
     - see below
     - Used while ``STATUS.RATE`` is 1

CTRL
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Bit
     - Field
     - Type
     - Function
   * - 0
     - ``DIR_REQ``
     - RW
     - Requested direction, 0 receive, 1 transmit. ``STATUS.DIR`` follows it as described under Direction.
   * - 1
     - ``TPL_SWAP``
     - W1S
     - Requests a template bank swap. It takes effect at the start of the next coefficient load.
   * - 2
     - ``ABORT``
     - W1S
     - Ends the current receive frame and the current transmit frame at once, and discards every transmit sample that the block holds (see PHY streams).
   * - 3
     - ``DET_ENABLE``
     - RW
     - 1 lets the detector make decisions. It is 0 after reset, because the template SRAM is not reset. The host writes the templates into the bank not in use, sets ``CTRL.TPL_SWAP``, and sets ``DET_ENABLE`` once ``STATUS.SWAP_PENDING`` and ``STATUS.LOADING`` read 0.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Field
     - Function (reset value)
   * - 0
     - ``DIR``
     - Direction in effect, 0 receive (0)
   * - 1
     - ``RATE``
     - Rate in effect, 0 AV, 1 G.hn (``rate_sel`` at reset)
   * - 2
     - ``TPL_BANK``
     - Template bank the matched filter loads from (0)
   * - 3
     - ``SWAP_PENDING``
     - A bank swap waits for the next coefficient load (0)
   * - 4
     - ``RX_FRAME``
     - A receive frame is in progress (0)
   * - 5
     - ``TX_FRAME``
     - A transmit frame is in progress (0)
   * - 6
     - ``DET_READY``
     - The detector has refilled its sums and may decide (0)
   * - 7
     - ``DIR_PENDING``
     - ``DIR_REQ`` differs from ``DIR`` (0)
   * - 8
     - ``LOADING``
     - A coefficient load is in progress (0)

IRQ_STATUS
~~~~~~~~~~

Each bit is set by its event and cleared by writing 1. An event in the same cycle as the clearing write leaves the bit set.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Field
     - Event
   * - 0
     - ``FRAME_DET``
     - A frame was detected
   * - 1
     - ``RX_OVERFLOW``
     - A receive sample found the FIFO full
   * - 2
     - ``TPL_WRITE_ERR``
     - A template write to the bank in use was discarded
   * - 3
     - ``GUARD_LATE``
     - ``RX_PAYLOAD`` was written after its deadline in a frame
   * - 4
     - ``TX_UNDERRUN``
     - The next symbol was not complete when the framer needed it
   * - 5
     - ``RX_END``
     - A receive frame ended (count, abort or reset)
   * - 6
     - ``TX_END``
     - A transmit frame ended

Rate settings
~~~~~~~~~~~~~

Each rate has its own copy at base 0x10 (AV) or 0x20 (G.hn). The copy of the rate in effect is used.

.. list-table::
   :header-rows: 1
   :widths: 8 14 28 14 14 22

   * - Offset
     - Name
     - Fields
     - AV reset
     - G.hn reset
     - Taken
   * - +0
     - ``SYM_LEN``
     - 11:0 *N*, 128 to 3072
     - 3072
     - 2048
     - at each symbol start
   * - +1
     - ``TX_PAYLOAD``
     - 11:0 payload prefix *P_p*, 24:16 *R*
     - P 789, R 372
     - P 384, R 64
     - *P_p* at frame start, *R* at each symbol start
   * - +2
     - ``WIN_STEP``
     - 15:0 window phase step
     - 176
     - 1024
     - at each symbol start
   * - +3
     - ``RX_HEADER``
     - 11:0 guard, 19:16 symbols
     - 1374, 1
     - 448, 1
     - at frame start
   * - +4
     - ``RX_LEAD``
     - 11:0 guard, 19:16 symbols
     - 567, 2
     - 320, 2
     - at frame start
   * - +5
     - ``RX_PAYLOAD``
     - 11:0 guard, 27:16 symbols
     - 417, 0
     - 320, 0
     - at the deadline
   * - +6
     - ``DET_LAG``
     - 10:0 *L*, 25:16 *K*
     - 384, 384
     - 256, 256
     - at once, with a detector restart
   * - +7
     - ``FIR_C01``
     - 11:0 c0, 27:16 c1
     - 0
     - 0
     - at once
   * - +8
     - ``FIR_C23``
     - 11:0 c2, 27:16 c3
     - 0
     - 0
     - at once
   * - +9
     - ``FIR_C45``
     - 11:0 c4, 27:16 c5
     - 0
     - 0
     - at once
   * - +10
     - ``FIR_C67``
     - 11:0 c6, 27:16 c7
     - c7 = 1024
     - c7 = 1024
     - at once
   * - +11
     - ``TX_HEADER``
     - 11:0 header prefix *P_h*, 19:16 symbols
     - 1746, 1
     - 512, 1
     - at frame start
   * - +12
     - ``TX_LEAD``
     - 11:0 leading prefix *P_l*, 19:16 symbols
     - 939, 2
     - 384, 2
     - at frame start

Legal values: 0 ≤ *R* ≤ 372, *R* ≤ *P_h*, *P_l*, *P_p* ≤ 3534, *R* < *N*, 8 ≤ *L* ≤ 1020, 16 ≤ *K* ≤ 512, *L* + *K* + 2 ≤ 2040. A payload symbol count of 0 means that the frame lasts until ``ABORT``. Other values give undefined output but never stop the block or its ports.

A write to ``RX_PAYLOAD`` of the rate in effect while a receive frame is past its deadline (the end of the last leading symbol's body) takes effect at the next frame, and sets ``GUARD_LATE``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Template write to the bank in use, or to either bank while ``SWAP_PENDING``
     - Acknowledged at once and discarded, and ``TPL_ADDR`` still advances. ``TPL_WRITE_ERR`` is set. Software reads ``STATUS.TPL_BANK`` and ``SWAP_PENDING`` first and writes the other bank.
   * - Template write to the other bank during a coefficient load
     - Performed. The load reads only the bank in use.
   * - ``TPL_SWAP`` during a coefficient load
     - The load in progress finishes from the old bank. The swap takes effect at the start of the next load, which follows at once.
   * - ``TPL_SWAP`` while transmitting
     - Stays pending (``SWAP_PENDING``). It takes effect at the load that follows the return to receive.
   * - Two ``TPL_SWAP`` before a load
     - The second is absorbed: one swap takes place.
   * - Template access while transmitting
     - Performed. Port 0 of the template SRAM has its own clock gate.
   * - ``DIR_REQ`` change during a frame
     - Waits for the frame to end (payload count, ``ABORT``, underrun or a reset), then for the transmit filter flush (to receive).
   * - ``DET_LAG`` write of the rate in effect
     - The detector restarts and refills.
   * - ``TX_HEADER``, ``TX_LEAD`` or the prefix of ``TX_PAYLOAD`` written during a transmit frame
     - The frame in progress keeps the schedule that it latched at its start. The new value is used from the next frame on. No status bit is set. A write that reaches the register file within two ``clk_samp`` cycles of a frame start may be used by that frame or by the next one.
   * - ``ABORT`` during a transmit frame, or with transmit words waiting
     - A frame in progress ends at once without a tail (``TX_END``). Every transmit sample in the framer and the FIFO is discarded, also while the direction is receive. The PHY's first word after the acknowledge begins a new symbol.
   * - ``ABORT`` and a frame end in the same cycle
     - One frame end. ``RX_END`` and ``TX_END`` are set once.
   * - ``ABORT`` or ``rst_phy_n`` at a frame detection
     - Either the detection starts no frame and ``FRAME_DET`` is not set, or the frame starts and ends at once, with both ``FRAME_DET`` and ``RX_END`` set.
   * - ``DIR_REQ`` change to transmit at a frame detection
     - Either the change is taken and the detection starts no frame (``FRAME_DET`` is not set), or the frame runs in receive and the change waits for its end.
   * - ``IRQ_STATUS`` clear and its event in one cycle
     - The bit stays set.
   * - ``rate_sel`` change during a frame
     - The frame in progress ends (``RX_END`` or ``TX_END``). Every transmit sample in the framer and the FIFO is discarded, and the detector and guard strip restart, so that no detection made at the old rate starts a frame. The PHY stops sending at the change and sends the next frame's symbols at the new rate once ``STATUS.RATE`` shows it.
