{
 "top": "srob",
 "files": [
  "build/mend/src/rtl/srob_boundary_cell.sv",
  "build/mend/src/rtl/srob_clock_gate.sv",
  "build/mend/src/rtl/srob_csr.sv",
  "build/mend/src/rtl/srob_device_port.sv",
  "build/mend/src/rtl/srob_egress.sv",
  "build/mend/src/rtl/srob_filter.sv",
  "build/mend/src/rtl/srob_ingress.sv",
  "build/mend/src/rtl/srob_mbist.sv",
  "build/mend/src/rtl/srob_pending_table.sv",
  "build/mend/src/rtl/srob_ram_1r1w_128x64.sv",
  "build/mend/src/rtl/srob_ram_sp_256x64.sv",
  "build/mend/src/rtl/srob_release.sv",
  "build/mend/src/rtl/srob_reset_sync.sv",
  "build/mend/src/rtl/srob_slot_table.sv",
  "build/mend/src/rtl/srob_sync.sv",
  "build/mend/src/rtl/srob_tap.sv",
  "build/mend/src/rtl/srob_wrapper_control.sv",
  "build/mend/src/rtl/srob.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "clk_axi",
   "period_ns": 2.222,
   "target_ns": 2.222
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_axi_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "srob_tb",
  "files": [
   "build/mend/src/tb/srob_tb_pkg.sv",
   "build/mend/src/tb/srob_ref_model.sv",
   "build/mend/src/tb/srob_device_model.sv",
   "build/mend/src/tb/srob_fabric_model.sv",
   "build/mend/src/tb/srob_link_agent.sv",
   "build/mend/src/tb/srob_tb.sv"
  ],
  "inc": [],
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=order",
   "+test=merge",
   "+test=credits1",
   "+test=credits2",
   "+test=credits4",
   "+test=notices +notice_rate",
   "+test=replays",
   "+test=resets",
   "+test=tap",
   "+test=random +seed=1",
   "+test=csr +filter_fault_index=677 +filter_fault_bit=37 +filter_fault_index2=402 +filter_fault_bit2=5"
  ],
  "seconds": 20
 },
 "spec": "doc/plan.rst",
 "model": "build/metal/src/tb/srob_ref_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/mode_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_store",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
