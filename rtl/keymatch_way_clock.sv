// Root clock gate of a way, with its reset and wake registers.
module keymatch_way_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic lk_wake,
  input  logic lk_valid,
  input  logic up_valid,
  input  logic bist_start,
  input  logic active,        // input, stage or pending entry valid, clear or BIST
  input  logic test_mode,
  output logic core_clk,
  output logic reset_n,
  output logic wake
);

  logic root_enable;
  (* keep *) logic running;        // stage terms, merged ahead of the ports

  // UNGATED PORT REGISTERS
  // The root gate enable sees lk_wake a cycle ahead of the control ports, so
  // that a lone beat after idle gets the edge of its input registers, and the
  // control ports themselves give the next edge, which loads the key. It is
  // forced on in reset. The wide OR of the stage terms is kept apart so that
  // the ports meet it at the last gate.
  assign running = active;

  always_ff @(posedge clk) begin
    root_enable <= lk_wake | lk_valid | up_valid | bist_start | !rst_n | running;
  end

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    wake <= lk_wake;
  end

  // ROOT GATE
  keymatch_clock_gate #(
    .DRIVE (4)
  ) u_root_gate (
    .clk_in      (clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .clk_out     (core_clk)
  );

endmodule
