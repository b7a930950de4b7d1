// Fingerprint bank of a way with its two pending entries, bypass and write-back.
module keymatch_way_fingerprint
  import keymatch_pkg::*;
(
  input  logic         core_clk,
  input  logic         sram_clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         wake,

  // BEAT AT THE PORTS
  input  logic         lk_valid,
  input  logic [63:0]  lk_word,        // lk_key[63:0]
  input  logic [6:0]   lk_len,
  input  logic [7:0]   lk_bucket,
  input  logic [15:0]  lk_fp,
  input  logic         up_valid,
  input  logic [1:0]   up_op,
  input  logic         up_slot,
  input  logic [63:0]  meta_word,      // lk_word one stage later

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
  logic [63:0] early_data;

  // BANK
  logic        bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_data;
  logic [63:0] bank_read;

  // STAGE 4
  logic        s4_lookup;
  logic        s4_insert;
  logic        s4_delete;
  logic        s4_meta;
  logic        s4_read;
  logic        s4_any;
  logic        s4_slot;
  logic        s4_entry;
  logic [6:0]  s4_length;
  logic [15:0] s4_fp;
  logic        clk_4;

  // STAGE 5
  logic        s5_lookup;
  logic        s5_insert;
  logic        s5_delete;
  logic        s5_meta;
  logic        s5_read;
  logic        s5_any;
  logic        s5_update;
  logic        s5_slot;
  logic        s5_entry;
  logic [6:0]  s5_length;
  logic [15:0] s5_fp;
  logic [7:0]  s5_bucket;
  logic        clk_5;

  // MERGE
  logic [1:0]  bypass;
  logic [63:0] current;
  logic [31:0] old_half;
  logic [7:0]  new_version;
  logic [31:0] new_half;
  logic [63:0] merged;

  // PORT DECODE
  assign is_lookup = lk_valid & !blocked;
  assign is_command = up_valid & !blocked;
  assign is_insert = is_command & (up_op == UP_INSERT);
  assign is_change = is_insert | (is_command & (up_op == UP_DELETE));
  assign is_meta = is_command & (up_op == UP_META_WRITE);
  assign is_read = is_command & (up_op == UP_READ_ENTRY);
  assign fits = (lk_len <= 7'd64);

  // ENTRY MATCH
  // An entry written back on the last edge counts as empty, as the pending
  // rule has already emptied it, but lookups still bypass it for one cycle.
  assign live = held & ~leaving;
  assign same[0] = live[0] & (entry_bucket[0] == lk_bucket);
  assign same[1] = live[1] & (entry_bucket[1] == lk_bucket);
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
  assign landing[0] = s5_update & !s5_entry;
  assign landing[1] = s5_update & s5_entry;

  // BANK INPUT REGISTERS
  // Write data is chosen without the bucket compare, since it does not matter
  // on a read. An entry whose last update is two slots old is written back on
  // the edge its merged word lands, so that word comes straight from the
  // merge. The merge is the last mux because it starts at the bank output,
  // and no merge lands while the engine owns the bank.
  assign use_merged = landing[target] & !is_meta;
  assign early_data = bist_owns ? {32{bist_odd, bist_even}} : (is_meta ? lk_word : entry_word[target]);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= bist_enable | read_slot | meta_direct | write_back;
      bank_write <= bist_write | meta_direct | write_back;
    end
  end

  // The address register doubles as the stage 4 bucket.
  always_ff @(posedge core_clk) begin
    bank_address <= bist_owns ? bist_address : (write_back ? entry_bucket[target] : lk_bucket);
    bank_data <= use_merged ? merged : early_data;
  end

  keymatch_sram_256x64 u_bank (
    .clk        (sram_clk),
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
        bucket_q <= lk_bucket;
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

  // STAGE 4 REGISTERS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s4_lookup <= 1'b0;
      s4_insert <= 1'b0;
      s4_delete <= 1'b0;
      s4_meta <= 1'b0;
      s4_read <= 1'b0;
    end else begin
      s4_lookup <= is_lookup & fits;
      s4_insert <= change_ok & is_insert;
      s4_delete <= change_ok & !is_insert;
      s4_meta <= is_meta & |same;
      s4_read <= is_read;
    end
  end

  keymatch_clock_gate u_gate_4 (
    .clk_in      (core_clk),
    .enable      (wake),
    .test_enable (test_mode),
    .clk_out     (clk_4)
  );

  always_ff @(posedge clk_4) begin
    s4_slot <= up_slot;
    s4_entry <= take[1];
    s4_length <= lk_len;
    s4_fp <= lk_fp;
  end

  assign s4_any = s4_lookup | s4_insert | s4_delete | s4_meta | s4_read;

  // STAGE 5 REGISTERS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s5_lookup <= 1'b0;
      s5_insert <= 1'b0;
      s5_delete <= 1'b0;
      s5_meta <= 1'b0;
      s5_read <= 1'b0;
    end else begin
      s5_lookup <= s4_lookup;
      s5_insert <= s4_insert;
      s5_delete <= s4_delete;
      s5_meta <= s4_meta;
      s5_read <= s4_read;
    end
  end

  keymatch_clock_gate u_gate_5 (
    .clk_in      (core_clk),
    .enable      (s4_any),
    .test_enable (test_mode),
    .clk_out     (clk_5)
  );

  always_ff @(posedge clk_5) begin
    s5_slot <= s4_slot;
    s5_entry <= s4_entry;
    s5_length <= s4_length;
    s5_fp <= s4_fp;
    s5_bucket <= bank_address;
  end

  assign s5_any = s5_lookup | s5_insert | s5_delete | s5_meta | s5_read;
  assign s5_update = s5_insert | s5_delete | s5_meta;

  // BYPASS
  // A pending entry for this bucket is newer than the bank. A freshly taken
  // entry is skipped until its word lands, and the bank is current then.
  assign bypass[0] = held[0] & ready[0] & (entry_bucket[0] == s5_bucket);
  assign bypass[1] = held[1] & ready[1] & (entry_bucket[1] == s5_bucket);
  assign current = bypass[0] ? entry_word[0] : (bypass[1] ? entry_word[1] : bank_read);

  // PREFILTER
  for (genvar s = 0; s < 2; s++) begin : g_prefilter
    logic [31:0] half;

    assign half = current[32 * s +: 32];
    assign match[s] = s5_lookup
                    & half[META_VALID]
                    & (half[META_LENGTH_MSB:META_LENGTH_LSB] == s5_length)
                    & (half[META_FP_MSB:META_FP_LSB] == s5_fp);
  end

  // MERGE
  assign old_half = s5_slot ? current[63:32] : current[31:0];
  assign new_version = old_half[META_VERSION_MSB:META_VERSION_LSB] + 8'd1;
  assign new_half = s5_delete ? {1'b0, old_half[30:0]} : {1'b1, new_version, s5_length, s5_fp};
  assign merged = s5_meta ? meta_word : (s5_slot ? {new_half, current[31:0]} : {current[63:32], new_half});

  // BIST COMPARE
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= check & (bank_read != {32{expect_odd, expect_even}});
    end
  end

  // OUTPUTS
  assign keyed = s5_lookup | s5_insert;
  assign insert = s5_insert;
  assign slot = s5_slot;
  assign length = s5_length;
  assign bucket = s5_bucket;

  assign busy_now = refused | (up_valid & blocked);
  assign read_valid = s5_read;
  assign read_data = old_half;

  assign key_load = s4_lookup | s4_insert | s4_meta;
  assign pipe_busy = s4_any | s5_any;
  assign active = pipe_busy | |held;

endmodule
