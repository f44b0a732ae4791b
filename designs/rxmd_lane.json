{
 "top": "rxmd_lane",
 "files": [
  "rtl/rxmd_lane.v",
  "rtl/rxmd_lane_control.v",
  "rtl/rxmd_rotate.v",
  "rtl/rxmd_eb.v",
  "rtl/rxmd_coef_shadow.v",
  "rtl/rxmd_datapath.v",
  "rtl/rxmd_capture.v",
  "rtl/rxmd_hadamard.v",
  "rtl/rxmd_decouple.v",
  "rtl/rxmd_ffe.v",
  "rtl/rxmd_dfe.v",
  "rtl/rxmd_adapt.v",
  "rtl/rxmd_sync.v",
  "rtl/rxmd_reset_sync.v",
  "rtl/rxmd_clock_gate.v",
  "rtl/rxmd_clock_mux.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rclk",
   "period_ns": 1.066,
   "target_ns": 1.066
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rclk_rst_req_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "eb_rd_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "rxmd_lane_tb",
  "files": [
   "tb/rxmd_lane_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+run=dr2 +seed=21",
   "+run=dr7 +seed=23",
   "+run=symrot +seed=25",
   "+run=overrun +seed=26",
   "+run=coef_fixed +seed=27",
   "+run=adapt_exact +seed=28",
   "+run=resets +seed=29 +verilator+rand+reset+2 +verilator+seed+29",
   "+run=dfe_edges +seed=30",
   "+run=scan_clock +seed=31",
   "+run=adapt_limits +seed=32",
   "+run=drain +seed=33",
   "+run=reset_cycles +seed=34"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/rxmd_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/rxmd_lane/config.mk",
  "sdc": [
   "constraints/rxmd_lane_func.sdc",
   "constraints/rxmd_lane_shift.sdc"
  ]
 },
 "goal": {
  "figure": "setup_slack_ns",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}