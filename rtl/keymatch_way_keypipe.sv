// Masked key of a way, held until the compare of each segment.
module keymatch_way_keypipe (
  input  logic         core_clk,
  input  logic         test_mode,
  input  logic         wake,
  input  logic         load_5,
  input  logic         load_6,
  input  logic         load_7,
  input  logic         load_8,
  input  logic [511:0] lk_key,
  output logic [511:0] key_5,     // segments 0 to 3
  output logic [383:0] key_6,     // segments 1 to 3
  output logic [255:0] key_7,     // segments 2 and 3
  output logic [127:0] key_8      // segment 3
);

  logic [511:0] key_4;
  logic         clk_4;
  logic         clk_5;
  logic         clk_6;
  logic         clk_7;
  logic         clk_8;

  // STAGE GATES
  keymatch_clock_gate #(
    .DRIVE (4)
  ) u_gate_4 (
    .clk_in      (core_clk),
    .enable      (wake),
    .test_enable (test_mode),
    .clk_out     (clk_4)
  );

  keymatch_clock_gate #(
    .DRIVE (4)
  ) u_gate_5 (
    .clk_in      (core_clk),
    .enable      (load_5),
    .test_enable (test_mode),
    .clk_out     (clk_5)
  );

  keymatch_clock_gate #(
    .DRIVE (4)
  ) u_gate_6 (
    .clk_in      (core_clk),
    .enable      (load_6),
    .test_enable (test_mode),
    .clk_out     (clk_6)
  );

  keymatch_clock_gate #(
    .DRIVE (4)
  ) u_gate_7 (
    .clk_in      (core_clk),
    .enable      (load_7),
    .test_enable (test_mode),
    .clk_out     (clk_7)
  );

  keymatch_clock_gate #(
    .DRIVE (2)
  ) u_gate_8 (
    .clk_in      (core_clk),
    .enable      (load_8),
    .test_enable (test_mode),
    .clk_out     (clk_8)
  );

  // KEY STAGES
  always_ff @(posedge clk_4) begin
    key_4 <= lk_key;
  end

  always_ff @(posedge clk_5) begin
    key_5 <= key_4;
  end

  always_ff @(posedge clk_6) begin
    key_6 <= key_5[511:128];
  end

  always_ff @(posedge clk_7) begin
    key_7 <= key_6[383:128];
  end

  always_ff @(posedge clk_8) begin
    key_8 <= key_7[255:128];
  end

endmodule
