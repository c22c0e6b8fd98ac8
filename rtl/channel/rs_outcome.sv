// RS(18,16) decode outcome for one beat
module rs_outcome
  import lamprey_pkg::*;
(
  input  logic [1:0]         erased_count,
  input  logic [SYMBOLS-1:0] first_erasure,
  input  logic [SYMBOLS-1:0] second_erasure,
  input  logic [SYMBOLS-1:0] position_match,
  input  logic               syndrome0_zero,
  input  logic               clean,
  input  logic [7:0]         syndrome0,
  input  logic [7:0]         first_error,
  input  logic [7:0]         second_error,
  output logic [15:0]        first_fix,
  output logic [7:0]         first_value,
  output logic [15:0]        second_fix,
  output logic [7:0]         second_value,
  output logic               corrected,
  output logic               uncorrectable
);

  logic [SYMBOLS-1:0] first_mask;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SYMBOLS-1:0] second_mask;
  /* verilator lint_on UNUSEDSIGNAL */

  // Select the outcome by erasure count, where 3 stands for three or more
  always_comb begin
    first_mask = '0;
    second_mask = '0;
    first_value = syndrome0;
    second_value = second_error;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    case (erased_count)
      2'd0: begin
        first_mask = syndrome0_zero ? '0 : position_match;
        corrected = |first_mask;
        uncorrectable = !clean && !corrected;
      end
      2'd1: begin
        first_mask = syndrome0_zero ? '0 : position_match & first_erasure;
        corrected = |first_mask;
        uncorrectable = !clean && !corrected;
      end
      2'd2: begin
        first_mask = first_erasure;
        first_value = first_error;
        second_mask = second_erasure;
        corrected = !clean;
      end
      default: begin
        uncorrectable = 1'b1;
      end
    endcase
  end

  // Return only data positions, since a fixed check symbol changes no data
  assign first_fix = first_mask[15:0];
  assign second_fix = second_mask[15:0];

endmodule
