rtl/core/npb_pkg.sv
rtl/wrap/SIDE/npb_sram_2p.sv
rtl/common/npb_sync.sv
rtl/common/npb_reset_sync.sv
rtl/common/npb_async_fifo.sv
