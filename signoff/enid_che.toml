# Enid-CHE sign-off at the specification's 103 MHz grade (clk 9.708 ns, axi_clk 19.416 ns), on the one layout
# that signoff/common/layout.toml describes.
include = ["signoff/enid_che.limits.toml", "signoff/common/layout.toml"]
design = "$design_json"

[vars]
design_json = "design.json"
flow_dir = "build/flow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The testbench with the clock-gate probe compiled in. The bench rule bars a bind into the design, so the
# probe stands in this second bench alone, whose gate checks catch a gate that stays open after its linger.
[[extra_bench]]
top = "enid_che_tb"
files = ["tb/enid_che_tb_pkg.sv", "tb/enid_gate_probe.sv", "tb/enid_che_tb.sv"]
plusargs = ["+test=idle +period_ns=9.708", "+test=workload +period_ns=9.708"]
