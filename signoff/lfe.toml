include = "signoff/lfe.limits.toml"
design = "design.json"

[vars]
def = "build/lfe/final/lfe.def"
gds = "build/lfe/final/lfe.gds"

[files]
synth = "build/lfe/synth/lfe.v"
def = "$def"
gds = "$gds"

# The layout was made with a run-time copy of the macro's LEF that adds antenna gate areas to its inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lfe/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/lfe_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lfe_scan_shift.sdc"]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM's Liberty asks 0.04 ns of transition on its address and mask pins, which no cell of the kit meets; the constraints hold them to 0.75 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan, so the RTL ties scan_out low and reads no scan_in"

[[allow]]
what = "unread_input"
names = ["desc_data[219]", "desc_data[218]", "desc_data[217]", "desc_data[215]", "desc_data[214]", "desc_data[213]", "desc_data[212]", "desc_data[211]", "desc_data[210]", "desc_data[209]", "desc_data[208]", "desc_data[187]", "desc_data[186]", "desc_data[185]", "desc_data[184]", "desc_data[183]", "desc_data[182]", "desc_data[181]", "desc_data[180]", "desc_data[179]", "desc_data[178]", "desc_data[177]", "desc_data[176]", "desc_data[63]", "desc_data[62]", "desc_data[61]", "desc_data[60]", "desc_data[59]", "desc_data[58]", "desc_data[57]", "desc_data[56]", "desc_data[55]", "desc_data[54]", "desc_data[53]", "desc_data[52]", "desc_data[51]", "desc_data[50]", "desc_data[49]", "desc_data[48]"]
reason = "traffic class and TTL of both label stack entries, the second entry's S bit and the VLAN tag control information are never used, as the interface document's descriptor section says"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the pclk flops at the head of scan chain 0 and the clk flops behind them"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ack", "u_apb.available"]
reason = "request and acknowledge of the four-phase APB handshake, and the core's readiness for accesses, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address", "u_apb.held_write", "u_apb.held_write_data"]
reason = "address, direction and write data are held in pclk flops while the request is high, and the core takes them only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
reason = "read data and error are held in clk flops while the acknowledge is high, and the bus side takes them only after the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset asserts asynchronously and is released through the reset synchronizer of the pclk domain"
