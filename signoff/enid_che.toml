include = "signoff/enid_che.limits.toml"
design = "$design_json"

[vars]
design_json = "design.json"
flow_dir = "build/flow"

[files]
synth = "$flow_dir/synth.v"
def = "$flow_dir/final.def"
gds = "$flow_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains after the first placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, both edges through the two-stage synchronizer of clk"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
modes = ["func"]
reason = "asynchronous AXI reset, both edges through the two-stage synchronizer of axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_mode passes both resets around their synchronizers, and the tester drives them in step with the clocks"
