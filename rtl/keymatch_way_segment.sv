// One segment stage of a way: two key banks, their input registers and the compare.
module keymatch_way_segment #(
  parameter int STAGE = 0
) (
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // BEAT ENTERING
  input  logic         keyed_in,
  input  logic [1:0]   match_in,
  input  logic         insert_in,
  input  logic         slot_in,
  input  logic [6:0]   length_in,
  input  logic [7:0]   bucket_in,
  input  logic [127:0] key_in,
  input  logic [1:0]   hit_in,

  // BIST ENGINE
  input  logic         bist_owns,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_even,
  input  logic         bist_odd,
  input  logic         compare_load,
  input  logic         check,
  output logic [1:0]   bist_mismatch,

  // BEAT LEAVING
  output logic         keyed_out,
  output logic [1:0]   match_out,
  output logic         insert_out,
  output logic         slot_out,
  output logic [6:0]   length_out,
  output logic [7:0]   bucket_out,
  output logic [1:0]   hit_out,
  output logic         active
);

  localparam logic [6:0] FIRST_BYTE = 7'(16 * STAGE);

  logic         reaches;
  logic         compare_reaches;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address;
  logic [127:0] bank_data;
  logic [127:0] bank_read [2];
  logic [127:0] compare_key;
  logic [1:0]   equal;
  logic         load_clk;
  logic         compare_clk;

  // The key reaches this segment.
  assign reaches = (STAGE == 0) || (length_in > FIRST_BYTE);

  // BANK INPUT REGISTERS
  // A lookup reads the slots that passed the prefilter, an accepted insert
  // writes its own slot, and the engine drives both banks alike.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      match_out <= '0;
      insert_out <= 1'b0;
    end else begin
      bank_enable[0] <= bist_enable | (reaches & (match_in[0] | (insert_in & !slot_in)));
      bank_enable[1] <= bist_enable | (reaches & (match_in[1] | (insert_in & slot_in)));
      bank_write[0] <= bist_write | (reaches & insert_in & !slot_in);
      bank_write[1] <= bist_write | (reaches & insert_in & slot_in);
      match_out <= match_in;
      insert_out <= insert_in;
    end
  end

  keymatch_clock_gate #(
    .DRIVE (4)
  ) u_load_gate (
    .clk_in      (core_clk),
    .enable      (keyed_in | bist_owns),
    .test_enable (test_mode),
    .clk_out     (load_clk)
  );

  // The write-data register is also the key pipeline register of this segment.
  always_ff @(posedge load_clk) begin
    bank_address <= bist_owns ? bist_address : bucket_in;
    bank_data <= bist_owns ? {64{bist_odd, bist_even}} : key_in;
    length_out <= length_in;
    slot_out <= slot_in;
  end

  // BANKS
  for (genvar s = 0; s < 2; s++) begin : g_bank
    keymatch_sram_256x128 u_bank (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[s]),
      .write      (bank_write[s]),
      .address    (bank_address),
      .write_data (bank_data),
      .read_data  (bank_read[s])
    );
  end

  // COMPARE REGISTERS
  // The engine writes the expected word into the write-data register on a
  // read too, so this register holds it when the read data arrives and the
  // functional compare serves the BIST. It loads on compare_load rather than
  // on bist_owns, because the last reads of a run are compared after the
  // engine has let go of the banks.
  keymatch_clock_gate #(
    .DRIVE (4)
  ) u_compare_gate (
    .clk_in      (core_clk),
    .enable      (|match_out | compare_load),
    .test_enable (test_mode),
    .clk_out     (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_key <= bank_data;
    compare_reaches <= (STAGE == 0) || (length_out > FIRST_BYTE);
  end

  // COMPARE
  assign equal[0] = (bank_read[0] == compare_key);
  assign equal[1] = (bank_read[1] == compare_key);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      hit_out <= '0;
      bist_mismatch <= '0;
    end else begin
      hit_out <= hit_in & ({2{!compare_reaches}} | equal);
      bist_mismatch <= {2{check}} & ~equal;
    end
  end

  assign bucket_out = bank_address;
  assign keyed_out = |match_out | insert_out;
  assign active = |match_out | insert_out | |hit_out;

endmodule
