#!/bin/sh
# eqcheck job: placed netlist against the RTL reference, both under in/
top=$1
libs=$(for lib in $2; do printf "'%s', " "$lib"; done | sed 's/, $//')
findings=$3

# An x, undriven net or case pragma of the RTL lets either value pass, as gatesyn ref advises.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$findings"; then
  golden_x=dont_care
fi

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1500
threads: 8
report_json: report.json
JOB
