// Busy and read-entry answers of a way, delayed to the match output.
module keymatch_way_reply (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        busy_now,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  output logic        mt_busy,
  output logic [31:0] mt_data,
  output logic        active
);

  logic [6:0]  busy_line;              // edges 5 to 11
  logic [4:0]  read_line;              // edges 7 to 11
  logic [4:0]  data_enable;
  logic [4:0]  data_clk;
  logic [31:0] data_in [5];
  logic [31:0] data_line [5];

  // VALID LINES
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      busy_line <= '0;
      read_line <= '0;
      mt_busy <= 1'b0;
      mt_data <= '0;
    end else begin
      busy_line <= {busy_line[5:0], busy_now};
      read_line <= {read_line[3:0], read_valid};
      mt_busy <= busy_line[6];
      mt_data <= read_line[4] ? data_line[4] : '0;
    end
  end

  // READ DATA LINE
  assign data_enable = {read_line[3:0], read_valid};
  assign data_in[0] = read_data;

  for (genvar i = 1; i < 5; i++) begin : g_source
    assign data_in[i] = data_line[i - 1];
  end

  for (genvar i = 0; i < 5; i++) begin : g_data
    keymatch_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (data_enable[i]),
      .test_enable (test_mode),
      .clk_out     (data_clk[i])
    );

    logic [31:0] data_q;

    always_ff @(posedge data_clk[i]) begin
      data_q <= data_in[i];
    end

    assign data_line[i] = data_q;
  end

  assign active = |busy_line | |read_line;

endmodule
