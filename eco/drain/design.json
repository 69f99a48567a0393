{
 "top": "boucle_mme",
 "files": [
  "build/drain/rtl/mme_tile.sv",
  "build/drain/rtl/tile_staging.sv",
  "build/drain/rtl/e4m3_product.sv",
  "build/drain/rtl/tile_reduction_tree.sv",
  "build/drain/rtl/tile_accumulator.sv",
  "build/drain/rtl/tile_drain_buffer.sv",
  "build/drain/rtl/tile_sequencer.sv",
  "build/drain/rtl/clock_gate.sv",
  "build/drain/rtl/command_decoder.sv",
  "build/drain/rtl/splitter.sv",
  "build/drain/rtl/collector.sv",
  "build/drain/rtl/partial_port.sv",
  "build/drain/rtl/partial_ram.sv",
  "build/drain/rtl/semaphore_table.sv",
  "build/drain/rtl/fixup.sv",
  "build/drain/rtl/fp32_converter.sv",
  "build/drain/rtl/converter_arbiter.sv",
  "build/drain/rtl/result_buffer.sv",
  "build/drain/rtl/boucle_mme.sv"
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
   "build/drain/tb/models/fakeram_256x128.sv",
   "build/drain/tb/boucle_mme_tb_pkg.sv",
   "build/drain/tb/boucle_mme_tb.sv"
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
   "+test=commands +drops",
   "+test=reset",
   "+test=fixup",
   "+test=out_of_order +operand_pause",
   "+test=skip_tiles +one_beat_fabric"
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
