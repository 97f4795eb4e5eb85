# The block is flat and large, so every tool of the run gets four times its usual time.
patience = 4

design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# TEST PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# FUNCTIONAL PORTS IN SHIFT, AS IN FUNC
[[timing.port]]
name = ["wr_*", "hd_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["rq_*", "rl_*"]
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[14]", "ahb_hrdata[15]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a field in bits 12 to 15, and ID holds 0 in bits 29 and 31, so these read bits are always 0 (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable field lies in bits 12 to 15 or 28 to 31 (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "a single-word register slave: bursts are taken as single transfers, protection is not checked, and HTRANS[1] alone tells IDLE and BUSY from NONSEQ and SEQ (interface, Registers)"

# CROSSINGS
# clk and hclk are asynchronous; the register bridge is the only crossing (specification, Clocks, resets and test).
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.u_ahb_slave.request_toggle", "u_ahb_bridge.u_bridge_target.acknowledge_toggle", "u_ahb_bridge.u_bridge_target.target_ready", "u_ahb_bridge.u_ahb_slave.slave_ready"]
gated_by = ["u_ahb_bridge.u_ahb_slave.clear_wait"]
reason = "the bridge's request and acknowledge toggles and each half's ready flag, each into a two-flop synchronizer; the hclk half's acknowledge synchronizer is also cleared while that half stays in reset after a bus reset until the clk half reads not ready (clear_wait), an hclk register"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.u_ahb_slave.request_write", "u_ahb_bridge.u_ahb_slave.request_wdata", "u_ahb_bridge.u_ahb_slave.request_address"]
reason = "request fields held in hclk from the request toggle until its acknowledge, and loaded in clk on the synchronized toggle's change; after a reset of either half they are held until the clk half's ready flag is seen low, and cleared only then"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.u_bridge_target.response_rdata", "u_ahb_bridge.u_bridge_target.response_error"]
reason = "response fields held in clk from the acknowledge toggle until the next request, and loaded in hclk on the synchronized acknowledge's change; after a reset of either half they are held until the hclk half's ready flag is seen low, and cleared only then"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ahb_hresetn_q"]
modes = ["func"]
reason = "rst_n is asynchronous and released through a two-flop reset synchronizer in each clock; the bus reset is synchronous to hclk and reaches clk from its hclk register through one"
