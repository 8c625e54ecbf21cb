tb/models/sdram_model.sv
