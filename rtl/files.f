rtl/sync_cell.v
rtl/reset_sync.v
rtl/clock_gate.v
rtl/sram_512x64.v
rtl/sram_256x32.v
rtl/frame_timer.v
rtl/sample_packer.v
rtl/delay_model.v
rtl/delay_buffer.v
rtl/frame_scheduler.v
rtl/frame_reader.v
rtl/delay_path.v
rtl/slope_queue.v
rtl/phase_slope.v
rtl/sine_table.v
rtl/rotator.v
rtl/lane_registers.v
rtl/penola_lane.v
rtl/apb_slave.v
rtl/register_bridge.v
rtl/spectrum_transport.v
rtl/penola_dsc.v
