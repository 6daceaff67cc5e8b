# The stream and register budgets count from the mean clock arrival at the block's port registers,
# which the hand-off copy lists for each corner ahead of this text. The corner is chosen by setting
# lewisia_dfe_corner before the file is read.
if {![info exists ::lewisia_dfe_corner]} {
    set ::lewisia_dfe_corner ss_100C_1v60
}
set arrival [dict get $port_register_arrival $::lewisia_dfe_corner]

# clk_s75
create_clock -name clk_s75 -period 13.333 [get_ports clk_s75]
set_clock_uncertainty -setup 0.40 [get_clocks clk_s75]
set_clock_uncertainty -hold 0.05 [get_clocks clk_s75]

# clk_s50
create_clock -name clk_s50 -period 20.0 [get_ports clk_s50]
set_clock_uncertainty -setup 0.60 [get_clocks clk_s50]
set_clock_uncertainty -hold 0.05 [get_clocks clk_s50]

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

# loads
set_load 0.010 [all_outputs]

# converters, against the clk_s50 edge at the pin
set_input_delay -clock clk_s50 -max 13.0 [get_ports adc_data*]
set_input_delay -clock clk_s50 -min 1.5 [get_ports adc_data*]
set_output_delay -clock clk_s50 -max 15.4 [get_ports {dac_data* agc_gain*}]
set_output_delay -clock clk_s50 -min -0.5 [get_ports {dac_data* agc_gain*}]

# PHY streams, moved from the port registers to the pin
set phy [dict get $arrival clk_phy]
set_input_delay -clock clk_phy -max [expr {4.5 + $phy}] [get_ports {tx_data* tx_valid tx_last rx_ready}]
set_input_delay -clock clk_phy -min [expr {0.0 + $phy}] [get_ports {tx_data* tx_valid tx_last rx_ready}]
set_output_delay -clock clk_phy -max [expr {4.5 - $phy}] [get_ports {tx_ready rx_data* rx_valid rx_sof}]
set_output_delay -clock clk_phy -min [expr {0.0 - $phy}] [get_ports {tx_ready rx_data* rx_valid rx_sof}]

# register port, moved from the port registers to the pin
set host [dict get $arrival clk_host]
set_input_delay -clock clk_host -max [expr {8.0 + $host}] [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay -clock clk_host -min [expr {0.0 + $host}] [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay -clock clk_host -max [expr {8.0 - $host}] [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay -clock clk_host -min [expr {0.0 - $host}] [get_ports {reg_ack reg_rdata* reg_irq}]

# stream FIFO words
# The read mux passes FIFO words written on the sample clock to rx_data and rx_sof, and a word is
# read only behind the synchronized write pointer. The block bounds this crossing to 10 ns from its
# sample clock registers. The model's arcs from clk_s50 include the sample clock insertion, so the
# bound at the pin adds its mean arrival.
set samp [dict get $arrival clk_samp]
set_max_delay [expr {10.0 + $samp}] -ignore_clock_latency -from [get_clocks clk_s50] -to [get_ports {rx_data* rx_sof}]
# synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks clk_s50] -to [get_ports {rx_data* rx_sof}]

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
