// Host write word buffer
module host_buffer
  import lamprey_pkg::*;
(
  input  logic                        ck_half,
  input  logic                        rst_half_n,
  input  logic                        scan_en,
  input  logic                        in_reset,
  input  logic                        mc_wr_valid,
  output logic                        mc_wr_ready,
  input  logic [HOST_BITS-1:0]        mc_wr_data,
  input  logic                        owner_push,
  input  logic                        owner_config,
  input  logic [3:0]                  owner_tag,
  output logic                        arrive_valid,
  output logic [3:0]                  arrive_tag,
  output logic                        arrive_word,
  output logic                        copy_available,
  output logic [2:0]                  copy_index,
  output logic [3:0]                  copy_tag,
  output logic                        copy_word,
  input  logic                        copy_take,
  output logic [2:0]                  consume_index,
  output logic [3:0]                  consume_available,
  input  logic                        consume_write,
  input  logic                        consume_config,
  output logic [7:0][HOST_BITS-1:0]   buffer_data
);

  localparam int ENTRIES = 8;

  // Register the write port
  logic pin_valid;
  logic [HOST_BITS-1:0] pin_data;
  logic pin_clk;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) pin_valid <= 1'b0;
    else pin_valid <= mc_wr_valid && mc_wr_ready;
  end

  clock_gate u_pin_gate (
    .clk(ck_half),
    .enable(mc_wr_valid && mc_wr_ready),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= mc_wr_data;
  end

  // Track the owner of each word still to come, in command order
  logic [4:0] owner_head;
  logic [4:0] owner_count;
  logic owner_bypass;
  logic word_config;
  logic [3:0] word_tag;
  logic word_second;
  logic owner_done;
  logic owner_fifo_push;
  logic owner_fifo_pop;

  assign owner_bypass = (owner_count == 5'd0);
  assign word_config = owner_bypass ? owner_config : owner_head[4];
  assign word_tag = owner_bypass ? owner_tag : owner_head[3:0];
  assign owner_done = word_config || word_second;

  // Skip the queue when a word arrives with its command
  assign owner_fifo_push = owner_push && !(owner_bypass && pin_valid && owner_done);
  assign owner_fifo_pop = pin_valid && owner_done && !owner_bypass;

  /* verilator lint_off PINCONNECTEMPTY */
  channel_fifo #(
    .WIDTH(5),
    .DEPTH(16)
  ) u_owners (
    .clk(ck_half),
    .rst_n(rst_half_n),
    .scan_en(scan_en),
    .push(owner_fifo_push),
    .push_data({owner_config, owner_tag}),
    .pop(owner_fifo_pop),
    .head_data(owner_head),
    .head_index(),
    .count(owner_count),
    .occupied(),
    .entries()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) word_second <= 1'b0;
    else if (pin_valid) word_second <= !owner_done;
  end

  assign arrive_valid = pin_valid && !word_config;
  assign arrive_tag = word_tag;
  assign arrive_word = word_second;

  // Keep the arrival, copy, consumption and release pointers
  logic [3:0] tail;
  logic [3:0] copy_pointer;
  logic [3:0] consume_pointer;
  logic [3:0] release_pointer;
  logic [2:0][1:0] release_delay;
  logic [3:0] copy_distance;
  logic [3:0] release_distance;
  logic [3:0] occupancy;
  logic [ENTRIES-1:0] entry_config;
  logic [ENTRIES-1:0][3:0] entry_tag;
  logic [ENTRIES-1:0] entry_second;
  logic copy_pending;
  logic skip_config;

  assign copy_distance = tail - copy_pointer;
  assign release_distance = tail - release_pointer;
  assign occupancy = (copy_distance > release_distance) ? copy_distance : release_distance;

  assign copy_pending = (copy_pointer != tail);
  assign skip_config = copy_pending && entry_config[copy_pointer[2:0]];

  assign copy_available = copy_pending && !entry_config[copy_pointer[2:0]];
  assign copy_index = copy_pointer[2:0];
  assign copy_tag = entry_tag[copy_pointer[2:0]];
  assign copy_word = entry_second[copy_pointer[2:0]];

  assign consume_index = consume_pointer[2:0];
  assign consume_available = tail - consume_pointer;

  // Release a write's words three ck_half edges after its issue, since the write path
  // loads them at the fifth and seventh ck_mem edges
  always_ff @(posedge ck_half) begin
    if (!rst_half_n) begin
      tail <= '0;
      copy_pointer <= '0;
      consume_pointer <= '0;
      release_pointer <= '0;
      release_delay[0] <= '0;
      release_delay[1] <= '0;
      release_delay[2] <= '0;
    end else begin
      if (pin_valid) tail <= tail + 4'd1;
      if (copy_take || skip_config) copy_pointer <= copy_pointer + 4'd1;
      if (consume_write) consume_pointer <= consume_pointer + 4'd2;
      else if (consume_config) consume_pointer <= consume_pointer + 4'd1;
      release_delay[0] <= consume_write ? 2'd2 : {1'b0, consume_config};
      release_delay[1] <= release_delay[0];
      release_delay[2] <= release_delay[1];
      release_pointer <= release_pointer + {2'b00, release_delay[2]};
    end
  end

  // Store the words
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic write_enable;
    logic entry_clk;
    logic [HOST_BITS-1:0] stored_data;
    logic stored_config;
    logic [3:0] stored_tag;
    logic stored_second;

    assign write_enable = pin_valid && (tail[2:0] == 3'(entry));

    clock_gate u_gate (
      .clk(ck_half),
      .enable(write_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= pin_data;
      stored_config <= word_config;
      stored_tag <= word_tag;
      stored_second <= word_second;
    end

    assign buffer_data[entry] = stored_data;
    assign entry_config[entry] = stored_config;
    assign entry_tag[entry] = stored_tag;
    assign entry_second[entry] = stored_second;
  end

  // Raise ready only with two free entries beyond the word in the pin register
  always_ff @(posedge ck_half) begin
    if (!rst_half_n) mc_wr_ready <= 1'b0;
    else mc_wr_ready <= !in_reset && ({1'b0, occupancy} + {4'b0000, pin_valid} <= 5'(ENTRIES - 2));
  end

`ifndef SYNTHESIS
  // Hold the checks off until the first reset, since the registers
  // start in any state before it
  logic half_reset_seen = 1'b0;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) half_reset_seen <= 1'b1;
  end

  // Check the buffer
  buffer_no_overflow: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen) !(pin_valid && occupancy == 4'(ENTRIES)));
  word_has_owner: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen) !(pin_valid && owner_bypass && !owner_push));
  write_words_present: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen)
    !consume_write || (consume_available >= 4'd2 && !entry_config[consume_pointer[2:0]] && !entry_second[consume_pointer[2:0]]));
  config_word_present: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen)
    !consume_config || (consume_available >= 4'd1 && entry_config[consume_pointer[2:0]]));
`endif

endmodule
