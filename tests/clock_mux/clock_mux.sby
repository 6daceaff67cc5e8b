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
read -formal clock_mux_glitch_free.sv
read -formal clock_mux_test.sv
read -formal clock_mux_formal.sv
test_mode: chparam -set TEST_MODE 1 clock_mux_formal
prep -top clock_mux_formal
flatten
connect -set probe_gated_s75 u_mux.gated_s75
connect -set probe_gated_s50 u_mux.gated_s50
connect -set probe_gated_scan u_mux.gated_scan

[files]
cells.sv
clock_mux_formal.sv
../../rtl/clock_mux_glitch_free.sv
../../rtl/clock_mux_test.sv
