rtl/common/dxb_pkg.sv
rtl/common/dxb_clock_gate.sv
rtl/common/dxb_clock_mux.sv
rtl/common/dxb_reset_sync.sv
rtl/common/dxb_mbist_ctrl.sv
rtl/common/dxb_mem_sp32x46.sv
rtl/common/dxb_mem_rf32x46.sv
rtl/slice/dxb_sine_rom.sv
rtl/slice/dxb_slice_schedule.sv
rtl/slice/dxb_slice_clear.sv
rtl/slice/dxb_slice_frame_buffer.sv
rtl/slice/dxb_slice_route_table.sv
rtl/slice/dxb_slice_nco.sv
rtl/slice/dxb_slice_complex_multiply.sv
rtl/slice/dxb_slice_lane.sv
rtl/slice/dxb_slice_accumulator.sv
rtl/slice/dxb_slice.sv
rtl/top/dxb_reset_tree.sv
rtl/top/dxb_ingress.sv
rtl/top/dxb_broadcast.sv
rtl/top/dxb_rounding.sv
rtl/lr/dxb_lr_pkg.sv
rtl/lr/dxb_lr_mem_sp2048x39.sv
rtl/lr/dxb_lr_decoder.sv
rtl/lr/dxb_lr_frame_queue.sv
rtl/lr/dxb_lr_delay.sv
rtl/lr/dxb_lr_egress.sv
rtl/lr/dxb_lr_bist.sv
rtl/lr/dxb_lr.sv
