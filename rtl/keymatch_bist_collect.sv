// BIST window, done flag and fail bits collected from the ways.
module keymatch_bist_collect #(
  parameter int WAYS = 8,
  parameter int MACROS = 9
) (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   test_mode,

  input  logic                   request,        // BIST start at the key port
  input  logic                   start,          // accepted BIST start, one edge later
  input  logic                   start_result,   // its result, at the combiner
  input  logic [WAYS-1:0]        way_done,
  input  logic [WAYS*MACROS-1:0] way_fail,

  output logic                   running,
  output logic                   bist_done,
  output logic                   bist_fail,
  output logic                   status_done,
  output logic [WAYS*MACROS-1:0] fail_bits
);

  logic [WAYS-1:0]        done_capture;
  logic [WAYS*MACROS-1:0] fail_capture;
  logic [WAYS-1:0]        started;
  logic                   start_seen;     // start of the previous edge
  logic                   finish;
  logic [WAYS*MACROS-1:0] fail_kept;
  logic                   capture_clk;

  // WAY STATUS CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      done_capture <= '0;
    end else begin
      done_capture <= way_done;
    end
  end

  keymatch_clock_gate u_fail_gate (
    .clk_in      (clk),
    .enable      (running),
    .test_enable (test_mode),
    .clk_out     (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    fail_capture <= way_fail;
  end

  // RUN TRACKING
  // A way still shows the done flag of its previous run for a few cycles after
  // the start, so its done flag counts only after it has been seen low.
  // The way flags are cleared one edge after the start, and finish waits for
  // that. running falls on the edge on which bist_done rises, so the beat
  // taken on that edge is still squashed and the next one is served.
  assign finish = running & !start_seen & (&started) & (&done_capture);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_seen <= 1'b0;
      running <= 1'b0;
    end else begin
      start_seen <= start;
      if (start) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end
    end
  end

  // DONE FLAG
  // The flag must fall on the edge that takes the start, so it is decoded
  // straight from the key port while the window opens one edge later. A start
  // taken in the window finds it low already, and a finish on the same edge
  // wins.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= finish | (bist_done & !request);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || start_seen) begin
      started <= '0;
    end else begin
      started <= started | ({WAYS{running}} & ~done_capture);
    end
  end

  // REGISTER VIEW
  // Reads from the window mask this view themselves. Reads accepted ahead of
  // the start form their results after it, so the view and the fail bits
  // clear only when the start's own result passes the combiner. No way can
  // finish a run within that time.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || start_result) begin
      status_done <= 1'b0;
    end else if (finish) begin
      status_done <= 1'b1;
    end
  end

  // FAIL BITS
  // A way's fail bits are taken once that way has finished its run.
  for (genvar w = 0; w < WAYS; w++) begin : way
    logic take;

    assign take = running & started[w] & done_capture[w];
    assign fail_kept[w*MACROS +: MACROS] = take ? fail_capture[w*MACROS +: MACROS] : fail_bits[w*MACROS +: MACROS];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || start_result) begin
      fail_bits <= '0;
      bist_fail <= 1'b0;
    end else begin
      fail_bits <= fail_kept;
      bist_fail <= |fail_kept;
    end
  end

endmodule
