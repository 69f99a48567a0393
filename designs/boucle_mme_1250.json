{
 "top": "boucle_mme",
 "files": [
  "build/eco/rtl/mme_tile.sv",
  "build/eco/rtl/tile_staging.sv",
  "build/eco/rtl/e4m3_product.sv",
  "build/eco/rtl/tile_reduction_tree.sv",
  "build/eco/rtl/tile_accumulator.sv",
  "build/eco/rtl/tile_drain_buffer.sv",
  "build/eco/rtl/tile_sequencer.sv",
  "build/eco/rtl/clock_gate.sv",
  "build/eco/rtl/command_decoder.sv",
  "build/eco/rtl/splitter.sv",
  "build/eco/rtl/collector.sv",
  "build/eco/rtl/partial_port.sv",
  "build/eco/rtl/partial_ram.sv",
  "build/eco/rtl/semaphore_table.sv",
  "build/eco/rtl/fixup.sv",
  "build/eco/rtl/fp32_converter.sv",
  "build/eco/rtl/converter_arbiter.sv",
  "build/eco/rtl/result_buffer.sv",
  "build/eco/rtl/boucle_mme.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8,
   "target_ns": 0.8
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
   "build/eco/tb/models/fakeram_256x128.sv",
   "build/eco/tb/boucle_mme_tb_pkg.sv",
   "build/eco/tb/boucle_mme_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=back_to_back",
   "+test=k128 +contention",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=special",
   "+test=small",
   "+test=commands",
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
  "config": "flow/boucle_mme_1250/settings.tcl",
  "sdc": [
   "constraints/boucle_mme_1250.sdc"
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
