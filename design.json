{
 "top": "enid_che",
 "files": [
  "rtl/enid_pkg.sv",
  "rtl/enid_reset_sync.sv",
  "rtl/enid_clock_gate.sv",
  "rtl/enid_sincos.sv",
  "rtl/enid_rotator.sv",
  "rtl/enid_mac_column.sv",
  "rtl/enid_mac_array.sv",
  "rtl/enid_history_ram.sv",
  "rtl/enid_history.sv",
  "rtl/enid_coef_ram.sv",
  "rtl/enid_coef_store.sv",
  "rtl/enid_spread_tracker.sv",
  "rtl/enid_scheduler.sv",
  "rtl/enid_cell_input.sv",
  "rtl/enid_pilot_unit.sv",
  "rtl/enid_output_stage.sv",
  "rtl/enid_regs.sv",
  "rtl/enid_axi_slave.sv",
  "rtl/enid_clock_bridge.sv",
  "rtl/enid_che.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 9.708,
   "target_ns": 9.708
  },
  {
   "port": "axi_clk",
   "period_ns": 19.416,
   "target_ns": 19.416
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "enid_che_tb",
  "files": [
   "tb/enid_che_tb_pkg.sv",
   "tb/enid_che_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/model_vectors"
  ],
  "seconds": 23,
  "plusargs": [
   "+test=workload +period_ns=9.708",
   "+test=full48 +period_ns=9.708",
   "+test=idle +period_ns=9.708",
   "+test=model +period_ns=9.708",
   "+test=core_reset +seed=11 +verilator+rand+reset+2 +verilator+seed+11 +period_ns=9.708",
   "+test=axi_reset +seed=12 +verilator+rand+reset+2 +verilator+seed+12 +period_ns=9.708",
   "+test=both_resets +seed=13 +verilator+rand+reset+2 +verilator+seed+13 +period_ns=9.708",
   "+test=streams +seed=21 +verilator+rand+reset+2 +verilator+seed+21 +period_ns=9.708",
   "+test=filters +seed=31 +period_ns=9.708",
   "+test=coef +seed=41 +period_ns=9.708",
   "+test=live +seed=51 +period_ns=9.708"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/enid_model.py",
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func_133.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
