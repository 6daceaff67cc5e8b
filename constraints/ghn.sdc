source /opt/signoff/sdc.tcl

# clk_s75
create_clock -name clk_s75 -period 13.333 [get_ports clk_s75]
set_clock_uncertainty -setup 0.40 [get_clocks clk_s75]
set_clock_uncertainty -hold 0.05 [get_clocks clk_s75]

# clk_s50
create_clock -name clk_s50 -period 20.0 [get_ports clk_s50]
set_clock_uncertainty -setup 0.60 [get_clocks clk_s50]
set_clock_uncertainty -hold 0.05 [get_clocks clk_s50]

# clk_samp
# The sample clock leaves the mux on three outputs, one for each clock group, and runs clk_s50 in
# this mode. Its latency is traced through the branch and combining NANDs only.
create_generated_clock -name clk_samp -source [get_ports clk_s50] -combinational [get_pins {u_clock_mux.u_combine_tx/Y u_clock_mux.u_combine_rx/Y u_clock_mux.u_combine_common/Y}]
set_clock_uncertainty -setup 0.60 [get_clocks clk_samp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_samp]

# clk_phy
create_clock -name clk_phy -period 10.0 [get_ports clk_phy]
set_clock_uncertainty -setup 0.30 [get_clocks clk_phy]
set_clock_uncertainty -hold 0.05 [get_clocks clk_phy]

# clk_host
create_clock -name clk_host -period 20.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.60 [get_clocks clk_host]
set_clock_uncertainty -hold 0.05 [get_clocks clk_host]

# functional mode
# test clocking and the reset bypass are off in functional operation
set_case_analysis 0 [get_ports test_mode]
# every clock gate follows its functional enable while scan shift is off
set_case_analysis 0 [get_ports scan_en]
# the scan clock is held low in functional operation
set_case_analysis 0 [get_ports clk_scan]
# the clk_s75 branches are closed while the mux runs clk_s50
set_case_analysis 0 [get_pins {u_clock_mux.u_tx_s75.u_enable/A u_clock_mux.u_rx_s75.u_enable/A u_clock_mux.u_common_s75.u_enable/A}]
# a closed branch latch holds its output low, which the timer does not carry through a latch
set_case_analysis 0 [get_pins {u_clock_mux.u_tx_s75.u_latch/Q u_clock_mux.u_rx_s75.u_latch/Q u_clock_mux.u_common_s75.u_latch/Q}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_max_transition 1.5 [current_design]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# converters, timed against the clk_s50 edge at the pin
set_input_delay -clock clk_s50 -max 13.0 [get_ports adc_data*]
set_input_delay -clock clk_s50 -min 1.5 [get_ports adc_data*]
set_output_delay -clock clk_s50 -max 15.4 [get_ports {dac_data* agc_gain*}]
set_output_delay -clock clk_s50 -min -0.5 [get_ports {dac_data* agc_gain*}]

# PHY streams
set phy_clock [at_mean_arrival clk_phy]
set_input_delay {*}$phy_clock -max 4.5 [get_ports {tx_data* tx_valid tx_last rx_ready}]
set_input_delay {*}$phy_clock -min 0.0 [get_ports {tx_data* tx_valid tx_last rx_ready}]
set_output_delay {*}$phy_clock -max 4.5 [get_ports {tx_ready rx_data* rx_valid rx_sof}]
set_output_delay {*}$phy_clock -min 0.0 [get_ports {tx_ready rx_data* rx_valid rx_sof}]

# register port
set host_clock [at_mean_arrival clk_host]
set_input_delay {*}$host_clock -max 8.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$host_clock -max 8.0 [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {reg_ack reg_rdata* reg_irq}]

# asynchronous inputs
# the sample reset is released through synchronizers in clk_samp and clk_phy and resets the mux flops at once
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_samp_n]
# a reset port has no hold relation to any clock
set_false_path -hold -from [get_ports rst_samp_n]
# the PHY reset is released through synchronizers in clk_phy and clk_samp
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_phy_n]
# a reset port has no hold relation to any clock
set_false_path -hold -from [get_ports rst_phy_n]
# the host reset is released through a synchronizer in clk_host
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_host_n]
# a reset port has no hold relation to any clock
set_false_path -hold -from [get_ports rst_host_n]
# the zero-crossing comparator is synchronized into clk_samp
set_max_delay 20.0 -ignore_clock_latency -from [get_ports mains_zc]
# the comparator output has no hold relation to any clock
set_false_path -hold -from [get_ports mains_zc]
# rate_sel is synchronized on the falling edges of both converter clocks
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rate_sel]
# rate_sel has no hold relation to any clock
set_false_path -hold -from [get_ports rate_sel]

# scan ports, strobed only in shift
# the scan input is held by the tester outside shift and has no budget in this mode
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_in*]
# the scan input has no hold relation outside shift
set_false_path -hold -from [get_ports scan_in*]
# the scan output is not sampled outside shift and has no budget in this mode
set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
# the scan output has no hold relation outside shift
set_false_path -hold -to [get_ports scan_out*]

# clock domain crossings
# the branch enables of the sample clock mux cross between the converter clocks through synchronizers
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_s50] -to [get_clocks clk_s75]
# synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks clk_s50] -to [get_clocks clk_s75]
# the branch enables of the sample clock mux cross between the converter clocks through synchronizers
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_s75] -to [get_clocks clk_s50]
# synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks clk_s75] -to [get_clocks clk_s50]
# The scan chain passes from a flop of the clk_s75 branch of the sample clock mux into the register
# port. No functional path joins the two clocks, and the hop shifts only under clk_scan.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_s75] -to [get_clocks clk_host]
# scan hop only, no hold relation outside shift
set_false_path -hold -from [get_clocks clk_s75] -to [get_clocks clk_host]
# stream FIFO pointers and words and the reset synchronizers cross to clk_phy
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_samp] -to [get_clocks clk_phy]
# synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks clk_samp] -to [get_clocks clk_phy]
# stream FIFO pointers and words cross to clk_samp
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_phy] -to [get_clocks clk_samp]
# synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks clk_phy] -to [get_clocks clk_samp]
# register requests and held fields cross to clk_samp
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_samp]
# synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_samp]
# acknowledge levels, read data and the interrupt cross to clk_host
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_samp] -to [get_clocks clk_host]
# synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks clk_samp] -to [get_clocks clk_host]
