{
 "top": "seaway_part",
 "files": [
  "rtl/seaway_clock_gate.sv",
  "rtl/seaway_cmul.sv",
  "rtl/seaway_coef.sv",
  "rtl/seaway_divider.sv",
  "rtl/seaway_egress.sv",
  "rtl/seaway_ingress.sv",
  "rtl/seaway_lane.sv",
  "rtl/seaway_lanes.sv",
  "rtl/seaway_pairing.sv",
  "rtl/seaway_part.sv",
  "rtl/seaway_probe_store.sv",
  "rtl/seaway_rls.sv",
  "rtl/seaway_rls_memory.sv",
  "rtl/seaway_rls_round.sv",
  "rtl/seaway_rls_sequencer.sv",
  "rtl/seaway_rls_stream.sv",
  "rtl/seaway_sched.sv",
  "rtl/seaway_sram_128x64.sv",
  "rtl/seaway_sram_256x128.sv",
  "rtl/seaway_sram_64x256.sv",
  "rtl/seaway_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [],
 "bench": {
  "top": "seaway_tb",
  "files": [
   "rtl/seaway.sv",
   "rtl/seaway_apb.sv",
   "rtl/seaway_bist.sv",
   "rtl/seaway_collector.sv",
   "rtl/seaway_hub.sv",
   "rtl/seaway_obs_queue.sv",
   "rtl/seaway_regs.sv",
   "rtl/seaway_reset_sync.sv",
   "rtl/seaway_solver.sv",
   "rtl/seaway_solver_core.sv",
   "rtl/seaway_solver_divider.sv",
   "rtl/seaway_solver_fetch.sv",
   "rtl/seaway_solver_fifo.sv",
   "rtl/seaway_solver_mac.sv",
   "rtl/seaway_solver_normalize.sv",
   "rtl/seaway_solver_round.sv",
   "rtl/seaway_tap.sv",
   "tb/seaway_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=peak",
   "+test=latency",
   "+test=order",
   "+test=rls",
   "+test=rls_long",
   "+test=pairing",
   "+test=bist",
   "+test=bist_fault +sram_fault=u_part3.u_",
   "+test=tap +sram_fault=u_part",
   "+test=resets",
   "+test=apb"
  ],
  "instance": "dut.u_part0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/precoder.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/seaway_part.sdc"
  ]
 },
 "goal": {
  "figure": "bench_carried_mtps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}