// Shift register of beat fields with one clock gate per stage.
module keymatch_delay_line #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              test_mode,

  input  logic              in_valid,
  input  logic [WIDTH-1:0]  in_data,

  output logic [STAGES:1]   stage_valid,
  output logic [WIDTH-1:0]  out_data
);

  logic [STAGES:1]            valid_q;
  logic [STAGES-1:0]          valid;      // load enable of the next stage
  logic [STAGES:0][WIDTH-1:0] chain;

  assign valid[0] = in_valid;
  assign chain[0] = in_data;

  for (genvar s = 1; s < STAGES; s++) begin : enable
    assign valid[s] = valid_q[s];
  end

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid;
    end
  end

  // DATA STAGES
  for (genvar s = 1; s <= STAGES; s++) begin : stage
    logic             stage_clk;
    logic [WIDTH-1:0] data;

    keymatch_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (valid[s-1]),
      .test_enable (test_mode),
      .clk_out     (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= chain[s-1];
    end

    assign chain[s] = data;
  end

  assign stage_valid = valid_q;
  assign out_data = chain[STAGES];

endmodule
