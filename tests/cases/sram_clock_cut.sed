/g_stage\[0\]\.u_segment\.g_bank\[0\]\.u_bank\.u_gate\./,/;/s/\.CLK([^)]*)/.CLK(1'b0)/
