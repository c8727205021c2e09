// packages
rtl/common/aligner_pkg.sv

// RAM wrappers and synchronizers
rtl/common/ram_dual_port.sv
rtl/common/ram_lut_async.sv
rtl/common/ram_dual_clock.sv
rtl/top/bit_synchronizer.sv
rtl/top/reset_synchronizer.sv
rtl/top/reset_request.sv
rtl/common/async_fifo.sv

// I/O-cell registers
rtl/io/io_output_register.sv
rtl/io/io_input_register.sv
rtl/io/io_bidirectional_register.sv

// aligner subsystem
rtl/lane/lane_rx.sv
rtl/deskew/deskew.sv
rtl/map/lane_map.sv
rtl/history/slot_events.sv
rtl/history/history.sv
rtl/registers/aligner_regs.sv
rtl/trace/trace_record.sv
rtl/trace/trace_extract.sv
rtl/trace/trace_trigger.sv
rtl/trace/trace_event_fifos.sv
rtl/trace/trace_packer.sv
rtl/trace/trace_history_drain.sv
rtl/trace/trace_registers.sv
rtl/trace/trace_capture.sv
rtl/aligner/aligner.sv

// capture sides
rtl/capture/capture_fifo.sv
rtl/capture/capture_logic.sv
rtl/capture/side_control.sv
rtl/capture/capture_side.sv
rtl/capture/eye_training.sv
rtl/capture/training_registers.sv

// bridge and SDRAM domain
rtl/bridge/register_crossing.sv
rtl/bridge/readout_crossing.sv
rtl/bridge/usb_register_bridge.sv
rtl/sdram/sdram_controller.sv

// top level
rtl/top/clock_reset.sv
rtl/top/bilge_top.sv
