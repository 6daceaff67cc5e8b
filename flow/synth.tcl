yosys -import

set top $::env(TOP)
set slow_lib $::env(SLOW_LIB)
set out $::env(STAGE_DIR)

# kit cells and the SRAM stay black boxes
read_liberty -lib $slow_lib
read_liberty -lib $::env(SRAM_LIB)

read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# kit cells and SRAMs that the RTL instantiates by name are left as written
select -set kit_cells t:sky130_*
setattr -set keep 1 @kit_cells
select -clear

# no full-adder cells and no early ABC pass, ABC restructures the adders for delay below
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v

# registers keep their RTL names for equivalence and for the floorplan queries
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# plain flops only, the scan twins are swapped in after the floorplan
set dont_use {}
foreach pattern {*sdf* *sedf* *edf* *dlx* *dlr* *dfbb* *probe* *lpflow* *clkdly* *dlygate* *dlymetal*} {
    lappend dont_use -dont_use sky130_fd_sc_hd__$pattern
}
dfflibmap -liberty $slow_lib {*}$dont_use
opt

setundef -zero

# ABC maps for delay at the slow corner against the sample period
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
abc -script $::env(FLOW_DIR)/abc.script -liberty $slow_lib {*}$dont_use -constr $out/abc.constr -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

tee -o $out/synth_check.txt check
check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $slow_lib -liberty $::env(SRAM_LIB)

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
