rtl/core/npb_pkg.sv
rtl/lane/npb_lane_pkg.sv
rtl/wrap/SIDE/npb_lutram.sv
rtl/wrap/SIDE/npb_sram_2p.sv
rtl/lane/npb_lane_stage.sv
