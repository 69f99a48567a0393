{
 "top": "mme_tile",
 "files": [
  "build/drain_1250/rtl/mme_tile.sv",
  "build/drain_1250/rtl/tile_staging.sv",
  "build/drain_1250/rtl/e4m3_product.sv",
  "build/drain_1250/rtl/tile_reduction_tree.sv",
  "build/drain_1250/rtl/tile_accumulator.sv",
  "build/drain_1250/rtl/tile_drain_buffer.sv",
  "build/drain_1250/rtl/tile_sequencer.sv",
  "build/drain_1250/rtl/clock_gate.sv"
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
   "build/drain_1250/rtl/command_decoder.sv",
   "build/drain_1250/rtl/splitter.sv",
   "build/drain_1250/rtl/collector.sv",
   "build/drain_1250/rtl/partial_port.sv",
   "build/drain_1250/rtl/partial_ram.sv",
   "build/drain_1250/rtl/semaphore_table.sv",
   "build/drain_1250/rtl/fixup.sv",
   "build/drain_1250/rtl/fp32_converter.sv",
   "build/drain_1250/rtl/converter_arbiter.sv",
   "build/drain_1250/rtl/result_buffer.sv",
   "build/drain_1250/rtl/boucle_mme.sv",
   "build/drain_1250/tb/models/fakeram_256x128.sv",
   "build/drain_1250/tb/boucle_mme_tb_pkg.sv",
   "build/drain_1250/tb/boucle_mme_tb.sv"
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
   "+test=out_of_order +operand_pause",
   "+test=skip_tiles +one_beat_fabric"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/boucle_model/tile.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/mme_tile_1250/config.mk",
  "sdc": [
   "constraints/mme_tile_1250.sdc"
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
