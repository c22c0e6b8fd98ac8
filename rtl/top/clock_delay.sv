// Matched delay for the ck_mem branch
module clock_delay (
  input  logic in_clock,
  input  logic test_mode,
  output logic buffered_clock,
  output logic out_clock
);

  // Stand in for the divider flop's clock-to-output
  BUFx2_ASAP7_75t_R u_buffer (
    .A(in_clock),
    .Y(buffered_clock)
  );

  // Repeat the divided branches' mux cell on both legs
  clock_mux u_mux (
    .func_clock(buffered_clock),
    .shift_clock(buffered_clock),
    .test_mode(test_mode),
    .out_clock(out_clock)
  );

endmodule
