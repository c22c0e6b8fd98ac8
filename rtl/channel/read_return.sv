// Read return toward the memory controller
module read_return
  import lamprey_pkg::*;
(
  input  logic                   ck_half,
  input  logic                   rst_half_n,
  input  logic                   scan_en,
  input  logic                   half_in_reset,
  input  logic                   hw_valid,
  input  logic                   hw_last,
  input  logic [HOST_BITS-1:0]   hw_data,
  input  logic [3:0]             hw_corr_beats,
  input  logic [3:0]             hw_uncorr_beats,
  input  logic                   record_push,
  input  logic [1:0]             record_kind,
  input  logic [ADDR_BITS-1:0]   record_addr,
  input  logic [TAG_BITS-1:0]    record_tag,
  output logic [4:0]             record_count,
  input  logic                   forward_start,
  input  logic [TAG_BITS-1:0]    forward_mc_tag,
  input  logic                   forward_full,
  input  logic [HOST_BITS-1:0]   forward_low,
  input  logic [HOST_BITS-1:0]   forward_high,
  output logic                   forward_idle,
  output logic                   forward_waiting,
  output logic                   mc_rd_valid,
  output logic [HOST_BITS-1:0]   mc_rd_data,
  output logic [TAG_BITS-1:0]    mc_rd_tag,
  output logic [1:0]             mc_rd_status,
  output logic                   mc_rd_last,
  output logic                   ras_ev_valid,
  output logic                   ras_ev_fail,
  output logic [1:0]             ras_ev_kind,
  output logic [ADDR_BITS-1:0]   ras_ev_addr,
  output logic [7:0]             ras_ev_beats,
  output logic [3:0]             ras_ev_corr
);

  localparam int RECORD_WIDTH = 2 + ADDR_BITS + TAG_BITS;

  // Sample the read path's host word at the ck_half edge, between its loads
  logic cross_valid;
  logic cross_last;
  logic [HOST_BITS-1:0] cross_data;
  logic [3:0] cross_corr;
  logic [3:0] cross_uncorr;
  logic cross_clk;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) cross_valid <= 1'b0;
    else cross_valid <= hw_valid;
  end

  clock_gate u_cross_gate (
    .clk(ck_half),
    .enable(hw_valid),
    .test_enable(scan_en),
    .gated_clk(cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_last <= hw_last;
    cross_data <= hw_data;
    cross_corr <= hw_corr_beats;
    cross_uncorr <= hw_uncorr_beats;
  end

  // Record the kind, address and tag of every DRAM read in issue order
  logic [RECORD_WIDTH-1:0] head;
  logic [1:0] head_kind;
  logic [ADDR_BITS-1:0] head_addr;
  logic [TAG_BITS-1:0] head_tag;
  logic record_pop;

  assign record_pop = cross_valid && cross_last;

  /* verilator lint_off PINCONNECTEMPTY */
  channel_fifo #(
    .WIDTH(RECORD_WIDTH),
    .DEPTH(16)
  ) u_record (
    .clk(ck_half),
    .rst_n(rst_half_n),
    .scan_en(scan_en),
    .push(record_push),
    .push_data({record_kind, record_addr, record_tag}),
    .pop(record_pop),
    .head_data(head),
    .head_index(),
    .count(record_count),
    .occupied(),
    .entries()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign head_kind = head[ADDR_BITS+TAG_BITS +: 2];
  assign head_addr = head[TAG_BITS +: ADDR_BITS];
  assign head_tag = head[TAG_BITS-1:0];

  // Track the forward buffer
  logic forward_busy;
  logic forward_second;
  logic forward_first;
  logic [TAG_BITS-1:0] forward_tag;

  assign forward_idle = !forward_busy;
  assign forward_waiting = forward_busy && forward_full && !forward_second;

  // Send when neither the crossing register nor the read path holds a host word
  assign forward_first = forward_waiting && !cross_valid && !hw_valid && !half_in_reset;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) begin
      forward_busy <= 1'b0;
      forward_second <= 1'b0;
    end else begin
      if (forward_start) forward_busy <= 1'b1;
      else if (forward_second) forward_busy <= 1'b0;
      forward_second <= forward_first;
    end
  end

  always_ff @(posedge ck_half) begin
    if (forward_start) forward_tag <= forward_mc_tag;
  end

  // Drive the read data pins
  logic host_word;
  logic send;
  logic send_clk;
  logic [1:0] word_status;

  assign host_word = cross_valid && head_kind != KIND_PATROL && !half_in_reset;
  assign send = host_word || ((forward_first || forward_second) && !half_in_reset);

  always_comb begin
    if (|cross_uncorr) word_status = STATUS_POISON;
    else if (|cross_corr) word_status = STATUS_CORRECTED;
    else word_status = STATUS_CLEAN;
  end

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) mc_rd_valid <= 1'b0;
    else mc_rd_valid <= send;
  end

  clock_gate u_send_gate (
    .clk(ck_half),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (cross_valid) begin
      mc_rd_data <= cross_data;
      mc_rd_tag <= head_tag;
      mc_rd_status <= word_status;
      mc_rd_last <= cross_last;
    end else begin
      mc_rd_data <= forward_second ? forward_high : forward_low;
      mc_rd_tag <= forward_tag;
      mc_rd_status <= STATUS_FORWARDED;
      mc_rd_last <= forward_second;
    end
  end

  // Report stripe events from the beats of both host words
  logic [3:0] first_corr;
  logic [3:0] first_uncorr;
  logic [7:0] stripe_corr;
  logic [7:0] stripe_uncorr;
  logic [3:0] corr_count;
  logic event_load;
  logic event_clk;

  always_ff @(posedge ck_half) begin
    if (cross_valid && !cross_last) begin
      first_corr <= cross_corr;
      first_uncorr <= cross_uncorr;
    end
  end

  assign stripe_corr = {cross_corr, first_corr};
  assign stripe_uncorr = {cross_uncorr, first_uncorr};

  always_comb begin
    corr_count = '0;
    for (int beat = 0; beat < 8; beat++) corr_count = corr_count + {3'b000, stripe_corr[beat]};
  end

  assign event_load = record_pop && (|stripe_corr || |stripe_uncorr);

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) ras_ev_valid <= 1'b0;
    else ras_ev_valid <= event_load;
  end

  clock_gate u_event_gate (
    .clk(ck_half),
    .enable(event_load),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    ras_ev_fail <= |stripe_uncorr;
    ras_ev_kind <= head_kind;
    ras_ev_addr <= head_addr;
    ras_ev_beats <= stripe_uncorr;
    ras_ev_corr <= corr_count;
  end

`ifndef SYNTHESIS
  // Hold the checks off until the first reset, since the registers
  // start in any state before it
  logic half_reset_seen = 1'b0;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) half_reset_seen <= 1'b1;
  end

  // Check the return order
  host_word_has_record: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen) !(cross_valid && record_count == 5'd0));
  forward_in_gap: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen) !(cross_valid && (forward_first || forward_second)));

  // Check the words that follow
  forward_not_interleaved: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen)
    (mc_rd_valid && !mc_rd_last && mc_rd_status == STATUS_FORWARDED)
    |=> (half_in_reset || (mc_rd_valid && mc_rd_last && mc_rd_status == STATUS_FORWARDED)));
  read_not_interleaved: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen)
    (mc_rd_valid && !mc_rd_last && mc_rd_status != STATUS_FORWARDED)
    |=> (half_in_reset || (mc_rd_valid && mc_rd_last && mc_rd_status != STATUS_FORWARDED)));
  host_words_paired: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen)
    (cross_valid && !cross_last) |=> (cross_valid && cross_last));
`endif

endmodule
