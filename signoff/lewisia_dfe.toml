include = "signoff/lewisia_dfe.limits.toml"
design = "design.json"
patience = 3

[vars]
final = "6_final"

[files]
synth = "build/lewisia_dfe/1_synth.v"
odb = "build/lewisia_dfe/$final.odb"
gds = "build/lewisia_dfe/$final.gds"

# The flow's copy of the LEF adds the antenna gate area that the kit's abstract lacks.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lewisia_dfe/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[mode]]
name = "av"
sdc = ["constraints/av.sdc"]

[[mode]]
name = "ghn"
sdc = ["constraints/ghn.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan and the eight chains are stitched after global placement; the RTL ties scan_out low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM's Liberty limits these inputs to a 40 ps slew, which no cell of the kit gives over a placed net; they are held to the SDC's 1.5 ns"
