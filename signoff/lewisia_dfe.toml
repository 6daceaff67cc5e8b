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

# In shift, clk_scan is named again where it leaves each clock root (constraints/shift.sdc), so that
# each group of ports counts from its own registers; each copy is held to clk_scan's bars.
[[timing.clock]]
name = ["clk_scan_samp", "clk_scan_phy", "clk_scan_host"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]

# the converter port branch, which exists from the clock tree stage on, so not in an early run
[[timing.clock]]
name = ["clk_scan_conv"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]
optional = true

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan and the eight chains are stitched after global placement; the RTL ties scan_out low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "latch"
names = ["u_clock_mux.u_*.u_latch"]
reason = "each branch gate of the sample clock mux holds its enable in a latch that is open while the branch clock is low, so that the enable changes only while the gate's NAND is shut"

[[allow]]
what = "unread_input"
names = ["tx_data[12]", "tx_data[13]", "tx_data[14]", "tx_data[15]"]
reason = "transmit samples are 12 bits wide and bits 15:12 of tx_data are not stored, as the interface chapter states"

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM's Liberty limits these inputs to a 40 ps slew, which no cell of the kit gives over a placed net; they are held to the SDC's 1.5 ns"

# Converter ports are timed against the clock edge at the block pin, and the output budget leaves
# 4.6 ns for insertion, clock-to-output and wire, less than the sample clock tree's insertion.
[[timing.offset]]
name = ["adc_q*", "dac_q*", "gain_q*"]
reason = "the converter port flops hang on a branch of the common tree's trunk stage beside their pins (five clkinv_16 stages and a leaf), so that the converter budgets at the pins hold; their clock arrives about 0.4 ns before the latest sink of the sample clock trees"

[[crossing]]
scheme = "synchroniser"
from = ["mains_zc"]
to = ["u_sync_mains.meta"]
reason = "the zero-crossing comparator output is asynchronous and passes a two-flop synchronizer into clk_samp"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
reason = "stream FIFO pointers cross between clk_samp and clk_phy in Gray code, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_port.req_level", "u_reg_file.done_level", "u_reg_file.irq_level"]
reason = "the register port's request and done levels and the interrupt level cross between clk_host and clk_samp through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
to = ["u_clock_mux.select_meta_s75", "u_clock_mux.select_meta_s50"]
reason = "rate_sel is asynchronous and passes a two-flop synchronizer of its own on the falling edge of each converter clock in the sample clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.handover_s75", "u_clock_mux.handover_s50"]
to = ["u_clock_mux.handover_s75_meta", "u_clock_mux.handover_s50_meta"]
reason = "a branch of the sample clock mux passes the right to open by toggling its handover flop once its gate has been closed for a cycle, and the other branch takes the toggle through a two-flop synchronizer on the falling edge of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_s50"]
to = ["u_sync_rate.meta"]
reason = "the clk_s50 branch enable of the sample clock mux is synchronized into clk_samp as the mode bit"

[[crossing]]
scheme = "reset"
from = ["rst_samp_n"]
modes = ["av", "ghn"]
reason = "the sample reset is asserted asynchronously and released through two-flop synchronizers in clk_samp and clk_phy, and in the sample clock mux through a two-flop synchronizer on the falling edge of each converter clock, which resets that branch's flops, and it clears the mux's rate_sel synchronizers directly"

[[crossing]]
scheme = "reset"
from = ["rst_phy_n"]
modes = ["av", "ghn"]
reason = "the PHY reset is asserted asynchronously and released through two-flop synchronizers in clk_phy and clk_samp, and the clk_samp copy, which also resets the sample side of both FIFOs, passes a further two-flop synchronizer that turns its assertion into a frame abort"

[[crossing]]
scheme = "reset"
from = ["rst_host_n"]
modes = ["av", "ghn"]
reason = "the host reset is asserted asynchronously and released through a two-flop synchronizer in clk_host"

[[crossing]]
scheme = "qualified"
from = ["u_host_port.cap_we", "u_host_port.cap_addr", "u_host_port.cap_wdata"]
reason = "request fields are held in clk_host from the acceptance of a request until its done level returns, and clk_samp reads them only after the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.samp_rdata"]
to = ["u_host_port.reg_rdata"]
reason = "read data is held in clk_samp while the done level is high, and clk_host captures it only after the synchronized done level"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.storage", "u_rx_fifo.storage"]
reason = "FIFO words are written before the Gray write pointer moves past them and read only behind the synchronized pointer"
