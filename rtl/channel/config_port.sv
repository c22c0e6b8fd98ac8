// Configuration packet port
module config_port
  import lamprey_pkg::*;
(
  input  logic                      ck_half,
  input  logic                      rst_half_n,
  input  logic                      scan_en,
  input  logic                      send,
  input  logic [2:0]                send_index,
  input  logic [7:0][HOST_BITS-1:0] buffer_data,
  output logic                      done,
  output logic [SYMBOLS-1:0]        lane_map,
  output logic                      cfg_valid,
  output logic [63:0]               cfg_data,
  input  logic                      cfg_done,
  input  logic [SYMBOLS-1:0]        cfg_lane_map
);

  // Drive the packet pins
  logic data_clk;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) cfg_valid <= 1'b0;
    else cfg_valid <= send;
  end

  clock_gate u_data_gate (
    .clk(ck_half),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    cfg_data <= buffer_data[send_index][63:0];
  end

  // Register the returns; the lane map register feeds the read path's erasure stage
  always_ff @(posedge ck_half) begin
    if (!rst_half_n) done <= 1'b0;
    else done <= cfg_done;
  end

  always_ff @(posedge ck_half) begin
    lane_map <= cfg_lane_map;
  end

endmodule
