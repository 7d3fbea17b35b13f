{
 "top": "truss_pos",
 "files": [
  "build/lp_mend/src/rtl/truss_pkg.sv",
  "build/lp_mend/src/rtl/truss_sram.sv",
  "build/lp_mend/src/rtl/truss_clock_gate_row.sv",
  "build/lp_mend/src/rtl/tile_bank.sv",
  "build/lp_mend/src/rtl/tile_lane.sv",
  "build/lp_mend/src/rtl/score_tile.sv",
  "build/lp_mend/src/rtl/truss_sync.sv",
  "build/lp_mend/src/rtl/truss_reset_sync.sv",
  "build/lp_mend/src/rtl/truss_soft_reset_sync.sv",
  "build/lp_mend/src/rtl/truss_chip_reset_hold.sv",
  "build/lp_mend/src/rtl/truss_clock_gate.sv",
  "build/lp_mend/src/rtl/truss_clock_mux.sv",
  "build/lp_mend/src/rtl/truss_pad_in.sv",
  "build/lp_mend/src/rtl/truss_pad_out.sv",
  "build/lp_mend/src/rtl/clock_reset.sv",
  "build/lp_mend/src/rtl/event_receiver.sv",
  "build/lp_mend/src/rtl/event_fifo.sv",
  "build/lp_mend/src/rtl/event_buffer.sv",
  "build/lp_mend/src/rtl/search_address.sv",
  "build/lp_mend/src/rtl/search_walker.sv",
  "build/lp_mend/src/rtl/search_correction.sv",
  "build/lp_mend/src/rtl/search_sequencer.sv",
  "build/lp_mend/src/rtl/compare_tree.sv",
  "build/lp_mend/src/rtl/gate_control.sv",
  "build/lp_mend/src/rtl/result_fifo.sv",
  "build/lp_mend/src/rtl/result_serializer.sv",
  "build/lp_mend/src/rtl/result_path.sv",
  "build/lp_mend/src/rtl/spi_slave.sv",
  "build/lp_mend/src/rtl/spi_registers.sv",
  "build/lp_mend/src/rtl/register_file.sv",
  "build/lp_mend/src/rtl/table_writer.sv",
  "build/lp_mend/src/rtl/truss_pos.sv"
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
   "build/lp_mend/src/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
   "build/lp_mend/src/tb/truss_tb_pkg.sv",
   "build/lp_mend/src/tb/event_sender.sv",
   "build/lp_mend/src/tb/spi_host.sv",
   "build/lp_mend/src/tb/result_receiver.sv",
   "build/lp_mend/src/tb/truss_pos_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/lp_mend/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +tables=build/lp_mend/src/tests/cases/tables/crystal +cases=build/lp_mend/src/tests/cases",
   "+test=idle +tables=build/lp_mend/src/tests/cases/tables/crystal +cases=build/lp_mend/src/tests/cases",
   "+test=edges +tables=build/lp_mend/src/tests/cases/tables/ties +cases=build/lp_mend/src/tests/cases",
   "+test=stall +tables=build/lp_mend/src/tests/cases/tables/crystal +cases=build/lp_mend/src/tests/cases",
   "+test=fifo +tables=build/lp_mend/src/tests/cases/tables/crystal +cases=build/lp_mend/src/tests/cases",
   "+test=spi +tables=build/lp_mend/src/tests/cases/tables/crystal +cases=build/lp_mend/src/tests/cases",
   "+test=rewrite +tables=build/lp_mend/src/tests/cases/tables/crystal +cases=build/lp_mend/src/tests/cases",
   "+test=reset_pin +tables=build/lp_mend/src/tests/cases/tables/crystal +cases=build/lp_mend/src/tests/cases",
   "+test=soft_reset +tables=build/lp_mend/src/tests/cases/tables/crystal +cases=build/lp_mend/src/tests/cases",
   "+test=test_mode +tables=build/lp_mend/src/tests/cases/tables/crystal +cases=build/lp_mend/src/tests/cases",
   "+test=correction +tables=build/lp_mend/src/tests/cases/tables/crystal +cases=build/lp_mend/src/tests/cases",
   "+test=correction_writes +tables=build/lp_mend/src/tests/cases/tables/crystal +cases=build/lp_mend/src/tests/cases"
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
  "config": "flow/truss_pos_120_lp/config.mk",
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
