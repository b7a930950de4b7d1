// Masked key of a way, held until the compare of each segment.
module keymatch_way_keypipe (
  input  logic         core_clk,
  input  logic         test_mode,
  input  logic         load_5,
  input  logic         load_6,
  input  logic         load_7,
  input  logic         load_8,
  input  logic         load_9,
  input  logic [511:0] lk_key,
  output logic [127:0] segment [4]  // element k at its stage's compare
);

  logic [511:0] key_5;
  logic [511:0] key_6;            // segments 0 to 3
  logic [383:0] key_7;            // segments 1 to 3
  logic [255:0] key_8;            // segments 2 and 3
  logic [127:0] key_9;            // segment 3
  logic         clk_5;
  logic         clk_6;
  logic         clk_7;
  logic         clk_8;
  logic         clk_9;

  // STAGE GATES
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
    .DRIVE (4)
  ) u_gate_8 (
    .clk_in      (core_clk),
    .enable      (load_8),
    .test_enable (test_mode),
    .clk_out     (clk_8)
  );

  keymatch_clock_gate #(
    .DRIVE (2)
  ) u_gate_9 (
    .clk_in      (core_clk),
    .enable      (load_9),
    .test_enable (test_mode),
    .clk_out     (clk_9)
  );

  // KEY STAGES
  // lk_key arrives a cycle behind the control ports.
  always_ff @(posedge clk_5) begin
    key_5 <= lk_key;
  end

  always_ff @(posedge clk_6) begin
    key_6 <= key_5;
  end

  always_ff @(posedge clk_7) begin
    key_7 <= key_6[511:128];
  end

  always_ff @(posedge clk_8) begin
    key_8 <= key_7[383:128];
  end

  always_ff @(posedge clk_9) begin
    key_9 <= key_8[255:128];
  end

  assign segment[0] = key_6[127:0];
  assign segment[1] = key_7[127:0];
  assign segment[2] = key_8[127:0];
  assign segment[3] = key_9;

endmodule
