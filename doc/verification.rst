Verification
============

Lewisia-DFE is verified against a Python reference model of :doc:`specification`, kept in ``model/``. The model writes the vectors of every bench run into ``tests/cases/``. The top-level testbench in ``tb/`` is written from the specification and the interface chapter, drives and watches only the ports of ``lewisia_dfe``, and compares them with the vectors bit for bit. The sign-off tool runs the bench on the RTL and on both netlists, measures coverage and mutants, and judges equivalence, crossings, timing, layout, IR drop, DRC and LVS. A few scripts of the project's own cover the targets that the tool does not measure.

At this revision no bench run has passed yet, because the RTL is not complete, and no flow check has been executed. A check marked planned below does not exist yet.

Bench runs
----------

Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` when every comparison has held. A watchdog ends a run that stalls. All twelve runs together must stay under 40 seconds, because the gate-level and mutant checks repeat them. The layout of the vectors is described in ``tests/cases/README.rst``, and the findings are those of :doc:`design_review`.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Run
     - Stimulus and checks
     - Findings
   * - ``workload``
     - A G.hn receive frame at a sample-clock offset of +100 ppm through the detector, with ``rx_ready`` stalls of up to 12 ``clk_phy`` cycles, then a G.hn transmit frame of four symbols through a filter with all eight coefficients in use. Every port is compared with the model. The run prints ``FIGURE samples_per_clock`` over the steady stretch, which must be at least 1.0, and its activity gives the power figure.
     - S6
   * - ``reset_samp``
     - ``rst_samp_n`` alone in a transmit frame, with a register write requested during the reset. Checks that the frame ends, the write is performed after the release, registers return to their reset values, a template word is kept, ``dac_data`` is zero, and the words offered since the reset start a clean frame.
     -
   * - ``reset_phy``
     - ``rst_phy_n`` alone in the middle of a transmit frame and of a receive frame. Checks that the transmit frame ends at once and ``dac_data`` returns to zero, ``TX_END`` and ``RX_END`` are set, registers keep their values, and the next frame in each direction is aligned.
     - S4
   * - ``reset_host``
     - ``rst_host_n`` in every phase of the handshake while a frame is received. Checks ``reg_ack`` and ``reg_irq``, the sample-domain registers, the received frame, and a read requested in the first ``clk_host`` cycle after the release.
     -
   * - ``rate_switch``
     - 200 flips of ``rate_sel`` at random phase under transmit traffic, then a checked single-symbol frame after each of the last five flips. The bench sees only the ports, so it takes the ``clk_samp`` edges from the times at which ``dac_data`` changes. Each change must fall on a rising edge of ``clk_s75`` or ``clk_s50``, and no low phase may be shorter than 6.6 ns.
     - R8, R12
   * - ``registers``
     - Reset value and access type of every index, reserved bits, ``CTRL`` commands and ``IRQ_STATUS`` clearing. Template writes and read-back in both banks and during a transmit frame, a write to the bank in use, swaps while transmitting (two of them make one), a swap among back-to-back coefficient loads, a direction change that waits for the end of a transmit frame, and ``DET_LAG`` writes of both rates.
     - R3, R10, S1
   * - ``detect_eighths``
     - A short G.hn mains half-cycle with one frame detected in each eighth, each through its own channel and template. Checks ``rx_data``, ``rx_sof``, ``FRAME_TIME`` and ``SFO`` against the model. Then zero crossings during a transmit frame, with ``MAINS`` and the eighth index read afterwards.
     - R4, R6, R7, R11
   * - ``av_tx_back_to_back``
     - AV symbols back to back at prefixes of 3,534 and 417 samples, then G.hn symbols at a prefix of 3,534, with ``tx_valid`` high whenever ``tx_ready`` allows. Checks ``dac_data`` bit for bit from the first sample to the last.
     - R1
   * - ``rx_guards``
     - Four AV frames back to back with payload guards of 417, 567, 3,534 and 417 samples, the last set by a write after the deadline, and payload samples that cover every 12-bit code. An ``rx_ready`` stall of 30 cycles in the third frame and ``ABORT`` in the last. Checks ``rx_data`` and ``rx_sof`` bit for bit, ``GUARD_LATE``, ``RX_OVERFLOW``, and that both frames are cut and the next frame starts at its ``rx_sof``.
     - R4, R5, S3, S6
   * - ``refill``
     - ``rst_samp_n`` in mid-frame with stale SRAM contents, a change of *K* from 384 to 512, and a return to receive after a transmit frame. Checks that the next preamble is detected with the model's ``FRAME_TIME`` and ``SFO`` each time, and that the return to receive restarts the detector and loads a template before any decision.
     - R2, S2, S5
   * - ``agc``
     - One sample above ``HIGH`` with ``SHIFT`` and ``HOLDOFF`` at 0, a level step that the gain follows, a frame whose preamble the gain adapts on and whose payload it holds over, ``FREEZE``, and transmitting. Checks ``agc_gain`` against the model and the loop latency against its limit of 7 cycles.
     -
   * - ``tx_rx_tx``
     - Transmit, receive and transmit again in G.hn. Checks that ``dac_data`` is zero through the receive part, the frame received after the return is detected, and the second transmit frame is bit-exact from its first sample.
     - R9, S5

Checks beside the sign-off tool
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 52 12 14

   * - Check
     - What it holds
     - Runs in
     - Findings
   * - Four-state reset simulation
     - Icarus Verilog on the RTL, with every flip-flop and SRAM output unknown at the start. After each reset no control output (``tx_ready``, ``rx_valid``, ``rx_sof``, ``reg_ack``, ``reg_irq``, ``dac_data``, ``agc_gain``) is unknown. Planned.
     - ``make signoff``
     - R2
   * - Scan shift simulation
     - On the netlist after scan insertion, with ``test_mode`` and ``scan_en`` high, a pattern is shifted through each of the eight chains and compared at ``scan_out`` after the chain's length. Planned.
     - ``make signoff``
     -
   * - Clock insertion and skew report
     - Insertion of ``clk_samp`` at every sink, SRAM clock pins included, at most 3.0 ns, and skew at most 0.6 ns, in av and ghn at ss, after the clock tree and after routing. Sign-off's own clock figures count registers only. Planned.
     - ``make signoff``
     - R13
   * - Clock phase report
     - High and low phases of ``clk_samp`` at every sink at ss, from the routed rise and fall arrivals with 50% duty at the source pin, in av and ghn. Each phase is at least 6.6 ns. Planned.
     - ``make signoff``
     - R12
   * - Floorplan check
     - On the placed design and the flow's settings: a 1.6:1 die with its long edges west and east, 45% starting utilization, the channels and macro orientations of :doc:`floorplan`, pin sides, converter port flops within 50 um of their pins, eight scan chains, and signals on met1 to met4. Planned.
     - CI
     - R14
   * - Model checks
     - The model's autocorrelator metric against the reference formula with a gain step between the windows, and its SFO estimate and bias at -100, 0 and +100 ppm. Planned.
     - ``make signoff``
     - R6, R7

Timing across a hierarchy needs no script of its own, because the block is one flat level.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Checked by
   * - Setup and hold in av, ghn and shift at ss and ff, uncertainty, port budgets
     - Sign-off timing
   * - ``clk_samp`` minimum pulse width in both rate modes
     - Sign-off slack
   * - ``clk_samp`` insertion at most 3.0 ns and skew at most 0.6 ns in both rate modes
     - Clock insertion and skew report
   * - No ``clk_samp`` phase under 6.6 ns
     - Clock phase report, ``rate_switch``
   * - 200 rate flips, a bit-exact symbol after each of the last five
     - ``rate_switch``
   * - AGC loop at most 7 cycles
     - ``agc``
   * - One sample per clock
     - ``workload`` and the sign-off goal on its figure
   * - Outline 1.6:1, 45% starting utilization
     - Floorplan check, sign-off placement figures
   * - Signals on met1 to met4
     - Sign-off routing, floorplan check
   * - Static IR drop at most 2% per rail at 6 mW per SRAM
     - Sign-off IR drop
   * - Control outputs known after reset
     - Four-state reset simulation
   * - Every scan chain shifts
     - Scan shift simulation

Where the checks run
--------------------

CI runs on every landing. It runs the sign-off tool on the lock, the design description and the bench, with mutants from the first landing whose bench passes and coverage from RTL freeze on. It runs the flow through global placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and then the sign-off tool's early check on the placed database and the floorplan check.

``make signoff`` rebuilds the block from a clean checkout to GDS, runs the sign-off tool on it and then the project's own checks above. It takes hours and runs outside CI. Until the block is signed off, each miss stands in ``signoff/pending`` with its figure, and a miss of an own check is listed under a key without a colon.
