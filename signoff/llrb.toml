include = ["signoff/llrb.limits.toml", "signoff/llrb_bumps.toml"]
design = "design.json"
patience = 3

# axi_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/llrb/1_synth.v"
def = "build/llrb/final.def"
gds = "build/llrb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llrb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llrb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous; assertion and release both pass a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the domain resets directly, under tester control"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
