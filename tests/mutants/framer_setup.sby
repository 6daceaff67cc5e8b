[options]
mode prove

[engines]
abc pdr

[script]
read_slang tx_window_rom.sv tx_framer.sv framer_setup_formal.sv --top framer_setup_formal
connect -set probe_state u_framer.state
connect -set probe_setup_active u_framer.setup_active
prep -top framer_setup_formal

[files]
../../rtl/tx_window_rom.sv
../../rtl/tx_framer.sv
framer_setup_formal.sv
