// Scan shift bench
`timescale 1ps/1ps

module scan_tb;

  localparam int SHIFT_PERIOD = 10000;

  logic        shift_clock;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  int          cycles;
  int          seed;
  int          trace;

  // Hold test_mode and scan_en at 1 and every reset inactive
`ifdef TOP_LEVEL
  lamprey_ecc dut (
    .ck_mem(1'b0),
    .ck_shift(shift_clock),
    .div_sync(1'b0),
    .rst_mem_n(1'b1),
    .rst_half_n(1'b1),
    .rst_qtr_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  // The top's root muxes put ck_shift on both clock pins
  lamprey_channel dut (
    .ck_mem(shift_clock),
    .ck_half(shift_clock),
    .rst_mem_n(1'b1),
    .rst_half_n(1'b1),
    .mem_in_reset(1'b0),
    .half_in_reset(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  initial begin
    shift_clock = 1'b0;
    forever #(SHIFT_PERIOD / 2) shift_clock = !shift_clock;
  end

  // Shift a random stream into every chain and record both ends. Each
  // input is set and each output sampled at the falling edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan_tb: give +cycles=N");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $fopen("scan.trace", "w");
    if (trace == 0) $fatal(1, "scan_tb: can't write scan.trace");
    $display("scan_tb: shifting %0d cycles", cycles);
    scan_in = 16'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      $fwrite(trace, "%h %h\n", scan_in, scan_out);
      scan_in = 16'($urandom);
      if (cycle % 1000 == 999) $display("scan_tb: %0d cycles", cycle + 1);
    end
    $fclose(trace);
    $display("scan_tb: done");
    $finish;
  end

endmodule
