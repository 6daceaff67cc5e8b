source $::env(FLOW_DIR)/setup.tcl
read_stage 3_3_scan_stitch
read_constraints av

# Sign-off holds scan_en and test_mode by case analysis in each mode. The flow leaves them free, so
# that repair also buffers the scan enable, which reaches every scan flop.
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement

# a buffer at every switching port
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# buffer_ports skips clock inputs and inputs under case analysis, so the converter, scan and host
# clock ports get their buffers here. The scan clock pin is on the south edge, about 1.8 mm from
# the test muxes at the PHY and host roots and 2 mm from the sample clock mux, and the host clock
# pin on the north edge about 1.5 mm from the host root's test mux, hence the larger cell. A port
# has no diffusion, so an unbuffered 1.5 mm wire to one gate needs dozens of antenna diodes, which
# then load the port. The PHY clock pin is about 0.3 mm from its test mux and stays unbuffered.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {port cell} {clk_s75 clkbuf_8 clk_s50 clkbuf_8 clk_scan clkbuf_16 clk_host clkbuf_16} {
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -net $port -buffer_name ${port}_input \
        -location [list [expr {($x + round(8.0 * $dbu)) / double($dbu)}] [expr {$y / double($dbu)}]]
}
# The host clock buffer's output is a clock net, on the clock layers (the wide rule is given at the
# tree stage).
foreach iterm [[[$block findBTerm clk_host] getNet] getITerms] {
    if {[string match clk_host_input* [[$iterm getInst] getName]]} {
        set clk_host_buffer [$iterm getInst]
    }
}
[[$clk_host_buffer findITerm X] getNet] setSigType CLOCK
puts "resize: host clock buffer [$clk_host_buffer getName] drives [[[$clk_host_buffer findITerm X] getNet] getName]"

# The mux's latches and NANDs are matched in kind, size and load, so repair leaves them as they are.
set_dont_touch [get_cells {u_clock_mux.u_tx_s75.u_latch u_clock_mux.u_tx_s75.u_nand u_clock_mux.u_tx_s50.u_latch u_clock_mux.u_tx_s50.u_nand u_clock_mux.u_tx_scan.u_latch u_clock_mux.u_tx_scan.u_nand u_clock_mux.u_rx_s75.u_latch u_clock_mux.u_rx_s75.u_nand u_clock_mux.u_rx_s50.u_latch u_clock_mux.u_rx_s50.u_nand u_clock_mux.u_rx_scan.u_latch u_clock_mux.u_rx_scan.u_nand u_clock_mux.u_common_s75.u_latch u_clock_mux.u_common_s75.u_nand u_clock_mux.u_common_s50.u_latch u_clock_mux.u_common_s50.u_nand u_clock_mux.u_common_scan.u_latch u_clock_mux.u_common_scan.u_nand u_clock_mux.u_combine_*}]

# The branch test muxes of the sample clock mux clock its own select and handover flops directly.
replace_cell u_clock_mux.u_test_mux_s75.u_cell sky130_fd_sc_hd__mux2_4
replace_cell u_clock_mux.u_test_mux_s50.u_cell sky130_fd_sc_hd__mux2_4

repair_design
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_timing -setup -setup_margin 0.1 -max_utilization 70

report_worst_slack -max
report_tns

global_connect
write_db $stage_dir/3_4_resize.odb
