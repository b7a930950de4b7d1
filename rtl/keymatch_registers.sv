// Register file and result counters, updated in result order.
module keymatch_registers #(
  parameter int WAYS = 8,
  parameter int FAIL_BITS = 72
) (
  input  logic                 clk,
  input  logic                 rst_sync_n,

  input  logic                 count_lookup,
  input  logic                 count_hit,
  input  logic                 count_update,
  input  logic                 count_refused,

  input  logic                 write_enable,
  input  logic [7:0]           address,
  input  logic [31:0]          write_data,
  output logic [31:0]          read_data,

  input  logic                 key_ready,
  input  logic                 bist_window,   // the read was accepted in the BIST window
  input  logic                 bist_done,
  input  logic                 bist_fail,
  input  logic [FAIL_BITS-1:0] fail_bits
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_LOOKUPS = 8'h02;
  localparam logic [7:0] ADDR_HITS = 8'h03;
  localparam logic [7:0] ADDR_UPDATES = 8'h04;
  localparam logic [7:0] ADDR_REFUSED = 8'h05;
  localparam logic [7:0] ADDR_SCRATCH = 8'h06;
  localparam logic [7:0] ADDR_BIST_FAIL0 = 8'h08;
  localparam logic [7:0] ADDR_BIST_FAIL1 = 8'h09;
  localparam logic [7:0] ADDR_BIST_FAIL2 = 8'h0A;

  logic        count_enable;
  logic [31:0] scratch;
  logic [31:0] lookups;
  logic [31:0] hits;
  logic [31:0] updates;
  logic [31:0] refused;
  logic        write_control;
  logic        clear;
  logic [95:0] fail_word;

  // CONTROL AND SCRATCH
  assign write_control = write_enable & (address == ADDR_CONTROL);
  assign clear = write_control & write_data[1];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count_enable <= 1'b1;
      scratch <= '0;
    end else begin
      if (write_control) begin
        count_enable <= write_data[0];
      end
      if (write_enable & (address == ADDR_SCRATCH)) begin
        scratch <= write_data;
      end
    end
  end

  // COUNTERS
  // A write to CONTROL is itself no counted result, so the clear never meets
  // an increment on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || clear) begin
      lookups <= '0;
      hits <= '0;
      updates <= '0;
      refused <= '0;
    end else if (count_enable) begin
      if (count_lookup) begin
        lookups <= lookups + 32'd1;
      end
      if (count_hit) begin
        hits <= hits + 32'd1;
      end
      if (count_update) begin
        updates <= updates + 32'd1;
      end
      if (count_refused) begin
        refused <= refused + 32'd1;
      end
    end
  end

  // BIST VIEW
  // A read reports BIST as it stood when it was accepted. The end of a run is
  // loaded when the ways finish, which is before the results of the last reads
  // from the window are formed, so their own window flag hides it.
  logic view_done;
  logic view_fail;

  assign view_done = bist_done & !bist_window;
  assign view_fail = bist_fail & !bist_window;
  assign fail_word = bist_window ? '0 : 96'(fail_bits);

  // READ MUX
  always_comb begin
    case (address)
      ADDR_CONTROL: read_data = {31'd0, count_enable};
      ADDR_STATUS: read_data = {24'd0, 4'(WAYS), view_fail, view_done, bist_window, key_ready};
      ADDR_LOOKUPS: read_data = lookups;
      ADDR_HITS: read_data = hits;
      ADDR_UPDATES: read_data = updates;
      ADDR_REFUSED: read_data = refused;
      ADDR_SCRATCH: read_data = scratch;
      ADDR_BIST_FAIL0: read_data = fail_word[31:0];
      ADDR_BIST_FAIL1: read_data = fail_word[63:32];
      ADDR_BIST_FAIL2: read_data = fail_word[95:64];
      default: read_data = '0;
    endcase
  end

endmodule
