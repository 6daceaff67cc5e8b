Specification
=============

Lewisia-DFE is the digital front end between the modem's converters and its frequency-domain PHY engine. It carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV (3,072-point symbols) and at 50 Msps for the G.hn 25 MHz bandplan (2,048-point symbols). The block is ``lewisia_dfe``, one flat layout on sky130hd with nine 512x32 SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``). Ports and registers are in :doc:`interface`. This chapter gives the function exactly enough for the reference model (``model/``) and the RTL to agree bit for bit.

Notation
--------

*t* is the sample index. The ADC sample captured by the converter port flop at the first rising edge of ``clk_samp`` after the reset synchronizer releases the sample domain, which is the third edge after the mux branch opens, has index 0, and each later edge adds 1. ``x >> n`` is an arithmetic shift right (floor). ``sat_b(x)`` clips *x* to the signed *b*-bit range. Every rate setting (*N*, *P*, *R*, *L*, *K*, guards, FIR coefficients) is the copy of the rate in effect.

Data path
---------

.. code-block:: text

   adc_data -> port flop -> rx_agc --12b--> rx_guard_strip -> RX FIFO -> rx_data
                               |                  ^ frame start
                               +--8b--> det_autocorr, det_matched -> det_control
   tx_data -> TX FIFO -> tx_framer (4 SRAMs) -> tx_fir -> port flop -> dac_data

All units in ``clk_samp`` take or give one sample per cycle. There is no stall anywhere between the ADC and the RX FIFO, or between the framer and the DAC.

Receive gain control (``rx_agc``)
---------------------------------

The AGC output is the ADC sample unchanged, *r(t)*. Gain is applied in the converter's amplifier through ``agc_gain``.

Per sample:

1. *a(t)* = min(\|r(t)\|, 2047).
2. *E(t)* = *E(t-1)* + *a(t)* - (*E(t-1)* >> ``SHIFT``), a 22-bit unsigned average scaled by 2\ :sup:`SHIFT`, with *E* = 0 at reset. ``SHIFT`` is 0 to 10. The level compared below is *e(t)* = *E(t)* >> ``SHIFT``.
3. Adaptation runs while ``STATUS.DIR`` is receive, no receive frame is in progress, and ``FREEZE`` is 0. While a frame is in progress the gain is held. The hold begins within 32 samples after the matched-filter peak *t_p* and ends within 32 samples of the frame's last body sample. The sample on which it begins or ends is not specified, so gain changes that close to either point are not bit-exact.
4. A hold-off counter *h* counts down to 0 once per sample. When *h* = 0 and adaptation runs: if *e* > ``HIGH`` and gain > 0, gain decreases by 1 and *h* = ``HOLDOFF``; else if *e* < ``LOW`` and gain < 63, gain increases by 1 and *h* = ``HOLDOFF``. *h* is tested before it counts down, so steps are at least ``HOLDOFF`` + 1 samples apart.
5. gain = ``INIT_GAIN`` and *h* = 0 at reset.

``agc_gain`` shows the gain register through the output port flop. The loop from ``adc_data`` to ``agc_gain`` has six register stages (port flop, magnitude, average, compare, gain, port flop), so it spans 6 cycles from pin to pin against the limit of 7. With ``SHIFT`` = 0 and ``HOLDOFF`` = 0, a single ADC sample above ``HIGH`` changes ``agc_gain`` at the fifth rising edge after the edge that captured it.

The detector copy is *s(t)* = sat_8((*r(t)* + 8) >> 4).

Preamble detector
-----------------

The detector has a sliding-window autocorrelator (the 2D sliding-window autocorrelator of *Joint Synchronization Using Cyclic Property*, section III) and a matched filter (the convolution metric of *A Novel Timing Synchronization Algorithm Based on Preamble Convolution*, section 3.1). Both read *s(t)*. The signal is real, so only frame timing and sample-clock offset are estimated, and no carrier offset.

Autocorrelator (``det_autocorr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*L* is the preamble repetition period (384 samples in AV, 256 in G.hn) and *K* the window. For the five lags *d* = *L* + *j*, *j* = -2 to +2:

- lag products *p_j(t)* = *s(t)* · *s(t - L - j)*, and moving sums *C_j(t)* = sum over *i* = 0 to *K*-1 of *p_j(t-i)*
- newer energy *E_n(t)* = sum over *i* < *K* of *s(t-i)*\ :sup:`2`
- older energy *O(t)* = sum over *i* < *K* of *s(t - L + 2 - i)*\ :sup:`2`, and for lag *j*, *E_o,j(t)* = *O(t - j - 2)*, so that lag *j* uses the window that starts *L* + *j* samples before the newer one
- metric *M_j(t)* = *C_j(t)* - ((*E_n(t)* + *E_o,j(t)*) >> 1)

This is the energy-normalized metric *C[n,l]* = \|*R[n,l]*\| - *P[n,l]* of the reference, with the sum running backwards from the newest sample, except that the sum keeps its sign. The signal is real and a repeated preamble correlates positively at its period, so a negative sum is never a peak. The G.hn preamble's band (2 to 24 MHz at 50 Msps) correlates negatively one sample off the period, and the magnitude would fold those neighbours upwards and reverse the sign of the SFO estimate. Each sum is updated as *S(t)* = *S(t-1)* + entering - leaving, where the leaving lag product and the leaving newer-energy term come from the product history SRAMs (``u_prod0`` to ``u_prod2``, written *K* samples earlier) and the leaving older-energy term from the delay line (``u_delay``).

**Refill.** The SRAMs are not reset. After a restart every moving sum is cleared, entering terms are forced to zero while *u* < *L* + 2 and leaving terms while *u* < *L* + *K* + 2, where *u* counts samples from 0 since the restart. Every sum then equals its definition from *u* = *L* + *K* + 1, and the older energy of lag +2, which is four samples older, from *u* = *L* + *K* + 5. ``STATUS.DET_READY`` is set from *u* = *L* + *K* + 6. The detector restarts after ``rst_samp_n``, after a change of the mode bit, after a write to ``DET_LAG`` of the rate in effect, and on every return to receive. No decision is made before ``DET_READY``.

Widths: *p* is 16 bits, *C* 25 bits signed, *E_n* and *O* 24 bits unsigned, *M* 26 bits signed.

Matched filter (``det_matched``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*y(t)* = sum over *k* = 0 to TAPS-1 of *c_k* · *s(t-k)*, with 4-bit signed coefficients *c_k* (-8 to 7). TAPS is 64. The accepted range is 64 to 192 in multiples of 8, and 64 was set after the first synthesis because it brings the cell count nearest the planned 39,000. *y* is 19 bits signed. The coefficients are the last TAPS samples of the preamble as seen through the channel estimate, reversed in time and quantized, so that *y* peaks at the last preamble sample.

Templates are held in ``u_template``, 8 taps per word, tap 8\ *w* + *i* in bits 4\ *i* + 3 to 4\ *i*. Template *e* (0 to 7) of bank *b* starts at word 256\ *b* + 32\ *e* and has TAPS/8 words. A coefficient load copies template *e* = eighth index of bank ``TPL_BANK`` into the filter, one word a cycle. A load starts when the eighth index changes, when a swap is requested, after reset, at a change of the mode bit, and at every return to receive (after the detector clocks start), and a load that is requested during another starts after it. A pending swap flips ``TPL_BANK`` at the start of a load. No decision is made while a load is in progress or before the first load after reset has ended.

Decision (``det_control``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``DET_ENABLE`` = 1, ``DET_READY``, no load in progress, the direction receive with no change pending (``DIR_PENDING`` = 0) and no receive frame in progress:

1. **Search.** Let *A(t)* = (*E_n(t)* + *E_o,0(t)*) >> 1. The autocorrelator arms when *M_0(t)* + (*A(t)* >> ``ACQ_SHIFT``) ≥ 0 and *A(t)* ≥ ``ENERGY_MIN`` · 256.
2. **Armed.** For up to ``ARM_TIME`` · 256 samples the detector records the autocorrelator peak. The peak starts as (arming sample, *j* = 0). At each sample from the arming sample on, *M_-1*, *M_0* and *M_+1* are compared in that order and replace the peak when strictly greater. The five metrics *M_-2..2* at the peak's sample are kept with it. A matched-filter peak ends the armed state: the first *t* at which \|*y(t-1)*\| ≥ ``MF_THRESH``, \|*y(t-1)*\| ≥ \|*y(t)*\| and \|*y(t-1)*\| > \|*y(t-2)*\|. The frame starts after sample *t_p* = *t* - 1. If ``ARM_TIME`` · 256 samples pass without a peak, the detector returns to search.
3. **Frame.** ``FRAME_TIME`` = *t_p*, ``SFO`` is computed, ``FRAME_DET`` is set, and the guard strip starts the frame.

**SFO.** With *j_p* the autocorrelator peak lag and *m_-*, *m_0*, *m_+* the metrics at *j_p* - 1, *j_p*, *j_p* + 1, the estimate in 1/256 sample is *θ* = 256 · *j_p* + *μ*, where *μ* = trunc(128 · (*m_-* - *m_+*) / (*m_-* - 2\ *m_0* + *m_+*)), truncated toward zero and clipped to ±128, and 0 if the denominator is 0. This is the vertex of the parabola through the three metrics: the slope over the curvature. The reference's fractional estimator needs lags *j_p* ± 2 around a peak that may itself be at ±1, so ±3 in all, which the five lags do not give. The model records the bias of this estimator. The sample clock offset is *θ* / (256 *L*).

Receive guard strip (``rx_guard_strip``)
----------------------------------------

A frame starts with the header guard at sample *t_p* + 1. It then has ``RX_HEADER`` symbols of guard *G_h*, ``RX_LEAD`` symbols of guard *G_l*, and ``RX_PAYLOAD`` symbols of guard *G_p* (0 symbols: until an abort), each symbol being a guard followed by *N* body samples. The first guard of a frame plus 1 must be at least 24, the detector's latency. The guard strip drops the guards and writes the body samples, 12 bits, to the RX FIFO, with ``rx_sof`` on the first body sample of the first symbol. Header and leading settings, and *N*, are taken at the frame start. ``RX_PAYLOAD`` is taken at its deadline: the last body sample of the last leading symbol (the frame start, if there are no header or leading symbols). A write to ``RX_PAYLOAD`` of the rate in effect after that within the frame sets ``GUARD_LATE`` and waits for the next frame.

A frame ends after its last payload symbol, at ``ABORT``, at an overflow, at a PHY reset (synchronized into ``clk_samp``) and at a change of the mode bit. ``RX_END`` is then set, the AGC adapts again and the detector searches again.

Transmit framer (``tx_framer``)
-------------------------------

The PHY's samples are written to a ring of 4,096 samples in the four transmit SRAMs (``u_txbuf0`` to ``u_txbuf3``, two samples a word, the lower sample in bits 11:0, the upper in bits 27:16). Symbol *m* is stored at *N* consecutive ring positions following symbol *m* - 1. A ring position is free once the framer's body read has passed it. The framer starts a symbol only when all its *N* samples are in the ring.

For each symbol, with *x(n)* its body sample *n* (0 to *N*-1), the framer produces *P* + *N* - *R* output samples. Prefix sample *i* (0 to *P*-1) is *x((N - P mod N + i) mod N)*, so prefix reads start at *N* - (*P* mod *N*) and wrap at *N*. The output of a symbol is:

- *i* = 0 to *R*-1: the overlap, sat_12((pre_i · *w_up(i)* + tail_i · *w_dn(i)* + 2048) >> 12), where pre_i is prefix sample *i* and tail_i is body sample *N* - *R* + *i* of the previous symbol of the frame (0 for the first symbol)
- *i* = *R* to *P*-1: prefix sample *i*
- then body samples 0 to *N* - *R* - 1

After the last symbol of a frame (the symbol whose last sample had ``tx_last``) the framer sends *R* more samples: sat_12((tail_i · *w_dn(i)* + 2048) >> 12). The frame then ends (``TX_END``). If the next symbol of a frame is not complete when the framer needs it, the frame ends in the same way and ``TX_UNDERRUN`` is set. The symbols that follow start a new frame. Between frames the framer sends zeros, at least 24 of them. The gap depends on when the next frame's first symbol is complete, so frames are compared one at a time, each from its first sample.

**Window.** *φ(i)* = (``WIN_STEP`` · *i* + (``WIN_STEP`` >> 1)) mod 2\ :sup:`16`, *q(i)* = *φ(i)* >> 9 (0 to 127), *w_up(i)* = W[*q(i)*] and *w_dn(i)* = W[127 - *q(i)*], where W[*q*] = min(4095, round(4096 · (1 - cos(π (*q* + 0.5) / 128)) / 2)). ``WIN_STEP`` should be round(65536 / *R*). The table is generated by ``model/gen_window_rom.py`` into ``rtl/tx_window_rom.sv``.

**Prefix schedule.** A symbol's prefix *P* follows a schedule of three entries, as the receive guards do. At the frame start the framer latches ``TX_HEADER``, ``TX_LEAD`` and the prefix of ``TX_PAYLOAD`` of the rate in effect. Symbol *k* of the frame (0 for the first) then takes *P_h* while *k* is below the header count *H*, *P_l* while *k* is below *H* plus the leading count, and *P_p* for every later symbol. Each prefix is a guard interval plus *R*, so that consecutive symbols of a frame are spaced *N* plus their guard apart and a receiver with the same guard schedule finds each body. In AV the header, leading and payload prefixes are 1,374 + 372, 567 + 372 and 417 + 372 (or 567 + 372). The frame start is the start of the frame's first symbol: the first symbol after reset, after a symbol with ``tx_last``, after an underrun, after ``ABORT`` and after a change of the mode bit. A write to the schedule during a frame is used from the next frame on. With both counts at 0 every symbol takes *P_p*.

*N*, *R* and ``WIN_STEP`` are taken at the start of each symbol (the overlap uses the new symbol's *R*). A change of the mode bit, ``ABORT`` and a PHY reset end the frame at once (the output drops to zero with no tail) and discard every transmit sample that the block holds, in the ring and in the TX FIFO, whatever the direction. The next sample that the PHY writes begins a new symbol.

Transmit filter (``tx_fir``)
----------------------------

*f(t)* = sat_12((sum over *k* = 0 to 7 of *c_k* · (*v(t-k)* + *v(t-15+k)*) + 1024) >> 11), with *v* the framer output and *c_k* signed 12-bit coefficients (1024 is 0.5). The filter's own pipeline delay is not part of this formula. ``dac_data`` is *f* through the port flop.

Direction
---------

``STATUS.DIR`` follows ``CTRL.DIR_REQ``:

- to transmit: once no receive frame is in progress or starting
- to receive: once no transmit frame is in progress and 32 further cycles have flushed the transmit filter with zeros

The transmit groups (framer, the four transmit SRAMs, FIR) are clocked only while ``DIR`` is transmit or the flush runs. The receive groups (autocorrelator, matched filter, ``u_delay``, ``u_prod0`` to ``u_prod2``, template port 1) are clocked only while ``DIR`` is receive. While a group is gated off its outputs into ungated logic are forced to zero and its strobes low. At the return to receive the detector restarts and a coefficient load follows.

Rate
----

The running branch of the clock mux is synchronized into ``clk_samp`` as the mode bit (``STATUS.RATE``). It selects the AV or G.hn copy of every rate setting. A change of the mode bit ends any frame, restarts the framer, the detector and the guard strip, and starts a coefficient load.

Mains phase (``mains_phase``)
-----------------------------

``mains_zc`` is synchronized into ``clk_samp``. Each edge of the synchronized signal is a zero crossing. A counter adds 2 each cycle at the AV rate and 3 at the G.hn rate, so it counts in units of 1/150 us at either rate. At each zero crossing its value becomes the half-cycle length (``MAINS`` bits 23:0, saturating at 2\ :sup:`24` - 1), the counter restarts at 0 and the eighth index at 0. The crossing cycle itself is not counted, so the length is one sample period (2 or 3 units) short. During a half-cycle the eighth index is the largest *e* ≤ 7 with counter ≥ *e* · (length >> 3), using the last measured length. Before the first full half-cycle the eighth index stays 0. ``mains_phase`` is on the ungated clock.

Register port (``host_port``, ``reg_file``)
-------------------------------------------

``host_port`` in ``clk_host`` registers the request and its fields, and passes a request level to the sample domain through a two-flop synchronizer. ``reg_file`` performs the access and returns a done level the same way. The address, data and read-data words cross as held data, qualified by these levels. Neither domain's reset clears them, because the other side may still be taking them. ``host_port`` raises ``reg_ack`` when done arrives, lowers its request level, and lowers ``reg_ack`` once ``reg_req`` is low. It takes a new request only when its synchronized done is low. ``reg_irq`` is the synchronized OR of the enabled status bits.

Template accesses go to ``u_template`` port 0, which is clocked by the common output of the clock mux and so runs in either direction.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Registers
   * - ``clk_s75``
     - 13.333 ns
     - The clock mux's enable flops on the 75 MHz side
   * - ``clk_s50``
     - 20 ns
     - The clock mux's enable flops on the 50 MHz side
   * - ``clk_samp``
     - 13.333 ns (av), 20 ns (ghn)
     - The data path, registers and all nine SRAMs
   * - ``clk_phy``
     - 10 ns
     - The PHY sides of both FIFOs
   * - ``clk_host``
     - 20 ns
     - The host side of the register handshake
   * - ``clk_scan``
     - 50 ns
     - Every flop in scan shift

``clk_samp`` is the output of a glitch-free mux of ``clk_s75``, ``clk_s50`` and ``clk_scan``. Each converter branch is enabled by a flop on the falling edge of its own clock, and each branch synchronizes ``rate_sel`` on that edge through two flops of its own. Exactly one converter branch holds the right to open, and after reset it is the ``clk_s75`` branch. The holder opens while its synchronized ``rate_sel`` selects it. Once it no longer does, the holder closes its gate, keeps it closed for one more cycle and then toggles its handover flop. The other branch takes the toggle through a two-flop synchronizer and holds the right from that edge on. The handover flops are the only signals that pass between the two branches, so one branch has closed before the other opens, whatever the timing of ``rate_sel``. The mux has three outputs, one for each clock group, and each output has a gate for each branch and a combining NAND of its own, all sharing the synchronizers, the handover and the enables. A branch gate is a latch (``sky130_fd_sc_hd__dlxtn``), open while its own clock is low, on the enable, and a NAND of the clock and the latched enable. The branch NANDs are of the combining NAND's kind with their third input tied high, so that each edge passes two alike NANDs once rising and once falling. ``test_mode`` closes the converter branches and opens the ``clk_scan`` branch of every output. Balanced test muxes select ``clk_scan`` for ``clk_phy``, ``clk_host`` and the mux's own flops while ``test_mode`` is high.

A change of ``rate_sel`` takes the following falling edges, counted on the clock of the branch that acts.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Branch
     - Falling edges
   * - ``rate_sel`` passes the synchronizer
     - old
     - 2
   * - Gate closed
     - old
     - 1
   * - Gate kept closed, handover toggled
     - old
     - 1
   * - Handover passes the synchronizer
     - new
     - 2
   * - Gate opened
     - new
     - 1

The new branch therefore opens about 0.11 us after a change from AV to G.hn and 0.12 us after one from G.hn to AV, and ``clk_samp`` stops for the last 0.06 to 0.07 us of that. A change that is reversed before the falling edge of the new clock that takes the handover toggle (the first one after the old clock's 4th falling edge since the change) never opens the new branch. A later reversal acts as a second change. For any timing of ``rate_sel`` and of both clocks, the branch that ``rate_sel`` selects is open within 8 rounds after its last change or after the release of ``rst_samp_n``, where a round ends once each converter clock has fallen since the previous round ended.

Clock gating is part of the mux, and no other clock gate is kept:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Output
     - Group
     - Branch latch input
   * - TX
     - ``tx_framer``, ``tx_fir``, the four transmit SRAMs
     - branch enable and the transmit enable
   * - RX
     - ``det_autocorr``, ``det_matched``, the delay line and product SRAMs, ``u_template`` port 1
     - branch enable and the receive enable
   * - common
     - every other register, the converter port flops and ``u_template`` port 0
     - branch enable

The transmit and receive enables are also 1 while the sample domain is in reset. In test mode the scan branch of the TX and RX outputs opens with the group's enable or ``scan_en``, so shift clocks every flop and capture follows the functional enables.

Resets
------

``rst_samp_n``, ``rst_phy_n`` and ``rst_host_n`` are each asserted asynchronously and released through a two-flop synchronizer in their own domain (``reset_sync``). In test mode each synchronized reset is replaced by its port. A stream FIFO side is reset by its own domain's reset or by the other side's reset synchronized into its clock. The sample domain takes the abort of a PHY reset from that synchronized copy through a two-flop synchronizer. The copy stays asserted until the second ``clk_samp`` edge after the release, so a pulse of any width aborts.

Units and interfaces
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``lewisia_dfe``
     - Top: ports, port flops, SRAM wrappers and units
   * - ``clock_mux_glitch_free``
     - Three-input ``clk_samp`` mux with an output for each clock group
   * - ``clock_mux_test``
     - Balanced scan clock mux
   * - ``clock_gate``
     - Branch gate of the mux: a latch and a NAND
   * - ``sync_bit``
     - Two-flop synchronizer
   * - ``reset_sync``
     - Reset synchronizer with test bypass
   * - ``sram_512x32``
     - Wrapper of the SRAM macro with registered inputs and read data
   * - ``stream_fifo``
     - 16-word asynchronous FIFO, Gray pointers, flush on the read side
   * - ``host_port``, ``reg_file``
     - Register handshake and registers
   * - ``rx_agc``, ``rx_guard_strip``
     - Receive units
   * - ``det_autocorr``, ``det_matched``, ``det_control``
     - Detector
   * - ``tx_framer``, ``tx_window_rom``, ``tx_fir``
     - Transmit units
   * - ``mains_phase``
     - Mains half-cycle measurement
   * - ``dir_control``
     - Direction, flush and clock-gate enables

``sram_512x32`` has ports ``clk0``, ``clk1``, port 0 (``en0``, ``we0``, ``addr0[8:0]``, ``wdata0[31:0]``, ``rdata0[31:0]``) and port 1 (``en1``, ``addr1[8:0]``, ``rdata1[31:0]``). A request presented in cycle *n* is registered beside the macro at edge *n* + 1, the macro takes it at edge *n* + 2 and its read data is registered beside the macro at edge *n* + 3, so read data is valid in cycle *n* + 3 and stays until the next read on that port. The wrapper never issues a write and a read of one address on one edge, and the units never request one.

Cycle-level behaviour
---------------------

The formulas above fix every output value. The following rules fix the cycles on which the units act, where the bench or the host can see them.

**Detector.** det_matched gives y(t) six cycles after s(t) enters it, for every TAPS, and det_autocorr gives the metrics of s(t) twelve cycles after it. det_control holds y to meet them and raises the frame start 14 cycles after sample t_p + 1 entered the detector. FRAME_TIME changes with the frame start and SFO 12 cycles later, and ``FRAME_DET`` is set one cycle after SFO, so that a host that answers the interrupt reads the new SFO. The sample beside the restart pulse at det_autocorr has u = 0, and after rst_samp_n it is the sample in the first cycle after the release. L and K are taken at the restart, and DET_READY falls in the cycle after it. Each product history word is written at u mod 512, and in the same cycle the word at u - K + 3 is read, so that with the read latency of three cycles each leaving term arrives when its sample is K old and no read meets the write address. The arming sample counts as the first armed sample, so the peak is updated and the matched-filter test is made on it too. The detector searches again from the sample after ARM_TIME · 256 armed samples, which is one sample when ARM_TIME is 0, and it also returns to search on any sample where a decision condition fails. No decision is made on the sample after a decision, nor until 14 cycles after the last coefficient word of a load, so that y(t - 2) to y(t) all come from one template. No decision is made in a cycle in which ``ABORT``, a PHY reset or a change of the mode bit is requested (one cycle before the abort reaches the units), nor in the cycle before a restart pulse reaches det_autocorr. Every decision therefore starts a frame, and every ``FRAME_DET`` is followed by the ``RX_END`` of its frame. Decisions resume in the cycle after a frame ends, so the next frame's t_p can lie up to 13 samples before the previous frame's last body sample. Loads run only while the direction is receive. A load cut short by the change to transmit runs again on the return, and its template reads start two cycles after the load starts, after any bank flip. The matched-filter delay line is cleared by rst_samp_n and keeps its samples while the receive clocks are stopped. Every metric lies between -2^24 and 2^23, and the SFO division relies on this range.

**Receive and transmit units.** The AGC loop has six registers from pin to pin, so a sample captured at edge k changes ``agc_gain`` at edge k + 5. The gain decision for sample t uses ``STATUS.DIR``, ``FREEZE`` and the receive-frame state as they are when sample t + 2 leaves ``rx_agc``, and the port flop content from before the first edge after reset is not averaged. The guard strip accepts a frame start until the cycle in which the first body sample, t_p + 1 plus the first guard, is at its input. With header symbols and no leading symbols, ``RX_PAYLOAD`` is taken at the last body sample of the last header symbol. A write to ``RX_PAYLOAD`` in the cycle of the deadline is taken and is not late. The framer decides on the next symbol 24 cycles before its first output sample. A symbol that is not complete by then ends the frame as an underrun. The same happens, from the second symbol of a frame on, when P + N − 2R is below 24, because the tail read of the previous symbol has not finished. The tail overlapped with a new symbol is the last R samples of the previous one for the new symbol's R, and the framer keeps the last 372 samples of every symbol in the ring until that symbol is finished. The tail that ends a frame uses the R and ``WIN_STEP`` of the last symbol. A new frame starts at least 28 cycles after the previous one ends. Every unit registers its settings, which take effect one cycle after they change.

**Clocks, resets and registers.** Every branch of the clock mux is closed while ``rst_samp_n`` is asserted, so ``clk_samp`` stops during the reset. Each converter branch of the mux leaves reset through a two-flop synchronizer of its own. After the release ``clk_samp`` stays stopped until the branch enable has passed its synchronizer, which takes three falling edges of ``clk_s75`` in AV. In G.hn the ``clk_s75`` branch first hands the right to open over, so ``clk_s75`` must run for three cycles after the release, and ``clk_samp`` starts about 0.1 us later. ``rate_sel`` may change at any time, during the reset too. The sample domain's reset synchronizer holds the domain for the first two ``clk_samp`` edges after the branch opens, so registers that reset synchronously see their reset on an edge. ``test_mode`` must change only while ``rst_samp_n`` is asserted. The mode bit is synchronized without reset and ``STATUS.RATE`` is valid in the first cycle after the release. ``host_port`` takes no request for eight ``clk_host`` cycles after its reset, and ``reg_file`` raises done only while the request is still present. A request cut short by a host reset may therefore have been performed without an acknowledge, with its own address and data, and an access performed just before ``rst_samp_n`` may still be acknowledged during that reset, with its own read data. A template write is discarded with ``TPL_WRITE_ERR``, and ``TPL_ADDR`` still advances, when its bank is in use or while ``SWAP_PENDING`` is set, because the pending swap can put either bank in use at the next load. An abort that arrives while the transmit clocks are stopped is held and given to the framer at its next clock edge. The TX FIFO is on the ungated clock. It drops every word that its read side has seen by the cycle after the abort request, one a cycle, and the framer reads none of them. A transmit frame that starts during the filter flush returns the direction to transmit. The ``RX_PAYLOAD`` and ``DET_LAG`` write pulses are high in the cycle in which the new value is first seen. Bits 15:12 of ``tx_data`` are not stored, and ``rx_data`` and ``rx_sof`` read zero while ``rx_valid`` is low.

Verification
------------

The Python model in ``model/`` implements this chapter and writes the bench's vectors in ``tests/cases/``. The top-level bench in ``tb/`` is self-checking and compares the block with those vectors bit for bit. Its runs are listed in :doc:`verification`.
