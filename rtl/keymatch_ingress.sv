// Key-in register with the length mask and the ready flag.
module keymatch_ingress #(
  parameter int WAYS = 8
) (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            test_mode,

  input  logic            key_valid,
  input  logic [511:0]    key_data,
  input  logic [6:0]      key_len,
  input  logic [15:0]     key_tag,
  output logic            key_ready,

  input  logic [WAYS-1:0] way_ready,
  input  logic            bist_running,
  output logic            bist_accept,    // BIST start taken on this edge

  output logic            beat_valid,
  output logic            beat_command,
  output logic            beat_squash,    // beat taken inside the BIST window
  output logic [511:0]    beat_key,
  output logic [6:0]      beat_len,
  output logic [15:0]     beat_tag
);

  localparam logic [3:0] OP_INSERT = 4'd1;
  localparam logic [3:0] OP_BIST = 4'd7;

  logic         accept;
  logic         command;
  logic         insert_opcode;
  logic [63:0]  keep;
  logic [511:0] key_masked;
  logic [6:0]   length;
  logic         ready_capture;
  logic         key_clk;

  // ACCEPT AND DECODE
  assign accept = key_valid & key_ready;
  assign command = key_len == 7'd0;
  assign insert_opcode = key_tag[15:12] == OP_INSERT;
  assign bist_accept = accept & command & (key_tag[15:12] == OP_BIST) & !bist_running;

  // LENGTH MASK
  // A command has key_len zero, so its lookup term is already low and the two
  // terms are simply ORed. This keeps the mask short behind the late key port.
  for (genvar i = 0; i < 64; i++) begin : lane
    logic keep_lookup;
    logic keep_command;

    assign keep_lookup = key_len > 7'(i);
    assign keep_command = command & (!insert_opcode | (key_tag[6:0] > 7'(i)));
    assign keep[i] = keep_lookup | keep_command;
    assign key_masked[8*i +: 8] = key_data[8*i +: 8] & {8{keep[i]}};
  end

  assign length = command ? key_tag[6:0] : key_len;

  // READY FLAG
  // Ready stays high once every way has cleared its table, BIST included.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_capture <= 1'b0;
      key_ready <= 1'b0;
    end else begin
      ready_capture <= &way_ready;
      key_ready <= key_ready | ready_capture;
    end
  end

  // KEY-IN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  keymatch_clock_gate u_key_gate (
    .clk_in      (clk),
    .enable      (key_valid),
    .test_enable (test_mode),
    .clk_out     (key_clk)
  );

  always_ff @(posedge key_clk) begin
    beat_command <= command;
    beat_squash <= bist_running;
    beat_key <= key_masked;
    beat_len <= length;
    beat_tag <= key_tag;
  end

endmodule
