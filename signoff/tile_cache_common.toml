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
