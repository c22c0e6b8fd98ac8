// RS(18,16) beat syndromes
module rs_syndrome
  import lamprey_pkg::*;
(
  input  logic [8*SYMBOLS-1:0] beat,
  output logic [7:0]           syndrome0,
  output logic [7:0]           syndrome1
);

  // Mark the received bits that feed one bit of S1
  function automatic logic [8*SYMBOLS-1:0] weighted_taps(input logic [2:0] bit_index);
    logic [7:0] power;
    weighted_taps = '0;
    for (int position = 0; position < SYMBOLS; position++) begin
      for (int symbol_bit = 0; symbol_bit < 8; symbol_bit++) begin
        power = gf_alpha_pow(position + symbol_bit);
        weighted_taps[8*position+symbol_bit] = power[bit_index];
      end
    end
  endfunction

  // Mark the received bits that feed one bit of S0
  function automatic logic [8*SYMBOLS-1:0] plain_taps(input int bit_index);
    plain_taps = '0;
    for (int position = 0; position < SYMBOLS; position++) begin
      plain_taps[8*position+bit_index] = 1'b1;
    end
  endfunction

  // Reduce each syndrome bit as one parity tree
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    localparam logic [8*SYMBOLS-1:0] PLAIN = plain_taps(bit_index);
    localparam logic [8*SYMBOLS-1:0] WEIGHTED = weighted_taps(bit_index);
    assign syndrome0[bit_index] = ^(beat & PLAIN);
    assign syndrome1[bit_index] = ^(beat & WEIGHTED);
  end

endmodule
