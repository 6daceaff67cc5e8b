First synthesis
===============

The first synthesis of the complete RTL (TAPS = 128) ran ``flow/synth.tcl``: Yosys with ``read_slang``, the design flattened, no full-adder cells, no early ABC pass, and ABC mapping for delay with the ``ss_100C_1v60`` Liberty against the 13,333 ps period. Flops were mapped to plain ``dfxtp``, ``dfrtp``, ``dfstp`` and ``dfrtn`` cells, which the flow later swaps for their scan twins.

.. code-block:: text

   Chip area for module '\lewisia_dfe': 3104490.163600
     of which used for sequential elements: 198432.812800 (6.39%)
       80109  3.1E+06 cells
       20649 7.75E+04   sky130_fd_sc_hd__nand2_1
       11475 4.31E+04   sky130_fd_sc_hd__inv_1
        9381 3.52E+04   sky130_fd_sc_hd__nor2_1
        6030 5.28E+04   sky130_fd_sc_hd__xor2_1
        5144 1.03E+05   sky130_fd_sc_hd__dfxtp_1
        3672 9.19E+04   sky130_fd_sc_hd__dfrtp_1

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cells
     - 80,109
   * - Logic cells (buffers, ties and macros left out)
     - 77,718
   * - Flops
     - 8,952
   * - Standard cell area
     - 0.544 mm²
   * - Planned logic cells
     - 39,000

The count is twice the plan. ABC's delay mapping decomposes the carry-save compressors of the matched filter, the FIR and the autocorrelator into ``nand2``, ``inv`` and ``xor2`` cells. The RTL's compressor trees were sized for one full-adder cell per compressor, which is where the plan's 12,000 cells for ``det_matched`` came from. As a comparison only, the same RTL with Yosys's ``extract_fa`` and a map to ``sky130_fd_sc_hd__fa_1`` gave 54,441 cells (52,242 logic cells) and 0.523 mm². The count is inside the specification's ceiling of 1.5 x 78,000 synthesized logic cells. With the delay mapping, TAPS alone cannot bring it near 39,000, since even TAPS = 64 removes only about half of the matched filter. The design then moved to TAPS = 64 and ABC's ``&nf`` area-delay mapping, which gives 44,722 cells (``runs/placement.rst``).

Outline
-------

The floorplan script derives the outline from the synthesized netlist. A later synthesis of the same RTL revision gave 0.5409 mm² of standard cells, and the nine macros cover 9 x 683.1 x 416.54 um = 2.5608 mm².

.. code-block:: text

   outline: cells 540882 um2, macros 2560846 um2, core 6892731 um2 at 45%, die 2095.0 x 3352.0 um
   [INFO IFP-0101] Core BBox: ( 10.120 10.880 ) ( 2084.720 3340.160 ) um
   [INFO IFP-0104] Effective utilization:                0.449
   band: 1456.7 to 2378.8 um (922.1 um tall)

With the die *W* x 1.6 *W* and a 10 um core margin, (*W* - 20)(1.6 *W* - 20) = 6.893 mm² gives *W* = 2,091.5 um, which is rounded up to 2,095 um. The die is 2,095 x 3,352 um (1.6:1), the rows cover 2,074.6 x 3,329.3 um, and the cells and macros fill 44.9% of that. The logic band between the detector bank and the transmit bank is 922.1 um tall.
