{
 "top": "adf_engine",
 "files": [
  "rtl/adf_pkg.sv",
  "rtl/adf_reset_pipe.sv",
  "rtl/adf_reset_fanout.sv",
  "rtl/adf_clock_gate.sv",
  "rtl/adf_sram_256x128.sv",
  "rtl/adf_sram_256x64.sv",
  "rtl/adf_shift_queue.sv",
  "rtl/adf_secded_encode.sv",
  "rtl/adf_secded_decode.sv",
  "rtl/adf_table_clear.sv",
  "rtl/adf_request_station.sv",
  "rtl/adf_response_station.sv",
  "rtl/adf_mapping_bank.sv",
  "rtl/adf_filter_bank.sv",
  "rtl/adf_shard.sv",
  "rtl/adf_engine_pkg.sv",
  "rtl/adf_intake.sv",
  "rtl/adf_sequencer.sv",
  "rtl/adf_held_list.sv",
  "rtl/adf_join.sv",
  "rtl/adf_context.sv",
  "rtl/adf_outcome.sv",
  "rtl/adf_output_store.sv",
  "rtl/adf_port_station.sv",
  "rtl/adf_axi_port.sv",
  "rtl/adf_registers.sv",
  "rtl/adf_engine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.84,
   "target_ns": 0.84
  },
  {
   "port": "axi_clk",
   "period_ns": 1.68,
   "target_ns": 1.68
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "adf_tb",
  "files": [
   "model/adf_model.sv",
   "tb/adf_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=throughput",
   "+test=latency",
   "+test=round_trip",
   "+test=backpressure",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=tables",
   "+test=limits",
   "+test=errors",
   "+test=shards",
   "+test=cases"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/adf_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "adf_shard"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/adf_engine.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
