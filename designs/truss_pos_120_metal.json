{
 "top": "truss_pos",
 "files": [
  "build/metal_mend/src/rtl/truss_pkg.sv",
  "build/metal_mend/src/rtl/truss_sram.sv",
  "build/metal_mend/src/rtl/tile_bank.sv",
  "build/metal_mend/src/rtl/tile_lane.sv",
  "build/metal_mend/src/rtl/score_tile.sv",
  "build/metal_mend/src/rtl/truss_sync.sv",
  "build/metal_mend/src/rtl/truss_reset_sync.sv",
  "build/metal_mend/src/rtl/truss_soft_reset_sync.sv",
  "build/metal_mend/src/rtl/truss_chip_reset_hold.sv",
  "build/metal_mend/src/rtl/truss_clock_gate.sv",
  "build/metal_mend/src/rtl/truss_clock_mux.sv",
  "build/metal_mend/src/rtl/truss_pad_in.sv",
  "build/metal_mend/src/rtl/truss_pad_out.sv",
  "build/metal_mend/src/rtl/clock_reset.sv",
  "build/metal_mend/src/rtl/event_receiver.sv",
  "build/metal_mend/src/rtl/event_fifo.sv",
  "build/metal_mend/src/rtl/event_buffer.sv",
  "build/metal_mend/src/rtl/search_address.sv",
  "build/metal_mend/src/rtl/search_walker.sv",
  "build/metal_mend/src/rtl/search_correction.sv",
  "build/metal_mend/src/rtl/search_sequencer.sv",
  "build/metal_mend/src/rtl/compare_tree.sv",
  "build/metal_mend/src/rtl/gate_control.sv",
  "build/metal_mend/src/rtl/result_fifo.sv",
  "build/metal_mend/src/rtl/result_serializer.sv",
  "build/metal_mend/src/rtl/result_path.sv",
  "build/metal_mend/src/rtl/spi_slave.sv",
  "build/metal_mend/src/rtl/spi_registers.sv",
  "build/metal_mend/src/rtl/register_file.sv",
  "build/metal_mend/src/rtl/table_writer.sv",
  "build/metal_mend/src/rtl/truss_pos.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "ev_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "spi_sck",
   "period_ns": 40.0,
   "target_ns": 40.0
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
   "build/metal_mend/src/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
   "build/metal_mend/src/tb/truss_tb_pkg.sv",
   "build/metal_mend/src/tb/event_sender.sv",
   "build/metal_mend/src/tb/spi_host.sv",
   "build/metal_mend/src/tb/result_receiver.sv",
   "build/metal_mend/src/tb/truss_pos_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/metal_mend/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +tables=build/metal_mend/src/tests/cases/tables/crystal +cases=build/metal_mend/src/tests/cases",
   "+test=idle +tables=build/metal_mend/src/tests/cases/tables/crystal +cases=build/metal_mend/src/tests/cases",
   "+test=edges +tables=build/metal_mend/src/tests/cases/tables/ties +cases=build/metal_mend/src/tests/cases",
   "+test=stall +tables=build/metal_mend/src/tests/cases/tables/crystal +cases=build/metal_mend/src/tests/cases",
   "+test=fifo +tables=build/metal_mend/src/tests/cases/tables/crystal +cases=build/metal_mend/src/tests/cases",
   "+test=spi +tables=build/metal_mend/src/tests/cases/tables/crystal +cases=build/metal_mend/src/tests/cases",
   "+test=rewrite +tables=build/metal_mend/src/tests/cases/tables/crystal +cases=build/metal_mend/src/tests/cases",
   "+test=reset_pin +tables=build/metal_mend/src/tests/cases/tables/crystal +cases=build/metal_mend/src/tests/cases",
   "+test=soft_reset +tables=build/metal_mend/src/tests/cases/tables/crystal +cases=build/metal_mend/src/tests/cases",
   "+test=test_mode +tables=build/metal_mend/src/tests/cases/tables/crystal +cases=build/metal_mend/src/tests/cases",
   "+test=correction +tables=build/metal_mend/src/tests/cases/tables/crystal +cases=build/metal_mend/src/tests/cases",
   "+test=correction_writes +tables=build/metal_mend/src/tests/cases/tables/crystal +cases=build/metal_mend/src/tests/cases"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/truss_model.py",
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "score_tile",
  "sg13g2_IOPadIn",
  "sg13g2_IOPadOut16mA",
  "sg13g2_IOPadOut30mA",
  "sg13g2_IOPadVdd",
  "sg13g2_IOPadVss",
  "sg13g2_IOPadIOVdd",
  "sg13g2_IOPadIOVss"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/truss_pos_120/config.mk",
  "sdc": [
   "constraints/grade_120.sdc",
   "constraints/truss_pos.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_event_interval_cycles",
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
