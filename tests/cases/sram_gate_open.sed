/u_clock\.u_sram_gate\./s/\.ENA([^)]*)/.ENA(1'b1)/
