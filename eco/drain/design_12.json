{
 "top": "boucle_mme_12",
 "files": [
  "build/drain_12/rtl/mme_tile.sv",
  "build/drain_12/rtl/tile_staging.sv",
  "build/drain_12/rtl/e4m3_product.sv",
  "build/drain_12/rtl/tile_reduction_tree.sv",
  "build/drain_12/rtl/tile_accumulator.sv",
  "build/drain_12/rtl/tile_drain_buffer.sv",
  "build/drain_12/rtl/tile_sequencer.sv",
  "build/drain_12/rtl/clock_gate.sv",
  "build/drain_12/rtl/command_decoder.sv",
  "build/drain_12/rtl/splitter.sv",
  "build/drain_12/rtl/collector.sv",
  "build/drain_12/rtl/partial_port.sv",
  "build/drain_12/rtl/partial_ram.sv",
  "build/drain_12/rtl/semaphore_table.sv",
  "build/drain_12/rtl/fixup.sv",
  "build/drain_12/rtl/fp32_converter.sv",
  "build/drain_12/rtl/converter_arbiter.sv",
  "build/drain_12/rtl/result_buffer.sv",
  "build/drain_12/rtl/boucle_mme.sv",
  "build/drain_12/rtl/boucle_mme_12.sv"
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
   "build/drain_12/tb/models/fakeram_256x128.sv",
   "build/drain_12/tb/boucle_mme_tb_pkg.sv",
   "build/drain_12/tb/boucle_mme_tb.sv"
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
