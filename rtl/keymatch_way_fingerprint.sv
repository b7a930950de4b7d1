// Fingerprint bank of a way with its two pending entries, bypass and write-back.
module keymatch_way_fingerprint
  import keymatch_pkg::*;
(
  input  logic         core_clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // BEAT FROM THE INPUT REGISTERS
  input  logic         beat_lookup,
  input  logic         beat_command,
  input  logic [1:0]   beat_op,
  input  logic         beat_slot,
  input  logic [6:0]   beat_length,
  input  logic [7:0]   beat_bucket,
  input  logic [15:0]  beat_fp,
  input  logic [63:0]  lk_word,        // lk_key[63:0], in step with the beat registers
  input  logic [63:0]  meta_word,      // lk_word two edges later

  // BIST ENGINE
  input  logic         blocked,
  input  logic         flush_entries,
  input  logic         bist_owns,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_even,
  input  logic         bist_odd,
  input  logic         check,
  input  logic         expect_even,
  input  logic         expect_odd,
  output logic         bist_mismatch,

  // TO SEGMENT STAGE 0
  output logic [1:0]   match,
  output logic         keyed,
  output logic         insert,
  output logic         slot,
  output logic [6:0]   length,
  output logic [7:0]   bucket,

  // ANSWERS
  output logic         busy_now,
  output logic         read_valid,
  output logic [31:0]  read_data,

  // PIPELINE STATUS
  output logic         key_load,
  output logic         pipe_busy,
  output logic         active
);

  // BEAT KIND
  logic        beat_any;
  logic        is_lookup;
  logic        is_command;
  logic        is_change;
  logic        is_insert;
  logic        is_meta;
  logic        is_read;
  logic        fits;

  // PENDING ENTRIES
  logic [1:0]  held;                   // entry holds a bucket
  logic [1:0]  leaving;                // written back on the last edge
  logic [1:0]  recent;                 // updated on the last edge
  logic [1:0]  ready;                  // merged word has landed
  logic        older;                  // entry with the earlier update
  logic [7:0]  entry_bucket [2];
  logic [63:0] entry_word [2];
  logic [1:0]  word_clk;

  // SLOT DECISION
  logic [1:0]  live;
  logic [1:0]  same;
  logic [1:0]  open;
  logic [1:0]  fresh;
  logic [1:0]  take;
  logic [1:0]  landing;
  logic        change_ok;
  logic        refused;
  logic        meta_direct;
  logic        read_slot;
  logic        free_slot;
  logic        target;
  logic        write_back;
  logic        use_merged;
  logic [63:0] stored_data;
  (* keep *) logic [63:0] early_data;
  logic [63:0] keep_write;
  logic [63:0] fill_write;

  // BANK
  logic        bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_data;
  logic [63:0] bank_read;

  // STAGE 5
  logic        s5_lookup;
  logic        s5_insert;
  logic        s5_delete;
  logic        s5_meta;
  logic        s5_read;
  logic        s5_any;
  logic        s5_slot;
  logic        s5_entry;
  logic [6:0]  s5_length;
  logic [15:0] s5_fp;
  logic        clk_5;

  // STAGE 6
  logic        s6_lookup;
  logic        s6_insert;
  logic        s6_delete;
  logic        s6_meta;
  logic        s6_read;
  logic        s6_any;
  logic        s6_update;
  logic        s6_slot;
  logic        s6_entry;
  logic [6:0]  s6_length;
  logic [15:0] s6_fp;
  logic [7:0]  s6_bucket;
  logic        clk_6;

  // BYPASS AND MERGE
  logic [1:0]  bypass;
  logic        from_bank;
  logic [63:0] pending;
  logic [63:0] current;
  logic [1:0]  bank_fits;
  logic [1:0]  entry_fits [2];
  logic [63:0] merged_early;
  logic [63:0] keep_bank;
  logic [63:0] fill_bank;
  logic [63:0] bank_version;
  logic [63:0] merged;

  // A slot's metadata passes the prefilter.
  function automatic logic fits_beat(logic [31:0] half, logic [6:0] key_length, logic [15:0] key_fp);
    return half[META_VALID]
         & (half[META_LENGTH_MSB:META_LENGTH_LSB] == key_length)
         & (half[META_FP_MSB:META_FP_LSB] == key_fp);
  endfunction

  // BEAT DECODE
  assign beat_any = beat_lookup | beat_command;
  assign is_lookup = beat_lookup & !blocked;
  assign is_command = beat_command & !blocked;
  assign is_insert = is_command & (beat_op == UP_INSERT);
  assign is_change = is_insert | (is_command & (beat_op == UP_DELETE));
  assign is_meta = is_command & (beat_op == UP_META_WRITE);
  assign is_read = is_command & (beat_op == UP_READ_ENTRY);
  assign fits = (beat_length <= 7'd64);

  // ENTRY MATCH
  // An entry written back on the last edge counts as empty, as the pending
  // rule has already emptied it, but lookups still bypass it for one cycle.
  assign live = held & ~leaving;
  assign same[0] = live[0] & (entry_bucket[0] == beat_bucket);
  assign same[1] = live[1] & (entry_bucket[1] == beat_bucket);
  assign open = ~live;

  assign change_ok = is_change & (|same | |open);
  assign refused = is_change & !change_ok;
  assign meta_direct = is_meta & !(|same);
  assign fresh[0] = is_change & !(|same) & open[0];
  assign fresh[1] = is_change & !(|same) & open[1] & !open[0];
  assign take = fresh | (same & {2{is_change | is_meta}});

  // SLOT KIND
  assign read_slot = is_lookup | change_ok | is_read;
  assign free_slot = !(read_slot | is_meta);

  // WRITE-BACK CHOICE
  assign target = (live[0] & live[1]) ? older : live[1];
  assign write_back = free_slot & (|live) & !recent[target];
  assign landing[0] = s6_update & !s6_entry;
  assign landing[1] = s6_update & s6_entry;

  // BANK INPUT REGISTERS
  // Write data is chosen without the bucket compare, since it does not matter
  // on a read. An entry whose last update is two slots old is written back on
  // the edge its merged word lands, so that word comes straight from the
  // merge. The read word and lk_word join the register part, which is kept as
  // a net of its own, at the last OR. No merge lands while the engine owns
  // the bank.
  assign use_merged = landing[target] & !is_meta;
  assign stored_data = bist_owns ? {32{bist_odd, bist_even}} : entry_word[target];
  assign early_data = use_merged ? merged_early : (is_meta ? '0 : stored_data);
  assign keep_write = keep_bank & {64{use_merged}};
  assign fill_write = fill_bank & {64{use_merged}};

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= bist_enable | read_slot | meta_direct | write_back;
      bank_write <= bist_write | meta_direct | write_back;
    end
  end

  // The address register doubles as the stage 5 bucket.
  always_ff @(posedge core_clk) begin
    bank_address <= bist_owns ? bist_address : (write_back ? entry_bucket[target] : beat_bucket);
    bank_data <= early_data
               | (lk_word & {64{is_meta}})
               | (bank_read & keep_write)
               | (bank_version & fill_write);
  end

  keymatch_sram_256x64 u_bank (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_data),
    .read_data  (bank_read)
  );

  // ENTRY STATE
  always_ff @(posedge core_clk) begin
    if (!reset_n || flush_entries) begin
      held <= '0;
      leaving <= '0;
      recent <= '0;
      ready <= '0;
      older <= 1'b0;
    end else begin
      held <= live | take;
      leaving[0] <= write_back & !target;
      leaving[1] <= write_back & target;
      recent <= take;
      ready <= (ready | landing) & ~fresh;
      if (|take) begin
        older <= take[0];
      end
    end
  end

  // ENTRY DATA
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [7:0]  bucket_q;
    logic [63:0] word_q;

    always_ff @(posedge core_clk) begin
      if (fresh[i]) begin
        bucket_q <= beat_bucket;
      end
    end

    keymatch_clock_gate u_word_gate (
      .clk_in      (core_clk),
      .enable      (landing[i]),
      .test_enable (test_mode),
      .clk_out     (word_clk[i])
    );

    always_ff @(posedge word_clk[i]) begin
      word_q <= merged;
    end

    assign entry_bucket[i] = bucket_q;
    assign entry_word[i] = word_q;
  end

  // STAGE 5 REGISTERS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s5_lookup <= 1'b0;
      s5_insert <= 1'b0;
      s5_delete <= 1'b0;
      s5_meta <= 1'b0;
      s5_read <= 1'b0;
    end else begin
      s5_lookup <= is_lookup & fits;
      s5_insert <= change_ok & is_insert;
      s5_delete <= change_ok & !is_insert;
      s5_meta <= is_meta & |same;
      s5_read <= is_read;
    end
  end

  keymatch_clock_gate u_gate_5 (
    .clk_in      (core_clk),
    .enable      (beat_any),
    .test_enable (test_mode),
    .clk_out     (clk_5)
  );

  always_ff @(posedge clk_5) begin
    s5_slot <= beat_slot;
    s5_entry <= take[1];
    s5_length <= beat_length;
    s5_fp <= beat_fp;
  end

  assign s5_any = s5_lookup | s5_insert | s5_delete | s5_meta | s5_read;

  // STAGE 6 REGISTERS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s6_lookup <= 1'b0;
      s6_insert <= 1'b0;
      s6_delete <= 1'b0;
      s6_meta <= 1'b0;
      s6_read <= 1'b0;
    end else begin
      s6_lookup <= s5_lookup;
      s6_insert <= s5_insert;
      s6_delete <= s5_delete;
      s6_meta <= s5_meta;
      s6_read <= s5_read;
    end
  end

  keymatch_clock_gate u_gate_6 (
    .clk_in      (core_clk),
    .enable      (s5_any),
    .test_enable (test_mode),
    .clk_out     (clk_6)
  );

  always_ff @(posedge clk_6) begin
    s6_slot <= s5_slot;
    s6_entry <= s5_entry;
    s6_length <= s5_length;
    s6_fp <= s5_fp;
    s6_bucket <= bank_address;
  end

  assign s6_any = s6_lookup | s6_insert | s6_delete | s6_meta | s6_read;
  assign s6_update = s6_insert | s6_delete | s6_meta;

  // BYPASS
  // A pending entry for this bucket is newer than the bank. A freshly taken
  // entry is skipped until its word lands, and the bank is current then.
  assign bypass[0] = held[0] & ready[0] & (entry_bucket[0] == s6_bucket);
  assign bypass[1] = held[1] & ready[1] & (entry_bucket[1] == s6_bucket);
  assign from_bank = !(|bypass);
  assign pending = bypass[0] ? entry_word[0] : entry_word[1];
  assign current = from_bank ? bank_read : pending;

  // PREFILTER AND MERGE
  // The bank word and both entry words are checked and incremented side by
  // side, and the bypass picks one afterwards, so the bank output meets only
  // the compare or the increment ahead of the last AND-OR. Every other field
  // of the merged word is formed from registers.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [31:0] bank_half;
    logic [31:0] pending_half;
    logic        addressed;               // the update goes to this slot
    logic        fill;                    // insert into this slot
    logic [31:0] keep;                    // bits kept from the old word
    logic [31:0] fixed;
    logic [7:0]  entry_version [2];
    logic [7:0]  pending_version;

    assign bank_half = bank_read[32 * h +: 32];
    assign pending_half = pending[32 * h +: 32];

    assign bank_fits[h] = fits_beat(bank_half, s6_length, s6_fp);
    assign entry_fits[0][h] = fits_beat(entry_word[0][32 * h +: 32], s6_length, s6_fp);
    assign entry_fits[1][h] = fits_beat(entry_word[1][32 * h +: 32], s6_length, s6_fp);
    assign match[h] = (s6_lookup & from_bank & bank_fits[h])
                    | (s6_lookup & bypass[0] & entry_fits[0][h])
                    | (s6_lookup & bypass[1] & !bypass[0] & entry_fits[1][h]);

    assign addressed = (s6_slot == 1'(h));
    assign fill = addressed & s6_insert;
    assign keep = (s6_meta | fill) ? '0 : {!(addressed & s6_delete), 31'h7fff_ffff};
    assign fixed = s6_meta ? meta_word[32 * h +: 32] : {fill, 8'd0, {23{fill}} & {s6_length, s6_fp}};
    assign entry_version[0] = entry_word[0][32 * h + META_VERSION_LSB +: 8] + 8'd1;
    assign entry_version[1] = entry_word[1][32 * h + META_VERSION_LSB +: 8] + 8'd1;
    assign pending_version = bypass[0] ? entry_version[0] : entry_version[1];

    assign merged_early[32 * h +: 32] = fixed
                                      | (pending_half & keep & {32{!from_bank}})
                                      | {1'b0, pending_version & {8{fill & !from_bank}}, 23'd0};
    assign keep_bank[32 * h +: 32] = keep & {32{from_bank}};
    assign fill_bank[32 * h +: 32] = {1'b0, {8{fill & from_bank}}, 23'd0};
    assign bank_version[32 * h +: 32] = {1'b0, bank_half[META_VERSION_MSB:META_VERSION_LSB] + 8'd1, 23'd0};
  end

  assign merged = merged_early | (bank_read & keep_bank) | (bank_version & fill_bank);

  // BIST COMPARE
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= check & (bank_read != {32{expect_odd, expect_even}});
    end
  end

  // OUTPUTS
  assign keyed = s6_lookup | s6_insert;
  assign insert = s6_insert;
  assign slot = s6_slot;
  assign length = s6_length;
  assign bucket = s6_bucket;

  assign busy_now = refused | (beat_command & blocked);
  assign read_valid = s6_read;
  assign read_data = s6_slot ? current[63:32] : current[31:0];

  assign key_load = s5_lookup | s5_insert | s5_meta;
  assign pipe_busy = s5_any | s6_any;
  assign active = pipe_busy | |held;

endmodule
