// March C- engine and table clear of a way, run on all nine macros at once.
module keymatch_way_bist
  import keymatch_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  bist_start,
  input  logic                  pipe_busy,
  input  logic [WAY_MACROS-1:0] mismatch,

  // WAY CONTROL
  output logic                  blocked,
  output logic                  flush_entries,

  // MACRO INPUTS
  output logic                  fp_owns,
  output logic                  fp_enable,
  output logic                  fp_write,
  output logic                  segment_owns,
  output logic                  segment_enable,
  output logic                  segment_write,
  output logic [7:0]            address,
  output logic                  data_even,
  output logic                  data_odd,

  // READ CHECK
  output logic                  compare_load,
  output logic                  check,
  output logic                  expect_even,
  output logic                  expect_odd,

  // STATUS
  output logic                  mt_ready,
  output logic                  bist_done,
  output logic [WAY_MACROS-1:0] bist_fail
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DRAIN,
    PHASE_MARCH,
    PHASE_CLEAR
  } phase_e;

  phase_e     phase;
  logic       checkerboard;
  logic [2:0] element;
  logic       second;                  // second operation of the element
  logic [7:0] count;
  logic       starting;
  logic       march;
  logic       clear;
  logic       two_ops;
  logic       last_op;
  logic       descending;
  logic       write;
  logic       polarity;
  logic       even_early;
  logic       odd_early;

  // ELEMENT DECODE
  // Elements 0 to 5 are: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  assign march = (phase == PHASE_MARCH);
  assign clear = (phase == PHASE_CLEAR);
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign last_op = !two_ops || second;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign write = (element == 3'd0) || second;
  assign polarity = write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);

  // OPERATION
  assign address = descending ? ~count : count;
  assign data_even = march & (polarity ^ (checkerboard & address[0]));
  assign data_odd = march & (polarity ^ (checkerboard & !address[0]));
  assign fp_owns = march | clear;
  assign fp_enable = march | clear;
  assign fp_write = (march & write) | clear;
  assign segment_owns = march;
  assign segment_enable = march;
  assign segment_write = march & write;

  // WAY CONTROL
  assign starting = (phase == PHASE_IDLE) && bist_start;
  assign blocked = (phase != PHASE_IDLE);
  assign flush_entries = (phase == PHASE_DRAIN) && !pipe_busy;

  // SEQUENCE
  // Reset starts the clear of the fingerprint bank. A clear that ends with
  // mt_ready already set closes a BIST run.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      phase <= PHASE_CLEAR;
      checkerboard <= 1'b0;
      element <= '0;
      second <= 1'b0;
      count <= '0;
      mt_ready <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (bist_start) begin
            phase <= PHASE_DRAIN;
            bist_done <= 1'b0;
          end
        end

        PHASE_DRAIN: begin
          if (!pipe_busy) begin
            phase <= PHASE_MARCH;
          end
        end

        PHASE_MARCH: begin
          second <= !last_op;
          if (last_op) begin
            count <= count + 8'd1;
          end
          if (last_op && count == 8'hff) begin
            if (element != 3'd5) begin
              element <= element + 3'd1;
            end else begin
              element <= '0;
              checkerboard <= !checkerboard;
              if (checkerboard) begin
                phase <= PHASE_CLEAR;
              end
            end
          end
        end

        default: begin
          count <= count + 8'd1;
          if (count == 8'hff) begin
            phase <= PHASE_IDLE;
            mt_ready <= 1'b1;
            bist_done <= mt_ready;
          end
        end
      endcase
    end
  end

  // READ CHECK PIPELINE
  // A read issued now reaches the macro two edges later, and its data is
  // compared in the cycle after that.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      compare_load <= 1'b0;
      check <= 1'b0;
    end else begin
      compare_load <= march & !write;
      check <= compare_load;
    end
  end

  always_ff @(posedge core_clk) begin
    even_early <= data_even;
    odd_early <= data_odd;
    expect_even <= even_early;
    expect_odd <= odd_early;
  end

  // FAIL BITS
  always_ff @(posedge core_clk) begin
    if (!reset_n || starting) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
