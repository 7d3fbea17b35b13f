{
 "top": "truss_pos",
 "files": [
  "rtl/truss_pkg.sv",
  "rtl/truss_sram.sv",
  "rtl/tile_bank.sv",
  "rtl/tile_lane.sv",
  "rtl/score_tile.sv",
  "rtl/truss_sync.sv",
  "rtl/truss_reset_sync.sv",
  "rtl/truss_clock_gate.sv",
  "rtl/truss_clock_mux.sv",
  "rtl/truss_pad_in.sv",
  "rtl/truss_pad_out.sv",
  "rtl/clock_reset.sv",
  "rtl/event_receiver.sv",
  "rtl/event_fifo.sv",
  "rtl/event_buffer.sv",
  "rtl/search_address.sv",
  "rtl/search_walker.sv",
  "rtl/search_sequencer.sv",
  "rtl/compare_tree.sv",
  "rtl/gate_control.sv",
  "rtl/result_fifo.sv",
  "rtl/result_serializer.sv",
  "rtl/result_path.sv",
  "rtl/spi_slave.sv",
  "rtl/spi_registers.sv",
  "rtl/register_file.sv",
  "rtl/table_writer.sv",
  "rtl/truss_pos.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 9.523,
   "target_ns": 9.523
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
   "tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
   "tb/truss_tb_pkg.sv",
   "tb/event_sender.sv",
   "tb/spi_host.sv",
   "tb/result_receiver.sv",
   "tb/truss_pos_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +tables=tests/cases/tables/crystal",
   "+test=idle +tables=tests/cases/tables/crystal",
   "+test=edges +tables=tests/cases/tables/ties",
   "+test=stall +tables=tests/cases/tables/crystal",
   "+test=fifo +tables=tests/cases/tables/crystal",
   "+test=spi +tables=tests/cases/tables/crystal",
   "+test=rewrite +tables=tests/cases/tables/crystal",
   "+test=reset_pin +tables=tests/cases/tables/crystal",
   "+test=soft_reset +tables=tests/cases/tables/crystal",
   "+test=test_mode +tables=tests/cases/tables/crystal"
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
  "config": "flow/truss_pos/config.mk",
  "sdc": [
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
