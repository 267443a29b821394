# A metal-only patch of the released layout keeps the base layers, ports, pins and outline of the layout in
# base_dir, and each layer named here unchanged. files.synth is the synthesized RTL that the patch implements.
# Each grade's patch configuration (signoff/enid_che_eco.toml, signoff/enid_che_133_eco.toml) includes this
# file beside the grade's own, so that a patch is signed off at both grades.

[vars]
base_dir = "build/flow"

[frozen]
start = "$base_dir/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a metal-only patch changes function on the spare cells of the released layout by wiring alone"
