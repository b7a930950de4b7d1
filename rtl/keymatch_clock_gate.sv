// Integrated clock gate from the standard-cell kit.
module keymatch_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  if (DRIVE >= 4) begin : g_x4
    ICGx4_ASAP7_75t_R u_cell (
      .GCLK (clk_out),
      .ENA  (enable),
      .SE   (test_enable),
      .CLK  (clk_in)
    );
  end else if (DRIVE >= 2) begin : g_x2
    ICGx2_ASAP7_75t_R u_cell (
      .GCLK (clk_out),
      .ENA  (enable),
      .SE   (test_enable),
      .CLK  (clk_in)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_R u_cell (
      .GCLK (clk_out),
      .ENA  (enable),
      .SE   (test_enable),
      .CLK  (clk_in)
    );
  end

endmodule
