// Key-in register, length mask and ready flag.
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
  output logic            bist_request,   // BIST start taken on this edge
  output logic            bist_accept,    // BIST start in the key-in register

  output logic            beat_valid,
  output logic            beat_command,
  output logic            beat_squash,    // beat taken inside the BIST window
  output logic [511:0]    beat_key,
  output logic [6:0]      beat_len,
  output logic            beat_len_high,  // bit 7 of a command's argument, for the hash
  output logic [15:0]     beat_tag
);

  localparam logic [3:0] OP_INSERT = 4'd1;
  localparam logic [3:0] OP_BIST = 4'd7;

  logic        accept;
  logic        command;
  logic        insert_opcode;
  logic [7:0]  len_above;     // key_len past the group of eight bytes
  logic [7:0]  len_within;    // key_len ends inside the group
  logic [6:0]  len_low;       // key_len[2:0] past the byte in its group
  logic [7:0]  tag_above;
  logic [7:0]  tag_within;
  logic [6:0]  tag_low;
  logic        tag_high;
  logic        ready_capture;
  logic        key_clk;

  // ACCEPT AND DECODE
  assign accept = key_valid & key_ready;
  assign command = key_len == 7'd0;
  assign insert_opcode = key_tag[15:12] == OP_INSERT;
  assign bist_request = accept & command & (key_tag[15:12] == OP_BIST);

  // LENGTH COMPARE
  // Only the length compare of each group of eight bytes is taken ahead of the
  // key-in register. The byte enables are completed and applied behind it, so
  // the late key ports see a few gates and no 512-bit fanout. A command's
  // argument is eight bits wide: with bit 7 set it lies past every group.
  // Bit 7 of the hash's length byte is also taken here, so that the hash's
  // input stage gains no term behind the register.
  assign tag_high = command & key_tag[7];

  for (genvar g = 0; g < 8; g++) begin : group
    assign len_above[g] = key_len[6:3] > 4'(g);
    assign len_within[g] = key_len[6:3] == 4'(g);
    assign tag_above[g] = key_tag[7] | (key_tag[6:3] > 4'(g));
    assign tag_within[g] = key_tag[6:3] == 4'(g);
  end

  for (genvar b = 0; b < 7; b++) begin : position
    assign len_low[b] = key_len[2:0] > 3'(b);
    assign tag_low[b] = key_tag[2:0] > 3'(b);
  end

  // READY FLAG
  // Ready stays high once every way has cleared its table, BIST included.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_capture <= 1'b0;
    end else begin
      ready_capture <= &way_ready;
    end
  end

  // The flag is cleared asynchronously, so it falls with rst_n and no beat meets the acceptance
  // rule while the logic behind the port is in reset. The flop has no scan twin and stays off
  // the chains.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      key_ready <= 1'b0;
    end else begin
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

  logic [511:0] key_bytes;     // as they arrived, masked behind the register
  logic         beat_insert;
  logic [6:0]   beat_key_len;
  logic [7:0]   beat_len_above;
  logic [7:0]   beat_len_within;
  logic [6:0]   beat_len_low;
  logic [7:0]   beat_tag_above;
  logic [7:0]   beat_tag_within;
  logic [6:0]   beat_tag_low;

  always_ff @(posedge key_clk) begin
    beat_command <= command;
    beat_squash <= bist_running | bist_accept;
    beat_insert <= insert_opcode;
    key_bytes <= key_data;
    beat_key_len <= key_len;
    beat_tag <= key_tag;
    beat_len_high <= tag_high;
    beat_len_above <= len_above;
    beat_len_within <= len_within;
    beat_len_low <= len_low;
    beat_tag_above <= tag_above;
    beat_tag_within <= tag_within;
    beat_tag_low <= tag_low;
  end

  // BIST START
  // The window opens one edge after the start is taken, so the start in the
  // key-in register squashes the beat behind it. A start taken in the window
  // is refused and opens none.
  assign bist_accept = beat_valid & beat_command & (beat_tag[15:12] == OP_BIST) & !beat_squash;

  // LENGTH MASK
  // A command has key_len zero, so the length terms are low for it. Commands
  // other than inserts keep every byte, so the tag terms need no insert decode.
  logic       keep_all;
  logic [7:0] command_above;
  logic [7:0] command_within;

  assign beat_len = beat_command ? beat_tag[6:0] : beat_key_len;
  assign keep_all = beat_command & !beat_insert;

  for (genvar g = 0; g < 8; g++) begin : command_group
    assign command_above[g] = beat_command & beat_tag_above[g];
    assign command_within[g] = beat_command & beat_tag_within[g];
  end

  for (genvar i = 0; i < 64; i++) begin : lane
    logic keep_above;
    logic keep_within;

    assign keep_above = beat_len_above[i/8] | command_above[i/8];

    // The last byte of a group is kept only by a length past the group.
    if (i % 8 == 7) begin : last
      assign keep_within = 1'b0;
    end else begin : inner
      assign keep_within = (beat_len_within[i/8] & beat_len_low[i%8]) | (command_within[i/8] & beat_tag_low[i%8]);
    end

    assign beat_key[8*i +: 8] = key_bytes[8*i +: 8] & {8{keep_above | keep_within | keep_all}};
  end

endmodule
