// Match return, result combiner and result-out registers.
module keymatch_combine #(
  parameter int WAYS = 8
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  test_mode,

  input  logic                  return_enable,   // a beat leaves the ways now
  input  logic [WAYS-1:0][1:0]  mt_hit,
  input  logic [WAYS-1:0]       mt_busy,
  input  logic [WAYS-1:0][31:0] mt_data,

  input  logic                  beat_valid,
  input  logic                  beat_command,
  input  logic                  beat_squash,
  input  logic [2:0]            beat_status,
  input  logic [7:0]            beat_bucket,
  input  logic [15:0]           beat_tag,

  output logic                  count_lookup,
  output logic                  count_hit,
  output logic                  count_update,
  output logic                  count_refused,
  output logic                  register_write,
  output logic                  bist_result,
  input  logic [31:0]           register_data,

  output logic                  res_valid,
  output logic                  res_hit,
  output logic [11:0]           res_index,
  output logic [15:0]           res_tag,
  output logic                  res_cfg,
  output logic [31:0]           res_data
);

  localparam logic [3:0] OP_INSERT = 4'd1;
  localparam logic [3:0] OP_META_WRITE = 4'd3;
  localparam logic [3:0] OP_READ_ENTRY = 4'd4;
  localparam logic [3:0] OP_REG_WRITE = 4'd5;
  localparam logic [3:0] OP_REG_READ = 4'd6;
  localparam logic [3:0] OP_BIST = 4'd7;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd1;

  // MATCH RETURN
  logic [WAYS-1:0][1:0]  return_hit;
  logic [WAYS-1:0]       return_busy;
  logic [WAYS-1:0][31:0] return_data;
  logic                  return_clk;

  keymatch_clock_gate u_return_gate (
    .clk_in      (clk),
    .enable      (return_enable),
    .test_enable (test_mode),
    .clk_out     (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_hit <= mt_hit;
    return_busy <= mt_busy;
    return_data <= mt_data;
  end

  // WINNING ENTRY
  logic       any_hit;
  logic [2:0] win_way;
  logic       win_slot;

  always_comb begin
    any_hit = 1'b0;
    win_way = '0;
    win_slot = 1'b0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (|return_hit[w]) begin
        any_hit = 1'b1;
        win_way = 3'(w);
        win_slot = !return_hit[w][0];
      end
    end
  end

  // TARGET WAY ANSWER
  logic [3:0]  opcode;
  logic [2:0]  way_field;
  logic        slot_field;
  logic        target_busy;
  logic [31:0] target_data;

  assign opcode = beat_tag[15:12];
  assign way_field = beat_tag[11:9];
  assign slot_field = beat_tag[8];

  always_comb begin
    target_busy = 1'b0;
    target_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_field == 3'(w)) begin
        target_busy = return_busy[w];
        target_data = return_data[w];
      end
    end
  end

  // RESULT FIELDS
  logic        way_command;
  logic        update;
  logic [2:0]  status;
  logic        accepted;
  logic        lookup_hit;
  logic        result_hit;
  logic [11:0] result_index;
  logic [31:0] result_data;

  assign way_command = (opcode >= OP_INSERT) & (opcode <= OP_READ_ENTRY);
  assign update = (opcode >= OP_INSERT) & (opcode <= OP_META_WRITE);
  assign status = ((beat_status == STATUS_OK) & way_command & target_busy) ? STATUS_BUSY : beat_status;
  assign accepted = status == STATUS_OK;
  assign lookup_hit = any_hit & !beat_squash;

  always_comb begin
    if (!beat_command) begin
      result_hit = lookup_hit;
      result_index = lookup_hit ? {win_way, beat_bucket, win_slot} : {3'd0, beat_bucket, 1'b0};
      result_data = '0;
    end else begin
      result_hit = accepted;
      result_index = '0;
      result_data = '0;
      if (way_command) begin
        result_index = {way_field, beat_bucket, slot_field & (opcode != OP_META_WRITE)};
      end
      if (!accepted) begin
        result_data = 32'(status);
      end else if (opcode == OP_READ_ENTRY) begin
        result_data = target_data;
      end else if (opcode == OP_REG_READ) begin
        result_data = register_data;
      end
    end
  end

  // COUNT EVENTS
  assign count_lookup = beat_valid & !beat_command;
  assign count_hit = count_lookup & lookup_hit;
  assign count_update = beat_valid & beat_command & update & accepted;
  assign count_refused = beat_valid & beat_command & update & (status == STATUS_BUSY);
  assign register_write = beat_valid & beat_command & (opcode == OP_REG_WRITE) & accepted;
  assign bist_result = beat_valid & beat_command & (opcode == OP_BIST) & accepted;

  // COMBINER REGISTER
  logic        combined_valid;
  logic        combined_hit;
  logic [11:0] combined_index;
  logic [15:0] combined_tag;
  logic        combined_cfg;
  logic [31:0] combined_data;
  logic        combined_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      combined_valid <= 1'b0;
    end else begin
      combined_valid <= beat_valid;
    end
  end

  keymatch_clock_gate u_combined_gate (
    .clk_in      (clk),
    .enable      (beat_valid),
    .test_enable (test_mode),
    .clk_out     (combined_clk)
  );

  always_ff @(posedge combined_clk) begin
    combined_hit <= result_hit;
    combined_index <= result_index;
    combined_tag <= beat_tag;
    combined_cfg <= beat_command;
    combined_data <= result_data;
  end

  // RESULT-OUT REGISTER
  // The fields load zero while no result is present, so the port never shows
  // stale data beside a low res_valid. The reset clears them too, because a
  // result in flight would otherwise load its fields on the first edge of the
  // reset.
  logic result_present;

  assign result_present = rst_sync_n & combined_valid;

  // res_valid is cleared asynchronously, so it falls with rst_n, while the
  // fields follow on the next edge. The flop has no scan twin and stays off
  // the chains.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= combined_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_hit <= result_present & combined_hit;
    res_index <= result_present ? combined_index : '0;
    res_tag <= result_present ? combined_tag : '0;
    res_cfg <= result_present & combined_cfg;
    res_data <= result_present ? combined_data : '0;
  end

endmodule
