# The budgets count from the mean arrival of clk_scan at each port group's own registers: the sample
# clock tree (clk_scan_samp), the converter port branch (clk_scan_conv), the PHY root
# (clk_scan_phy), the host root (clk_scan_host) and the mux enable flops (clk_scan), which the
# hand-off copy lists for each corner ahead of this text. The corner is chosen by setting
# lewisia_dfe_corner before the file is read.
if {![info exists ::lewisia_dfe_corner]} {
    set ::lewisia_dfe_corner ss_100C_1v60
}
set arrival [dict get $port_register_arrival $::lewisia_dfe_corner]

# clk_scan
create_clock -name clk_scan -period 50.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.50 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# scan shift
# test mode selects the scan clock everywhere and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# the converter clocks are held low while the tester shifts
set_case_analysis 0 [get_ports clk_s75]
# the converter clocks are held low while the tester shifts
set_case_analysis 0 [get_ports clk_s50]
# the PHY and host clock pins drive only the test muxes' deselected inputs while test_mode is high, so
# they start no path; either level gives the same timing
set_case_analysis 0 [get_ports {clk_phy clk_host}]
# With test mode the reset ports drive the flops' reset pins directly, so a reset during shift would
# clear the chains: the tester holds the three resets inactive while it shifts.
set_case_analysis 1 [get_ports {rst_samp_n rst_phy_n rst_host_n}]

# loads
set_load 0.010 [all_outputs]

# unselected inputs
# scan_en holds the SCE pin of every scan flop at 1, so its D input is not selected and has no hold
# relation to the registers and memories that launch into it; D keeps its setup bound, and paths
# from the ports keep their hold. In a chip, name the cells through the block's instance.
set scan_flops [get_cells * -filter "ref_name =~ sky130_fd_sc_hd__sdf*"]
set launching [concat [all_registers] [get_cells * -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]]
set_false_path -hold -from $launching -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

# every strobed port, moved from its own registers to the pin
proc shift_budget {direction ports earliest latest} {
    if {$direction eq "in"} {
        set_input_delay -clock clk_scan -max [expr {10.0 + $latest}] $ports
        set_input_delay -clock clk_scan -min [expr {0.0 + $earliest}] $ports
    } else {
        set_output_delay -clock clk_scan -max [expr {10.0 - $earliest}] $ports
        set_output_delay -clock clk_scan -min [expr {0.0 - $latest}] $ports
    }
}
set samp [dict get $arrival clk_scan_samp]
set converter [dict get $arrival clk_scan_conv]
set phy [dict get $arrival clk_scan_phy]
set host [dict get $arrival clk_scan_host]
set mux [dict get $arrival clk_scan]
shift_budget in [get_ports {mains_zc scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] $samp $samp
shift_budget out [get_ports scan_out*] $samp $samp
shift_budget in [get_ports adc_data*] $converter $converter
shift_budget out [get_ports {dac_data* agc_gain*}] $converter $converter
shift_budget in [get_ports {tx_data* tx_valid tx_last rx_ready}] $phy $phy
shift_budget out [get_ports {tx_ready rx_data* rx_valid rx_sof}] $phy $phy
shift_budget in [get_ports {reg_req reg_we reg_addr* reg_wdata*}] $host $host
shift_budget out [get_ports {reg_ack reg_rdata* reg_irq}] $host $host
shift_budget in [get_ports {scan_in[0]}] $mux $mux
# rate_sel reaches the mux enable flops and a clk_samp synchronizer: the earlier arrival bounds its
# hold and the later one its setup
shift_budget in [get_ports rate_sel] [expr {min($mux, $samp)}] [expr {max($mux, $samp)}]
