{
 "top": "boucle_mme",
 "files": [
  "build/eco_metal/rtl/mme_tile.sv",
  "build/eco_metal/rtl/tile_staging.sv",
  "build/eco_metal/rtl/e4m3_product.sv",
  "build/eco_metal/rtl/tile_reduction_tree.sv",
  "build/eco_metal/rtl/tile_accumulator.sv",
  "build/eco_metal/rtl/tile_drain_buffer.sv",
  "build/eco_metal/rtl/tile_sequencer.sv",
  "build/eco_metal/rtl/clock_gate.sv",
  "build/eco_metal/rtl/command_decoder.sv",
  "build/eco_metal/rtl/splitter.sv",
  "build/eco_metal/rtl/collector.sv",
  "build/eco_metal/rtl/partial_port.sv",
  "build/eco_metal/rtl/partial_ram.sv",
  "build/eco_metal/rtl/semaphore_table.sv",
  "build/eco_metal/rtl/fixup.sv",
  "build/eco_metal/rtl/fp32_converter.sv",
  "build/eco_metal/rtl/converter_arbiter.sv",
  "build/eco_metal/rtl/result_buffer.sv",
  "build/eco_metal/rtl/boucle_mme.sv"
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
   "build/eco_metal/tb/models/fakeram_256x128.sv",
   "build/eco_metal/tb/boucle_mme_tb_pkg.sv",
   "build/eco_metal/tb/boucle_mme_tb.sv"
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
