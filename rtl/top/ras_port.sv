// RAS sideband port registers
module ras_port (
  input  logic            clk,
  input  logic            clear_n,
  input  logic            in_reset,
  input  logic            scan_en,
  input  logic            word_valid,
  input  logic [31:0]     word_data,
  input  logic            word_last,
  input  logic [3:0][4:0] drop_count,
  output logic            port_ready,
  output logic            taken_first,
  output logic [1:0]      taken_channel,
  output logic [3:0]      taken_count,
  output logic            taken_last,
  output logic            ras_valid,
  output logic [31:0]     ras_data,
  input  logic            ras_ready
);

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        ras_last;
  logic        push;
  logic        out_free;
  logic        taken;
  logic [31:0] next_data;
  logic [4:0]  fill_count;
  logic        out_clock;
  logic        skid_clock;

  // Take a word from the framer while the skid register is empty
  assign port_ready = !skid_valid;
  assign push = word_valid && port_ready;
  assign out_free = !ras_valid || ras_ready;
  assign taken = ras_valid && ras_ready;

  // Fill in the channel's drop count as a first word is offered. The count
  // is taken back only once the word has been transferred, so a word lost to
  // rst_qtr_n loses no count. A first word of the same channel transferred on
  // this edge has not been taken back yet, so its count is taken off here.
  // The count is never more than 15 above that of the word on offer, so what
  // is left fits the field.
  always_comb begin
    next_data = skid_valid ? skid_data : word_data;
    fill_count = drop_count[next_data[27:26]];
    if (taken && ras_data[31] && ras_data[27:26] == next_data[27:26])
      fill_count = fill_count > 5'(ras_data[25:22]) ? fill_count - 5'(ras_data[25:22]) : 5'd0;
    if (next_data[31]) next_data[25:22] = fill_count[3:0];
  end

  // Offer the skid word first, else the new one
  always_ff @(posedge clk) begin
    if (!clear_n || in_reset) begin
      ras_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      ras_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_free),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!clear_n || in_reset) ras_data <= '0;
    else if (skid_valid || push) ras_data <= next_data;
    ras_last <= skid_valid ? skid_last : word_last;
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(push && !out_free),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= word_data;
    skid_last <= word_last;
  end

  // Report each transferred first and last word to the queue
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      taken_first <= 1'b0;
      taken_last <= 1'b0;
    end else begin
      taken_first <= taken && ras_data[31];
      taken_last <= taken && ras_last;
    end
    taken_channel <= ras_data[27:26];
    taken_count <= ras_data[25:22];
  end

endmodule
