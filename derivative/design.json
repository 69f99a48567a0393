{
 "top": "boucle_mme_12",
 "files": [
  "build/derivative/rtl/mme_tile.sv",
  "build/derivative/rtl/tile_staging.sv",
  "build/derivative/rtl/e4m3_product.sv",
  "build/derivative/rtl/tile_reduction_tree.sv",
  "build/derivative/rtl/tile_accumulator.sv",
  "build/derivative/rtl/tile_drain_buffer.sv",
  "build/derivative/rtl/tile_sequencer.sv",
  "build/derivative/rtl/clock_gate.sv",
  "build/derivative/rtl/command_decoder.sv",
  "build/derivative/rtl/splitter.sv",
  "build/derivative/rtl/collector.sv",
  "build/derivative/rtl/partial_port.sv",
  "build/derivative/rtl/partial_ram.sv",
  "build/derivative/rtl/semaphore_table.sv",
  "build/derivative/rtl/fixup.sv",
  "build/derivative/rtl/fp32_converter.sv",
  "build/derivative/rtl/converter_arbiter.sv",
  "build/derivative/rtl/result_buffer.sv",
  "build/derivative/rtl/boucle_mme.sv",
  "build/derivative/rtl/boucle_mme_12.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.893,
   "target_ns": 0.893
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "boucle_mme_tb",
  "files": [
   "build/derivative/tb/models/fakeram_256x128.sv",
   "build/derivative/tb/boucle_mme_tb_pkg.sv",
   "build/derivative/tb/boucle_mme_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=back_to_back",
   "+test=k128 +contention",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=special",
   "+test=small",
   "+test=commands +drops",
   "+test=reset",
   "+test=fixup",
   "+test=out_of_order",
   "+test=skip_tiles"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/boucle_model/engine.py",
 "macros": [
  "fakeram_256x128",
  "mme_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/boucle_mme/setup.tcl",
  "sdc": [
   "constraints/boucle_mme.sdc"
  ]
 },
 "goal": {
  "figure": "bench_macs_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
