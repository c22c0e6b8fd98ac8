// Pending-write store for one channel
module pw_store (
  input  logic         clk,
  input  logic         clear_n,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [5:0]   req_addr,
  input  logic [255:0] req_data,
  output logic         rd_valid,
  output logic [255:0] rd_data
);

  logic         request_valid;
  logic         request_write;
  logic [5:0]   request_addr;
  logic [255:0] request_data;
  logic         request_data_clock;
  logic [255:0] macro_data;
  logic         read_pending;
  logic         read_data_clock;

  // Register the request at the macro
  always_ff @(posedge clk) begin
    if (!clear_n) request_valid <= 1'b0;
    else request_valid <= req_valid;
    request_write <= req_write;
    request_addr <= req_addr;
  end

  // Load the row data only for copy writes
  clock_gate u_request_data_gate (
    .clk(clk),
    .enable(req_valid && req_write),
    .test_enable(scan_en),
    .gated_clk(request_data_clock)
  );

  always_ff @(posedge request_data_clock) begin
    request_data <= req_data;
  end

  // Access the macro, one request per cycle in arrival order
  sram_pw_64x256 u_sram (
    .clk(clk),
    .select(request_valid),
    .write(request_write),
    .addr(request_addr),
    .write_data(request_data),
    .read_data(macro_data)
  );

  // Track forward reads through the macro
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      read_pending <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_pending <= request_valid && !request_write;
      rd_valid <= read_pending;
    end
  end

  // Register the returned row at the macro
  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    rd_data <= macro_data;
  end

endmodule
