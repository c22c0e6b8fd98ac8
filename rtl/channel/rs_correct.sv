// RS(18,16) data correction for one beat
module rs_correct (
  input  logic [127:0] data,
  input  logic [15:0]  first_fix,
  input  logic [7:0]   first_value,
  input  logic [15:0]  second_fix,
  input  logic [7:0]   second_value,
  output logic [127:0] corrected_data
);

  // Add the error values at the marked data symbols
  for (genvar position = 0; position < 16; position++) begin : g_position
    logic [7:0] first_term;
    logic [7:0] second_term;
    assign first_term = first_fix[position] ? first_value : 8'h00;
    assign second_term = second_fix[position] ? second_value : 8'h00;
    assign corrected_data[8*position +: 8] = data[8*position +: 8] ^ first_term ^ second_term;
  end

endmodule
