[tasks]
function
test_mode
cover

[options]
function: mode prove
test_mode: mode prove
cover: mode cover
cover: depth 60
multiclock on

[engines]
function: abc pdr
test_mode: abc pdr
cover: smtbmc yices

[script]
read -formal cells.sv
read -formal clock_gate.sv
read -formal clock_mux_glitch_free.sv
read -formal clock_mux_test.sv
read -formal clock_mux_phases.sv
read -formal clock_mux_formal.sv
test_mode: chparam -set TEST_MODE 1 clock_mux_formal
prep -top clock_mux_formal
flatten
opt_clean
connect -set probe_tx_s75_n u_mux.tx_s75_n
connect -set probe_tx_s50_n u_mux.tx_s50_n
connect -set probe_tx_scan_n u_mux.tx_scan_n
connect -set probe_rx_s75_n u_mux.rx_s75_n
connect -set probe_rx_s50_n u_mux.rx_s50_n
connect -set probe_rx_scan_n u_mux.rx_scan_n
connect -set probe_common_s75_n u_mux.common_s75_n
connect -set probe_common_s50_n u_mux.common_s50_n
connect -set probe_common_scan_n u_mux.common_scan_n

[files]
cells.sv
clock_mux_phases.sv
clock_mux_formal.sv
../../rtl/clock_gate.sv
../../rtl/clock_mux_glitch_free.sv
../../rtl/clock_mux_test.sv
