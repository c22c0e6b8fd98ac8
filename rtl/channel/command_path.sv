// Command path and PHY issue
module command_path
  import lamprey_pkg::*;
#(
  parameter int PENDING_ENTRIES = 16
) (
  input  logic                   ck_half,
  input  logic                   rst_half_n,
  input  logic                   scan_en,
  input  logic                   in_reset,
  input  logic                   mc_cmd_valid,
  output logic                   mc_cmd_ready,
  input  logic [1:0]             mc_cmd_op,
  input  logic [ADDR_BITS-1:0]   mc_cmd_addr,
  input  logic [TAG_BITS-1:0]    mc_cmd_tag,
  output logic                   owner_push,
  output logic                   owner_config,
  output logic [3:0]             owner_tag,
  input  logic                   arrive_valid,
  input  logic [3:0]             arrive_tag,
  input  logic                   arrive_word,
  input  logic                   copy_take,
  input  logic [3:0]             copy_tag,
  input  logic                   copy_word,
  input  logic [2:0]             consume_index,
  input  logic [3:0]             consume_available,
  output logic                   consume_write,
  output logic                   consume_config,
  output logic                   forward_start,
  output logic [3:0]             forward_tag,
  output logic [TAG_BITS-1:0]    forward_mc_tag,
  input  logic                   forward_reading,
  input  logic [3:0]             forward_reading_tag,
  input  logic                   forward_idle,
  input  logic                   forward_waiting,
  output logic                   record_push,
  output logic [1:0]             record_kind,
  output logic [ADDR_BITS-1:0]   record_addr,
  output logic [TAG_BITS-1:0]    record_tag,
  input  logic [4:0]             record_count,
  output logic                   config_send,
  input  logic                   config_done,
  input  logic                   scrub_req,
  input  logic                   scrub_force,
  input  logic [ADDR_BITS-1:0]   scrub_addr,
  output logic                   scrub_ack,
  output logic [2:0]             launch_index,
  output logic                   phy_cmd_valid,
  output logic                   phy_cmd_write,
  output logic [ADDR_BITS-1:0]   phy_cmd_addr
);

  localparam int TAGS = PENDING_ENTRIES / 2;
  localparam int QUEUE_WIDTH = 2 + ADDR_BITS + TAG_BITS + 4;
  localparam int RETRY_WIDTH = 5 + 1 + 4 + ADDR_BITS + TAG_BITS;
  localparam int RECORD_DEPTH = 16;

  // A forward that has waited this many ck_half cycles for its gap on mc_rd gets
  // an empty issue slot of its own. Any read returns sooner, so this acts only when
  // the forward read was late for the gap of the hit's own slot.
  localparam int GAP_WAIT = 20;

  // Register the command at the pins
  logic pin_valid;
  logic [1:0] pin_op;
  logic [ADDR_BITS-1:0] pin_addr;
  logic [TAG_BITS-1:0] pin_tag;
  logic pin_clk;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) pin_valid <= 1'b0;
    else pin_valid <= mc_cmd_valid && mc_cmd_ready;
  end

  clock_gate u_pin_gate (
    .clk(ck_half),
    .enable(mc_cmd_valid && mc_cmd_ready),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_op <= mc_cmd_op;
    pin_addr <= mc_cmd_addr;
    pin_tag <= mc_cmd_tag;
  end

  logic pin_read;
  logic pin_write;
  logic pin_retry;
  logic pin_config;

  assign pin_read = pin_valid && pin_op == OP_READ;
  assign pin_write = pin_valid && pin_op == OP_WRITE;
  assign pin_retry = pin_valid && pin_op == OP_RETRY;
  assign pin_config = pin_valid && pin_op == OP_CONFIG;

  // Compare and keep the pending-write tags
  logic hit;
  logic [3:0] hit_tag;
  logic [3:0] allocate_tag;
  logic [4:0] tags_free;
  logic issue_write;
  logic [3:0] issue_tag;
  logic [TAGS-1:0] forward_outstanding;
  logic [TAGS-1:0][1:0] arrived;
  logic [TAGS-1:0][1:0] copied;

  pending_tags #(
    .TAGS(TAGS)
  ) u_tags (
    .ck_half(ck_half),
    .rst_half_n(rst_half_n),
    .lookup_addr(pin_addr),
    .hit(hit),
    .hit_tag(hit_tag),
    .allocate(pin_write),
    .allocate_tag(allocate_tag),
    .free_count(tags_free),
    .arrive_valid(arrive_valid),
    .arrive_tag(arrive_tag),
    .arrive_word(arrive_word),
    .copy_valid(copy_take),
    .copy_tag(copy_tag),
    .copy_word(copy_word),
    .issue_valid(issue_write),
    .issue_tag(issue_tag),
    .forward_outstanding(forward_outstanding),
    .arrived(arrived),
    .copied(copied)
  );

  assign owner_push = pin_write || pin_config;
  assign owner_config = pin_config;
  assign owner_tag = allocate_tag;

  // Queue READ, WRITE and CONFIG in acceptance order
  logic queue_pop;
  logic [QUEUE_WIDTH-1:0] queue_head;
  logic [4:0] queue_count;
  logic [1:0] head_op;
  logic [ADDR_BITS-1:0] head_addr;
  logic [TAG_BITS-1:0] head_tag;
  logic [3:0] head_write_tag;
  logic head_valid;

  /* verilator lint_off PINCONNECTEMPTY */
  channel_fifo #(
    .WIDTH(QUEUE_WIDTH),
    .DEPTH(16)
  ) u_queue (
    .clk(ck_half),
    .rst_n(rst_half_n),
    .scan_en(scan_en),
    .push(pin_valid && !pin_retry),
    .push_data({pin_op, pin_addr, pin_tag, allocate_tag}),
    .pop(queue_pop),
    .head_data(queue_head),
    .head_index(),
    .count(queue_count),
    .occupied(),
    .entries()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign {head_op, head_addr, head_tag, head_write_tag} = queue_head;
  assign head_valid = (queue_count != 5'd0);

  // Count CONFIGs accepted and applied; a RETRY keeps the count from its acceptance
  logic [4:0] configs_accepted;
  logic [4:0] configs_applied;
  logic config_wait;
  logic config_go;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) begin
      configs_accepted <= '0;
      configs_applied <= '0;
      config_wait <= 1'b0;
    end else begin
      if (pin_config) configs_accepted <= configs_accepted + 5'd1;
      if (config_go) config_wait <= 1'b1;
      else if (config_wait && config_done) config_wait <= 1'b0;
      if (config_wait && config_done) configs_applied <= configs_applied + 5'd1;
    end
  end

  // Hold RETRYs outside the command queue
  logic retry_go;
  logic [1:0] retry_pick;
  logic [3:0] retry_occupied;
  logic [3:0][RETRY_WIDTH-1:0] retry_entries;
  logic [2:0] retry_count;
  logic [3:0] retry_hit;
  logic [3:0][3:0] retry_tag;
  logic [3:0] retry_behind_config;
  logic [3:0] retry_ready;
  logic retry_any;
  logic retries_before_config;

  retry_queue #(
    .WIDTH(RETRY_WIDTH),
    .DEPTH(4)
  ) u_retries (
    .ck_half(ck_half),
    .rst_half_n(rst_half_n),
    .scan_en(scan_en),
    .push(pin_retry),
    .push_data({configs_accepted, hit, hit_tag, pin_addr, pin_tag}),
    .remove(retry_go),
    .remove_index(retry_pick),
    .occupied(retry_occupied),
    .entries(retry_entries),
    .count(retry_count)
  );

  // Decode the entries; a hit can go once its four rows are copied and the forward buffer is free
  for (genvar slot = 0; slot < 4; slot++) begin : g_retry
    assign retry_hit[slot] = retry_entries[slot][RETRY_WIDTH-6];
    assign retry_tag[slot] = retry_entries[slot][RETRY_WIDTH-7 -: 4];
    assign retry_behind_config[slot] = retry_entries[slot][RETRY_WIDTH-1 -: 5] != configs_applied;
    assign retry_ready[slot] = retry_occupied[slot] && !retry_behind_config[slot]
                               && (!retry_hit[slot] || (&copied[retry_tag[slot]] && forward_idle));
  end

  always_comb begin
    retry_pick = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (retry_ready[slot]) retry_pick = 2'(slot);
    end
  end

  assign retry_any = |retry_ready;
  assign retries_before_config = |(retry_occupied & ~retry_behind_config);

  logic picked_hit;
  logic [3:0] picked_tag;
  logic [ADDR_BITS-1:0] picked_addr;
  logic [TAG_BITS-1:0] picked_mc_tag;

  assign picked_hit = retry_hit[retry_pick];
  assign picked_tag = retry_tag[retry_pick];
  assign picked_addr = retry_entries[retry_pick][TAG_BITS +: ADDR_BITS];
  assign picked_mc_tag = retry_entries[retry_pick][TAG_BITS-1:0];

  // Keep the tags that a retry or the forward read in progress still needs
  always_comb begin
    for (int tag = 0; tag < TAGS; tag++) begin
      forward_outstanding[tag] = forward_reading && forward_reading_tag == 4'(tag);
      for (int slot = 0; slot < 4; slot++) begin
        if (retry_occupied[slot] && retry_hit[slot] && retry_tag[slot] == 4'(tag)) forward_outstanding[tag] = 1'b1;
      end
    end
  end

  // Reserve read record entries for accepted READs and RETRYs
  logic [4:0] reads_reserved;
  logic [5:0] record_free;
  logic pin_reads;
  logic head_read_go;

  assign pin_reads = pin_read || pin_retry;
  assign record_free = 6'(RECORD_DEPTH) - {1'b0, record_count} - {1'b0, reads_reserved};

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) reads_reserved <= '0;
    else reads_reserved <= reads_reserved + {4'b0000, pin_reads} - {4'b0000, head_read_go} - {4'b0000, retry_go};
  end

  // Register the scrub request; one seen within six cycles of an ack is the old one
  logic scrub_req_pin;
  logic scrub_force_pin;
  logic [ADDR_BITS-1:0] scrub_addr_pin;
  logic [2:0] scrub_holdoff;
  logic patrol_go;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) begin
      scrub_req_pin <= 1'b0;
      scrub_force_pin <= 1'b0;
    end else begin
      scrub_req_pin <= scrub_req;
      scrub_force_pin <= scrub_force;
    end
  end

  always_ff @(posedge ck_half) begin
    scrub_addr_pin <= scrub_addr;
  end

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) scrub_holdoff <= '0;
    else if (patrol_go) scrub_holdoff <= 3'd6;
    else if (scrub_holdoff != 3'd0) scrub_holdoff <= scrub_holdoff - 3'd1;
  end

  // Issue one stripe command per two ck_half cycles, in priority order
  logic slot_busy;
  logic slot_open;
  logic [4:0] forward_wait;
  logic gap_slot;
  logic head_config;
  logic patrol_allowed;
  logic forced_patrol_go;
  logic spare_patrol_go;
  logic head_write_go;
  logic retry_hit_go;
  logic retry_miss_go;
  logic slot_used;

  assign slot_open = !slot_busy && !in_reset;
  assign gap_slot = slot_open && forward_waiting && forward_wait == 5'(GAP_WAIT);

  assign retry_go = slot_open && !gap_slot && retry_any;
  assign retry_hit_go = retry_go && picked_hit;
  assign retry_miss_go = retry_go && !picked_hit;

  assign head_config = head_valid && head_op == OP_CONFIG;
  assign patrol_allowed = scrub_req_pin && scrub_holdoff == 3'd0 && !head_config
                          && record_free >= 6'd3 + {5'b00000, pin_reads};
  assign forced_patrol_go = slot_open && !gap_slot && !retry_any && scrub_force_pin && patrol_allowed;

  assign head_read_go = slot_open && !gap_slot && !retry_any && !forced_patrol_go
                        && head_valid && head_op == OP_READ;
  assign head_write_go = slot_open && !gap_slot && !retry_any && !forced_patrol_go
                         && head_valid && head_op == OP_WRITE && &arrived[head_write_tag];

  assign spare_patrol_go = slot_open && !gap_slot && !retry_any && !head_valid && patrol_allowed;
  assign patrol_go = forced_patrol_go || spare_patrol_go;

  assign slot_used = gap_slot || retry_go || patrol_go || head_read_go || head_write_go;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) slot_busy <= 1'b0;
    else slot_busy <= slot_used;
  end

  always_ff @(posedge ck_half) begin
    if (!rst_half_n || !forward_waiting || gap_slot) forward_wait <= '0;
    else if (forward_wait != 5'(GAP_WAIT)) forward_wait <= forward_wait + 5'd1;
  end

  // Send a CONFIG once every read and retry accepted before it has finished
  assign config_go = head_config && !config_wait && consume_available != 4'd0 && !in_reset
                     && record_count == 5'd0 && !retries_before_config && forward_idle;
  assign config_send = config_go;
  assign consume_config = config_go;

  assign queue_pop = head_read_go || head_write_go || (config_wait && config_done);

  // Mark the issue in the tags, the host word buffer and the read record
  assign issue_write = head_write_go;
  assign issue_tag = head_write_tag;
  assign consume_write = head_write_go;

  assign forward_start = retry_hit_go;
  assign forward_tag = picked_tag;
  assign forward_mc_tag = picked_mc_tag;

  assign record_push = retry_miss_go || patrol_go || head_read_go;

  always_comb begin
    if (retry_miss_go) begin
      record_kind = KIND_RETRY;
      record_addr = picked_addr;
      record_tag = picked_mc_tag;
    end else if (patrol_go) begin
      record_kind = KIND_PATROL;
      record_addr = scrub_addr_pin;
      record_tag = '0;
    end else begin
      record_kind = KIND_READ;
      record_addr = head_addr;
      record_tag = head_tag;
    end
  end

  // Drive the PHY command pins
  logic phy_issue;

  assign phy_issue = retry_miss_go || patrol_go || head_read_go || head_write_go;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) begin
      phy_cmd_valid <= 1'b0;
      scrub_ack <= 1'b0;
    end else begin
      phy_cmd_valid <= phy_issue;
      scrub_ack <= patrol_go;
    end
  end

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) phy_cmd_write <= 1'b0;
    else if (phy_issue) phy_cmd_write <= head_write_go;
  end

  always_ff @(posedge ck_half) begin
    if (phy_issue) phy_cmd_addr <= head_write_go ? head_addr : record_addr;
    if (head_write_go) launch_index <= consume_index;
  end

  // Raise ready only with two free entries in every table beyond the pin register's command.
  // An overdue patrol read holds one more record entry back, so that a stream of
  // READs can't keep it out.
  logic ready_next;
  logic patrol_due;

  assign patrol_due = scrub_force_pin && scrub_holdoff == 3'd0;

  assign ready_next = !in_reset
                      && 5'd16 - queue_count >= 5'd2 + {4'b0000, pin_valid && !pin_retry}
                      && tags_free >= 5'd2 + {4'b0000, pin_write}
                      && 3'd4 - retry_count >= 3'd2 + {2'b00, pin_retry}
                      && record_free >= 6'd2 + {5'b00000, pin_reads} + {5'b00000, patrol_go}
                                         + {5'b00000, patrol_due};

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) mc_cmd_ready <= 1'b0;
    else mc_cmd_ready <= ready_next;
  end

`ifndef SYNTHESIS
  // Hold the checks off until the first reset, since the registers
  // start in any state before it
  logic half_reset_seen = 1'b0;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) half_reset_seen <= 1'b1;
  end

  // Check the tables
  record_no_overflow: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen)
    {1'b0, record_count} + {1'b0, reads_reserved} <= 6'(RECORD_DEPTH));
  one_issue_per_slot: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen) !(slot_busy && slot_used));
  write_data_in_order: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen)
    !head_write_go || consume_available >= 4'd2);
`endif

endmodule
