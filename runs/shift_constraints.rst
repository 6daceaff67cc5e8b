Shift constraints that time the sample clock
=============================================

Until commit 6aca366 the shift constraints left every ``clk_samp`` register without ``clk_scan``: OpenSTA takes the mux's scan branch, a ``sky130_fd_sc_hd__sdlclkp_4`` with GATE tied low and SCE from ``test_mode``, for a constant 0 at GCLK, because it reads GATE and leaves SCE out of the gate's function. The flow's shift repair and the sign-off's shift figures covered about 690 endpoints, and 14,073 were unconstrained in shift (``runs/release_1_1.rst``, Shift probe). That probe also showed why holding the branch open is not enough by itself: against one mean ``clk_scan`` arrival, which the ``clk_samp`` registers set, sign-off's shift slack failed on 781 hold and 208 removal endpoints at ff, at unselected functional D inputs, at reset pins and at the ports.

The change
----------

``constraints/shift.sdc`` now:

- holds GATE of ``u_clock_mux.u_gate_scan`` at 1, which stands for SCE at 1 (OpenSTA warns that the value differs from the tie; ``flow/setup.tcl`` accepts that one warning when it reads the shift constraints and still fails on any other);
- holds the three reset ports inactive. With ``test_mode`` high they drive the flops' reset pins directly, so a reset while the tester shifts would clear the chains;
- names ``clk_scan`` again where it leaves each clock root, as generated clocks of divide-by-1 with ``clk_scan``'s uncertainties: ``clk_scan_samp`` at the mux's NAND, ``clk_scan_phy`` and ``clk_scan_host`` at the root test muxes, and ``clk_scan_conv`` at the converter port branch once the clock tree stage has built it. Each port group counts its 10 ns budgets from the mean arrival at its own registers (``at_mean_arrival`` of its clock): the scan ports and ``mains_zc`` from ``clk_scan_samp``, the converter ports from ``clk_scan_conv``, the stream ports from ``clk_scan_phy``, the register port from ``clk_scan_host``, and ``scan_in[0]`` and ``rate_sel`` from ``clk_scan`` at the mux enable flops (``rate_sel`` also from ``clk_scan_samp``, by ``-add_delay``). Paths between the roots stay timed, since the generated clocks share their source;
- takes the hold relation off the functional D input of every scan flop for paths launched by a register or an SRAM (``set_false_path -hold``); D keeps its setup bound, and paths from the ports keep their hold.

``signoff/lewisia_dfe.toml`` holds the four generated clocks to ``clk_scan``'s bars in shift (50 ns, uncertainty 0.05 and 1.50 ns).

The hold exception is a false path inside one clock, so it needs a proof: ``scripts/check_scan_enable.tcl`` reads a database with the shift constraints and fails unless the timer's own constant propagation gives logic 1 at the SCE pin of every ``sky130_fd_sc_hd__sdf*`` flop (whose next state is SCD while SCE is 1), using the same query as the exception and comparing its count with the database's masters. ``make check-constraints``, which CI runs, runs it on the stitched placement and then again on a copy of the shift constraints without the ``scan_en`` case analysis, where it must fail. On the stitched placement of the release 1.1 rebuild:

.. code-block:: text

   check_scan_enable: PASS (7727 scan flops, every SCE at 1 under /var/cache/rel4/main/constraints/shift.sdc)
     adc_q[8]$_DFF_P_/SCD ... (first 20 listed)
   check_scan_enable: FAIL (7727 of 7727 scan flops without SCE at 1 under /var/cache/s12_probe/shift_without.sdc)

Without ``scan_en`` held, every SCE reads X. ``flow/check_constraints.tcl`` on the same database finds nothing unconstrained in shift (12 findings each in av and ghn, none common to all three modes).

Probes on the release 1.1 layout
--------------------------------

``signoff run signoff/lewisia_dfe.toml --only timing`` on the routed database of the release 1.1 rebuild (commit 3e5bf24's layout), with the new shift constraints in a scratch clone. The first version took the hold relation off every path into D, ports included, and had no clock entry for the generated clocks:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 224 s
   FAIL  constrained  25 of 26 items passed, 337 s
           fail port_hold: 71 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): adc_data[0], adc_data[10], adc_data[11], adc_data[1], adc_data[2] and 66 more
   FAIL  sdc          32 of 33 items passed, 338 s
           fail uncertainty/shift: clk_scan_conv, clk_scan_host, clk_scan_phy and 1 more: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.05, 1.5])

With the exception limited to launches from registers and SRAMs and the clock entry added:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 207 s
   PASS  corners      15 of 15 items passed, 210 s
   PASS  constrained  26 of 26 items passed, 331 s
           note: timed by set_max_delay alone, with no port budget: rst_host_n, rst_phy_n, rst_samp_n
   PASS  clocks       36 of 36 items passed, 331 s
           note: 30 listed registers are not held to the mean arrival
   PASS  sdc          33 of 33 items passed, 331 s
   PASS  exceptions   3 of 3 items passed, 331 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:79
   figures: period_ns=13.333 setup_slack_ns=0.2783 hold_slack_ns=0.044155 timed_endpoints=60032 exceptions=85 excepted_endpoints=12070 max_delays_ns=43.333

The timed endpoints rise from 43,275 to 60,032. The worst hold, 0.044 ns, is in shift at ff at ``u_sync_mains.meta`` D from ``mains_zc``. The flow's shift repair had never seen these paths, so the layout was run again (below). The reset ports' note reads as the tool words it; in shift they carry no path, being held by case analysis.

The hand-off shift SDC (``constraints/handoff/shift.sdc``) was changed the same way, with one ``clk_scan`` and each group's budgets moved to the pin by its own mean arrival (``rate_sel`` takes the earlier arrival for hold and the later one for setup). The arrivals, from ``flow/views_timing.tcl`` with the new mode constraints on the same layout (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_scan`` (mux enable flops)
     - ``clk_scan_conv``
     - ``clk_scan_phy``
     - ``clk_scan_host``
     - ``clk_scan_samp``
   * - ss_100C_1v60
     - 2.895
     - 4.777
     - 3.942
     - 3.814
     - 6.653
   * - ff_n40C_1v95
     - 1.082
     - 1.677
     - 1.380
     - 1.327
     - 2.427

``scripts/check_handoff_sdc.tcl`` on the flat hand-off netlist and its parasitics, where it had failed by 1.939 ns at ss and 0.866 ns at ff:

.. code-block:: text

   check_handoff_sdc: PASS (handoff_shift.sdc at ss_100C_1v60 around the netlist lewisia_dfe.v with lewisia_dfe_slow.spef: no warning while reading, case analysis set against the tie at u_clock_mux.u_gate_scan/GATE, every port and endpoint constrained; worst setup +7.174 ns at u_clock_mux.select_meta_s75$_DFF_NN0_/D, worst hold +0.494 ns at u_txbuf3.u_macro/addr1[0])
   check_handoff_sdc: PASS (handoff_shift.sdc at ff_n40C_1v95 around the netlist lewisia_dfe.v with lewisia_dfe_fast.spef: no warning while reading, case analysis set against the tie at u_clock_mux.u_gate_scan/GATE, every port and endpoint constrained; worst setup +11.264 ns at u_clock_mux.select_meta_s75$_DFF_NN0_/D, worst hold +0.148 ns at u_txbuf3.u_macro/addr1[0])

The flow on the new constraints
-------------------------------

The first try of the shift repair stage stopped at the warning:

.. code-block:: text

   Error: shift_repair.tcl, 7 shift.sdc: [WARNING STA-1521] propagated logic value 0 differs from constraint value of 1 on pin u_clock_mux.u_gate_scan/GATE.

After commit 7581d1e the stage reads the constraints and repairs, with placement parasitics after the tree:

.. code-block:: text

   shift before repair
   worst slack min -1.47
   tns min -23.95
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 83 hold buffers.
   shift after repair
   worst slack max 7.48
   worst slack min 0.10

The misses before repair were the scan hops into the converter port flops (``adc_q[7]`` SCD -1.38 ns and the like), which are clocked at the early edge of the tree and take their scan data from registers that are clocked later.

The rest of the flow then ran twice on the same inputs: once from the release 1.1 rebuild's database of the stage before (a copy of that build, in a clone of commit 6aca366 with the warning fix applied to its shift repair script), and once from an empty build in a clean clone of commit 7581d1e. The shift repair databases of the two are the same file, byte for byte, and both ECO stages ended with the same figures:

.. code-block:: text

   electrical round 2, extracted parasitics, slow corner: setup -0.057 ns (TNS -0.06 ns), hold 0.339 ns (TNS 0.00 ns)
   electrical round 2, extracted parasitics, fast corner: setup 2.217 ns (TNS 0.00 ns), hold 0.080 ns (TNS 0.00 ns)
   electrical round 2, extracted parasitics, slow corner: 0 pins over the slew limit, 0 over capacitance, 0 over fanout

``signoff run --only timing -j 3`` on the first of them:

.. code-block:: text

   FAIL  slack        65 of 66 items passed, 230 s
           fail setup/av/ss_100C_1v60: -0.057204 ns (at least 0), u_sync_rate.q$_DFF_P_/Q to u_mains_phase.threshold[11]$_DFFE_PN0P_/D; 2 of 17692 endpoints miss, by 0.05902 ns in all
   PASS  clocks       36 of 36 items passed, 607 s
   PASS  constrained  26 of 26 items passed, 607 s
   PASS  exceptions   3 of 3 items passed, 608 s
   PASS  sdc          33 of 33 items passed, 608 s
   figures: period_ns=13.333 setup_slack_ns=-0.057204 hold_slack_ns=0.080205 timed_endpoints=60010 exceptions=85 excepted_endpoints=12022 max_delays_ns=43.333

Shift itself passes on that layout: worst setup 6.606 ns at ss (``rate_sel`` to a mux enable flop), worst hold 0.080 ns at ff (``u_template.rdata1[6]`` to the SCD pin of ``u_det_matched.coefficients[253]``, a scan hop inside ``clk_samp``), worst output hold 0.232 ns at ff (``dac_data[7]``).

The miss is a functional path in av, 12 ns of logic from the rate synchronizer into the mains phase tracker, on a layout that moved with the shift repair's 83 hold buffers. The ECO stage's second repair had met it on global-route parasitics (setup +0.166 ns), and on the routed layout's extracted parasitics it read -0.060 ns; the electrical rounds that follow repaired slew, capacitance and hold there, but not setup, and a round that found no slew or capacitance to repair did not run at all. The clean run's sign-off was stopped once the ECO stage's figures showed the same miss.

Fix (commit 4a3b122): an electrical round also repairs setup on the extracted parasitics (``repair_timing -setup -setup_margin 0.1``), and runs when setup alone misses. The ECO stage then ran again on the clean run's detailed route.

The run on commit 4a3b122
-------------------------

A copy of the clean run's build, in a clean clone of commit 4a3b122, reran only the ECO stage and what follows it (the stages before it have the same inputs), then ``signoff run signoff/lewisia_dfe.toml -j 8 --record`` and ``scripts/own_checks.sh``, the commands of ``make signoff``. The ECO stage took 68 minutes:

.. code-block:: text

   electrical round 1, extracted parasitics, slow corner: setup -0.060 ns (TNS -0.07 ns), hold 0.342 ns (TNS 0.00 ns)
   electrical round 1, extracted parasitics, slow corner: 43 pins over the slew limit, 3 over capacitance, 0 over fanout
   electrical round 1: 24 cells added, 174 added, moved or resized, 572 nets to route again
   electrical round 1 routed after 59 min: 0 router markers
   electrical round 2, extracted parasitics, slow corner: setup 0.179 ns (TNS 0.00 ns), hold 0.339 ns (TNS 0.00 ns)
   electrical round 2, extracted parasitics, fast corner: setup 2.217 ns (TNS 0.00 ns), hold 0.080 ns (TNS 0.00 ns)
   electrical round 2, extracted parasitics, slow corner: 0 pins over the slew limit, 0 over capacitance, 0 over fanout

The sign-off, from 00:46 to 01:18 UTC:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 773 s
   PASS  clocks       36 of 36 items passed, 948 s
   PASS  sdc          33 of 33 items passed, 948 s
   PASS  exceptions   3 of 3 items passed, 948 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:76
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lewisia_dfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone lies outside the project's home, so ``lock`` had no locked limits beside it to compare. The worst setup slack is +0.179 ns in av at ss (the same ``u_mains_phase.threshold[11]`` path) and +0.238 ns in ghn; the worst hold slack is +0.080 ns at ff in av, ghn and shift alike, at the scan hop from ``u_template.rdata1[6]`` to ``u_det_matched.coefficients[253]`` SCD, a path that the functional modes time as well. In shift the worst setup slack is +6.605 ns at ss and the worst output hold +0.232 ns at ff (``dac_data[7]``). 60,010 endpoints are timed, 12,022 of them under an exception; power is 133.8 mW and the static IR drop 0.755 mV (0.042%), with 60,479 cells placed and 4.71 m of wire. The ECO stage's second global route ended without overflow.

The own checks on that build: ``four_state``, ``agc_latency``, ``scan_shift`` (chains of 964 to 966 flops, no wrong bit) and ``floorplan`` (21 of 21) pass; the clock report gives 4.566 ns insertion and 2.213 ns skew in av (4.606 and 2.213 ns in ghn), a 6.485 ns high phase and 6.616 ns low phase in av, and 9.814 and 9.955 ns in ghn, which stand in ``signoff/pending`` (``clock_insertion``, ``clock_phase``). The gate-level rate switch with 30 flips (the specification asks 200) fails at ss with a 6.524 ns high phase at the latest free-running sink (``u_mains_phase.count[16]``) while the mux output keeps 6.672 and 6.662 ns, and passes at ff (6.627 ns at the sink); it stands in ``signoff/pending`` (``rate_switch_gate``). ``scripts/own_checks.sh`` ended with status 0 at 01:44 UTC.

``make views`` on the same build wrote every view; the abstract check and all six model checks passed (498 arcs each, within 0.6 ps), and every hand-off SDC check passed, shift included:

.. list-table::
   :header-rows: 1

   * - Hand-off SDC
     - Corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - av
     - ss_100C_1v60
     - +0.463 (``rx_data[5]``)
     - +0.613 (``adc_data[6]``)
   * - av
     - ff_n40C_1v95
     - +3.071 (``agc_gain[5]``)
     - +0.180 (``tx_data[8]``)
   * - shift
     - ss_100C_1v60
     - +7.075 (``select_meta_s50`` D)
     - +0.480 (``u_txbuf3`` ``addr1[0]``)
   * - shift
     - tt_025C_1v80
     - +10.013
     - +0.226
   * - shift
     - ff_n40C_1v95
     - +11.212
     - +0.141 (``u_txbuf3`` ``addr1[0]``)

The layout and its clock tree (``scripts/gds_picture.py`` and ``scripts/clock_tree_picture.py`` on that build):

.. image:: route_layout_4a3b122.png

.. image:: clock_tree_4a3b122.png

The same build was signed off again by ``signoff run signoff/lewisia_dfe.toml -j 8`` in the project's checkout at commit f433ef4, with the record of the run above committed, from 01:37 to 02:05 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lewisia_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Left open: the scan shift simulation still runs without delays, capture is not constrained as a mode of its own, and the hand-off timing models, being for av and ghn only, carry nothing of shift.
