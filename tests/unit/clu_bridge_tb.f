rtl/bayamo_pkg.sv
rtl/mem/fakeregfile_32x46.sv
rtl/mem/fakeregfile_64x64.sv
rtl/fifo_ram_32x46.sv
rtl/fifo_ram_64x64.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/cdc_fifo_ctrl.sv
rtl/cdc_fifo_flops.sv
rtl/cdc_fifo_macro.sv
rtl/skid_buffer.sv
rtl/clu_bridge.sv
tests/unit/stream_pkg.sv
tests/unit/stream_source.sv
tests/unit/stream_sink.sv
tests/unit/clu_bridge_tb.sv
