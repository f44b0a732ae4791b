{
 "top": "rxmd_top",
 "files": [
  "rtl/rxmd_top.v",
  "rtl/rxmd_core_reset.v",
  "rtl/rxmd_reset_seq.v",
  "rtl/rxmd_align.v",
  "rtl/rxmd_rbuf.v",
  "rtl/rxmd_rbuf_ram.v",
  "rtl/rxmd_coef_store.v",
  "rtl/rxmd_coef_ram.v",
  "rtl/rxmd_apb.v",
  "rtl/rxmd_regs.v",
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
   "port": "rclk0",
   "period_ns": 1.066,
   "target_ns": 1.066
  },
  {
   "port": "rclk1",
   "period_ns": 1.066,
   "target_ns": 1.066
  },
  {
   "port": "rclk2",
   "period_ns": 1.066,
   "target_ns": 1.066
  },
  {
   "port": "rclk3",
   "period_ns": 1.066,
   "target_ns": 1.066
  },
  {
   "port": "rclk4",
   "period_ns": 1.066,
   "target_ns": 1.066
  },
  {
   "port": "rclk5",
   "period_ns": 1.066,
   "target_ns": 1.066
  },
  {
   "port": "rclk6",
   "period_ns": 1.066,
   "target_ns": 1.066
  },
  {
   "port": "rclk7",
   "period_ns": 1.066,
   "target_ns": 1.066
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rxmd_top_tb",
  "files": [
   "tb/rxmd_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+run=align_m300 +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
   "+run=align_p300 +seed=3 +first_align_seed=1",
   "+run=workload +seed=1",
   "+run=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
   "+run=reset_transfer +seed=6",
   "+run=retrain +seed=7",
   "+run=rbuf_drops +seed=8",
   "+run=apb_coef +seed=9",
   "+run=invalid +seed=10",
   "+run=fixed +seed=11",
   "+run=marker_stop +seed=12",
   "+run=drain +seed=13"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/rxmd_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x64",
  "rxmd_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rxmd_top/config.mk",
  "sdc": [
   "constraints/rxmd_top_func.sdc",
   "constraints/rxmd_top_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_stream_gbps",
  "claimed": 90.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
