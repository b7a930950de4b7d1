// Shortest reset of the key-match top from an unknown state, with every control output watched for X.
`timescale 1ns/1ps
module reset_xcheck_tb;
  import keymatch_pkg::*;

  localparam int WAYS = 8;
  localparam int CHAINS = WAYS * WAY_CHAINS + 6;
  localparam int RESET_EDGES = 4;
  localparam int READY_EDGES = 300;     // release to key_ready, at most
  localparam int WATCH_EDGES = READY_EDGES + 100;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              key_ready;
  logic              res_valid;
  logic              res_hit;
  logic [11:0]       res_index;
  logic [15:0]       res_tag;
  logic              res_cfg;
  logic [31:0]       res_data;
  logic              bist_done;
  logic              bist_fail;
  logic [CHAINS-1:0] scan_out;

  int                edges = 0;
  int                errors = 0;
  int                ready_edge = -1;

  keymatch #(
    .WAYS (WAYS)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .key_valid (1'b0),
    .key_data  ('0),
    .key_len   ('0),
    .key_tag   ('0),
    .key_ready (key_ready),
    .res_valid (res_valid),
    .res_hit   (res_hit),
    .res_index (res_index),
    .res_tag   (res_tag),
    .res_cfg   (res_cfg),
    .res_data  (res_data),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  always #0.32 clk = ~clk;

  always @(posedge clk) begin
    edges++;
  end

  task automatic known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("edge %0d: %s is %h", edges, name, value);
      end
    end
  endtask

  // CHECKS
  // key_ready and res_valid must be known from the second edge of the reset, the rest once it ends.
  always @(negedge clk) begin
    if (edges >= 2) begin
      known("key_ready", key_ready);
      known("res_valid", res_valid);
    end
    if (rst_n) begin
      known("res_hit", res_hit);
      known("res_index", res_index);
      known("res_tag", res_tag);
      known("res_cfg", res_cfg);
      known("res_data", res_data);
      known("bist_done", bist_done);
      known("bist_fail", bist_fail);
      for (int w = 0; w < WAYS; w++) begin
        known($sformatf("way %0d mt_ready", w), dut.mt_ready[w]);
        known($sformatf("way %0d mt_busy", w), dut.mt_busy[w]);
        known($sformatf("way %0d mt_hit", w), dut.mt_hit[w]);
        known($sformatf("way %0d bist_done", w), dut.way_bist_done[w]);
        known($sformatf("way %0d bist_fail", w), dut.way_bist_fail[w]);
      end
      if (key_ready === 1'b1 && ready_edge < 0) begin
        ready_edge = edges;
      end
    end
  end

  // RESET
  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (WATCH_EDGES) @(posedge clk);
    @(negedge clk);

    $display("RESET released after %0d edges, watched %0d edges, key_ready rose on edge %0d, %0d unknown values",
             RESET_EDGES, WATCH_EDGES, ready_edge, errors);
    if (ready_edge < 0 || ready_edge > RESET_EDGES + READY_EDGES) begin
      $error("key_ready did not rise within %0d edges of the release", READY_EDGES);
    end else if (errors > 0) begin
      $error("RESET XCHECK FAIL");
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
