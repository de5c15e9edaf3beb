include = ["signoff/pqe_engine.limits.toml", "signoff/pqe_engine_power.toml"]
design = "designs/pqe_engine.json"

[files]
synth = "build/pqe_engine/results/asap7/pqe_engine/base/1_2_yosys.v"
odb = "build/pqe_engine/results/asap7/pqe_engine/base/6_final.odb"
gds = "build/pqe_engine/results/asap7/pqe_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pqe_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqe_engine_shift.sdc"]

[[macro]]
name = "pqe_slice"
lef = "build/pqe_slice/views/pqe_slice.lef"
gds = "build/pqe_slice/results/asap7/pqe_slice/base/6_final.gds"
lib = { slow = "build/pqe_slice/views/pqe_slice_slow.lib", typical = "build/pqe_slice/views/pqe_slice_typical.lib", fast = "build/pqe_slice/views/pqe_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

[[inserted]]
hold = { "pqe_slice/scan_in*" = 0 }
stage = "layout"
reason = "the stitcher joins each slice's scan inputs to the spine flops ahead of it in the chain, where the RTL takes them from the ports; with scan_en low the slice ignores them, as its own equivalence proof shows"

# clock domain crossings, all in the register block (Interface, Register port)
[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.request", "u_register_block.core_acknowledge"]
reason = "the four-phase request and acknowledge each cross through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset_out_n"]
reason = "the synchronized core reset crosses to reg_clk through its own two-flop synchronizer, and the register side uses it only to drop an access while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.hold_wdata", "u_register_block.hold_addr", "u_register_block.hold_write"]
reason = "address, write data and direction are loaded into reg_clk registers without reset as the request rises and change only with the next request, after the synchronized acknowledge has fallen; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.core_rdata"]
to = ["u_register_block.reg_rdata"]
reason = "read data is held in core_clk registers while the acknowledge is high, and reg_clk captures it only after its synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_lockup_1"]
to = ["g_slice[*].u_slice.scan_in"]
reason = "scan path only: the lockup latch behind the reg_clk flops of the last chain segment feeds the scan input of the slice chain that the segment continues into; the slice reads scan_in only while scan_en is 1, as its own equivalence proof with scan_en held at 0 shows, and in shift both clock ports carry the one shift clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "the core reset enters core_clk through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage"]
modes = ["func"]
reason = "the register port reset enters reg_clk through its two-flop synchronizer"

# register port
[[allow]]
what = "unread_input"
names = ["reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 14, so these write data bits are read by nothing"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitcher puts where a chain passes between the reg_clk and core_clk flops, so that the shift path holds across the two clock trees"
