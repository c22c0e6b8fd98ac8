// Write encode and PHY write data
module write_path
  import lamprey_pkg::*;
(
  input  logic                      ck_mem,
  input  logic                      rst_mem_n,
  input  logic                      half_phase,
  input  logic                      scan_en,
  input  logic                      launch_valid,
  input  logic [2:0]                launch_index,
  input  logic [7:0][HOST_BITS-1:0] buffer_data,
  output logic                      phy_wr_valid,
  output logic [PHY_BITS-1:0]       phy_wr_data
);

  // Take the write command from ck_half between its edges
  logic launch_load;
  logic launch_seen;
  logic [2:0] launch_seen_index;

  assign launch_load = !half_phase;

  always_ff @(posedge ck_mem) begin
    if (launch_load) begin
      launch_seen <= rst_mem_n && launch_valid;
      launch_seen_index <= launch_index;
    end
  end

  // Count ck_mem edges from the command edge, up to the last PHY word.
  // WRITE_DATA_DELAY is even, so that both host words load between ck_half edges.
  localparam int FIRST_OUT = WRITE_DATA_DELAY;
  localparam int LAST_OUT = WRITE_DATA_DELAY + 3;

  logic [LAST_OUT-1:2] stage_valid;
  logic [FIRST_OUT:2][2:0] stage_index;

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) stage_valid <= '0;
    else stage_valid <= {stage_valid[LAST_OUT-2:2], half_phase && launch_seen};
  end

  always_ff @(posedge ck_mem) begin
    stage_index[2] <= launch_seen_index;
    for (int stage = 3; stage <= FIRST_OUT; stage++) stage_index[stage] <= stage_index[stage-1];
  end

  // Load each host word one edge before its first PHY word
  logic word_load;
  logic [2:0] word_index;
  logic word_clk;
  logic [HOST_BITS-1:0] write_word;

  assign word_load = stage_valid[FIRST_OUT-2] || stage_valid[FIRST_OUT];
  assign word_index = stage_valid[FIRST_OUT-2] ? stage_index[FIRST_OUT-2] : stage_index[FIRST_OUT] + 3'd1;

  clock_gate u_word_gate (
    .clk(ck_mem),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word <= buffer_data[word_index];
  end

  // Encode the two beats of one PHY word
  logic select_high;
  logic [DATA_BITS-1:0] encode_data;
  logic [1:0][7:0] check16;
  logic [1:0][7:0] check17;
  logic [PHY_BITS-1:0] encoded;

  assign select_high = stage_valid[FIRST_OUT] || stage_valid[FIRST_OUT+2];
  assign encode_data = select_high ? write_word[HOST_BITS-1:DATA_BITS] : write_word[DATA_BITS-1:0];

  for (genvar beat = 0; beat < 2; beat++) begin : g_beat
    rs_encode u_encode (
      .data(encode_data[128*beat +: 128]),
      .check16(check16[beat]),
      .check17(check17[beat])
    );

    for (genvar position = 0; position < 16; position++) begin : g_symbol
      assign encoded[16*position + 8*beat +: 8] = encode_data[128*beat + 8*position +: 8];
    end

    assign encoded[16*16 + 8*beat +: 8] = check16[beat];
    assign encoded[16*17 + 8*beat +: 8] = check17[beat];
  end

  // Drive the PHY write pins
  logic word_out;
  logic out_clk;

  assign word_out = |stage_valid[LAST_OUT-1:FIRST_OUT-1];

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) phy_wr_valid <= 1'b0;
    else phy_wr_valid <= word_out;
  end

  clock_gate u_out_gate (
    .clk(ck_mem),
    .enable(word_out),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    phy_wr_data <= encoded;
  end

  // Check the crossing loads
  launch_stable: assert property (@(posedge ck_mem) !(half_phase && launch_load));

`ifndef SYNTHESIS
  // Hold the checks off until the first reset, since the registers
  // start in any state before it
  logic mem_reset_seen = 1'b0;

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) mem_reset_seen <= 1'b1;
  end

  write_word_stable: assert property (@(posedge ck_mem) disable iff (!mem_reset_seen) !(half_phase && word_load));
`endif

endmodule
