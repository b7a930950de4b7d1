// Registered reset for each way, one flop per way placed beside it.
module keymatch_reset_tree #(
  parameter int WAYS = 8
) (
  input  logic            clk,
  input  logic            rst_sync_n,
  output logic [WAYS-1:0] way_rst_n
);

  // These flops carry equal values by design and must not be merged, because
  // each one is placed at its own way.
  for (genvar w = 0; w < WAYS; w++) begin : way
    always_ff @(posedge clk) begin
      way_rst_n[w] <= rst_sync_n;
    end
  end

endmodule
