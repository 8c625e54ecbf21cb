rtl/core/npb_pkg.sv
rtl/wrap/SIDE/npb_sram_2p.sv
rtl/select/npb_selector.sv
