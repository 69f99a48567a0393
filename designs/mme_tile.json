{
 "top": "mme_tile",
 "files": [
  "rtl/mme_tile.sv",
  "rtl/tile_staging.sv",
  "rtl/e4m3_product.sv",
  "rtl/tile_reduction_tree.sv",
  "rtl/tile_accumulator.sv",
  "rtl/tile_drain_buffer.sv",
  "rtl/tile_sequencer.sv",
  "rtl/clock_gate.sv"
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
   "rtl/command_decoder.sv",
   "rtl/splitter.sv",
   "rtl/collector.sv",
   "rtl/partial_port.sv",
   "rtl/partial_ram.sv",
   "rtl/semaphore_table.sv",
   "rtl/fixup.sv",
   "rtl/fp32_converter.sv",
   "rtl/converter_arbiter.sv",
   "rtl/result_buffer.sv",
   "rtl/boucle_mme.sv",
   "tb/models/fakeram_256x128.sv",
   "tb/boucle_mme_tb_pkg.sv",
   "tb/boucle_mme_tb.sv"
  ],
  "inc": [],
  "data": [],
  "instance": "dut.g_tile[0].u_tile",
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
 "model": "model/boucle_model/tile.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/mme_tile/config.mk",
  "sdc": [
   "constraints/mme_tile.sdc"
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
