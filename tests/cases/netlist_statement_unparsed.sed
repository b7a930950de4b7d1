s/^endmodule$/ assign scan_out[0] = scan_in[0];\nendmodule/
