rtl/core/npb_pkg.sv
rtl/wrap/SIDE/npb_sram_2p.sv
rtl/common/npb_reset_sync.sv
rtl/common/npb_sync.sv
rtl/common/npb_async_fifo.sv
rtl/host/npb_usb_bridge.sv
rtl/host/npb_host_stats.sv
rtl/host/npb_host.sv
tb/models/usb_host.sv
