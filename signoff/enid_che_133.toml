# Enid-CHE sign-off at the 133.33 MHz speed grade (clk 7.5 ns, axi_clk 15.0 ns), on the one layout that
# signoff/common/layout.toml describes.
include = ["signoff/enid_che_133.limits.toml", "signoff/common/layout.toml"]
design = "$design_json"

[vars]
design_json = "designs/enid_che_133.json"
flow_dir = "build/flow"

[[mode]]
name = "func"
sdc = ["constraints/func_133.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The grade's sign-off power, workload run at the typical corner: release 1.3.1's 19.40 mW scaled by the clock
# (133.33 / 103), with 5% for the grade's stages and upsizing.
[[goal]]
figure = "power_mw"
max = 26.4

# The testbench with the clock-gate probe compiled in. The bench rule bars a bind into the design, so the
# probe stands in this second bench alone, whose gate checks catch a gate that stays open after its linger.
[[extra_bench]]
top = "enid_che_tb"
files = ["tb/enid_che_tb_pkg.sv", "tb/enid_gate_probe.sv", "tb/enid_che_tb.sv"]
plusargs = ["+test=idle +period_ns=7.5", "+test=workload +period_ns=7.5"]
