Verification
============

Lewisia-DFE is verified against a Python reference model of :doc:`specification`, kept in ``model/``. The model writes the vectors of every bench run into ``tests/cases/``. The top-level testbench in ``tb/`` is written from the specification and the interface chapter, drives and watches only the ports of ``lewisia_dfe``, and compares them with the vectors bit for bit. The sign-off tool runs the bench on the RTL and on the netlists, measures coverage and mutants, and judges equivalence, crossings, timing, layout, IR drop, DRC and LVS. A few scripts of the project's own cover the targets that the tool does not measure.

All twelve bench runs, and ``tx_schedule`` alone, pass on the RTL of commit 3cdaf1b (the transmit prefix schedule), and CI's sign-off run on commit ddf4c3b passed the bench (19 of 19 items), coverage and mutants. The sign-off runs on the routed layouts (``runs/signoff_aa67a37.rst``) simulated the synthesized and routed netlists, and in the release run the gate-level bench passed 24 of 24 items (``runs/release_1_0.rst``).

Bench runs
----------

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` when every comparison has held. A watchdog ends a run that stalls. All twelve runs together must stay under 40 seconds, because the gate-level and mutant checks repeat them. The layout of the vectors is described in ``tests/cases/README.rst``, and the findings are those of :doc:`design_review`.

Several runs end with sections that meet a frame detection, a frame in progress or a register access with a request or a reset. A section that plays folders starts from all three resets, as a run does. Where a case depends on the exact cycle of a detection, the stimulus is applied at each sample offset of a short sweep around the matched-filter peak *t_p* of a folder's preamble, which spans the decision cycle with a few offsets on each side. The detector is restarted by a ``DET_LAG`` write of the rate in effect before each race, so that no armed window carries over. The races replace the folder's receive settings with one header and one payload symbol, each with a guard of 64, and count the received words without comparing them.

Two comparisons are looser than bit for bit, because the specification leaves the cycle open. Transmit frames are compared one at a time, each from its first sample (found from its first nonzero word), and at least 24 zero samples must lie between the end of one frame and the start of the next. A change of ``agc_gain`` decided within 32 samples of a frame's start or end is loose: its value and its place in the order are checked, but not its sample. Every other gain change is exact in value and sample.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Run
     - Stimulus and checks
     - Findings
   * - ``workload``
     - An AV receive frame at a sample-clock offset of +100 ppm through the detector, with random ``rx_ready`` stalls of up to 12 ``clk_phy`` cycles and at least 48 ready cycles between them, then an AV transmit frame of four symbols through a filter with all eight coefficients in use. Every port is compared with the model. The run prints ``FIGURE samples_per_clock`` over both frames, which must be at least 1.0, and its activity gives the power figure.
     - S6
   * - ``reset_samp``
     - ``rst_samp_n`` alone in a transmit frame, with a register write requested during the reset. Checks that the frame ends, the write is performed after the release, registers return to their reset values, a template word is kept, ``dac_data`` is zero, and the words offered since the reset start a clean frame. Then a read raised in the first ``clk_host`` cycle after a release. Then a test-mode section, entered and left with all three resets asserted: ``clk_samp``, ``clk_phy`` and ``clk_host`` follow ``clk_scan`` (the gain steps every 17 ``clk_scan`` cycles, register reads and writes complete, ``tx_ready`` rises), and ``agc_gain``, ``dac_data``, ``reg_ack`` and ``tx_ready`` change only on rising edges of ``clk_scan``. ``clk_scan`` is held low outside test mode. Then reads of ``ID`` with ``rst_samp_n`` asserted 30 to 110 ns after ``reg_req`` rose, in steps of 5 ns. A read acknowledged during the reset or after it must return ``ID``, and at least one read must be acknowledged during the reset.
     - F1
   * - ``reset_phy``
     - ``rst_phy_n`` alone in the middle of a transmit frame and of a receive frame. Checks that the transmit frame ends at once and ``dac_data`` returns to zero, ``TX_END`` and ``RX_END`` are set, registers keep their values, and the next frame in each direction is bit-exact. Then ``rst_phy_n`` pulses that start 1 ns after a ``clk_samp`` edge and end before the next. A 4.6 ns pulse a few samples into the last payload guard and one in the middle of the last body of a G.hn frame, and one in the last payload guard of an AV frame, must each set ``RX_END`` and clear ``RX_FRAME`` at once, and no word may follow without ``rx_sof``. Pulses of 3.7, 1.5 and 18.0 ns in G.hn and of 8.4, 9.3 and 1.5 ns in AV each meet a four-symbol transmit frame that the PHY has stopped sending in its third symbol. From 48 samples after the pulse ``dac_data`` must be zero and ``TX_FRAME`` clear, ``TX_END`` must be set without ``TX_UNDERRUN``, and the next frame must be bit-exact.
     - S4
   * - ``reset_host``
     - ``rst_host_n`` in three phases of the handshake (request raised, acknowledge high, request lowered) while a frame is received. Checks that ``reg_ack`` and ``reg_irq`` fall, the sample-domain registers and the received frame are kept, and a read raised in the first ``clk_host`` cycle after the release returns the right value. Then writes to ``MF_THRESH``, the G.hn ``FIR_C45`` and the AV ``TX_LEAD`` in turn, with ``rst_host_n`` asserted 0 to 240 ns after ``reg_req`` rose, in steps of 4 ns up to 48 ns and of 8 ns beyond. The host lowers ``reg_req`` 1 ns after the reset and puts a write of new data to the next of the three registers on the port. The addressed register must hold its old or its new value, and ``CTRL`` and every other read/write register, the next one included, must keep theirs.
     -
   * - ``rate_switch``
     - 200 flips of ``rate_sel`` at random phase under transmit traffic, then a checked single-symbol frame after each of the last five flips. The bench sees only the ports, so it takes the ``clk_samp`` edges from the times at which ``dac_data`` changes. Each change must fall on a rising edge of ``clk_s75`` or ``clk_s50``, no low phase may be shorter than 6.6 ns, and at least 150 of the clock changes must be seen.
     - R8, R12
   * - ``registers``
     - Reset value and access type of every index (the transmit schedule registers ``TX_PAYLOAD``, ``TX_HEADER`` and ``TX_LEAD`` of both rates among them), reserved bits, ``CTRL`` commands and ``IRQ_STATUS`` clearing. Template writes and read-back in both banks and during a transmit frame, a write to the bank in use, swaps while transmitting (two of them make one). Back-to-back coefficient loads from short mains half-cycles, during which ``LOADING`` must be seen in at least 20 of 40 ``STATUS`` reads, with a template write and a swap among them. Direction changes during loads: a change to transmit that cuts a load short, and a change back to transmit during the filter flush with a swap pending. ``DET_LAG`` writes of both rates.
     - R3, R10, S1, F1
   * - ``detect_eighths``
     - A G.hn mains half-cycle of 40,000 cycles with one frame detected in each eighth, each through its own channel and template. Checks ``rx_data``, ``rx_sof``, ``FRAME_TIME`` and ``SFO`` against the model. Then zero crossings during a transmit frame, and half-cycles of a few samples, with ``MAINS`` and the eighth index read afterwards.
     - R4, R6, R7, R11
   * - ``av_tx_back_to_back``
     - AV symbols back to back at prefixes of 3,534 and 417 samples, then eight short AV frames through eight sets of filter coefficients that together give every Booth digit of every coefficient each of its values (folders ``fir_digits``), then G.hn symbols at a prefix of 3,534. The short frames also take prefix reads from sample 0, *R* = 0 and two-symbol frames. ``tx_valid`` is high whenever ``tx_ready`` allows, and ``dac_data`` is compared bit for bit. The run goes on with the folders of ``tx_schedule``. Then a change of ``rate_sel`` at each offset from *t_p* + 9 to *t_p* + 14 of the G.hn preamble of ``tx_rx_tx/rx`` (to AV) and of the AV preamble of ``refill/before`` (to G.hn), with the input silent from the change. From the second ``STATUS`` read at the new rate on, ``RX_FRAME`` must stay clear for 2 us. After 1,500 samples at the new rate ``RX_FRAME`` must be clear and ``DET_READY`` set, ``FRAME_DET`` may only come with ``RX_END``, and no word may have reached the PHY. Each sweep must contain changes before and after the detection. The run ends with transmit words that the block holds when a frame is cut. Four changes of ``rate_sel`` are made while the PHY streams random words at full rate, and after each the PHY sends the single-symbol frame of ``rate_switch`` at the new rate once ``STATUS.RATE`` shows it. ``ABORT`` is written in the first symbol's prefix of an AV frame with every prefix 3,534, *R* = 372 and *N* = 3,072 - 102 (*k* - 1), once the ring is full and the last *k* words (1, 2, 3, 6 and 10) wait in the transmit FIFO, and the AV frame of ``rate_switch`` follows. ``ABORT`` and a change of rate are also made while receiving with the transmit FIFO full of random words, each followed by a change to transmit and a frame. Every frame that follows must be bit-exact from its first sample, and ``ABORT`` must end the cut frame with ``TX_END`` and without ``TX_UNDERRUN``.
     - R1
   * - ``tx_schedule``
     - Transmit frames with a prefix schedule. An AV frame with header, leading and payload prefixes of 1,374 + 372, 567 + 372 and 417 + 372 samples (one, two and two symbols), which follows a frame of random words cut by ``ABORT`` in its header symbol, and a G.hn frame with 576 + 128, 384 + 128 and 192 + 128 (two, one and one symbols). Then two AV frames of *N* = 512, with a new schedule written through the register port in the body of the second symbol of the first frame. Checks ``dac_data`` bit for bit frame by frame, so that the AV frame must start its schedule again after ``ABORT``, the first of the two frames must keep the schedule latched at its start and the second must take the new one, the read-back of the three registers while the first frame is still in progress, and that ``IRQ_STATUS`` holds only ``TX_END``. The sign-off list leaves this run out, because the tool takes at most twelve runs and ``av_tx_back_to_back`` applies the same folders. It can be run alone with ``tb/run.sh tx_schedule``.
     -
   * - ``rx_guards``
     - Four AV frames back to back with payload guards of 417, 567, 3,534 and 417 samples, the last set by a write after the deadline, and payload samples that cover every 12-bit code. ``SYM_LEN`` is written in the header guard of the first frame, which must keep the *N* of its start. An ``rx_ready`` stall of 30 cycles in the third frame and ``ABORT`` in the last. Checks ``rx_data`` and ``rx_sof`` bit for bit, ``GUARD_LATE``, ``RX_OVERFLOW``, that both frames are cut, and that ``STATUS.RX_FRAME`` falls after each frame end. Then ``ABORT``, and in a second sweep ``rst_phy_n`` asserted for 100 ns, at each offset from *t_p* + 10 to *t_p* + 15 (``ABORT``) and from *t_p* + 12 to *t_p* + 16 (``rst_phy_n``) of the G.hn preamble of ``tx_rx_tx/rx``, and from *t_p* + 9 to *t_p* + 15 and from *t_p* + 12 to *t_p* + 16 of the AV preamble of ``refill/before``, with the input silent from 64 samples after the stimulus. Whenever ``FRAME_DET`` is set, ``RX_END`` must be set too or a receive frame must be in progress, which must then end with ``RX_END``. Without ``FRAME_DET`` there may be no ``RX_END`` and no word. Each sweep must contain a frame that ends at once, which shows a stimulus after the decision, and a race without a detection or with a frame that runs, which shows one at or before it.
     - R4, R5, S3, S6
   * - ``refill``
     - ``rst_samp_n`` in mid-frame with stale SRAM contents, a change of *K* from 384 to 512, and a return to receive after a transmit frame with a swap pending. Checks that each next preamble is detected with the model's ``FRAME_TIME`` and ``SFO``, and that the return restarts the detector and loads a template before any decision. Then folder ``thresholds``: eight preambles, each played with ``MF_THRESH`` one above the model's peak \|*y*\| (no detection) and then exactly at it (detection on that sample), with templates that give each Booth digit of every tap all its values, and offsets that take the SFO estimate to its clip at both signs. Then ``MF_THRESH`` at 5/8 of the folder's value, at which both preambles are detected inside the preamble, where the autocorrelator arms again as soon as a frame ends. A detection without stimulus gives the reference ``FRAME_TIME`` (here *t_p*), ``SFO`` offset and peak index. ``ABORT`` and, in a second sweep, ``rst_phy_n`` asserted for 200 ns follow at each offset from *t_p* + 11 to *t_p* + 23 and from *t_p* + 13 to *t_p* + 24 of the G.hn preamble, and from *t_p* + 16 to *t_p* + 27 and from *t_p* + 18 to *t_p* + 29 of the AV preamble, with the input silent from 64 samples after the stimulus. The ``SFO`` peak index of every announced detection must lie in its own armed window, no later than ``FRAME_TIME`` + 1 and at most ``ARM_TIME`` · 256 samples before it (modulo 2^16). A detection with the reference ``FRAME_TIME`` and peak index must have the reference offset, and a frame that ended before its first word must read the reference ``FRAME_TIME`` and ``SFO``. A stimulus before the decision can let the detector arm again and detect with a new armed window, so such a detection is held to its window only. In each sweep at least one announced frame must end before its first word.
     - R2, R7, S2, S5
   * - ``agc``
     - A level step that the gain follows, a frame whose preamble the gain adapts on and whose payload it holds over, then one sample above ``HIGH`` with ``SHIFT`` and ``HOLDOFF`` at 0, ``FREEZE``, transmitting and the return to receive. Checks ``agc_gain`` against the model and the loop latency against its limit of 7 cycles.
     -
   * - ``tx_rx_tx``
     - Transmit, receive and transmit again in G.hn. The PHY offers the second frame's words during the receive part, and exactly 16 of them must enter the transmit FIFO, with ``tx_ready`` low after that. Checks that ``dac_data`` is zero through the receive part, the frame received in between is detected, and the second transmit frame is bit-exact from its first sample. Then ``DIR_REQ`` set to transmit at each offset from *t_p* + 10 to *t_p* + 16 of the G.hn preamble of ``tx_rx_tx/rx`` and from *t_p* + 9 to *t_p* + 14 of the AV preamble of ``refill/before``, with the single-symbol frame of ``rate_switch`` waiting in the transmit FIFO. Either no frame is detected (no ``FRAME_DET``, no ``RX_END`` and no word), or the frame runs in receive. In that case ``STATUS`` never shows ``DIR`` and ``RX_FRAME`` together, every word of the frame arrives, ``RX_END`` is set and the transmit frame reaches ``dac_data`` only after the receive frame's last body sample. The transmit frame must be bit-exact, and both outcomes must occur in each sweep.
     - R9, S5

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 24 14 22

   * - Figure
     - Result
     - Limit
     - Run
   * - Mutants caught, all modules
     - 28 of 30 (93%)
     - 85%
     - ``signoff --only mutants``
   * - Mutants caught, control
     - 18 of 20 (90%)
     - 70%
     - ``signoff --only mutants``
   * - Line coverage
     - 99.0%
     - 90%
     - ``signoff --only coverage``
   * - Branch coverage
     - 98.2%
     - 90%
     - ``signoff --only coverage``

The four figures are from a sign-off run of lock, design, bench, mutants and coverage on the RTL with the three-output clock mux: lines 98.99%, branches 98.23%, mutants 28 of 30 (93.3%) and control mutants 18 of 20 (90%), the same as on the RTL of release 1.2. The surviving mutants change nothing at the ports of ``lewisia_dfe`` under the inputs that the specification allows, or only in test mode, which the bench never enters. Four of them are caught by tests of their own, two at the ports of the unit that holds them, one by a check inside the top and one by the clock mux proof, and one is shown to be equivalent by a proof. The draw on the RTL of release 1.2 left the first four in the table below, and the draw on the three-output mux left the guard strip, scan branch and both framer mutants. ``scripts/mutant_tests.sh`` runs each bench on the RTL, where it must pass, and on a copy of the RTL with the mutant applied, where it must fail, and it meets all ten of its expectations on the RTL with the three-output mux. The sign-off tool runs only the top-level testbench, so it still counts all four as survivors.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Mutant
     - Test
     - Why the top-level testbench misses it, and what the test sees
   * - Guard strip tests bit 12 of the start distance in place of its bit 13
     - ``tests/mutants/guard_strip_tb.sv``, unit level
     - The two bits are equal for every start that the detector can give. A start 4,096 to 8,191 samples late, driven at the unit's ``start_index``, makes the mutant wait a further count period.
   * - ``tx_enable`` never reset
     - ``tests/mutants/sample_reset_tb.sv``, white box
     - Everything that the enable feeds is held by the reset, and the first ``clk_samp`` edge while the domain is still in reset clears it. The check reads ``tx_enable`` before that edge and sees it stay 1.
   * - The framer's ``read_valid`` at an abort
     - ``tests/mutants/framer_abort_tb.sv``, unit level
     - The extra read returns a word that the next symbol start discards. The test sees the read at the transmit SRAM port in the cycle after the abort.
   * - The TX output's scan branch enable stuck at 0 (``tx_enable || scan_en`` in the clock mux)
     - ``tests/clock_mux/run.sh``, its test-mode task on the mutated mux
     - The bench never sets ``test_mode``. The proof requires shift to clock the TX output and fails on the copy.
   * - The ``!setup_active`` term of the framer's decision
     - ``tests/mutants/framer_setup.sby``, proof
     - Equivalent. The division never runs while the sequencer is idle, proved for every input sequence of the framer, so the mutant stays listed.

Checks beside the sign-off tool
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 48 18 14

   * - Check
     - What it holds
     - Result
     - Findings
   * - Four-state simulation (``scripts/four_state.sh``)
     - Icarus Verilog on the RTL, written out as plain Verilog by Yosys, with every flip-flop and SRAM word unknown at the start. All three resets, then idle and register accesses in av, a change to ghn, and a constant ADC level that arms the autocorrelator in ghn and after the change back to av. No output (``tx_ready``, ``rx_valid``, ``rx_sof``, ``rx_data``, ``reg_ack``, ``reg_rdata``, ``reg_irq``, ``dac_data``, ``agc_gain``, ``scan_out``) may be unknown from two ``clk_host`` cycles into the reset to the end of the run.
     - Passes. Seen to fail on damaged RTL copies.
     - R2, F1
   * - AGC loop latency (``scripts/agc_latency.sh``)
     - One loud sample at the latest valid time of ``adc_data``, with ``SHIFT`` and ``HOLDOFF`` at 0. Counts converter clock cycles from the pin to the step of ``agc_gain`` in av and ghn, against the limit of 7.
     - 6 cycles in av and ghn. Seen to fail on damaged RTL copies.
     -
   * - Floorplan check (``scripts/check_floorplan.py``, ``make check-floorplan``)
     - On the floorplan and the placed database: a 1.6:1 die, 45% starting utilization, core margin, macro instances, orientations, top edges and channels, the band height, row and placement keep-outs, pin sides and layers, converter port flops within 50 um of their pins, routing layers of the flow, and eight balanced scan chains.
     - Runs in CI. Its record on a database with faults put in is ``runs/floorplan_check.rst``.
     - R14
   * - Model tests (``model/test_model.py``)
     - The model against the formulas of the specification, among them the autocorrelator metric with a 6 dB step between the windows and the sign and bias of the SFO estimate at -100, 0 and +100 ppm. Frames framed with the AV and the G.hn prefix schedules of ``tx_schedule`` pass through the guard strip model with guards equal to the prefixes less *R*, from the first guard sample on. Body samples 0 to *N* - *R* - 1 of every symbol must come back exactly, and the last *R* as the windowed sum with the next symbol's prefix (the tail after the last symbol). The leading prefix on the payload symbols must lose every payload body under the AV guards, and a schedule that changes between two frames must hold only from the second frame.
     - Runs in CI (pytest).
     - R6, R7
   * - Scan shift simulation (``scripts/scan_shift.sh``)
     - The netlist is written from a database and each chain is traced from ``scan_in`` to ``scan_out`` (``scripts/scan_chains.py``), which gives its length and fails on a broken, forked or crossed chain or a scan flop in no chain. Icarus then shifts a pseudo-random sequence of twice the longest chain plus 64 bits through all eight chains in shift mode and compares each ``scan_out`` with its input delayed by the chain's length.
     - Passes on the release build of commit 505efe8: 8 chains of 964 to 966 cycles, 0 wrong bits (the same lengths on the 062af3c layout, 952 to 956 on the aa67a37 layout). Seen to fail with two scan connections swapped and with a wrong length.
     -
   * - Scan shift simulation with delays (``scripts/scan_shift_timed.sh``)
     - The same shift through all eight chains on the routed netlist with its delays at ss and at ff. OpenSTA writes the SDF under the shift constraints from the routed SPEF (``scripts/scan_shift_sdf.tcl``), with every cell delay. The scan clock's network is walked from the ``clk_scan`` port through the mux, the test muxes, the tree and the leaf gates to the clock pin of every flop, lockup latch and SRAM, and fails on a clock pin that it does not reach; each of its wires keeps its own delay (``scripts/scan_shift_sdf.py``). Icarus looks up each interconnect by a linear search, so the data wires are left out: their loads stay in the driving cell's delay, and data arrive earlier than on the layout, which makes the run stricter for hold, the one relation that a 50 ns cycle can miss. ``scan_in`` changes at the falling edge of ``clk_scan``; ``scan_out`` is sampled 5 ns before the next rising edge. The run fails unless ``scan_out`` changes more than 1 ns after the clock edge, which shows that the SDF took effect.
     - Passes on the release build of commit 505efe8 and on the build of commit 4a3b122 (the same final DEF): 8 chains of 964 to 966 cycles, 0 wrong bits at ss and at ff, ``scan_out`` changing 8.073 to 9.917 ns after the clock edge at ss and 3.134 to 4.021 ns at ff (``runs/scan_shift_timed.rst``). Seen to fail with the clock of a flop in the middle of chain 0 5 ns late (527 wrong bits at ff) and with an SDF that keeps no cell (``scan_out`` at 0.000 ns).
     -
   * - Formal check of the sample clock mux (``tests/clock_mux/run.sh``)
     - SymbiYosys on the mux RTL with models of the kit's latch, and2, NAND and mux cells. The three clocks, ``rate_sel`` and ``scan_en`` are free and mutually asynchronous at every step, ``rst_n`` is asserted at any step and released once both converter clocks have been low in the reset, and the group enables change only while ``clk_common`` is high or ``rst_n`` is asserted. For each of ``clk_tx``, ``clk_rx`` and ``clk_common``, at most one branch NAND passes a clock, every high phase is one whole high phase of its source, every low phase holds a whole low phase of the new source (and of the old one after a handover), and no output rises while ``rst_n`` is asserted. The gated outputs pass only whole ``clk_common`` pulses. The selected branch is open within 8 rounds of both clocks after the release or after ``rate_sel`` settles. In test mode only the scan branch passes, and shift clocks TX and RX. Proved by PDR with ``test_mode`` at 0 and at 1, and a cover to depth 60 reaches both handovers and a gated output that stops and restarts. The model has zero delay, so metastability rests on the crossings check.
     - Passes, each task in a few seconds. Fails on a branch gate without its latch (``tests/clock_mux/fault.sh``, a ``clk_tx`` pulse that starts inside a ``clk_common`` high phase after 8 steps), without the wait before the handover (a short low phase after 18 steps) and with the reset hold of release 1.2 put back on the ``clk_s75`` branch (a pulse while ``rst_n`` is asserted, after 1 step). The earlier form of the check also failed on the two interlocks before C1.
     - C1
   * - Clock insertion and skew report (``scripts/clock_report.tcl``)
     - Insertion of ``clk_samp`` at every sink, SRAM clock pins included, at most 3.0 ns, and skew at most 0.6 ns, in av and ghn at ss, after the clock tree and after routing (with the routed SPEF). Sign-off's own clock figures count registers only.
     - Fails on the release build of commit 505efe8: 4.566 ns and 2.213 ns in av, 4.606 ns and 2.213 ns in ghn (``runs/release_1_2.rst``). The release 1.1 layout had 4.553 ns and 2.175 ns in av, 4.568 ns and 2.175 ns in ghn (``runs/clock_tree.rst``). In av the 062af3c layout had 5.03 ns and 2.67 ns, the aa67a37 layout 5.16 ns and 3.73 ns and the 0b3eb05 layout 6.56 ns and 5.17 ns. Seen to fail on a database without a tree and on a missing input.
     - R13
   * - Clock phase report (in ``scripts/clock_report.tcl``)
     - High and low phases of ``clk_samp`` at every sink at ss, from the routed rise and fall arrivals with 50% duty at the source pin, in av and ghn. Each phase is at least 6.6 ns.
     - High phase 6.485 ns in av on the release build of commit 505efe8, low phase 6.616 ns; both phases pass in ghn (9.814 and 9.955 ns). The release 1.1 layout had 6.476 and 6.625 ns in av. The 062af3c layout had 6.46 ns and 6.62 ns in av, and the aa67a37 layout 6.01 ns and 6.61 ns. The 0b3eb05 layout missed the low phase instead (6.38 ns).
     - R12
   * - Gate-level rate switch (``scripts/rate_switch_gate.sh``)
     - The bench's ``rate_switch`` run on the netlist of a database with its SDF delays at ss and at ff, every ``clk_samp`` high and low phase at each of the three mux outputs and at the latest sink of each tree at least 6.6 ns, and the bench's own checks. See Gate-level rate switch below.
     - Fails on the release build of commit 505efe8 at ss with the specification's 200 flips: 6.524 ns high phase at the latest free-running sink, 6.672 and 6.662 ns at the mux output, the bench's checks pass; ff passes (6.627 and 6.707 ns at the sink); 30 flips give the same figures (``runs/release_1_2.rst``). An earlier layout gave 6.517 ns at the sink. The 062af3c layout gave 6.492 ns at the sink at ss. Figures of the 4_3 database of a trial placement of the final RTL (flow of commit f5c5a5d, global placement without its timing-driven passes) below. Seen to fail on a damaged SDF.
     - P5, T3
   * - Routed utilization
     - The floorplan check run by ``scripts/own_checks.sh`` on the final database, beside the sign-off tool's placement areas.
     - Passes on the release build of commit 505efe8 (21 of 21 checks)
     -

Timing across a hierarchy needs no script of its own, because the block is one flat level.

Gate-level rate switch
----------------------

``scripts/rate_switch_gate.sh [DATABASE]`` (default ``build/lewisia_dfe/6_final.odb``) holds the rate switch to its target with cell delays, where a runt pulse of the mux or of the tree can show. It runs after sign-off on the final layout as one of the own checks.

1. ``scripts/rate_switch_gate.tcl`` reads the database in OpenROAD with the av constraints, without the case analysis that holds the ``clk_s50`` branches of the mux closed (on the enable input and the latch output of each ``u_clock_mux.u_*_s50`` gate, because both branches run in the flips), and with ``build/lewisia_dfe/6_final.spef`` beside a ``6_final.odb`` (or ``SPEF``), else with placement parasitics. It finds the three mux outputs (the combining NANDs on which the constraints define ``clk_samp``), assigns every ``clk_samp`` sink to the output that its clock path leads back to, and takes the sink of the largest rise arrival at ss in each tree, by the arrival method of ``scripts/clock_report.tcl``. It traces the clock path from each of these sinks to its output and writes the netlist and an SDF at ``sky130_fd_sc_hd__ss_100C_1v60`` and at ``sky130_fd_sc_hd__ff_n40C_1v95``. Every instance with a name that is no plain identifier, or that equals a net's name, is renamed first, because Icarus's SDF reader splits escaped names at their dots.
   The ``rate_switch`` run transmits from before the first flip to its end, so the RX group enable of the mux stays low. The monitor therefore forces the group enable input (B) of ``u_clock_mux.u_rx_s75.u_enable`` and ``u_clock_mux.u_rx_s50.u_enable`` to 1 while the flips run, applied and released 1 ns after a rise of the common output, while the open branch's latch is shut. The RX output and tree then follow every flip as in receive. TX and RX run together during that time, which the chip never does in operation, so only the clocks are checked there. The script names both gates in its log and fails if either is missing, and an output that saw no phase still fails.
2. ``scripts/rate_switch_gate.py sdf`` prepares each SDF for Icarus: every cell delay stays, with the load of its wire, while the SRAM cells (whose behavioural model ``tb/sky130_sram_2kbyte_1rw1r_32x512_8.v`` has no specify paths) and the timing checks (which Icarus does not apply) are left out. Of the wire delays only those into and inside the mux and along the three traced paths are kept: Icarus finds each pin of an interconnect by a linear search of the flat top scope, and the 130,000 wires of the netlist would take hours to annotate. The other wires lose their own delay, at most a few tens of picoseconds with nearly equal edges.
3. Icarus Verilog 13 simulates the bench's ``rate_switch`` run with the kit's timing models (``-gspecify -ginterconnect -Tmax``), one corner per process side by side. ``tests/rate_switch_gate/gate_monitor.v`` annotates the SDF and measures every high and low phase at the three mux outputs and the three latest sinks while the flips run (from 600 cycles of transmit traffic to the last checked symbol, the bench's ``phase_on``). At each of these points it counts the phases and the changes of clock (from the change of period), and it reports how far each latest sink follows its mux output, which must be at least half of STA's figure, so that an SDF that did not take effect fails. The bench takes ``+flips=N`` (the last five still checked), ``+sample_ns=8`` (the converter samples ``dac_data`` and drives ``adc_data`` 8 ns after its clock edge, past the tree's insertion and within the av input budget) and ``+port_phases=0`` (the port phase check assumes zero delay and is replaced by the monitor's). The RTL runs keep 200 flips, 3 ns and the port check. Icarus applies no timing check, so a setup or hold violation shows only as wrong data, and a synchronizer's metastability not at all. Icarus lacks unpacked structs, so the Icarus build leaves out the register table (``__ICARUS__``) and can run only ``rate_switch``.
4. Each corner prints a line for each point and one summary line. The script prints ``PASS`` and exits 0 only if both corners pass with 200 flips. A phase under 6.6 ns, an unknown clock, fewer than 50 high or 50 low phases a flip, fewer clock changes than three quarters of the flips, an output that saw no phase, a bench failure, an SDF error or an SDF without effect fails (exit 1). Each flip keeps the new clock for at least 4 us, about 400 phases of ``clk_s50``, so a running point sees far more than 50. The script runs the specification's 200 flips by default and cuts each corner's simulation off after 90 minutes (``RATE_SWITCH_GATE_SECONDS``). A corner of 200 flips, SDF annotation included, took about 61 minutes on the release 1.2 build and about 33 minutes (1,964 s at ss, 1,996 s at ff, side by side) on a trial clock tree database of the three-output mux with placement parasitics. ``RATE_SWITCH_GATE_FLIPS`` sets fewer flips for a trial. A run that passes with fewer than 200 prints ``PASS with a SHORTFALL`` and exits 2, which ``scripts/own_checks.sh`` counts as a failure unless ``signoff/pending`` lists ``rate_switch_gate``. The own check sets 200 flips, both corners and the 90 minutes itself.

On the release layout (``runs/release_1_0.rst``), run after the sign-off with 30 flips, the script failed at ss: the latest free-running sink (``u_mains_phase.count[22]``, 4.496 ns) had a 6.517 ns high phase and 15,145 phases under 6.6 ns, while the mux output kept 6.665 and 6.669 ns. At ff the sink kept 6.629 and 6.705 ns and the run passed. The bench's checks passed at both corners, with about 29 minutes of simulation a corner. On the 062af3c layout (``runs/signoff_062af3c.rst``), run after the sign-off with 30 flips, the script failed at ss: the latest free-running sink (``u_mains_phase.count[22]``, 4.724 ns) had a 6.492 ns high phase and 15,144 phases under 6.6 ns, while the mux output kept 6.671 and 6.663 ns. At ff the sink kept 6.613 and 6.721 ns and the run passed. The checked symbols were bit-exact at both corners, and each corner simulated for about 33 minutes after 9 minutes of annotation. The figures below are those of the 4_3 database of a trial placement of the final RTL (flow of commit f5c5a5d, global placement without its timing-driven passes) (``4_3_shift_repair.odb``, after the clock tree and its repairs, with placement parasitics) and hold for that database only. Each corner took about 9 minutes of SDF annotation before the simulation time given.

.. list-table:: Gate-level rate switch on the 4_3 database (ns)
   :header-rows: 1
   :widths: 9 8 17 27 11 14

   * - Corner
     - Flips
     - Mux output, shortest high / low
     - Latest free-running sink (``u_reg_file.settings[20]``), shortest high / low
     - Bench
     - Simulation
   * - ss
     - 10
     - 6.676 / 6.658
     - 6.543 / 6.791, 10,766 high phases under 6.6
     - Pass
     - 1,283 s
   * - ff
     - 10
     - 6.678 / 6.656
     - 6.631 / 6.703
     - Pass
     - 1,165 s
   * - ss
     - 40
     - 6.676 / 6.658
     - Not measured
     - Pass
     - 1,757 s
   * - ff
     - 40
     - 6.678 / 6.656
     - Not measured
     - Pass
     - 1,692 s

The 40-flip runs still measured at the latest of all sinks, whose gate stays closed, and saw no phase there. In the 10-flip runs the sink followed the mux output by 3.710 ns at ss and 1.565 ns at ff (STA 3.895 ns at ss with its 5% late derate). The ss high phase of 6.543 ns at the sink is the tree's miss of ``clock_phase`` (``scripts/clock_report.tcl`` gives 6.46 ns with the derates), so the script fails at ss on this database, while the mux output keeps every phase above 6.6 ns and every checked symbol is bit-exact at both corners.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - Target
     - Checked by
     - Status on the release layout (commit 3070e08)
   * - Setup and hold in av, ghn and shift at ss and ff, uncertainty, port budgets
     - Sign-off timing
     - Every setup, hold and port check passes in av, ghn and shift at ss, tt and ff. The worst setup slack is +0.17 ns (av at ss) and the worst hold slack +0.08 ns (av and ghn at ff). In the release run the check failed only because ``signoff/pending`` kept its row from the 062af3c layout, which missed av setup by 1.26 ns, and with that row taken out it passes 69 of 69 items on the same build (``runs/release_1_0.rst``).
   * - ``clk_samp`` minimum pulse width in both rate modes
     - Sign-off timing
     - Passes (no pulse width item fails in av or ghn)
   * - ``clk_samp`` insertion at most 3.0 ns and skew at most 0.6 ns in both rate modes
     - Clock insertion and skew report
     - Misses: 4.553 ns and 2.175 ns in av, 4.568 ns and 2.175 ns in ghn
   * - No ``clk_samp`` phase under 6.6 ns
     - Clock phase report, ``rate_switch``
     - ``rate_switch`` passes at the ports. The clock phase report misses in av (high phase 6.476 ns). The gate-level rate switch misses at ss at the latest free-running sink (6.517 ns on the release layout).
   * - 200 rate flips, a bit-exact symbol after each of the last five
     - ``rate_switch``
     - Passes
   * - AGC loop at most 7 cycles
     - ``agc``, ``scripts/agc_latency.sh``
     - 6 cycles in av and ghn
   * - One sample per clock
     - ``workload`` and the sign-off goal on its figure
     - ``samples_per_clock`` 1.0
   * - Outline 1.6:1, 45% starting utilization
     - Floorplan check, sign-off placement figures
     - 2,055 x 3,288 um, 44.9% (floorplan check)
   * - Signals on met1 to met4
     - Floorplan check, sign-off routing
     - Passes: no signal wire above met4 (floorplan check on the routed database)
   * - Static IR drop at most 2% per rail at 6 mW per SRAM
     - Sign-off IR drop
     - Passes: 0.042% (0.755 mV)
   * - Control outputs known after reset
     - Four-state simulation
     - Passes
   * - Every scan chain shifts
     - Scan shift simulation
     - Passes on the routed database

Where the checks run
--------------------

CI runs ``make ci`` on every landing: the model tests, the sign-off tool on the lock, the design description, the bench, mutants and coverage, then the flow through global placement and scan stitching, the constraint check, the floorplan check and the sign-off tool's early check on the placed database. The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. CI's flow places without the timing-driven passes (``PLACE_TIMING=0``, part of the placement stage's digest) and runs beside the bench, mutants and coverage, so ``.ci/run`` took 6 min 43 s on a clean clone of commit e80fb75 with an empty ``HOME`` (9 min 12 s on commit 3ad600d, 15 minutes on commit ddf4c3b), against about an hour before.

``make signoff`` rebuilds the block from a clean checkout to GDS, runs the sign-off tool on it in every mode and corner, and then runs the own checks through ``scripts/own_checks.sh``. Until the block is signed off, each miss stands in ``signoff/pending`` with its figure, and a miss of an own check is listed under the key of its item, which has no colon.

Own check items
---------------

Every own check prints one line for each of its items, ``ITEM``, the key, ``PASS`` or ``FAIL`` and the figure (``ITEM floorplan_port_flops FAIL gain_q[5] 59.9 um from agc_gain[5]``). ``scripts/own_checks.sh`` judges these lines with ``scripts/own_check_items.py``. A failing item is pending only when ``signoff/pending`` has a row whose key is exactly that item's key, and any other failing item fails the run. A check fails whatever the rows say when it crashes, is stopped after its time, leaves an item below without a result, prints an item line that cannot be read, or exits with a status that does not agree with its items. ``tests/own_checks/items.sh`` holds these rules to stub logs, and ``tests/own_checks/pin_side.sh`` holds the floorplan check to a placed database with one pin moved to the opposite edge.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Check
     - Script
     - Item keys
   * - ``four_state``
     - ``scripts/four_state.sh``
     - ``four_state``
   * - ``agc_latency``
     - ``scripts/agc_latency.sh``
     - ``agc_latency``
   * - ``scan_shift``
     - ``scripts/scan_shift.sh``
     - ``scan_shift``
   * - ``scan_shift_timed``
     - ``scripts/scan_shift_timed.sh``
     - ``scan_shift_timed`` (ss and ff)
   * - ``floorplan``
     - ``scripts/check_floorplan.py``
     - ``floorplan_outline``, ``floorplan_core_margin``, ``floorplan_utilization``, ``floorplan_macro_instances``, ``floorplan_macro_orientation``, ``floorplan_macro_status``, ``floorplan_macro_top_edges``, ``floorplan_channels``, ``floorplan_banks``, ``floorplan_columns``, ``floorplan_rows_around_macros``, ``floorplan_macro_blockages``, ``floorplan_cells_around_macros``, ``floorplan_channel_blockages``, ``floorplan_pin_sides``, ``floorplan_pin_layers``, ``floorplan_port_flops``, ``floorplan_routing_layers``, ``floorplan_signal_wires``, ``floorplan_scan_flops``, ``floorplan_scan_chains``, ``floorplan_chain_balance``
   * - ``clock_av``, ``clock_ghn``
     - ``scripts/clock_report.tcl``
     - ``clock_av_sinks``, ``clock_av_insertion``, ``clock_av_skew``, ``clock_av_high_phase_ss``, ``clock_av_low_phase_ss``, ``clock_av_high_phase_ff``, ``clock_av_low_phase_ff``, and the same seven with ``ghn``
   * - ``rate_switch_gate``
     - ``scripts/rate_switch_gate.sh``
     - ``rate_switch_gate`` (ss and ff, every mux output and latest sink, and the bench's checks)
   * - ``antenna_gds``
     - ``scripts/antenna_gds_pins.py``, ``scripts/antenna_gds.py``
     - ``antenna_gds_li1``, ``antenna_gds_met1``, ``antenna_gds_met2``, ``antenna_gds_met3``, ``antenna_gds_met4``, ``antenna_gds_met5``

Antennas in the GDS
~~~~~~~~~~~~~~~~~~~

Sign-off's ``antenna`` check runs ``check_antennas`` on the final database, which knows each cell and SRAM only by its LEF. ``scripts/antenna_gds.py`` checks the streamed GDS instead, with the SRAMs' own metal, gates and diffusion. For each of li1 and met1 to met5 it traces the layout again with only the layers up to that one joined (poly, licon, li1, and each metal with the cut below it), as the wafer stands when that layer is etched, and holds the side area of that layer on each net (the merged shapes' perimeter times the technology LEF's ``THICKNESS``) over the net's gate area (poly over diff) to the technology LEF's ``ANTENNADIFFSIDEAREARATIO`` for the diffusion that the same net joins (diff outside poly, through licon). A driver or diode therefore counts only from the layer that joins it. The limit is read as 75 or 400 without diffusion and as its last segment (75 + 450 d or 2600 + 400 d) with it, which is the LEF's piecewise-linear limit wherever no joined diffusion is smaller than 0.0225 um2; the check measures the smallest and fails if one is. Cuts are not checked. ``scripts/antenna_gds_pins.py`` writes the database's pins, so that each finding names its net and gate pins; the full list is in ``build/checks/antenna_gds.rpt``. ``tests/antenna_gds/run.sh`` (in ``make ci``) shows the check failing on met3 for a 0.5 um2 gate under 300 um of met3 and for the same wire with a diode joined only through met4, and passing with the diode joined by met3.

``scripts/antenna_gds_cells.py`` holds each input pin's ``ANTENNAGATEAREA`` in a cell LEF to the gate area that the cell's layout joins to it through met1. The flow's copy of the kit's LEF passes for all 1,311 input pins of the kit's 416 cells with inputs; the kit's own LEF fails on the antenna diode, whose pin it gives 0.4347 um2 of gate where the layout has none (``make check-cell-antennas``, in ``make ci``).

The floorplan check judges ``floorplan_cells_around_macros`` only on a legalized database. On CI's stitched global placement it prints a note in its place, while the own checks, which run on the final database, fail without that item. The items ``scan_shift_timed`` and ``rate_switch_gate`` each cover both corners, and ``rate_switch_gate`` also covers every mux output and latest sink and the bench's checks, so a pending row under either key stands for all of that. A single-item check prints no item line when it could not measure: a tool that stopped, chains that cannot be traced, an SDF that did not take effect, no verdict, or errors of the bench itself in ``four_state`` and ``agc_latency``. Such a run always fails.
