tb/sram_fault_pkg.sv
tb/sram_model.sv
tb/link_if.sv
tb/link_pkg.sv
tb/vergennes_tb.sv
