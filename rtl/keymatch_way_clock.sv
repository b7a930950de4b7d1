// Root clock gate of a way and the gate that feeds its SRAM macros.
module keymatch_way_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic lk_wake,
  input  logic lk_valid,
  input  logic up_valid,
  input  logic bist_start,
  input  logic active,        // input, stage or pending entry valid, clear or BIST
  input  logic test_mode,
  input  logic scan_en,
  output logic core_clk,
  output logic sram_clk,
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

  // SRAM GATE
  // Closed while scan_en is high so that a shift never clocks a macro, and its
  // test enable is tied low because test_mode must not open it.
  keymatch_clock_gate #(
    .DRIVE (4)
  ) u_sram_gate (
    .clk_in      (core_clk),
    .enable      (!scan_en),
    .test_enable (1'b0),
    .clk_out     (sram_clk)
  );

endmodule
