// RS(18,16) beat encoder
module rs_encode
  import lamprey_pkg::*;
(
  input  logic [127:0] data,
  output logic [7:0]   check16,
  output logic [7:0]   check17
);

  // Invert a constant by search, for elaboration only
  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    gf_inverse = 8'h00;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_mul(value, 8'(candidate)) == 8'h01) gf_inverse = 8'(candidate);
    end
  endfunction

  // Weight of data symbol i in c16: (alpha^i + alpha^17) / (alpha^16 + alpha^17)
  function automatic logic [7:0] check16_weight(input int position);
    logic [7:0] denominator;
    denominator = gf_alpha_pow(16) ^ gf_alpha_pow(17);
    check16_weight = gf_mul(gf_alpha_pow(position) ^ gf_alpha_pow(17), gf_inverse(denominator));
  endfunction

  // Mark the data bits that feed one bit of c16, or of c17 = P0 + c16 with add_plain set
  function automatic logic [127:0] check_taps(input logic [2:0] bit_index, input logic add_plain);
    logic [7:0] weight;
    logic [7:0] product;
    check_taps = '0;
    for (int position = 0; position < 16; position++) begin
      weight = check16_weight(position) ^ {7'b0, add_plain};
      for (int symbol_bit = 0; symbol_bit < 8; symbol_bit++) begin
        product = gf_mul(weight, gf_alpha_pow(symbol_bit));
        check_taps[8*position+symbol_bit] = product[bit_index];
      end
    end
  endfunction

  // Reduce each check bit as one parity tree
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    localparam logic [127:0] TAPS16 = check_taps(bit_index, 1'b0);
    localparam logic [127:0] TAPS17 = check_taps(bit_index, 1'b1);
    assign check16[bit_index] = ^(data & TAPS16);
    assign check17[bit_index] = ^(data & TAPS17);
  end

endmodule
