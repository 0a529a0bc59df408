{
 "top": "pbc_slice",
 "files": [
  "rtl/pbc_pkg.sv",
  "rtl/pbc_clock_gate.sv",
  "rtl/pbc_slice_data.sv",
  "rtl/pbc_slice_fill.sv",
  "rtl/pbc_slice_hit.sv",
  "rtl/pbc_slice_input.sv",
  "rtl/pbc_slice_issue.sv",
  "rtl/pbc_slice_lookup.sv",
  "rtl/pbc_slice_miss.sv",
  "rtl/pbc_slice_order.sv",
  "rtl/pbc_slice_pending.sv",
  "rtl/pbc_slice_plru.sv",
  "rtl/pbc_slice_queue.sv",
  "rtl/pbc_slice_response.sv",
  "rtl/pbc_slice_sweep.sv",
  "rtl/pbc_slice_tag_buffer.sv",
  "rtl/pbc_slice_tag_pipe.sv",
  "rtl/pbc_slice_update.sv",
  "rtl/pbc_slice_writeback.sv",
  "rtl/pbc_sram_data.sv",
  "rtl/pbc_sram_tag.sv",
  "rtl/pbc_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pbc_tb",
  "files": [
   "rtl/pbc_pkg.sv",
   "rtl/pbc_axi_master.sv",
   "rtl/pbc_axil_slave.sv",
   "rtl/pbc_event_counters.sv",
   "rtl/pbc_fifo.sv",
   "rtl/pbc_fill_bank.sv",
   "rtl/pbc_hash.sv",
   "rtl/pbc_ingress.sv",
   "rtl/pbc_ingress_queue.sv",
   "rtl/pbc_lock_table.sv",
   "rtl/pbc_miss_bank.sv",
   "rtl/pbc_output_stage.sv",
   "rtl/pbc_pipeline.sv",
   "rtl/pbc_registers.sv",
   "rtl/pbc_request_bank.sv",
   "rtl/pbc_reset_sync.sv",
   "rtl/pbc_reset_tree.sv",
   "rtl/pbc_response_bank.sv",
   "rtl/pbc_round_robin.sv",
   "rtl/pbc_stream_merge.sv",
   "rtl/pbc.sv",
   "tb/pbc_ref_model.sv",
   "tb/pbc_tb_dram.sv",
   "tb/pbc_tb_lite.sv",
   "tb/pbc_tb_requests.sv",
   "tb/pbc_tb_responses.sv",
   "tb/pbc_tb.sv"
  ],
  "inc": [],
  "instance": "dut.g_slice[3].u_slice",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=atomic",
   "+test=miss",
   "+test=ordering",
   "+test=registers",
   "+test=deadlock",
   "+test=reset_core",
   "+test=reset_lite",
   "+test=reset_both",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/pbc_ref_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/pbc_slice.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}