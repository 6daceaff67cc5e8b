Design review
=============

The architecture was reviewed before design work against the requirements alone. Concrete cases were worked through it step by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Only faults shown by a failing case were kept. Findings R1 to R15 come from that review, and S1 to S6 from the same review of the specification that followed. F1 was found later by the project's four-state simulation of the RTL. Every finding of those is fixed, in :doc:`specification`, :doc:`interface` and :doc:`floorplan`, R15 in the pipeline of ``det_matched`` and F1 in the reset value of ``CTRL``. C1 was found by the sign-off tool's crossings check on the placed database and is fixed in the clock mux. P1 to P5 come from the review of the plan after the first full layout, and T1 to T7 from the review of the second pass's clock tree and floorplan before it was built. D1 to D5 come from the review of the plan's release 2.0 clocking (latch and NAND branch gates, gating in the mux, one tree for each mux output), and E1 to E12 from the review of its concrete mux cells, trees and floorplan, worked through with the Liberty tables at each stage's own input slew and load, before the trees were built.

The cover names the bench run or the check of :doc:`verification` that shows the fix. All twelve bench runs pass on the RTL of commit 29ae17f (``signoff --only design,bench``). A check marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With AV symbols at a prefix of 3,534 and an overlap of 372 in a 4,096-sample ring with a postfix, the next symbol's samples 1,024 to 1,395 land on postfix cells and its prefix starts at sample 2,610, so the framer waits about 980 cycles or sends wrong data.
     - Serious
     - No postfix. The last *R* body samples of a symbol are added to the first *R* prefix samples of the next, and prefix reads wrap at *N* instead of the ring size.
     - ``av_tx_back_to_back``
   * - R2
     - After ``rst_samp_n`` alone in mid-frame, or *K* changed from 384 to 512 while receiving, the moving sums subtract stale or unknown words from the histories, which are not reset, and keep a permanent offset.
     - Serious
     - Leaving terms are forced to zero while the histories refill, and no decision is made before ``DET_READY``. The rule was completed in S2.
     - ``refill``, four-state simulation
   * - R3
     - A template write during a 2 ms AV transmit frame waits for the end of the frame, because port 0 of ``u_template`` sits behind the receive clock gate, and the host cannot even write ``DIR_REQ`` back.
     - Serious
     - Port 0 of ``u_template`` has its own clock gate, opened while a template access is pending. From release 2.0 it is on the mux's common output, which runs in both directions.
     - ``registers``
   * - R4
     - With the guard strip after the 8-bit scaling, ADC codes 32 to 47 reach the PHY as one value.
     - Serious
     - The guard strip and ``rx_data`` carry the 12-bit sample, and only the detector gets the 8-bit copy.
     - ``rx_guards`` (every 12-bit code), ``detect_eighths``
   * - R5
     - A frame whose payload guard changes from 417 to 567 samples has its register written only after the PHY decodes the frame control, so payload symbols 1 and 2 are cut 150 and 300 samples short and the count never recovers.
     - Serious
     - A guard schedule of header, leading and payload guards, with ``RX_PAYLOAD`` taken at a stated deadline and a late write flagged by ``GUARD_LATE``.
     - ``rx_guards``
   * - R6
     - A 6 dB AGC step between the two windows makes the metric, normalized by the newer window's energy alone, -2E0 where the reference gives -0.5E0.
     - Minor
     - A moving sum of the older window's energy, fed from delay-line taps and delayed by registers for the five lags.
     - Model tests, ``detect_eighths``
   * - R7
     - The reference's fractional estimator needs the metric at lags *L* - 3 and *L* + 3, so with five lags the SFO register always reads 0.
     - Minor
     - A fractional estimate from the slope over the curvature at the peak, within the five lags, with its bias recorded by the model.
     - Model tests, ``detect_eighths``, ``refill`` (clip at both signs)
   * - R8
     - When ``rate_sel`` rises during a 3,534-sample prefix, ``clk_samp`` moves to 50 MHz but *L*, the guards and the FIR coefficients keep their AV values, and the eighths of the mains half-cycle come out 1.5 times too wide.
     - Serious
     - The running mux branch, synchronized as the mode bit, selects the AV or G.hn copy of every rate setting and restarts the framer, the detector and the guard strip. ``mains_phase`` counts in units of 1/150 us.
     - ``rate_switch``
   * - R9
     - A change to receive stops the FIR with about 20 tail samples inside, the DAC port flop repeats the frozen output through the whole receive, and the next transmit frame starts with the old tail.
     - Serious
     - The change to receive waits for a zero flush of the FIR, and a gated group forces its outputs into ungated logic to zero.
     - ``tx_rx_tx``
   * - R10
     - A swap that lands 7 cycles into a 16-word coefficient load gives words 8 to 15 from the other bank, and the filter runs a whole eighth on a mixed template.
     - Serious
     - A swap takes effect only at the start of a load, and ``STATUS.TPL_BANK`` shows the bank in use. A write to that bank is handled as in S1.
     - ``registers``
   * - R11
     - A 2 ms transmit frame across a zero crossing stops ``mains_phase`` with the detector clock, so the eighth index lags until a clean half-cycle has been measured.
     - Minor
     - ``mains_phase`` and its synchronizer are on the ungated clock.
     - ``detect_eighths``
   * - R12
     - With ``clk_s75`` at 50% duty, mux2 and or2 cells in the clock path fall 0.19 to 0.27 ns slower than they rise at ss and leave a low phase of about 6.0 ns at the sinks.
     - Serious
     - The mux combines its gated clocks through inverters and a NAND with matched edges, and no test mux sits in the ``clk_samp`` path.
     - ``rate_switch`` (phases at the ports), sign-off pulse-width check, clock phase report (``scripts/clock_report.tcl``). The mux output keeps 6.64 ns of high phase, and the flow's tree leaves 6.01 ns at the latest sinks in av on the aa67a37 layout (miss), where the low phase passes with 6.61 ns.
   * - R13
     - 1.70 ns of cells ahead of the tree and sinks spread over 3 mm give 3.15 to 3.83 ns of ``clk_samp`` insertion and 1.0 to 1.7 ns of skew.
     - Serious
     - ``clk_scan`` is the mux's third input, clock gates sit at the leaves, no sink lies more than about 2.5 mm from the root, and the converter port branch is padded into the skew window.
     - Clock insertion and skew report (``scripts/clock_report.tcl``): misses. The tree builder's tree gave 6.56 ns of insertion on the 0b3eb05 layout, and the flow's own three-level tree 5.16 ns and 3.73 ns of skew (the port branch at 1.43 ns) on the aa67a37 layout. About 3.6 mm from the mux to the far sinks costs 0.5 to 1 ns a level at ss (``runs/clock_tree.rst``).
   * - R14
     - A core of 2,050 x 3,270 um with a 10 um margin gives a die of 1.589:1.
     - Minor
     - The die is fixed at 1.6:1 and the core derived from it.
     - Floorplan check
   * - R15
     - A register every two full-adder levels in the matched filter uses only 4 to 6.4 ns of the 13.333 ns stage and adds 700 to 1,300 flip-flops to the cell count and the scan chains.
     - Minor
     - A register every three compressor levels, about 7 ns of logic at ss.
     - Placed timing at ss (``runs/placement.rst``), first synthesis (``runs/synthesis.rst``)
   * - S1
     - A template write to the bank in use waits for a swap, but the swap can only be requested through the same register port, so the port hangs.
     - Serious
     - The write is acknowledged at once and discarded, and ``TPL_WRITE_ERR`` is set.
     - ``registers``
   * - S2
     - After a restart the moving sums still hold terms that entered before it, because only the leaving terms were forced to zero.
     - Serious
     - Every sum is cleared at the restart, entering terms are forced to zero for *L* + 2 samples and leaving terms for *L* + *K* + 2. ``DET_READY`` is set at *L* + *K* + 6, because the older energy of lag +2 is four samples older.
     - ``refill``
   * - S3
     - Nothing ends a received frame, so a change of ``DIR_REQ`` to transmit waits forever.
     - Serious
     - ``RX_PAYLOAD`` gives a payload symbol count (0 means until ``ABORT``), and ``CTRL.ABORT`` ends a frame.
     - ``rx_guards``
   * - S4
     - A PHY reset in the middle of a transmit symbol clears the FIFO but leaves the framer counting the old symbol, so every later symbol is misaligned.
     - Serious
     - The PHY reset is synchronized into ``clk_samp`` as an abort of both directions.
     - ``reset_phy``
   * - S5
     - Detector restarts and template loads requested while transmitting are lost, so after the return to receive the detector decides on stale sums and an old eighth's template.
     - Serious
     - Every return to receive restarts the detector and loads the current eighth's template before a decision.
     - ``refill``, ``tx_rx_tx``
   * - S6
     - An ``rx_ready`` stall longer than the FIFO can absorb drops samples silently, and the PHY's symbol count slips.
     - Serious
     - An overflow discards the rest of the frame, sets ``RX_OVERFLOW`` and resumes at the next ``rx_sof``. The tolerated stall is 12 ``clk_phy`` cycles.
     - ``workload`` (stalls up to 12), ``rx_guards`` (stall of 30)
   * - F1
     - With ``DET_ENABLE`` reset to 1, a constant ADC level after reset arms the autocorrelator, and the matched filter then reads template words that were never written. Unknown values reach ``rx_valid``, ``rx_sof``, ``rx_data`` and ``reg_irq``.
     - Serious
     - ``DET_ENABLE`` resets to 0. The host writes the templates into the bank not in use, sets ``CTRL.TPL_SWAP``, and sets ``DET_ENABLE`` once ``STATUS.SWAP_PENDING`` and ``STATUS.LOADING`` read 0.
     - Four-state simulation, ``registers`` and ``reset_samp`` (``CTRL`` reset value)

   * - C1
     - The sample clock mux counts a branch as busy from the first stage of its enable synchronizer (``busy_s75 = pending_s75 || enable_s75``), and the other branch's first stage samples that state. A first stage that may be metastable thus feeds another clock domain, and the OR of a branch's two stages can glitch low for an instant when ``pending`` falls as ``enable`` rises. A falling edge of the other converter clock in that instant could open its branch while this one is open.
     - Serious
     - Fixed. The branches hand over a right to open. Each converter branch synchronizes ``rate_sel`` through two flops of its own, and only the branch that holds the right may open (the ``clk_s75`` branch after reset). The holder closes its gate once its own select leaves it, keeps the gate closed for a cycle and then toggles a handover flop, which the other branch takes through a two-flop synchronizer. Only the handover flops cross between the branches, every first stage feeds only its second stage, and each branch leaves reset through a reset synchronizer of its own. Because the ``clk_s75`` branch holds the right after reset, ``clk_s75`` must run for three cycles after the release of ``rst_samp_n`` in G.hn.
     - Formal check of the clock mux (``tests/clock_mux/run.sh``): the converter branches never pass a clock together, every ``clk_samp`` phase holds a whole phase of its source, and the selected branch is open within 8 rounds of both clocks. Sign-off crossings check, where the four items of the mux (``rate_sel``, the handover, the mode bit and ``rst_samp_n``) pass on the floorplan netlist, and every item passes on the repaired clock tree database of the flow of commit f3cb522. ``rate_switch``
   * - P1
     - The latency table read each stage's delay at the Liberty's first input slew. A ``clkbuf_16`` into 181 fF takes 0.38 ns from a 10 ps slew and 0.475 ns from the 0.22 ns that such stages pass on, so four such stages and the leaf level gave 3.36 ns derated against the budget's 2.8 ns.
     - Serious
     - The budget in :doc:`floorplan` is read at each stage's own input slew and load, and the levels are ``clkinv_16`` with an even count on every path. The measured tree still misses 3.0 ns (T2).
     - ``scripts/clock_report.tcl`` after the tree and after routing, in av and ghn (``runs/clock_tree.rst``)
   * - P2
     - Port flops at 2.1 to 2.3 ns against a latest sink at 2.94 ns derated gave 0.64 to 0.84 ns of skew, and the plan's two tables gave different windows.
     - Serious
     - One window, port flops at 2.4 to 2.5 ns within 0.6 ns of the latest sink. The port branch reaches 2.38 ns with its delay cell, but the latest sink is 4.8 ns (T2), so skew over every sink stays open.
     - The clock report over every sink with the port flops included, and sign-off's port budgets in av and ghn
   * - P3
     - With R = 372 overlapped at both ends, a prefix of 417 leaves 2,745 untapered samples, fewer than *N*, and spaces symbols 3,117 apart instead of 3,489.
     - Serious
     - Fixed. Each prefix is its guard plus *R*, at most 3,534, so symbols of a frame are spaced *N* plus their guard.
     - ``tx_schedule`` bench run (AV and G.hn frames bit-exact against the model), and the model test that recovers every framed symbol through the model's receive path with the same guards
   * - P4
     - With a leading guard of 567 and a payload guard of 417 but only two transmit entries, each leading symbol goes out 150 samples short, and a receiver on the receive schedule is 300 samples off after two symbols.
     - Serious
     - Fixed. The transmit schedule has the receive schedule's three entries (``TX_HEADER``, ``TX_LEAD``, ``TX_PAYLOAD``), latched at frame start.
     - As P3, with a frame that uses all three entries and a schedule write in mid-frame
   * - P5
     - The requirement names no point for the 6.6 ns phase, and the first layout had a 6.01 ns high phase at the sinks while the checks at the mux output and of the cells' minimum pulse width passed.
     - Serious
     - The phase is held at the mux output in the rate-switch run and at every sink from the routed arrivals. Open: the NAND of the mux falls 0.09 ns slower than it rises (T3).
     - The clock report's phases at ss in av and ghn, and the rate-switch run on the netlist with its SDF delays at ss and ff (``scripts/rate_switch_gate.sh``, an own check after sign-off): every ``clk_samp`` high and low phase at the mux output and at the latest sink, and the bench's checks, with the flip count that fits (a count under 200 is a shortfall). Its figure on the final layout is that of the run named in the sign-off record, none yet; on the 4_3 database of a trial placement of the final RTL (flow of commit f5c5a5d, global placement without its timing-driven passes) see :doc:`verification`.
   * - T1
     - The tree built from the gates up with a 250 um span at the first level gives about 250 first-level inverters, and the root then drives six to eight inverters over 4 to 5 mm of wire (1.1 to 1.4 pF), for about 4.8 ns at the latest sink.
     - Serious
     - Levels chosen so that the root drives four inverters (0.67 pF) and a buffer drives the trunk. Measured 5.01 ns with the root driving eight and 4.76 ns with four (``runs/clock_tree.rst``).
     - The clock report after the tree and after routing
   * - T2
     - The mux takes 0.85 ns to its NAND output and the leaf gate 0.42 ns. Even at 0.27 ns a stage, six stages give 2.90 ns (3.05 derated), and 200 fF stages cannot reach about 1,750 leaf gates (7 pF of clock pins) over 2.8 mm. The best top-down model gave 4.50 ns.
     - Serious
     - None within the frozen mux and the sink count. The insertion and skew limits stay open with the best tree's figures (``signoff/pending``, ``clock_insertion``).
     - The clock report after routing in av and ghn
   * - T3
     - The ``nand3_4`` of the mux falls 0.09 ns slower than it rises at ss (0.375 ns falling slew), so the low phase is 6.575 ns at the mux output, and the even count of inverters after it keeps the error.
     - Serious
     - A matched gate ahead of the NAND (a ``nand3_2`` with two inputs tied high in place of the branch inverter) cures it, but it changes the mux RTL, which is frozen. Open (``clock_phase``).
     - The clock report's phases and the rate-switch run with routed delays
   * - T4
     - A leaf gate of 16 sinks within 60 um carries about 48 fF, and ``sdlclkp_4`` then rises in 0.153 ns at the typical corner, over the 150 ps clock pin limit. The first layout showed exactly that at 16 pins.
     - Serious
     - Leaf gates cluster at most 12 sinks within 50 um, about 40 fF and at most 0.132 ns.
     - Sign-off's clocks check at the typical corner
   * - T5
     - The scan clock pin lies about 3.4 mm from the mux on the south edge below the east strip, and one ``clkbuf_16`` at the pin drives 0.75 to 0.92 pF, for a 0.9 to 1.4 ns slew at the mux's scan branch.
     - Serious in shift
     - Fixed in the ECO stage of commit f3a5ed6: a ``clkbuf_16`` repeater where the net branches, straight above the port buffer and level with the middle one of its five loads, drives the PHY and host test muxes on a short branch and the sample clock mux on a branch of its own. All five loads hang from it, so no branch gets a stage that the others lack, and the net keeps its case analysis in functional repair. On the release layout of commit 3070e08, without it, the net reached 1.70 ns at the mux's scan branch.
     - Sign-off's slew check in shift and shift hold and removal at ff (``runs/signoff_6ebb5d0.rst``)
   * - T6
     - Tree inverters placed at their clusters' centroids fall inside SRAM outlines, up to 213 um deep, and legalization has to move them about 200 um.
     - Minor
     - Fixed. A tree cell that would stand inside an SRAM's keep-out is moved to the nearest point outside it before legalization.
     - ``flow/cts.tcl`` log and the clock report
   * - T7
     - The port branch's ``clkdlybuf4s50_2`` placed halfway along the branch drives 59 fF and takes 1.24 ns, which puts the port flops at 2.58 ns, outside the 2.4 to 2.5 ns window.
     - Minor
     - Fixed. The delay cell stands beside the port inverter and drives a few microns. The port flops see the clock at 2.38 to 2.54 ns after the tree.
     - The clock report's earliest sink after the tree and after routing
   * - D1
     - A separate gate's NAND into a ``clkinv_16`` cut the high phase to 6.544 ns at every sink at ss, with the opposite sign at ff.
     - Serious
     - Gating moved into the mux: each output has its own branch gates and combining NAND, and no other gate is kept.
     - Both phases at every sink at ss and ff (``scripts/clock_report.tcl``), and the gate-level rate switch at both corners
   * - D2
     - At 0.25 pF stages the latest sink came to 3.00 to 3.04 ns derated.
     - Serious
     - Stages and leaves of at most 0.2 pF, no gate stage.
     - The clock report after the tree and after routing, with each stage's load and delay on the latest path
   * - D3
     - One leaf for both clock pins of an SRAM, over 1 mm apart, carried 0.33 pF.
     - Minor
     - A leaf for each SRAM clock pin.
     - Sign-off's clocks check at the typical corner
   * - D4
     - The mux's share of the duty-cycle allowance held only near a 0.15 ns pin slew.
     - Minor
     - One 67 ps allowance for each whole path, at the slew that the built clock input net gives.
     - Both phases at every sink at ss and ff
   * - D5
     - A ``rate_sel`` change while ``rst_samp_n`` was asserted gave a 0.1 ns low phase through the reset hold.
     - Minor
     - Every branch is closed while ``rst_samp_n`` is asserted, and the selected branch opens through the normal handshake after the release.
     - The clock mux proof with ``rate_sel`` free during reset (``tests/clock_mux/run.sh``), and the bench's reset runs
   * - E1
     - The first tree script built levels from the sinks up until at most four nodes fitted in 0.18 pF. Four ``clkinv_16`` inputs are 0.153 pF, so they would have to lie within 180 um, and every group spans 1.6 to 2.2 mm. A replay on the placed sinks stalled at 5 to 7 nodes and went on adding stages, and halving left leaves of 0.002 to 0.18 pF.
     - Serious
     - Leaves are filled to the load in a serpentine through strips, and each level joins each node with its nearest neighbours while a driver stays within the stage load. The level count is fixed at six below the trunk stage.
     - ``flow/cts.tcl`` log (level counts and largest loads) and the clock report after the tree
   * - E2
     - With trunks chosen by reach and fanout three, RX needs ten inversions, and the latest sink then comes to 3.29 ns in av and 3.34 to 3.37 ns in ghn derated. Equal level counts alone leave a lightly loaded stage 0.17 ns faster than a full one.
     - Serious
     - Eight inversions on every path: the small inverter, one trunk stage and six levels. Each driver moves from its loads' middle towards the middle of the band (the mux for the last level) until its load reaches the limit, so far and near stages carry about the same load, and far sinks are balanced by stage length. The template host port stays on the common output, since it must run in both directions, and its leaf reaches it by length.
     - The clock report after the tree and after routing in av and ghn
   * - E3
     - The port branch of ``clkinv_2`` stages from the small inverter put the port flops at 1.80 ns against a latest sink at 2.77 ns (0.97 ns of skew), with a 6.591 ns high phase at ss.
     - Serious
     - The branch taps the common trunk stage and is built of ``clkinv_16`` stages, each driving one step of wire, and a leaf over the flops.
     - The clock report's port flop line, sign-off's port budgets
   * - E4
     - The ECO stage required exactly five loads on the scan clock's port buffer, and the new mux gives it ten.
     - Serious
     - The stage takes the four test muxes and the latch and NAND of each scan branch, and puts the repeater level with the middle one.
     - The ECO stage's log and sign-off's slew check in shift
   * - E5
     - The latency budget left out the ``clkbuf_8`` behind each converter clock pin (0.30 ns at ss), and the NAND pair does not cancel: 36 to 55 ps of edge mismatch at ss, about half the allowance.
     - Minor
     - The buffer is in the budget of :doc:`floorplan`. The small inverter was a ``clkinv_8``, whose fall and rise offset the pair's mismatch at ss. Since commit d681b5f it is a ``clkinv_16``, because the trees' own stages lose a few picoseconds of the high phase at ss in each pair (see the known weaknesses below).
     - Both phases at every sink at ss and ff
   * - E6
     - OpenSTA merges the slew of a NAND's tied-high input into its output slew, computed at input slew 0, which moves a phase by about 15 ps against the cells' own behaviour.
     - Minor
     - Kept, since it errs towards a shorter phase at the mux and is within the allowance.
     - The clock report's phases
   * - E7
     - The resize stage resized the clk_s75 latches, so the branches were no longer alike, and all 48 mux cells were put at one point among the port flops.
     - Minor
     - The latches and NANDs are kept from repair, and each output's gates stand in a row of their own at the west end of the band.
     - Netlist of ``u_clock_mux`` after every stage, gated-clock hold at ff in sign-off
   * - E8
     - Trunk stages of 800 um on met3 carried 0.21 pF in the placement estimate.
     - Minor
     - Every stage's load is estimated at met3's 0.215 fF/um and filled to 0.18 pF at most.
     - Each stage's load in the clock report
   * - E9
     - The gate-level rate switch still named the old gate pins.
     - Minor
     - The run takes back the new case analysis and measures each mux output and the latest sink of each tree.
     - ``scripts/rate_switch_gate.sh`` at ss and ff
   * - E10
     - The specification and the floorplan chapter described the old mux, a clock running through reset, and the old tree.
     - Minor
     - Both chapters describe the new mux and trees.
     - This chapter's cover, by reading
   * - E11
     - A reset asserted as a branch latch closes can leave one short pulse on the three outputs.
     - Minor
     - Not changed. Every register of the domain is being reset asynchronously at that moment and every SRAM port is deselected by the reset itself, so no state outlives the pulse. Listed below as a known weakness.
     - None
   * - E12
     - In shift, chain hops from the port flops into the tree see the port branch's offset; capture's enable path into the scan branch latches is timed in no mode.
     - Minor
     - The port branch now arrives within 0.6 ns of the tree, and shift repair mends the hops. Capture stays unconstrained as a mode, as before.
     - Shift hold at ff in sign-off

Known weaknesses
----------------

The following were found after the review. Each row says what became of it.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Weakness
     - Effect
     - Figure
   * - ``scan_en`` was not buffered at the first placement.
     - The input port drove every SCE pin directly, and repair skipped the net. Buffering the input ports ahead of repair fixed it.
     - 8,942 SCE pins at a 246 ns slew at TAPS = 128, none at TAPS = 64 (``runs/placement.rst``)
   * - The first synthesis at TAPS = 128 counted twice the planned cells.
     - ABC's delay mapping breaks the compressor trees into two-input gates. TAPS moved to 64, the nearest count to 39,000 in the accepted range, with ABC's ``&nf`` area-delay mapping.
     - 77,718 logic cells at TAPS = 128 (``runs/synthesis.rst``), 42,210 at TAPS = 64 (``runs/placement.rst``)
   * - ``clk_samp`` sinks lay farther from the clock mux than the 2.5 mm that the latency budget of R13 assumes.
     - The placer spread ``det_autocorr`` and ``det_control`` into the east side strip down to the south core edge. A soft blockage now keeps the band logic out of the strip, and the root stands in the middle of the band, 2.13 mm from the farthest sink. The insertion still misses 3.0 ns (T2).
     - Up to 3.09 mm, about 1,080 flops beyond 2.5 mm, in the detail-placed database of the placement run (:doc:`floorplan`)
   * - The ECO stage's electrical round writes a congestion report under a garbled file name.
     - Its incremental global route wrote a GRT congestion report of 1,193 bytes to a file with a garbled name in the checkout's root, apparently a file name that the stage's earlier ``-congestion_report_file`` left behind. Nothing reads the file. The stage should name the report again before the round's incremental route.
     - One file in the clone of the run on commit 6ebb5d0 (``runs/signoff_6ebb5d0.rst``); since commit 08e1b20 the stage keeps the report names and the round names its own, and the release 1.1 run left no such file (``runs/release_1_1.rst``)
   * - The ECO stage names no net that its antenna rounds leave.
     - ``check_antennas -report_violating_nets`` is deprecated in this OpenROAD and printed only the count. The net that the first three rounds left on the layout of commit 6ebb5d0 was repaired in the electrical round's antenna rounds.
     - 1 net after three rounds, 0 at the end of the stage (``runs/routing.rst``); since commit 08e1b20 the stage prints each net left, ``net13723`` in the release 1.1 run (``runs/release_1_1.rst``)
   * - Shift was timed only outside ``clk_samp``.
     - OpenSTA, which the flow's shift repair and the sign-off use, takes the mux's scan branch (a ``sdlclkp_4`` with GATE tied low, opened by SCE from ``test_mode``) for a constant 0 at GCLK, so that no ``clk_samp`` register got ``clk_scan`` in shift and their scan hops were neither repaired nor signed off. Since commit 6aca366 the shift constraints hold GATE at 1, which stands for SCE at 1, hold the resets inactive, name ``clk_scan`` again at each clock root so that each port group counts from its own registers, and take the hold relation off the unselected functional D inputs for paths from registers and SRAMs, with ``scripts/check_scan_enable.tcl`` as the proof that every SCE is 1 (``runs/shift_constraints.rst``). The scan shift simulation still has no delays.
     - Before: about 690 timed shift endpoints in sign-off against 14,073 left unconstrained (``runs/release_1_1.rst``, Rebuild). After, on the release 1.1 layout: 60,032 endpoints timed in all modes (43,275 before), sign-off's timing group passes, worst shift hold +0.044 ns at ff; on the new layout of commit 4a3b122, whose shift repair saw these paths, shift setup +6.605 ns at ss and hold +0.080 ns at ff with ``SIGNOFF PASS`` (``runs/shift_constraints.rst``)
   * - The hand-off shift SDC counted every strobed port from one mean ``clk_scan`` arrival.
     - Once the ``clk_samp`` registers are timed, that mean (6.518 ns at ss, 2.375 ns at ff) lies well after the clocks of the ``clk_phy`` and ``clk_host`` port registers and of the converter port flops, so the output hold budgets failed, and OpenSTA also checked hold at the scan flops' functional D inputs, which are not selected while ``scan_en`` is high. Since commit 6aca366 the hand-off SDC moves each port group's budgets to the pin by the mean arrival at its own registers, holds the resets inactive and takes the hold relation off those D inputs as the block's constraints do.
     - Before: worst hold -1.939 ns at ss, -0.866 ns at ff (``runs/release_1_1.rst``). After, on the release 1.1 layout: the check passes, worst hold +0.494 ns at ss and +0.148 ns at ff; on the build of commit 4a3b122, +0.480 ns at ss and +0.141 ns at ff (``runs/shift_constraints.rst``)
   * - A reset asserted while a branch latch of the clock mux closes can leave one short pulse on the three outputs (E11).
     - The pulse reaches registers that are being reset at the same moment and SRAM ports that the reset deselects, so no state outlives it. The proof assumes no such timing.
     - None measured
   * - The timing models do not carry the bounds on the asynchronous inputs.
     - The resets, ``mains_zc``, ``rate_sel`` and ``scan_in`` are bounded only by a maximum delay from the pin, with no input delay. Around the model, whose arcs at those pins are setup checks against a clock, OpenSTA lists them as unconstrained, so only flat timing checks those bounds.
     - 13 inputs in av and ghn at every corner (hand-off SDC check, ``make views`` on the release build)
   * - The tree script estimated each stage's wire by a Steiner length that crossed the SRAMs.
     - The SRAMs' obstructions reach met4, so the stage from the detector bank to the template row went round two macros. Since commit 97fafbd each load estimate adds the detour round a macro that lies across the wire.
     - ``clk_samp_rx_2_1`` at 0.304 pF against 0.18 pF estimated and 0.623 ns of skew at global route on the trial build. With the detours, 0.418 ns of skew at the tree stage and 0.374 ns at global route (``runs/clock_tree.rst``)
   * - Stages that met at the middle of the band were lightly loaded.
     - A cluster that reached the middle of the band with load to spare stopped there, so its stage carried 0.04 to 0.15 pF and the sinks below came early. Since commit 97fafbd such a stage goes on towards the mux until it is filled, below level 5.
     - TX sinks 0.39 ns apart within the tree before, skew 0.591 ns before and 0.418 ns after at the tree stage (``runs/clock_tree.rst``)
   * - Pairs of ``clkinv_16`` stages lose high phase at ss.
     - A falling output of a loaded ``clkinv_16`` is slower than a rising one, and the next stage's rise then starts from the slower edge, so each pair of stages shortens the high phase by 5 to 12 ps at ss on the long wires to the far rows. With the ``clkinv_8`` after the combining NAND the high phase reached 6.594 ns at global route. Since commit d681b5f a ``clkinv_16`` stands there: its input slows the combining NAND's fall, which ends the high phase, by about 25 ps more than the NAND's rise. The combining NAND then carries about 0.04 pF against 0.023 pF on the branch NANDs, so the two are no longer matched in load, and the difference is what recentres the phases.
     - High and low phase at ss 6.622 and 6.652 ns with the ``clkinv_8``, 6.670 and 6.613 ns with the ``clkinv_16``, at the tree stage (``runs/clock_tree.rst``)
   * - The scan clock's nets were signal nets.
     - The router took met1 and met2 for the 1.7 mm nets from the scan clock pin to the repeater and from the repeater to the sample clock mux. Since commit 97fafbd they are clock nets on the clock layers and the wide rule, and a ``clkbuf_8`` beside the mux and one beside the root test muxes end the two branches.
     - 0.93 ns of slew at ss and 580 ps at tt at the scan branch latches on the trial build's detailed route
   * - Repair at global route resized mux cells that were held in place.
     - The clock mux is held FIRM from detailed placement on, so the two ``and2`` enable gates that repair widened in place overlapped their neighbours and legalization failed. Since commit 5a7095a a mux cell that repair resized is legalized with the new cells.
     - Global route stage of the build of commit 97fafbd stopped with DPL-0033
   * - The gate-level rate switch holds the RX group enable asserted.
     - The bench's rate switch run transmits, so the RX output would stay stopped. The monitor forces the group enable of the two RX branch gates through the flips, so TX and RX run together, which the chip never does in operation. Only the clocks are checked during that time, and the bench's checked symbols are transmitted ones.
     - Five flips at ss on the tree-stage database: RX output 6.636 ns high and 6.698 ns low, RX latest sink 6.653 and 6.681 ns, and a failure with the skew fault
   * - Removing the template's port 0 clock gate left its write data register unqualified.
     - With port 0 on the ungated common clock, ``u_template.din0`` loaded the held host data on every edge, and sign-off's crossings check found no enable, select or clock gate that follows from the request's synchronizer. Since commit 338e418 the register loads only under ``en0``, which the register file raises after the synchronized request.
     - 64 crossings in av and ghn on the build of commit d721cd4 (``runs/release_2_0_build.rst``); the RTL change awaits a build
   * - The leaf nets of the release 2.0 trees route on met2.
     - The global router keeps the clock layer range for the upper stages only, and a leaf drawn towards the middle of the band until it carries 0.175 pF runs most of its wire on met2. The SRAM clock pin leaves carry about 850 um of it. Since commit 55ee416 every leaf driver stays within 300 um of its loads, and the levels above carry the distance (``runs/clock_tree.rst``, Leaf reach). Since commit 4bfafb1 the leaves are filled to 0.125 pF, whose ``clkinv_16`` rises in about 100 ps at tt, the converter port branch hangs on the common group's small inverter, and a register that the stock tree builder leaves on an upper level is moved to a leaf (``runs/clock_tree.rst``, Leaf load).
     - 248.18 ps at tt, 112 of 7,530 clock pins over 150 ps, on the build of commit d721cd4; 161.66 ps and 126 of 7,664 pins on the build of commit 30664e0, where the SRAM leaves read 93 ps or less and the worst leaves carry 0.18 pF, so the leaf load must come down as well; 137.23 ps and 0 pins over on the build of commit 4bfafb1 (sign-off ``clocks``, ``runs/release_2_0_build_4bfafb1.rst``)
   * - A converter port flop left its pin in the ECO stage.
     - Antenna repair legalizes its diodes and then sets the gates of the nets it repaired to PLACED, FIRM or not, so some port flops were PLACED after the global route stage and the ECO stage's legalization moved ``gain_q[5]`` when it resized it. Since commit 55ee416 the FIRM cells are set FIRM again after each antenna repair, and a resized FIRM cell keeps its place where only cells locked for legalization lie under its new outline, and those are freed to make room (``flow/legalize.tcl``).
     - 59.9 um from ``agc_gain[5]`` against 50 um on the build of commit d721cd4; on the build of commit 30664e0 the global route stage set 7 FIRM cells FIRM again after antenna repair, kept a resized port flop (``adc_q[2]``) in place, and all 30 port flops lie within 50 um of their pins
   * - The reference model does not decide the races of a frame start.
     - ``model/det_control.py`` makes a decision without the conditions that det_control has since commit 51b5c6c (no direction change pending, no abort, PHY reset abort or mode change requested, no restart request). These arise only in cycle-level races that the model does not represent, and the bench checks them at the ports.
     - None measured
   * - The least first guard is given as 24 samples, the detector's latency.
     - The frame start reaches the guard strip 14 cycles after sample *t_p* + 1 enters the detector, and the RTL accepts a first guard of 14 or more. The specification's 24 is therefore conservative, and the words "the detector's latency" do not name the 14-cycle figure.
     - Guard strip and det_control read against the specification, not simulated at guards between 14 and 23
   * - ``IRQ_STATUS.TPL_WRITE_ERR`` names one of its two causes.
     - The interface chapter's row says a template write to the bank in use. The bit is also set by a write discarded while ``SWAP_PENDING`` is set, as the specification's register port paragraph says.
     - None measured
   * - The transmit FIFO's flush drops the words that its read side has seen.
     - A word that the PHY writes within about two ``clk_samp`` cycles of the abort request may be sent after the abort. The interface chapter asks the PHY to stop before it writes ``ABORT`` and at a change of ``rate_sel``, so such a word is outside the specified use, and the chapter says it may be discarded or sent.
     - None measured
   * - Sign-off's antenna check counted each antenna diode as gate.
     - ``check_antennas`` and ``repair_antennas`` know a cell by its LEF, and the kit's LEF gives the diode's pin 0.4347 um2 of gate, which its layout does not have. Nets with enough diodes passed in the database and failed in the GDS. The flow reads a copy of the LEF without that gate area, ``scripts/antenna_gds_cells.py`` holds every other input pin's gate area to its layout, and the own check ``antenna_gds`` measures the GDS with the SRAMs' own layout (``runs/antenna_gds.rst``).
     - 138 findings on 137 nets on met2 to met4 in the GDS of the flow of commit ``4bfafb1`` (worst 22,209 against 4,513 on met3), none in its database; none in the GDS on li1 or met1 to met5 on the builds of commits ``49d32bc`` and ``e0be227`` (own check ``antenna_gds``)
   * - The SRAM's LEF states no metal or diffusion behind its pins.
     - Each data output joins 50.1 or 105.6 um2 of met4 side area and 0.554 um2 of driver diffusion inside the macro, and each input 0.6 um2 of gate; the flow's LEF copy gives each input 0.06 um2 and the outputs nothing. ``check_antennas`` is therefore low on the outputs' metal and high on the inputs' ratio, and only the GDS check sees the whole net.
     - SRAM layout traced alone from each pin label (``runs/antenna_gds.rst``)
   * - Antenna repair loaded the ``clk_host`` port with diodes.
     - With the diode counted as diffusion only, repair put 83 diodes on the 1.5 mm wire from the ``clk_host`` pin to its test mux, since a port has no diffusion and diodes sufficed there, and an input port has no driver that repair could size. Since commit ``e0be227`` the pin has a ``clkbuf_16`` beside it, as ``clk_scan`` has, whose output carries the long wire on the clock layers and the wide rule with its own diffusion.
     - 1.691 ns against 1.5 ns at 85 pins and 393.4 fF against 353.4 fF at the port, at ss, on the build of commit ``49d32bc``; on the build of commit ``e0be227`` the port net holds the pin and the buffer alone and ``electrical`` passes 28 of 28 items (sign-off, ``runs/antenna_gds.rst``)
   * - The ``clk_host`` tree's worst clock pin is 0.29 ps under the slew limit at tt.
     - Behind the new port buffer the tree builder built a different ``clk_host`` tree, and its leaf at ``u_host_port.cap_addr[0]`` rises in 149.71 ps at tt against 150 ps. The check passes, but a small change of that leaf's load or wire would fail it. The ``clk_phy`` and ``clk_host`` trees are the stock tree builder's (clusters of at most 20 sinks and 60 um), not the own tree script's leaves filled to a load.
     - 149.71 ps, 0 of 7,664 pins over, on the build of commit ``e0be227`` (135.33 ps on the build of commit ``49d32bc``; sign-off ``clocks``)
