rtl/core/npb_pkg.sv
rtl/wrap/SIDE/npb_sram_2p.sv
rtl/host/npb_host_stats.sv
