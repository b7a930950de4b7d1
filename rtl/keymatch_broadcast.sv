// Broadcast banks at the spine midpoint that drive every way's beat ports.
module keymatch_broadcast #(
  parameter int WAYS = 8
) (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            test_mode,

  input  logic [WAYS-1:0] wake_next,
  input  logic            send_lookup,
  input  logic [WAYS-1:0] send_update,
  input  logic            send_bist,
  input  logic [511:0]    stage_key,
  input  logic [6:0]      stage_len,
  input  logic [7:0]      stage_bucket,
  input  logic [15:0]     stage_fingerprint,
  input  logic [1:0]      stage_op,
  input  logic            stage_slot,

  output logic [WAYS-1:0] lk_wake,
  output logic            lk_valid,
  output logic [511:0]    lk_key,
  output logic [6:0]      lk_len,
  output logic [7:0]      lk_bucket,
  output logic [15:0]     lk_fp,
  output logic [WAYS-1:0] up_valid,
  output logic [1:0]      up_op,
  output logic            up_slot,
  output logic            bist_start
);

  logic         bank_clk;
  logic         key_clk;
  logic [511:0] bank_key;

  // VALID BITS
  // lk_wake loads one edge ahead of the bank, from the same decode.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lk_wake <= '0;
      lk_valid <= 1'b0;
      up_valid <= '0;
      bist_start <= 1'b0;
    end else begin
      lk_wake <= wake_next;
      lk_valid <= send_lookup;
      up_valid <= send_update;
      bist_start <= send_bist;
    end
  end

  // CONTROL BANK
  // A high lk_wake announces exactly the beats that the next edge sends.
  keymatch_clock_gate u_bank_gate (
    .clk_in      (clk),
    .enable      (|lk_wake),
    .test_enable (test_mode),
    .clk_out     (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_key <= stage_key;
    lk_len <= stage_len;
    lk_bucket <= stage_bucket;
    lk_fp <= stage_fingerprint;
    up_op <= stage_op;
    up_slot <= stage_slot;
  end

  // KEY BANK
  // The ways load the key one edge after their control, so lk_key leaves one
  // edge after the control bank. A BIST start carries no key.
  keymatch_clock_gate u_key_gate (
    .clk_in      (clk),
    .enable      (lk_valid | (|up_valid)),
    .test_enable (test_mode),
    .clk_out     (key_clk)
  );

  always_ff @(posedge key_clk) begin
    lk_key <= bank_key;
  end

endmodule
