rtl/lane/npb_lane_skid.sv
