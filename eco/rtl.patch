--- a/rtl/keymatch.sv
+++ b/rtl/keymatch.sv
@@ -278,6 +278,7 @@
   logic        register_write;
   logic        bist_result;
   logic [31:0] register_data;
+  logic [WAYS-1:0] way_enable;
 
   keymatch_combine #(
     .WAYS (WAYS)
@@ -289,6 +290,7 @@
     .mt_hit         (mt_hit),
     .mt_busy        (mt_busy),
     .mt_data        (mt_data),
+    .way_enable     (way_enable),
     .beat_valid     (return_valid[RETURN_STAGES]),
     .beat_command   (beat_command),
     .beat_squash    (beat_squash),
@@ -352,7 +354,8 @@
     .bist_window   (beat_squash),
     .bist_done     (status_done),
     .bist_fail     (bist_fail),
-    .fail_bits     (fail_bits)
+    .fail_bits     (fail_bits),
+    .way_enable    (way_enable)
   );
 
 endmodule
--- a/rtl/keymatch_combine.sv
+++ b/rtl/keymatch_combine.sv
@@ -10,6 +10,7 @@
   input  logic [WAYS-1:0][1:0]  mt_hit,
   input  logic [WAYS-1:0]       mt_busy,
   input  logic [WAYS-1:0][31:0] mt_data,
+  input  logic [WAYS-1:0]       way_enable,      // ways in service
 
   input  logic                  beat_valid,
   input  logic                  beat_command,
@@ -64,6 +65,13 @@
   end
 
   // WINNING ENTRY
+  // Matches in ways out of service are dropped ahead of the priority.
+  logic [WAYS-1:0][1:0] served_hit;
+
+  for (genvar w = 0; w < WAYS; w++) begin : mask
+    assign served_hit[w] = return_hit[w] & {2{way_enable[w]}};
+  end
+
   logic       any_hit;
   logic [2:0] win_way;
   logic       win_slot;
@@ -73,10 +81,10 @@
     win_way = '0;
     win_slot = 1'b0;
     for (int w = WAYS - 1; w >= 0; w--) begin
-      if (|return_hit[w]) begin
+      if (|served_hit[w]) begin
         any_hit = 1'b1;
         win_way = 3'(w);
-        win_slot = !return_hit[w][0];
+        win_slot = !served_hit[w][0];
       end
     end
   end
--- a/rtl/keymatch_command.sv
+++ b/rtl/keymatch_command.sv
@@ -139,12 +139,58 @@
   assign decode_opcode = decode_tag[15:12];
   assign decode_accepted = decode_status == STATUS_OK;
 
-  // Lookups in the BIST window and refused commands reach no way.
+  // WAY ENABLE, DECODE COPY
+  // The first stage's checks fill its cycle, so the two that WAY_ENABLE adds are made here. An
+  // insert for a way out of service is refused with BAD_WAY, which ranks above every check but
+  // BAD_OPCODE, and an insert never has that. A register command at 0x07 had no other cause of
+  // refusal than its address. The copy loads with the write, ahead of the beat after it; the
+  // combiner keeps a copy of its own for the match mask.
+  logic [WAYS-1:0] way_enable;
+  logic            write_way_enable;
+  logic            in_service;
+  logic            out_of_service;
+  logic            way_enable_command;
+  logic [2:0]      routed_status;
+
+  assign way_enable_command = decode_command & ((decode_opcode == OP_REG_WRITE) | (decode_opcode == OP_REG_READ)) & (decode_tag[7:0] == 8'h07);
+  assign write_way_enable = decode_valid & way_enable_command & (decode_opcode == OP_REG_WRITE);
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      way_enable <= '1;
+    end else if (write_way_enable) begin
+      way_enable <= decode_key[WAYS-1:0];
+    end
+  end
+
+  always_comb begin
+    in_service = 1'b0;
+    for (int w = 0; w < WAYS; w++) begin
+      if (decode_tag[11:9] == 3'(w)) begin
+        in_service = way_enable[w];
+      end
+    end
+  end
+
+  assign out_of_service = decode_command & (decode_opcode == OP_INSERT) & !in_service;
+
+  always_comb begin
+    if (out_of_service) begin
+      routed_status = STATUS_BAD_WAY;
+    end else if (way_enable_command) begin
+      routed_status = STATUS_OK;
+    end else begin
+      routed_status = decode_status;
+    end
+  end
+
+  // Lookups in the BIST window and refused commands reach no way. A way's own bit of the copy
+  // gates its inserts, which is the refusal above without the select on the way field.
   assign lookup_next = decode_valid & !decode_command & !decode_squash;
   assign bist_next = decode_valid & decode_command & decode_accepted & (decode_opcode == OP_BIST);
 
   for (genvar w = 0; w < WAYS; w++) begin : target
-    assign update_next[w] = decode_valid & decode_way_command & decode_accepted & (decode_tag[11:9] == 3'(w));
+    assign update_next[w] = decode_valid & decode_way_command & decode_accepted & (decode_tag[11:9] == 3'(w)) & (way_enable[w] | (decode_opcode != OP_INSERT));
     assign wake_next[w] = lookup_next | update_next[w] | bist_next;
   end
 
@@ -180,7 +226,7 @@
   always_ff @(posedge stage_clk) begin
     stage_command <= decode_command;
     stage_squash <= decode_squash;
-    stage_status <= decode_status;
+    stage_status <= routed_status;
     stage_key <= decode_key;
     stage_len <= decode_len;
     stage_tag <= decode_tag;
--- a/rtl/keymatch_registers.sv
+++ b/rtl/keymatch_registers.sv
@@ -20,7 +20,9 @@
   input  logic                 bist_window,   // the read was accepted in the BIST window
   input  logic                 bist_done,
   input  logic                 bist_fail,
-  input  logic [FAIL_BITS-1:0] fail_bits
+  input  logic [FAIL_BITS-1:0] fail_bits,
+
+  output logic [WAYS-1:0]      way_enable     // result-order copy of WAY_ENABLE
 );
 
   localparam logic [7:0] ADDR_CONTROL = 8'h00;
@@ -30,6 +32,7 @@
   localparam logic [7:0] ADDR_UPDATES = 8'h04;
   localparam logic [7:0] ADDR_REFUSED = 8'h05;
   localparam logic [7:0] ADDR_SCRATCH = 8'h06;
+  localparam logic [7:0] ADDR_WAY_ENABLE = 8'h07;
   localparam logic [7:0] ADDR_BIST_FAIL0 = 8'h08;
   localparam logic [7:0] ADDR_BIST_FAIL1 = 8'h09;
   localparam logic [7:0] ADDR_BIST_FAIL2 = 8'h0A;
@@ -52,6 +55,7 @@
     if (!rst_sync_n) begin
       count_enable <= 1'b1;
       scratch <= '0;
+      way_enable <= '1;
     end else begin
       if (write_control) begin
         count_enable <= write_data[0];
@@ -59,6 +63,9 @@
       if (write_enable & (address == ADDR_SCRATCH)) begin
         scratch <= write_data;
       end
+      if (write_enable & (address == ADDR_WAY_ENABLE)) begin
+        way_enable <= write_data[WAYS-1:0];
+      end
     end
   end
 
@@ -108,6 +115,7 @@
       ADDR_UPDATES: read_data = updates;
       ADDR_REFUSED: read_data = refused;
       ADDR_SCRATCH: read_data = scratch;
+      ADDR_WAY_ENABLE: read_data = 32'(way_enable);
       ADDR_BIST_FAIL0: read_data = fail_word[31:0];
       ADDR_BIST_FAIL1: read_data = fail_word[63:32];
       ADDR_BIST_FAIL2: read_data = fail_word[95:64];
