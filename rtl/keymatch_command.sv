// Command decode and checks alongside the two hash stages.
module keymatch_command #(
  parameter int WAYS = 8
) (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            test_mode,

  input  logic            in_valid,
  input  logic            in_command,
  input  logic            in_squash,
  input  logic [511:0]    in_key,
  input  logic [6:0]      in_len,
  input  logic [15:0]     in_tag,

  output logic            decode_valid,    // edge 1 stage holds a beat
  input  logic [7:0]      hash_bucket,

  output logic            stage_valid,
  output logic            stage_command,
  output logic            stage_squash,
  output logic [2:0]      stage_status,
  output logic [511:0]    stage_key,
  output logic [6:0]      stage_len,
  output logic [15:0]     stage_tag,
  output logic [7:0]      stage_bucket,
  output logic [1:0]      stage_op,

  output logic            send_lookup,
  output logic [WAYS-1:0] send_update,
  output logic            send_bist,
  output logic [WAYS-1:0] wake_next        // loads lk_wake on edge 2
);

  localparam logic [3:0] OP_INSERT = 4'd1;
  localparam logic [3:0] OP_DELETE = 4'd2;
  localparam logic [3:0] OP_META_WRITE = 4'd3;
  localparam logic [3:0] OP_READ_ENTRY = 4'd4;
  localparam logic [3:0] OP_REG_WRITE = 4'd5;
  localparam logic [3:0] OP_REG_READ = 4'd6;
  localparam logic [3:0] OP_BIST = 4'd7;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd1;
  localparam logic [2:0] STATUS_BAD_OPCODE = 3'd2;
  localparam logic [2:0] STATUS_BAD_WAY = 3'd3;
  localparam logic [2:0] STATUS_BAD_LENGTH = 3'd4;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd5;

  // STAGE 1 CHECKS
  logic [3:0] opcode;
  logic [2:0] way_field;
  logic [7:0] argument;
  logic       way_command;
  logic       bad_opcode;
  logic       bad_way;
  logic       bad_length;
  logic       readable;
  logic       writable;
  logic       bad_address;
  logic       busy;
  logic [2:0] status;

  assign opcode = in_tag[15:12];
  assign way_field = in_tag[11:9];
  assign argument = in_tag[7:0];

  assign way_command = in_command & (opcode >= OP_INSERT) & (opcode <= OP_READ_ENTRY);
  assign bad_opcode = in_command & opcode[3];
  assign bad_way = way_command & ({1'b0, way_field} >= 4'(WAYS));
  assign bad_length = in_command & (opcode == OP_INSERT) & (argument[7] | (argument[6:0] == 7'd0) | (argument[6:0] > 7'd64));

  // Registers 0x00 to 0x06 and 0x08 to 0x0A exist; CONTROL and SCRATCH take writes.
  assign readable = (argument <= 8'h06) | ((argument >= 8'h08) & (argument <= 8'h0A));
  assign writable = (argument == 8'h00) | (argument == 8'h06);
  assign bad_address = in_command & (((opcode == OP_REG_READ) & !readable) | ((opcode == OP_REG_WRITE) & !writable));

  assign busy = in_squash & in_command & (way_command | (opcode == OP_BIST));

  always_comb begin
    if (bad_opcode) begin
      status = STATUS_BAD_OPCODE;
    end else if (bad_way) begin
      status = STATUS_BAD_WAY;
    end else if (bad_length) begin
      status = STATUS_BAD_LENGTH;
    end else if (bad_address) begin
      status = STATUS_BAD_ADDRESS;
    end else if (busy) begin
      status = STATUS_BUSY;
    end else begin
      status = STATUS_OK;
    end
  end

  // STAGE 1 REGISTERS
  logic         decode_command;
  logic         decode_squash;
  logic         decode_way_command;
  logic [2:0]   decode_status;
  logic [511:0] decode_key;
  logic [6:0]   decode_len;
  logic [15:0]  decode_tag;
  logic         decode_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= in_valid;
    end
  end

  keymatch_clock_gate u_decode_gate (
    .clk_in      (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .clk_out     (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_command <= in_command;
    decode_squash <= in_squash;
    decode_way_command <= way_command;
    decode_status <= status;
    decode_key <= in_key;
    decode_len <= in_len;
    decode_tag <= in_tag;
  end

  // STAGE 2 ROUTING
  logic [3:0]      decode_opcode;
  logic            decode_accepted;
  logic            lookup_next;
  logic [WAYS-1:0] update_next;
  logic            bist_next;
  logic [1:0]      op_next;

  assign decode_opcode = decode_tag[15:12];
  assign decode_accepted = decode_status == STATUS_OK;

  // Lookups in the BIST window and refused commands reach no way.
  assign lookup_next = decode_valid & !decode_command & !decode_squash;
  assign bist_next = decode_valid & decode_command & decode_accepted & (decode_opcode == OP_BIST);

  for (genvar w = 0; w < WAYS; w++) begin : target
    assign update_next[w] = decode_valid & decode_way_command & decode_accepted & (decode_tag[11:9] == 3'(w));
    assign wake_next[w] = lookup_next | update_next[w] | bist_next;
  end

  // Opcodes 1 to 4 map onto the way's command codes 0 to 3.
  assign op_next = 2'(decode_opcode - OP_INSERT);

  // STAGE 2 REGISTERS
  logic stage_payload_low;     // bucket from key_data[7:0]
  logic stage_payload_meta;    // bucket from key_data[71:64]
  logic stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage_valid <= 1'b0;
      send_lookup <= 1'b0;
      send_update <= '0;
      send_bist <= 1'b0;
    end else begin
      stage_valid <= decode_valid;
      send_lookup <= lookup_next;
      send_update <= update_next;
      send_bist <= bist_next;
    end
  end

  keymatch_clock_gate u_stage_gate (
    .clk_in      (clk),
    .enable      (decode_valid),
    .test_enable (test_mode),
    .clk_out     (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_command <= decode_command;
    stage_squash <= decode_squash;
    stage_status <= decode_status;
    stage_key <= decode_key;
    stage_len <= decode_len;
    stage_tag <= decode_tag;
    stage_op <= op_next;
    stage_payload_low <= decode_command & ((decode_opcode == OP_DELETE) | (decode_opcode == OP_READ_ENTRY));
    stage_payload_meta <= decode_command & (decode_opcode == OP_META_WRITE);
  end

  // BUCKET SELECT
  always_comb begin
    if (stage_payload_meta) begin
      stage_bucket = stage_key[71:64];
    end else if (stage_payload_low) begin
      stage_bucket = stage_key[7:0];
    end else begin
      stage_bucket = hash_bucket;
    end
  end

endmodule
