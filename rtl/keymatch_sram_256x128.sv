// Single-port 256 x 128 SRAM macro behind its own clock gate.
module keymatch_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clk;

  // MACRO CLOCK GATE
  // The macro's clock pin costs the same energy on every edge, whatever
  // enable does, and the segment banks were clocked without an access on 96
  // to 99% of the workload's edges (runs/power_breakdown.rst, release 1.1).
  // The gate therefore passes only the edges on which this macro reads or
  // writes: its enable is the registered bank enable that drives ce_in, so
  // the latch holds it from the low phase before the edge. It stays shut
  // while scan_en is high, so a shift never clocks the macro, and its test
  // enable is tied low because test_mode must not open it.
  keymatch_clock_gate #(
    .DRIVE (4)
  ) u_gate (
    .clk_in      (clk),
    .enable      (enable & !scan_en),
    .test_enable (1'b0),
    .clk_out     (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
