# The budgets count from the mean arrival of clk_scan at the block's registers, which the hand-off
# copy lists for each corner ahead of this text. The corner is chosen by setting lewisia_dfe_corner
# before the file is read.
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
# The mux's scan branch is a sky130_fd_sc_hd__sdlclkp_4 with GATE tied low, opened by SCE from
# test_mode. OpenSTA takes its GCLK for a constant 0 from GATE and ignores SCE, which would leave
# every clk_samp register without clk_scan; holding GATE at 1 stands for SCE = 1. OpenSTA warns that
# the value differs from the tie. In a chip, name the pin through the block's instance.
set_case_analysis 1 [get_pins u_clock_mux.u_gate_scan/GATE]

# loads
set_load 0.010 [all_outputs]

# every strobed port, moved from the registers to the pin
set scan [dict get $arrival clk_scan]
set strobed_inputs [get_ports {adc_data* rst_samp_n rst_phy_n tx_data* tx_valid tx_last rx_ready rst_host_n reg_req reg_we reg_addr* reg_wdata* mains_zc rate_sel scan_in*}]
set_input_delay -clock clk_scan -max [expr {10.0 + $scan}] $strobed_inputs
set_input_delay -clock clk_scan -min [expr {0.0 + $scan}] $strobed_inputs
set_output_delay -clock clk_scan -max [expr {10.0 - $scan}] [all_outputs]
set_output_delay -clock clk_scan -min [expr {0.0 - $scan}] [all_outputs]
