{
 "top": "link_slice",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/common/sram_64x256.sv",
  "rtl/common/sync_cell.sv",
  "rtl/slice/link_slice.sv",
  "rtl/slice/march_engine.sv",
  "rtl/slice/slice_control.sv",
  "rtl/slice/slice_drain_walker.sv",
  "rtl/slice/slice_ingress.sv",
  "rtl/slice/slice_receiver.sv",
  "rtl/slice/slice_tracker.sv",
  "rtl/slice/slice_transmitter.sv",
  "rtl/slice/slice_writeback_buffer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "fagnano_tb",
  "files": [
   "rtl/top/fagnano_pkg.sv",
   "rtl/top/axi_registers.sv",
   "rtl/top/fagnano.sv",
   "rtl/top/failover_controller.sv",
   "rtl/top/home_port.sv",
   "rtl/top/mbist_sequencer.sv",
   "rtl/top/reissue_crossbar.sv",
   "rtl/top/reissue_queue.sv",
   "rtl/top/slice_station.sv",
   "rtl/top/snoop_router.sv",
   "rtl/top/steering.sv",
   "sim/sram_fault_pkg.sv",
   "tb/fagnano_ref_pkg.sv",
   "tb/fagnano_axi_master.sv",
   "tb/fagnano_home_agent.sv",
   "tb/fagnano_link_agent.sv",
   "tb/fagnano_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=full_drain",
   "+test=third_failure",
   "+test=directed",
   "+test=degrade",
   "+test=reissue",
   "+test=reissue_rows",
   "+test=resets",
   "+test=mbist",
   "+test=mixed +seed=2",
   "+test=mixed +seed=3",
   "+test=mixed +seed=4"
  ]
 },
 "spec": "doc/partition.rst",
 "model": "tb/fagnano_ref_pkg.sv",
 "macros": [
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/link_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_steered_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
