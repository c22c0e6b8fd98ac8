// RS(18,16) error position and two-erasure values for one beat
module rs_solve
  import lamprey_pkg::*;
(
  input  logic [7:0]         syndrome0,
  input  logic [7:0]         syndrome1,
  input  logic [7:0][7:0]    inverse_rows,
  input  logic [7:0][7:0]    scaled_rows,
  output logic [SYMBOLS-1:0] position_match,
  output logic               syndrome0_zero,
  output logic               clean,
  output logic [7:0]         first_error,
  output logic [7:0]         second_error
);

  // Test S1 = S0 * alpha^j at every position in parallel
  for (genvar position = 0; position < SYMBOLS; position++) begin : g_position
    localparam logic [7:0] POWER = gf_alpha_pow(position);
    assign position_match[position] = (syndrome1 == gf_mul(syndrome0, POWER));
  end

  assign syndrome0_zero = (syndrome0 == 8'h00);
  assign clean = syndrome0_zero && (syndrome1 == 8'h00);

  // Solve two erasures: e_l = S1 / (a^k + a^l) + S0 a^k / (a^k + a^l), e_k = S0 + e_l
  always_comb begin
    second_error = 8'h00;
    for (int row = 0; row < 8; row++) begin
      second_error = second_error ^ (syndrome1[row] ? inverse_rows[row] : 8'h00);
      second_error = second_error ^ (syndrome0[row] ? scaled_rows[row] : 8'h00);
    end
  end

  assign first_error = syndrome0 ^ second_error;

endmodule
