/g_stage\[0\]\.u_segment\.g_bank\[0\]\.u_bank\.u_gate\./s/\.ENA([^)]*)/.ENA(1'b1)/
