// CRC-32C of the masked key and its length byte, split over two edges.
module keymatch_hash (
  input  logic         clk,
  input  logic         test_mode,

  input  logic         in_valid,
  input  logic [511:0] in_key,
  input  logic [7:0]   in_len,

  input  logic         sum_valid,
  output logic [7:0]   bucket,
  output logic [15:0]  fingerprint
);

  localparam int BITS = 520;
  localparam logic [31:0] POLY = 32'h82F63B78;

  // COLUMN MASKS
  // Bit p of row r says whether message bit p flips CRC bit r. Message bits
  // enter LSB first, byte 0 first, and the length byte last.
  function automatic logic [BITS-1:0] crc_row(input logic [4:0] row);
    logic [31:0] column;
    logic [BITS-1:0] mask;
    column = POLY;
    for (int p = BITS - 1; p >= 0; p--) begin
      mask[p] = column[row];
      column = (column >> 1) ^ (column[0] ? POLY : 32'h0);
    end
    return mask;
  endfunction

  // CRC of an all-zero message, initial value and final inversion included
  function automatic logic [31:0] crc_offset();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int p = 0; p < BITS; p++) begin
      state = (state >> 1) ^ (state[0] ? POLY : 32'h0);
    end
    return ~state;
  endfunction

  localparam logic [31:0] OFFSET = crc_offset();

  localparam int GROUPS = 8;
  localparam int WIDTH = 512 / GROUPS;

  logic [BITS-1:0]         message;
  logic [GROUPS-1:0][23:0] part_next;
  logic [GROUPS-1:0][23:0] part_sum;
  logic [23:0]             crc_used;
  logic                    sum_clk;
  logic                    result_clk;

  assign message = {in_len, in_key};

  // PARTIAL SUMS
  // Only CRC bits 7..0 and 31..16 are used, so bits 15..8 are not built.
  // The length mask sits in front of this stage, so each sum covers only one
  // group of eight bytes and the next stage adds the groups. The length byte
  // joins the last group.
  for (genvar k = 0; k < 24; k++) begin : term
    localparam int ROW = (k < 8) ? k : k + 8;
    localparam logic [BITS-1:0] MASK = crc_row(5'(ROW));

    for (genvar g = 0; g < GROUPS - 1; g++) begin : group
      assign part_next[g][k] = ^(message[WIDTH*g +: WIDTH] & MASK[WIDTH*g +: WIDTH]);
    end

    assign part_next[GROUPS-1][k] = ^(message[BITS-1:WIDTH*(GROUPS-1)] & MASK[BITS-1:WIDTH*(GROUPS-1)]);
  end

  keymatch_clock_gate u_sum_gate (
    .clk_in      (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .clk_out     (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    part_sum <= part_next;
  end

  // COMBINE
  always_comb begin
    crc_used = {OFFSET[31:16], OFFSET[7:0]};
    for (int g = 0; g < GROUPS; g++) begin
      crc_used = crc_used ^ part_sum[g];
    end
  end

  keymatch_clock_gate u_result_gate (
    .clk_in      (clk),
    .enable      (sum_valid),
    .test_enable (test_mode),
    .clk_out     (result_clk)
  );

  always_ff @(posedge result_clk) begin
    fingerprint <= crc_used[23:8];
    bucket <= crc_used[7:0];
  end

endmodule
