// Two-flop synchronizer for the release of the external reset.
module keymatch_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first_stage_n;

  // Assertion passes straight through, release waits two edges. These flops,
  // key_ready and res_valid are the design's only asynchronous-clear flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage_n <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      first_stage_n <= 1'b1;
      rst_sync_n <= first_stage_n;
    end
  end

endmodule
