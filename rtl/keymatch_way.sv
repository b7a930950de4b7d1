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
  input  logic [WAY_CHAINS-1:0] scan_in,
  output logic [WAY_CHAINS-1:0] scan_out
);

  // CLOCKS AND RESET
  logic                  core_clk;
  logic                  sram_clk;
  logic                  reset_n;
  logic                  wake;
  logic                  active;

  // KEY PIPELINE
  logic [511:0]          key_5;
  logic [383:0]          key_6;
  logic [255:0]          key_7;
  logic [127:0]          key_8;
  logic [127:0]          segment_key [4];

  // FINGERPRINT STAGE
  logic                  busy_now;
  logic                  read_valid;
  logic [31:0]           read_data;
  logic                  key_load;
  logic                  fp_pipe_busy;
  logic                  fp_active;

  // SEGMENT CHAIN
  // Element k of each array enters stage k.
  logic [4:0]            keyed;
  logic [1:0]            match [5];
  logic [4:0]            insert;
  logic [4:0]            slot;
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
  assign active = fp_active | |segment_active | reply_active | blocked;

  keymatch_way_clock u_clock (
    .clk        (clk),
    .rst_n      (rst_n),
    .lk_wake    (lk_wake),
    .lk_valid   (lk_valid),
    .up_valid   (up_valid),
    .bist_start (bist_start),
    .active     (active),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .core_clk   (core_clk),
    .sram_clk   (sram_clk),
    .reset_n    (reset_n),
    .wake       (wake)
  );

  // KEY PIPELINE
  keymatch_way_keypipe u_keypipe (
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .wake      (wake),
    .load_5    (key_load),
    .load_6    (keyed[0]),
    .load_7    (keyed[1]),
    .load_8    (keyed[2]),
    .lk_key    (lk_key),
    .key_5     (key_5),
    .key_6     (key_6),
    .key_7     (key_7),
    .key_8     (key_8)
  );

  assign segment_key[0] = key_5[127:0];
  assign segment_key[1] = key_6[127:0];
  assign segment_key[2] = key_7[127:0];
  assign segment_key[3] = key_8;

  // FINGERPRINT STAGE
  keymatch_way_fingerprint u_fingerprint (
    .core_clk      (core_clk),
    .sram_clk      (sram_clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .wake          (wake),
    .lk_valid      (lk_valid),
    .lk_word       (lk_key[63:0]),
    .lk_len        (lk_len),
    .lk_bucket     (lk_bucket),
    .lk_fp         (lk_fp),
    .up_valid      (up_valid),
    .up_op         (up_op),
    .up_slot       (up_slot),
    .meta_word     (key_5[63:0]),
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
      .sram_clk      (sram_clk),
      .reset_n       (reset_n),
      .test_mode     (test_mode),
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
    .bist_start     (bist_start),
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
