rtl/core/npb_pkg.sv
rtl/wrap/SIDE/npb_sram_2p.sv
rtl/egress/npb_cmd_fifo.sv
rtl/egress/npb_egress.sv
