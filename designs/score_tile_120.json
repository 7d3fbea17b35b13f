{
 "top": "score_tile",
 "files": [
  "build/eco_mend/src/rtl/truss_pkg.sv",
  "build/eco_mend/src/rtl/truss_sram.sv",
  "build/eco_mend/src/rtl/tile_bank.sv",
  "build/eco_mend/src/rtl/tile_lane.sv",
  "build/eco_mend/src/rtl/score_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "truss_pos_tb",
  "files": [
   "build/eco_mend/src/rtl/truss_sync.sv",
   "build/eco_mend/src/rtl/truss_reset_sync.sv",
   "build/eco_mend/src/rtl/truss_soft_reset_sync.sv",
   "build/eco_mend/src/rtl/truss_chip_reset_hold.sv",
   "build/eco_mend/src/rtl/truss_clock_gate.sv",
   "build/eco_mend/src/rtl/truss_clock_mux.sv",
   "build/eco_mend/src/rtl/truss_pad_in.sv",
   "build/eco_mend/src/rtl/truss_pad_out.sv",
   "build/eco_mend/src/rtl/clock_reset.sv",
   "build/eco_mend/src/rtl/event_receiver.sv",
   "build/eco_mend/src/rtl/event_fifo.sv",
   "build/eco_mend/src/rtl/event_buffer.sv",
   "build/eco_mend/src/rtl/search_address.sv",
   "build/eco_mend/src/rtl/search_walker.sv",
   "build/eco_mend/src/rtl/search_correction.sv",
   "build/eco_mend/src/rtl/search_sequencer.sv",
   "build/eco_mend/src/rtl/compare_tree.sv",
   "build/eco_mend/src/rtl/gate_control.sv",
   "build/eco_mend/src/rtl/result_fifo.sv",
   "build/eco_mend/src/rtl/result_serializer.sv",
   "build/eco_mend/src/rtl/result_path.sv",
   "build/eco_mend/src/rtl/spi_slave.sv",
   "build/eco_mend/src/rtl/spi_registers.sv",
   "build/eco_mend/src/rtl/register_file.sv",
   "build/eco_mend/src/rtl/table_writer.sv",
   "build/eco_mend/src/rtl/truss_pos.sv",
   "build/eco_mend/src/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
   "build/eco_mend/src/tb/truss_tb_pkg.sv",
   "build/eco_mend/src/tb/event_sender.sv",
   "build/eco_mend/src/tb/spi_host.sv",
   "build/eco_mend/src/tb/result_receiver.sv",
   "build/eco_mend/src/tb/truss_pos_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco_mend/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +tables=build/eco/src/tests/cases/tables/crystal +cases=build/eco/src/tests/cases",
   "+test=idle +tables=build/eco/src/tests/cases/tables/crystal +cases=build/eco/src/tests/cases",
   "+test=edges +tables=build/eco/src/tests/cases/tables/ties +cases=build/eco/src/tests/cases",
   "+test=stall +tables=build/eco/src/tests/cases/tables/crystal +cases=build/eco/src/tests/cases",
   "+test=fifo +tables=build/eco/src/tests/cases/tables/crystal +cases=build/eco/src/tests/cases",
   "+test=spi +tables=build/eco/src/tests/cases/tables/crystal +cases=build/eco/src/tests/cases",
   "+test=rewrite +tables=build/eco/src/tests/cases/tables/crystal +cases=build/eco/src/tests/cases",
   "+test=reset_pin +tables=build/eco/src/tests/cases/tables/crystal +cases=build/eco/src/tests/cases",
   "+test=soft_reset +tables=build/eco/src/tests/cases/tables/crystal +cases=build/eco/src/tests/cases",
   "+test=test_mode +tables=build/eco/src/tests/cases/tables/crystal +cases=build/eco/src/tests/cases",
   "+test=correction +tables=build/eco/src/tests/cases/tables/crystal +cases=build/eco/src/tests/cases",
   "+test=correction_writes +tables=build/eco/src/tests/cases/tables/crystal +cases=build/eco/src/tests/cases"
  ],
  "instance": "dut.u_tile0"
 },
 "spec": "doc/interface.rst",
 "model": "model/truss_model.py",
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/score_tile_120/config.mk",
  "sdc": [
   "constraints/grade_120.sdc",
   "constraints/score_tile.sdc",
   "flow/eco/score_tile_eco.sdc",
   "constraints/score_tile_120.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "doc/plan.rst",
   "doc/interface.rst"
  ]
 }
}
