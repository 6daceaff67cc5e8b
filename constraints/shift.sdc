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
# test mode closes the clk_s75 branch, which its state function does not show
set_case_analysis 0 [get_pins u_clock_mux.u_gate_s75/GCLK]
# test mode closes the clk_s50 branch, which its state function does not show
set_case_analysis 0 [get_pins u_clock_mux.u_gate_s50/GCLK]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_max_transition 1.5 [current_design]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# every strobed port, against the scan clock
set scan_clock [at_mean_arrival clk_scan]
set strobed_inputs [get_ports {adc_data* rst_samp_n rst_phy_n tx_data* tx_valid tx_last rx_ready rst_host_n reg_req reg_we reg_addr* reg_wdata* mains_zc rate_sel scan_in*}]
set_input_delay {*}$scan_clock -max 10.0 $strobed_inputs
set_input_delay {*}$scan_clock -min 0.0 $strobed_inputs
set_output_delay {*}$scan_clock -max 10.0 [all_outputs]
set_output_delay {*}$scan_clock -min 0.0 [all_outputs]
