RTL freeze
==========

The RTL is frozen at commit 0dff9c0, the last commit that changed ``rtl/`` or ``design.json`` (the matched filter at TAPS = 64). From here on an RTL change needs a reason from a report, a review finding or a failing test, given in its commit message.

The outline below is the one that the floorplan script derives from the synthesized netlist of that commit, at 45% starting utilization and a 1.6:1 die with a 10 um core margin (``build/lewisia_dfe/logs/2_1_floorplan.log`` and the floorplan check of the same database).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized standard cells
     - 44,722 cells (42,210 logic cells), 0.417 mm²
   * - Macros
     - nine ``sky130_sram_2kbyte_1rw1r_32x512_8``, 2.561 mm²
   * - Core area for 45%
     - 6.618 mm² (6.646 mm² once the rows snap to the site grid, 44.81%)
   * - Die
     - 2,055.0 x 3,288.0 um (1.6000:1), long edges west and east
   * - Core
     - 10 um inside the die on every side
   * - Logic band
     - 1,456.7 to 2,316.7 um (860.0 um tall)

One finding against the frozen RTL was open at the freeze and is fixed by the change below. The sample clock mux counted a branch as busy from the first stage of its enable synchronizer, and the other branch's first stage sampled that state (signoff's crossings check on the placed database, three of sixteen items). A branch first stage therefore fanned out to another clock domain, and the OR of a branch's two enable stages could glitch ahead of the other branch's first stage. The zero-delay bench cannot show that hazard, so the change came with a formal check of the mux (``tests/clock_mux/run.sh``) that fails on the old interlock.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Commit
     - Change
     - Reason
   * - f3cb522
     - ``clock_mux_glitch_free``: each converter branch synchronizes ``rate_sel`` itself and the branches hand over a right to open through a toggled flop and a two-flop synchronizer; the scan branch's own select flops are gone
     - The sign-off crossings check on the placed database failed 3 of 16 items (``rate_sel``, the mux interlock and ``rst_samp_n``), finding C1 of the design review (``doc/design_review.rst``). All 16 items pass on the routed layout of the 0b3eb05 flow.
