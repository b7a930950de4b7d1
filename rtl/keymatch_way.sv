// One way of the key-match table, hardened as its own partition.
module keymatch_way
  import keymatch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lk_wake,
  input  logic                  lk_valid,
  input  logic [511:0]          lk_key,
  input  logic [6:0]            lk_len,
  input  logic [7:0]            lk_bucket,
  input  logic [15:0]           lk_fp,
  input  logic                  up_valid,
  input  logic [1:0]            up_op,
  input  logic                  up_slot,
  input  logic                  bist_start,
  output logic [1:0]            mt_hit,
  output logic                  mt_busy,
  output logic [31:0]           mt_data,
  output logic                  mt_ready,
  output logic                  bist_done,
  output logic [WAY_MACROS-1:0] bist_fail,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // The chain inputs stay open until the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WAY_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WAY_CHAINS-1:0] scan_out
);

  // CLOCKS AND RESET
  logic                  core_clk;
  logic                  reset_n;
  logic                  wake;
  logic                  active;

  // INPUT REGISTERS
  logic                  beat_lookup;   // lk_valid
  logic                  beat_command;  // up_valid
  logic                  beat_bist;     // bist_start
  logic [1:0]            beat_op;
  logic                  beat_slot;
  logic [6:0]            beat_length;
  logic [7:0]            beat_bucket;
  logic [15:0]           beat_fp;
  logic                  beat_any;
  logic                  beat_clk;

  // KEY PIPELINE
  logic [127:0]          segment_key [4];

  // FINGERPRINT STAGE
  logic                  busy_now;
  logic                  read_valid;
  logic [31:0]           read_data;
  logic                  key_load;
  logic                  fp_pipe_busy;
  logic                  fp_active;

  // SEGMENT CHAIN
  // Element k of each array enters stage k. Stage 3 hands on only its hit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]            keyed;
  logic [4:0]            insert;
  logic [4:0]            slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]            match [5];
  logic [6:0]            length [5];
  logic [7:0]            bucket [5];
  logic [1:0]            hit [5];
  logic [3:0]            segment_active;

  // BIST
  logic                  blocked;
  logic                  flush_entries;
  logic                  fp_owns;
  logic                  fp_enable;
  logic                  fp_write;
  logic                  segment_owns;
  logic                  segment_enable;
  logic                  segment_write;
  logic [7:0]            bist_address;
  logic                  bist_even;
  logic                  bist_odd;
  logic                  compare_load;
  logic                  check;
  logic                  expect_even;
  logic                  expect_odd;
  logic [WAY_MACROS-1:0] mismatch;

  logic                  reply_active;

  // CLOCK TREE ROOT
  assign active = beat_any | fp_active | |segment_active | reply_active | blocked;

  keymatch_way_clock u_clock (
    .clk        (clk),
    .rst_n      (rst_n),
    .lk_wake    (lk_wake),
    .lk_valid   (lk_valid),
    .up_valid   (up_valid),
    .bist_start (bist_start),
    .active     (active),
    .test_mode  (test_mode),
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .wake       (wake)
  );

  // INPUT REGISTERS
  // The control ports load on the edge that ends their cycle. lk_key follows
  // a cycle later and loads straight into the key pipeline.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_lookup <= 1'b0;
      beat_command <= 1'b0;
      beat_bist <= 1'b0;
    end else begin
      beat_lookup <= lk_valid;
      beat_command <= up_valid;
      beat_bist <= bist_start;
    end
  end

  keymatch_clock_gate u_beat_gate (
    .clk_in      (core_clk),
    .enable      (wake),
    .test_enable (test_mode),
    .clk_out     (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_op <= up_op;
    beat_slot <= up_slot;
    beat_length <= lk_len;
    beat_bucket <= lk_bucket;
    beat_fp <= lk_fp;
  end

  assign beat_any = beat_lookup | beat_command;

  // KEY PIPELINE
  keymatch_way_keypipe u_keypipe (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .load_5    (beat_any),
    .load_6    (key_load),
    .load_7    (keyed[0]),
    .load_8    (keyed[1]),
    .load_9    (keyed[2]),
    .lk_key    (lk_key),
    .segment   (segment_key)
  );

  // FINGERPRINT STAGE
  keymatch_way_fingerprint u_fingerprint (
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .beat_lookup   (beat_lookup),
    .beat_command  (beat_command),
    .beat_op       (beat_op),
    .beat_slot     (beat_slot),
    .beat_length   (beat_length),
    .beat_bucket   (beat_bucket),
    .beat_fp       (beat_fp),
    .lk_word       (lk_key[63:0]),
    .meta_word     (segment_key[0][63:0]),
    .blocked       (blocked),
    .flush_entries (flush_entries),
    .bist_owns     (fp_owns),
    .bist_enable   (fp_enable),
    .bist_write    (fp_write),
    .bist_address  (bist_address),
    .bist_even     (bist_even),
    .bist_odd      (bist_odd),
    .check         (check),
    .expect_even   (expect_even),
    .expect_odd    (expect_odd),
    .bist_mismatch (mismatch[0]),
    .match         (match[0]),
    .keyed         (keyed[0]),
    .insert        (insert[0]),
    .slot          (slot[0]),
    .length        (length[0]),
    .bucket        (bucket[0]),
    .busy_now      (busy_now),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .key_load      (key_load),
    .pipe_busy     (fp_pipe_busy),
    .active        (fp_active)
  );

  // SEGMENT STAGES
  // Stage 0 compares one cycle after its banks are addressed, when the
  // prefilter result has moved on to stage 1, so it takes it from there.
  assign hit[0] = match[2];

  for (genvar k = 0; k < 4; k++) begin : g_stage
    keymatch_way_segment #(
      .STAGE (k)
    ) u_segment (
      .core_clk      (core_clk),
      .reset_n       (reset_n),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .keyed_in      (keyed[k]),
      .match_in      (match[k]),
      .insert_in     (insert[k]),
      .slot_in       (slot[k]),
      .length_in     (length[k]),
      .bucket_in     (bucket[k]),
      .key_in        (segment_key[k]),
      .hit_in        (hit[k]),
      .bist_owns     (segment_owns),
      .bist_enable   (segment_enable),
      .bist_write    (segment_write),
      .bist_address  (bist_address),
      .bist_even     (bist_even),
      .bist_odd      (bist_odd),
      .compare_load  (compare_load),
      .check         (check),
      .bist_mismatch (mismatch[2 * k + 2 -: 2]),
      .keyed_out     (keyed[k + 1]),
      .match_out     (match[k + 1]),
      .insert_out    (insert[k + 1]),
      .slot_out      (slot[k + 1]),
      .length_out    (length[k + 1]),
      .bucket_out    (bucket[k + 1]),
      .hit_out       (hit[k + 1]),
      .active        (segment_active[k])
    );
  end

  assign mt_hit = hit[4];

  // BUSY AND READ ANSWERS
  keymatch_way_reply u_reply (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .busy_now   (busy_now),
    .read_valid (read_valid),
    .read_data  (read_data),
    .mt_busy    (mt_busy),
    .mt_data    (mt_data),
    .active     (reply_active)
  );

  // BIST AND CLEAR
  keymatch_way_bist u_bist (
    .core_clk       (core_clk),
    .reset_n        (reset_n),
    .bist_start     (beat_bist),
    .pipe_busy      (fp_pipe_busy | |segment_active),
    .mismatch       (mismatch),
    .blocked        (blocked),
    .flush_entries  (flush_entries),
    .fp_owns        (fp_owns),
    .fp_enable      (fp_enable),
    .fp_write       (fp_write),
    .segment_owns   (segment_owns),
    .segment_enable (segment_enable),
    .segment_write  (segment_write),
    .address        (bist_address),
    .data_even      (bist_even),
    .data_odd       (bist_odd),
    .compare_load   (compare_load),
    .check          (check),
    .expect_even    (expect_even),
    .expect_odd     (expect_odd),
    .mt_ready       (mt_ready),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // SCAN
  // The chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
