/u_clock\.u_sram_gate\./,/;/s/\.CLK([^)]*)/.CLK(1'b0)/
