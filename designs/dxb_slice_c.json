{
  "top": "dxb_slice",
  "files": [
    "rtl/common/dxb_pkg.sv",
    "rtl/common/dxb_clock_gate.sv",
    "rtl/common/dxb_mbist_ctrl.sv",
    "rtl/common/dxb_mem_sp32x46.sv",
    "rtl/common/dxb_mem_rf32x46.sv",
    "rtl/slice/dxb_sine_rom.sv",
    "rtl/slice/dxb_slice_schedule.sv",
    "rtl/slice/dxb_slice_clear.sv",
    "rtl/slice/dxb_slice_frame_buffer.sv",
    "rtl/slice/dxb_slice_route_table.sv",
    "rtl/slice/dxb_slice_nco.sv",
    "rtl/slice/dxb_slice_complex_multiply.sv",
    "rtl/slice/dxb_slice_lane.sv",
    "rtl/slice/dxb_slice_accumulator.sv",
    "rtl/slice/dxb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dxb_tb",
    "files": [
      "rtl/common/dxb_clock_mux.sv",
      "rtl/common/dxb_reset_sync.sv",
      "rtl/common/dxb_mem_sp256x64.sv",
      "rtl/top/dxb_reset_tree.sv",
      "rtl/top/dxb_ingress.sv",
      "rtl/top/dxb_broadcast.sv",
      "rtl/top/dxb_decoder.sv",
      "rtl/top/dxb_frame_queue.sv",
      "rtl/top/dxb_rounding.sv",
      "rtl/top/dxb_delay.sv",
      "rtl/top/dxb_egress.sv",
      "rtl/top/dxb_bist.sv",
      "rtl/top/dxb.sv",
      "rtl/common/dxb_pkg.sv",
      "rtl/common/dxb_clock_gate.sv",
      "rtl/common/dxb_mbist_ctrl.sv",
      "rtl/common/dxb_mem_sp32x46.sv",
      "rtl/common/dxb_mem_rf32x46.sv",
      "rtl/slice/dxb_sine_rom.sv",
      "rtl/slice/dxb_slice_schedule.sv",
      "rtl/slice/dxb_slice_clear.sv",
      "rtl/slice/dxb_slice_frame_buffer.sv",
      "rtl/slice/dxb_slice_route_table.sv",
      "rtl/slice/dxb_slice_nco.sv",
      "rtl/slice/dxb_slice_complex_multiply.sv",
      "rtl/slice/dxb_slice_lane.sv",
      "rtl/slice/dxb_slice_accumulator.sv",
      "rtl/slice/dxb_slice.sv",
      "model/dxb_model_pkg.sv",
      "tb/dxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=normal +seed=1",
      "+test=normal +seed=2",
      "+test=framing +seed=3",
      "+test=delays +seed=4",
      "+test=reset +seed=5",
      "+test=bist +seed=6",
      "+test=virus +seed=7",
      "+test=mute +seed=8",
      "+test=bist_fault +seed=9 +memory_fault=u_slice0:route_table.u_mem0,u_slice0:route_table.u_mem1,u_slice0:route_table.u_mem2,u_slice0:u_bank0,u_slice0:u_bank1,u_slice0:u_bank2,u_slice0:u_bank3@zeros,u_delay.u_mem0,u_delay.u_mem1@zeros",
      "+test=bist_fault +seed=10 +memory_fault=u_slice1:u_bank0,u_slice1:u_bank1,u_slice1:u_bank2,u_slice1:u_bank3@zeros,u_delay.u_mem2,u_delay.u_mem3@zeros,u_slice1:route_table.u_mem0,u_slice1:route_table.u_mem1,u_slice1:route_table.u_mem2",
      "+test=bist_fault +seed=11 +memory_fault=u_delay.u_mem4,u_delay.u_mem5@zeros,u_slice2:route_table.u_mem0,u_slice2:route_table.u_mem1,u_slice2:route_table.u_mem2,u_slice2:u_bank0,u_slice2:u_bank1,u_slice2:u_bank2,u_slice2:u_bank3@zeros",
      "+test=bist_fault +seed=12 +memory_fault=u_slice3:route_table.u_mem0,u_slice3:route_table.u_mem1,u_slice3:route_table.u_mem2,u_slice3:u_bank0,u_slice3:u_bank1,u_slice3:u_bank2,u_slice3:u_bank3@zeros,u_delay.u_mem6,u_delay.u_mem7@zeros"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/dxb_model_pkg.sv",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dxb_slice_c/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_route_samples_per_composite",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
