{
 "top": "rxmd_top",
 "files": [
  "build/eco/rtl/rxmd_top.v",
  "build/eco/rtl/rxmd_core_reset.v",
  "build/eco/rtl/rxmd_reset_seq.v",
  "build/eco/rtl/rxmd_align.v",
  "build/eco/rtl/rxmd_rbuf.v",
  "build/eco/rtl/rxmd_rbuf_ram.v",
  "build/eco/rtl/rxmd_coef_store.v",
  "build/eco/rtl/rxmd_coef_ram.v",
  "build/eco/rtl/rxmd_apb.v",
  "build/eco/rtl/rxmd_regs.v",
  "build/eco/rtl/rxmd_lane.v",
  "build/eco/rtl/rxmd_lane_control.v",
  "build/eco/rtl/rxmd_rotate.v",
  "build/eco/rtl/rxmd_eb.v",
  "build/eco/rtl/rxmd_coef_shadow.v",
  "build/eco/rtl/rxmd_datapath.v",
  "build/eco/rtl/rxmd_capture.v",
  "build/eco/rtl/rxmd_hadamard.v",
  "build/eco/rtl/rxmd_decouple.v",
  "build/eco/rtl/rxmd_ffe.v",
  "build/eco/rtl/rxmd_dfe.v",
  "build/eco/rtl/rxmd_adapt.v",
  "build/eco/rtl/rxmd_sync.v",
  "build/eco/rtl/rxmd_reset_sync.v",
  "build/eco/rtl/rxmd_clock_gate.v",
  "build/eco/rtl/rxmd_clock_mux.v"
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
   "build/eco/tb/rxmd_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+run=align_m300 +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
   "+run=align_p300 +seed=3",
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
  "config": "eco/config.mk",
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
