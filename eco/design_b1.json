{
 "top": "srn",
 "files": [
  "build/eco_b1/src/rtl/srn.v",
  "build/eco_b1/src/rtl/srn_checkpoint.v",
  "build/eco_b1/src/rtl/srn_ckpt_ram.v",
  "build/eco_b1/src/rtl/srn_clock_gate.v",
  "build/eco_b1/src/rtl/srn_config.v",
  "build/eco_b1/src/rtl/srn_entry.v",
  "build/eco_b1/src/rtl/srn_entry_state.v",
  "build/eco_b1/src/rtl/srn_fill.v",
  "build/eco_b1/src/rtl/srn_free_list.v",
  "build/eco_b1/src/rtl/srn_pool_ram.v",
  "build/eco_b1/src/rtl/srn_port.v",
  "build/eco_b1/src/rtl/srn_rename.v",
  "build/eco_b1/src/rtl/srn_status_counter.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "srn_tb",
  "files": [
   "build/eco_b1/src/model/srn_desc_pkg.sv",
   "build/eco_b1/src/model/srn_model.sv",
   "build/eco_b1/src/tb/srn_core.sv",
   "build/eco_b1/src/tb/srn_tb.sv"
  ],
  "inc": [
   "build/eco_b1/src/tests/cases",
   "build/eco_b1/src/tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset",
   "+test=review",
   "+test=cases",
   "+test=pool",
   "+test=squash",
   "+test=fill",
   "+test=translate",
   "+test=config",
   "+test=sweep",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco_b1/src/model/srn_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.tcl",
  "sdc": [
   "constraints/srn_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
