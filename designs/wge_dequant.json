{
 "top": "wge_dequant",
 "files": [
  "rtl/wge_pkg.sv",
  "rtl/lib/wge_clock_gate.sv",
  "rtl/lib/wge_clock_mux.sv",
  "rtl/lib/wge_regfile_128x64.sv",
  "rtl/lib/wge_reset_sync.sv",
  "rtl/lib/wge_sram_256x32.sv",
  "rtl/lib/wge_sram_256x64.sv",
  "rtl/lib/wge_sync.sv",
  "rtl/common/wge_fp32_add.sv",
  "rtl/common/wge_fp32_mul.sv",
  "rtl/common/wge_int_to_fp32.sv",
  "rtl/common/wge_leading_zeros.sv",
  "rtl/dequant/wge_dequant.sv",
  "rtl/dequant/wge_dequant_lane.sv",
  "rtl/dequant/wge_dequant_scales.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "wge_tb",
  "files": [
   "rtl/tile/wge_tile.sv",
   "rtl/tile/wge_tile_array_control.sv",
   "rtl/tile/wge_tile_drain.sv",
   "rtl/tile/wge_tile_mac.sv",
   "rtl/tile/wge_tile_mac_array.sv",
   "rtl/tile/wge_tile_operands.sv",
   "rtl/tile/wge_tile_sequencer.sv",
   "rtl/top/wge_beat_buffer.sv",
   "rtl/top/wge_bus_stage.sv",
   "rtl/top/wge_clocking.sv",
   "rtl/top/wge_core_registers.sv",
   "rtl/top/wge_core_reset.sv",
   "rtl/top/wge_distributor.sv",
   "rtl/top/wge_drain_arbiter.sv",
   "rtl/top/wge_fifo.sv",
   "rtl/top/wge_flag_stage.sv",
   "rtl/top/wge_grad_output.sv",
   "rtl/top/wge_input_skid.sv",
   "rtl/top/wge_lock_qualifier.sv",
   "rtl/top/wge_max_abs.sv",
   "rtl/top/wge_next_scale_mul.sv",
   "rtl/top/wge_ring_node.sv",
   "rtl/top/wge_ring_registers.sv",
   "rtl/top/wge_ring_transport.sv",
   "rtl/top/wge_scale_register.sv",
   "rtl/top/wge_scan_ports.sv",
   "rtl/top/wge_stats.sv",
   "rtl/top/wge_top.sv",
   "ip/npu_pll/npu_pll_stub.v",
   "tb/wge_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "instance": "dut.u_dequant",
  "plusargs": [
   "+test=smoke",
   "+test=workload",
   "+test=tails",
   "+test=short_jobs",
   "+test=backpressure",
   "+test=ring",
   "+test=fp_special",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=reset_engine",
   "+test=reset_all",
   "+test=reset_all +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/wge_model.py",
 "macros": [
  "npu_pll",
  "fakeram7_256x32",
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/wge_dequant/config.mk",
  "sdc": [
   "constraints/wge_dequant.func.sdc",
   "constraints/wge_dequant.shift.sdc"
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