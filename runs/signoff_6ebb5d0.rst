Sign-off with the electrical rounds
===================================

The fifth whole sign-off ran on the layout of commit 6ebb5d0, whose flow differs from release 1.0 (commit 3070e08) only in the ECO stage of commit f3a5ed6: a ``clkbuf_16`` repeater where the scan clock's net branches, and electrical rounds on extracted parasitics after the antenna rounds (``runs/routing.rst``). It is not one ``make signoff`` from a clean checkout. The run was ``make signoff`` in a fresh clone with ``build/`` a link to an empty folder, on the 15-core machine with the flow's pinned thread counts, and the clone was brought forward twice while it ran:

- At commit 8ed6d97 (clone made at 03:20 UTC) the flow ran from synthesis through detailed routing, 03:20 to 04:19. Its global and detailed routing logs match those of the release run apart from run times, and synthesis wrote the same netlist.
- Its ECO stage was stopped at 04:52, before its electrical rounds, because a trial of the same stage had stopped there on EST-0104. The clone went to commit f3a5ed6, and ``make signoff`` ran again from the ECO stage (04:52 to 06:00), fill, the final netlist and the GDS.
- Make was stopped once more while it wrote the final SPEF, when the ECO stage's own report showed no pin over the electrical limits, so that the pending list could lose the electrical row before the sign-off step. The clone went to commit 6ebb5d0, which changes only the pending list and CI's install step, and ``make signoff`` wrote the SPEF again and ran ``signoff run signoff/lewisia_dfe.toml -j 8`` from 06:03 to 06:40 UTC.

Every stage therefore ran on the files of commit 6ebb5d0: the commits in between change no input of the stages before the ECO stage. The verdict:

.. code-block:: text

   SIGNOFF OPEN lewisia_dfe (not signed off): 28 passed; open: record; not applicable: lock, frozen, rebuilt, levels, faults

``record`` is open because ``runs/signoff.csv`` holds no row yet, and every other check passed. ``lock`` is not applicable in a clone outside the project's folder, where the locked limits have no reference copy.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Items
     - Result
   * - design, size, structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings
     - all pass
     - bench 19 of 19 on the RTL and 24 of 24 on the synthesized and routed netlists; the routed netlist equals the RTL; lines 99.0%, branches 98.2%; mutants 93% and 90% (control); crossings 16 of 16; 45,108 synthesized cells
   * - placement, macros, grid, routing, antenna, drc, lvs
     - all pass
     - no router marker, no antenna net, no KLayout marker (236 rules), layout matches the netlist; 60,126 placed cells, 4.68 m of wire, 479,087 vias
   * - power, ir
     - all pass
     - 133.71 mW at tt in av with the workload's activity, 28.07 mW of it in the clock network and 71.97 mW in the SRAMs; static IR drop 0.042%
   * - corners, parasitics, slack
     - all pass (69 of 69 slack items)
     - setup at ss: av +0.278 ns, ghn +0.278 ns, shift +8.802 ns; hold at ff: av and ghn +0.063 ns, shift +0.060 ns
   * - clocks
     - 27 of 27
     - clock pin slew 140.41 ps at tt (limit 150 ps)
   * - electrical
     - 28 of 28
     - no pin over the slew, capacitance or fanout limit in any mode and corner; worst slew at ss 1.261 ns at ``u_txbuf2.u_macro/addr1[1]`` (limit 1.5 ns); 67 and 5 pins at ss on the release layout
   * - sdc, constrained, exceptions, goals
     - all pass
     -
   * - record
     - 0 of 1
     - no row in ``runs/signoff.csv``

Shift hold at ff fell from +0.104 ns on the release layout to +0.060 ns, the cost of the scan clock repeater, and passes. Setup at ss rose from +0.172 ns to +0.278 ns in av.

Own checks
----------

The clone's ``make`` went on to ``scripts/own_checks.sh`` after the verdict and was stopped during it, to free the cores for the run with ``--record`` below. The own checks ran instead by ``scripts/own_checks.sh`` in a second clone of commit 6ebb5d0 on a copy of the same build, started when the GDS was written. That run was stopped in its last check, the gate-level rate switch, by a command meant for the first clone's checks, and ``scripts/rate_switch_gate.sh`` then ran again by itself in the second clone.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - ``four_state``
     - pass
     - no unknown control output after reset
   * - ``agc_latency``
     - pass
     - 6 cycles in av and ghn
   * - ``scan_shift``
     - pass
     - 8 chains of 964 to 966 cycles, 1,030 bits compared a chain, 0 wrong
   * - ``floorplan``
     - pass
     - 21 of 21
   * - ``clock_av``
     - fail, pending (``clock_insertion``, ``clock_phase``)
     - insertion 4.623 ns at ``u_prod2.din0[9]``, skew 2.237 ns (earliest 2.386 ns at a converter port flop), high phase 6.479 ns (fail), low phase 6.625 ns
   * - ``clock_ghn``
     - fail, pending (``clock_insertion``)
     - insertion 4.636 ns, skew 2.237 ns, phases 9.816 and 9.954 ns
   * - ``rate_switch_gate``
     - fail at ss, pending (``rate_switch_gate``)
     - 30 flips: mux output 6.666 / 6.668 ns at ss and 6.673 / 6.661 ns at ff; latest free-running sink (``u_mains_phase.count[16]``) high phase 6.524 ns at ss (fail) and 6.627 ns at ff; bench checks pass at both corners

The rate switch also ran once with the specification's 200 flips (``RATE_SWITCH_GATE_FLIPS=200``, in its own work folder of the second clone, 06:04 to 07:15 UTC), with the same figures: 200 clock changes at each corner, the mux output at 6.666 and 6.668 ns at ss, the latest sink's high phase 6.524 ns at ss (57,633 phases under 6.6 ns, fail) and 6.627 ns at ff (pass), and the bench's checks passing at both corners. The simulations took 4,252 s at ss and 3,858 s at ff.

The run that writes the record
------------------------------

With the pending list of commit b2d9494 (the record row taken out, the clock rows given this layout's figures), ``signoff run signoff/lewisia_dfe.toml -j 12 --record`` ran on the same build in the first clone, from 06:41 to 07:14 UTC:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lewisia_dfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every figure of its report equals the first run's, apart from the RTL simulation's run time. ``runs/signoff.csv`` is that run's file. In the project's folder, where the locked limits have their reference copy, ``signoff run --only lock`` passes (2 of 2).

During the ECO stage's electrical round, the incremental global route wrote its congestion report to a file with a garbled name in the clone's root (a GRT congestion report of 1,193 bytes), apparently a file name that the earlier global route's ``-congestion_report_file`` left behind. The file is not read by anything and is not committed; the stage should name the report again before the round's incremental route.
