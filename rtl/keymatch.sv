// Key-match subsystem top: ingress, hash, broadcast, ways and result combiner.
module keymatch
  import keymatch_pkg::*;
#(
  parameter int WAYS = 8,
  localparam int TOP_CHAINS = 6,
  localparam int CHAINS = WAYS * WAY_CHAINS + TOP_CHAINS
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              key_valid,
  input  logic [511:0]      key_data,
  input  logic [6:0]        key_len,
  input  logic [15:0]       key_tag,
  output logic              key_ready,

  output logic              res_valid,
  output logic              res_hit,
  output logic [11:0]       res_index,
  output logic [15:0]       res_tag,
  output logic              res_cfg,
  output logic [31:0]       res_data,

  output logic              bist_done,
  output logic              bist_fail,

  input  logic              scan_en,
  input  logic              test_mode,
  // The top's own chain inputs stay open until the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0] scan_out
);

  // Control leaves the broadcast on edge 3 and the key on edge 4. The ways
  // answer on edge 12, and the match return loads on edge 13.
  localparam int RETURN_STAGES = 11;
  localparam int BEAT_FIELDS = 61;

  // RESET
  // The synchronized reset is the top's synchronous reset and also the
  // asynchronous clear of key_ready and res_valid, which must fall with rst_n.
  /* verilator lint_off SYNCASYNCNET */
  logic            rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [WAYS-1:0] way_rst_n;

  keymatch_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  keymatch_reset_tree #(
    .WAYS (WAYS)
  ) u_reset_tree (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .way_rst_n  (way_rst_n)
  );

  // WAY OUTPUTS
  logic [WAYS-1:0][1:0]         mt_hit;
  logic [WAYS-1:0]              mt_busy;
  logic [WAYS-1:0][31:0]        mt_data;
  logic [WAYS-1:0]              mt_ready;
  logic [WAYS-1:0]              way_bist_done;
  logic [WAYS-1:0][WAY_MACROS-1:0] way_bist_fail;

  // READY RETURN
  // The ways' clear-done levels cross up to 700 um of spine to the ingress, so they take one
  // register on the way. key_ready then rises a cycle later.
  logic [WAYS-1:0] ready_return;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_return <= '0;
    end else begin
      ready_return <= mt_ready;
    end
  end

  // INGRESS
  logic         bist_running;
  logic         bist_request;
  logic         bist_accept;
  logic         in_valid;
  logic         in_command;
  logic         in_squash;
  logic [511:0] in_key;
  logic [6:0]   in_len;
  logic         in_len_high;
  logic [15:0]  in_tag;

  keymatch_ingress #(
    .WAYS (WAYS)
  ) u_ingress (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .test_mode     (test_mode),
    .key_valid     (key_valid),
    .key_data      (key_data),
    .key_len       (key_len),
    .key_tag       (key_tag),
    .key_ready     (key_ready),
    .way_ready     (ready_return),
    .bist_running  (bist_running),
    .bist_request  (bist_request),
    .bist_accept   (bist_accept),
    .beat_valid    (in_valid),
    .beat_command  (in_command),
    .beat_squash   (in_squash),
    .beat_key      (in_key),
    .beat_len      (in_len),
    .beat_len_high (in_len_high),
    .beat_tag      (in_tag)
  );

  // HASH AND COMMAND DECODE
  logic            decode_valid;
  logic [7:0]      hash_bucket;
  logic [15:0]     hash_fingerprint;
  logic            stage_valid;
  logic            stage_command;
  logic            stage_squash;
  logic [2:0]      stage_status;
  logic [511:0]    stage_key;
  logic [6:0]      stage_len;
  logic [15:0]     stage_tag;
  logic [7:0]      stage_bucket;
  logic [1:0]      stage_op;
  logic            send_lookup;
  logic [WAYS-1:0] send_update;
  logic            send_bist;
  logic [WAYS-1:0] wake_next;

  keymatch_hash u_hash (
    .clk         (clk),
    .test_mode   (test_mode),
    .in_valid    (in_valid),
    .in_key      (in_key),
    .in_len      ({in_len_high, in_len}),
    .sum_valid   (decode_valid),
    .bucket      (hash_bucket),
    .fingerprint (hash_fingerprint)
  );

  keymatch_command #(
    .WAYS (WAYS)
  ) u_command (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .test_mode     (test_mode),
    .in_valid      (in_valid),
    .in_command    (in_command),
    .in_squash     (in_squash),
    .in_key        (in_key),
    .in_len        (in_len),
    .in_tag        (in_tag),
    .decode_valid  (decode_valid),
    .hash_bucket   (hash_bucket),
    .stage_valid   (stage_valid),
    .stage_command (stage_command),
    .stage_squash  (stage_squash),
    .stage_status  (stage_status),
    .stage_key     (stage_key),
    .stage_len     (stage_len),
    .stage_tag     (stage_tag),
    .stage_bucket  (stage_bucket),
    .stage_op      (stage_op),
    .send_lookup   (send_lookup),
    .send_update   (send_update),
    .send_bist     (send_bist),
    .wake_next     (wake_next)
  );

  // BROADCAST
  logic [WAYS-1:0] lk_wake;
  logic            lk_valid;
  logic [511:0]    lk_key;
  logic [6:0]      lk_len;
  logic [7:0]      lk_bucket;
  logic [15:0]     lk_fp;
  logic [WAYS-1:0] up_valid;
  logic [1:0]      up_op;
  logic            up_slot;
  logic            bist_start;

  keymatch_broadcast #(
    .WAYS (WAYS)
  ) u_broadcast (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .test_mode         (test_mode),
    .wake_next         (wake_next),
    .send_lookup       (send_lookup),
    .send_update       (send_update),
    .send_bist         (send_bist),
    .stage_key         (stage_key),
    .stage_len         (stage_len),
    .stage_bucket      (stage_bucket),
    .stage_fingerprint (hash_fingerprint),
    .stage_op          (stage_op),
    .stage_slot        (stage_tag[8]),
    .lk_wake           (lk_wake),
    .lk_valid          (lk_valid),
    .lk_key            (lk_key),
    .lk_len            (lk_len),
    .lk_bucket         (lk_bucket),
    .lk_fp             (lk_fp),
    .up_valid          (up_valid),
    .up_op             (up_op),
    .up_slot           (up_slot),
    .bist_start        (bist_start)
  );

  // WAYS
  for (genvar w = 0; w < WAYS; w++) begin : way
    keymatch_way u_part (
      .clk        (clk),
      .rst_n      (way_rst_n[w]),
      .lk_wake    (lk_wake[w]),
      .lk_valid   (lk_valid),
      .lk_key     (lk_key),
      .lk_len     (lk_len),
      .lk_bucket  (lk_bucket),
      .lk_fp      (lk_fp),
      .up_valid   (up_valid[w]),
      .up_op      (up_op),
      .up_slot    (up_slot),
      .bist_start (bist_start),
      .mt_hit     (mt_hit[w]),
      .mt_busy    (mt_busy[w]),
      .mt_data    (mt_data[w]),
      .mt_ready   (mt_ready[w]),
      .bist_done  (way_bist_done[w]),
      .bist_fail  (way_bist_fail[w]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in[w*WAY_CHAINS +: WAY_CHAINS]),
      .scan_out   (scan_out[w*WAY_CHAINS +: WAY_CHAINS])
    );
  end

  // The top's own chains are stitched after synthesis.
  assign scan_out[WAYS*WAY_CHAINS +: TOP_CHAINS] = '0;

  // BEAT DELAY LINE
  logic [RETURN_STAGES:1] return_valid;
  logic [BEAT_FIELDS-1:0] return_fields;
  logic                   beat_command;
  logic                   beat_squash;
  logic [2:0]             beat_status;
  logic [7:0]             beat_bucket;
  logic [15:0]            beat_tag;
  logic [31:0]            beat_write_data;

  keymatch_delay_line #(
    .WIDTH  (BEAT_FIELDS),
    .STAGES (RETURN_STAGES)
  ) u_delay_line (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .test_mode   (test_mode),
    .in_valid    (stage_valid),
    .in_data     ({stage_command, stage_squash, stage_status, stage_bucket, stage_tag, stage_key[31:0]}),
    .stage_valid (return_valid),
    .out_data    (return_fields)
  );

  assign {beat_command, beat_squash, beat_status, beat_bucket, beat_tag, beat_write_data} = return_fields;

  // COMBINER
  logic        count_lookup;
  logic        count_hit;
  logic        count_update;
  logic        count_refused;
  logic        register_write;
  logic        bist_result;
  logic [31:0] register_data;

  keymatch_combine #(
    .WAYS (WAYS)
  ) u_combine (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .test_mode      (test_mode),
    .return_enable  (return_valid[RETURN_STAGES-1]),
    .mt_hit         (mt_hit),
    .mt_busy        (mt_busy),
    .mt_data        (mt_data),
    .beat_valid     (return_valid[RETURN_STAGES]),
    .beat_command   (beat_command),
    .beat_squash    (beat_squash),
    .beat_status    (beat_status),
    .beat_bucket    (beat_bucket),
    .beat_tag       (beat_tag),
    .count_lookup   (count_lookup),
    .count_hit      (count_hit),
    .count_update   (count_update),
    .count_refused  (count_refused),
    .register_write (register_write),
    .bist_result    (bist_result),
    .register_data  (register_data),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_index      (res_index),
    .res_tag        (res_tag),
    .res_cfg        (res_cfg),
    .res_data       (res_data)
  );

  // BIST STATUS
  logic                       status_done;
  logic [WAYS*WAY_MACROS-1:0] fail_bits;

  keymatch_bist_collect #(
    .WAYS   (WAYS),
    .MACROS (WAY_MACROS)
  ) u_bist_collect (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .test_mode      (test_mode),
    .request        (bist_request),
    .start          (bist_accept),
    .start_result   (bist_result),
    .way_done       (way_bist_done),
    .way_fail       (way_bist_fail),
    .running        (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .status_done    (status_done),
    .fail_bits      (fail_bits)
  );

  // REGISTERS
  keymatch_registers #(
    .WAYS      (WAYS),
    .FAIL_BITS (WAYS * WAY_MACROS)
  ) u_registers (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .count_lookup  (count_lookup),
    .count_hit     (count_hit),
    .count_update  (count_update),
    .count_refused (count_refused),
    .write_enable  (register_write),
    .address       (beat_tag[7:0]),
    .write_data    (beat_write_data),
    .read_data     (register_data),
    .key_ready     (key_ready),
    .bist_window   (beat_squash),
    .bist_done     (status_done),
    .bist_fail     (bist_fail),
    .fail_bits     (fail_bits)
  );

endmodule
