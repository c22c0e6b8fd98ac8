// Clock root multiplexer
module clock_mux (
  input  logic func_clock,
  input  logic shift_clock,
  input  logic test_mode,
  output logic out_clock
);

  logic func_select;

  // Invert the static select for the functional leg
  INVx2_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(func_select)
  );

  // Select with one AND-OR cell, because the kit has no 2:1 mux
  AO22x2_ASAP7_75t_R u_gate (
    .A1(func_clock),
    .A2(func_select),
    .B1(shift_clock),
    .B2(test_mode),
    .Y(out_clock)
  );

endmodule
