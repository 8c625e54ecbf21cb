rtl/core/npb_pkg.sv
rtl/common/npb_reset_sync.sv
rtl/common/npb_sync.sv
rtl/wrap/SIDE/npb_sram_2p.sv
rtl/common/npb_async_fifo.sv
rtl/trace/npb_trace_handshake.sv
rtl/trace/npb_trace_sdram.sv
rtl/trace/npb_trace.sv
tb/models/sdram_model.sv
