source /opt/signoff/sdc.tcl

# clk_scan
# every flop runs on the scan clock in this mode: through the scan branch of the sample clock mux,
# and through the test muxes at the PHY and host roots and at the mux enable flops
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
# With test mode the reset ports drive the flops' reset pins directly, so a reset during shift
# would clear the chains: the tester holds the sample reset inactive while it shifts.
set_case_analysis 1 [get_ports rst_samp_n]
# the tester holds the PHY reset inactive while it shifts, as for the sample reset
set_case_analysis 1 [get_ports rst_phy_n]
# the tester holds the host reset inactive while it shifts, as for the sample reset
set_case_analysis 1 [get_ports rst_host_n]

# scan clock at each root
# clk_scan as it leaves the sample clock mux's three outputs, so that the sample clock's ports count
# from its own registers
create_generated_clock -name clk_scan_samp -source [get_ports clk_scan] -combinational [get_pins {u_clock_mux.u_combine_tx/Y u_clock_mux.u_combine_rx/Y u_clock_mux.u_combine_common/Y}]
set_clock_uncertainty -setup 1.50 [get_clocks clk_scan_samp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan_samp]
# clk_scan as it leaves the PHY root's test mux, so that the PHY ports count from their own registers
create_generated_clock -name clk_scan_phy -source [get_ports clk_scan] -divide_by 1 [get_pins u_test_mux_phy.u_cell/X]
set_clock_uncertainty -setup 1.50 [get_clocks clk_scan_phy]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan_phy]
# clk_scan as it leaves the host root's test mux, so that the register port counts from its own registers
create_generated_clock -name clk_scan_host -source [get_ports clk_scan] -divide_by 1 [get_pins u_test_mux_host.u_cell/X]
set_clock_uncertainty -setup 1.50 [get_clocks clk_scan_host]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan_host]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_max_transition 1.5 [current_design]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The converter port flops hang on a branch of their own, which the clock tree stage builds beside the
# mux, and are clocked at the early edge of the tree: clk_scan on that branch gives the converter
# ports their own reference. Before the tree they are sinks of the sample clock like the rest.
set converter_net [get_nets -quiet clk_samp_port]
if {[llength $converter_net]} {
    # clk_scan as it leaves the converter port branch
    create_generated_clock -name clk_scan_conv -source [get_ports clk_scan] -combinational [get_pins -of_objects $converter_net -filter "direction == output"]
    set_clock_uncertainty -setup 1.50 [get_clocks clk_scan_conv]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_scan_conv]
}

# unselected inputs
# scan_en holds the SCE pin of every scan flop at 1, so its D input is not selected and has no hold
# relation to the registers and memories that launch into it in shift; D keeps its setup bound, and
# paths from the ports keep their hold (scripts/check_scan_enable.tcl holds every SCE at 1)
set scan_flops [get_cells * -filter "ref_name =~ sky130_fd_sc_hd__sdf*"]
set launching [concat [all_registers] [get_cells * -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]]
set_false_path -hold -from $launching -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

# strobed ports, each group against the mean scan clock arrival at its own registers
set samp_clock [at_mean_arrival clk_scan_samp]
set samp_inputs [get_ports {mains_zc scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$samp_clock -max 10.0 $samp_inputs
set_input_delay {*}$samp_clock -min 0.0 $samp_inputs
set samp_outputs [get_ports scan_out*]
set_output_delay {*}$samp_clock -max 10.0 $samp_outputs
set_output_delay {*}$samp_clock -min 0.0 $samp_outputs
set phy_clock [at_mean_arrival clk_scan_phy]
set phy_inputs [get_ports {tx_data* tx_valid tx_last rx_ready}]
set_input_delay {*}$phy_clock -max 10.0 $phy_inputs
set_input_delay {*}$phy_clock -min 0.0 $phy_inputs
set phy_outputs [get_ports {tx_ready rx_data* rx_valid rx_sof}]
set_output_delay {*}$phy_clock -max 10.0 $phy_outputs
set_output_delay {*}$phy_clock -min 0.0 $phy_outputs
set host_clock [at_mean_arrival clk_scan_host]
set host_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$host_clock -max 10.0 $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs
set host_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$host_clock -max 10.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs
# the first chain starts at a mux enable flop, and rate_sel reaches those flops and a clk_samp synchronizer
set mux_clock [at_mean_arrival clk_scan]
set_input_delay {*}$mux_clock -max 10.0 [get_ports {scan_in[0] rate_sel}]
set_input_delay {*}$mux_clock -min 0.0 [get_ports {scan_in[0] rate_sel}]
set_input_delay {*}$samp_clock -max 10.0 -add_delay [get_ports rate_sel]
set_input_delay {*}$samp_clock -min 0.0 -add_delay [get_ports rate_sel]
# the converter ports, against the port branch once the tree is built
if {[llength $converter_net]} {
    set converter_clock [at_mean_arrival clk_scan_conv]
} else {
    set converter_clock $samp_clock
}
set_input_delay {*}$converter_clock -max 10.0 [get_ports adc_data*]
set_input_delay {*}$converter_clock -min 0.0 [get_ports adc_data*]
set_output_delay {*}$converter_clock -max 10.0 [get_ports {dac_data* agc_gain*}]
set_output_delay {*}$converter_clock -min 0.0 [get_ports {dac_data* agc_gain*}]
