// Park store for one channel
module park_store (
  input  logic         clk,
  input  logic         clear_n,
  input  logic         scan_en,
  input  logic         mem_phase,
  input  logic         park_valid,
  input  logic [1:0]   park_row,
  input  logic [287:0] park_data,
  input  logic [1:0]   park_flags,
  input  logic         release_valid,
  input  logic [5:0]   release_slot,
  input  logic         drop_free_valid,
  input  logic [5:0]   drop_free_slot,
  input  logic         empty_free_valid,
  input  logic [5:0]   empty_free_slot,
  input  logic [3:0]   keep_valid,
  input  logic [3:0][5:0] keep_slot,
  input  logic         dump_keep_valid,
  input  logic [5:0]   dump_keep_slot,
  input  logic         fetch_req,
  input  logic [5:0]   fetch_slot,
  input  logic [1:0]   fetch_row,
  output logic         fetch_done,
  output logic [289:0] row_data,
  output logic         report_valid,
  output logic [5:0]   report_slot,
  output logic         report_parked
);

  logic         row_valid;
  logic [1:0]   row_index;
  logic [1:0]   row_flags;
  logic [287:0] row_word;
  logic         row_word_clock;
  logic [63:0]  busy;
  logic [63:0]  busy_next;
  logic [63:0]  free_mask;
  logic [5:0]   staging_slot;
  logic         staging_ok;
  logic [63:0]  staging_mask;
  logic [63:0]  search_free;
  logic [7:0]   search_group;
  logic [2:0]   group_pick;
  logic         pick_ok;
  logic [2:0]   pick_group;
  logic [7:0]   pick_slots;
  logic [5:0]   spare_slot;
  logic         spare_ok;
  logic         stripe_fail;
  logic         stripe_lost;
  logic         row_written;
  logic         first_row;
  logic         fail_so_far;
  logic         lost_so_far;
  logic         stripe_end;
  logic         result_now;
  logic         park_now;
  logic         cross_load;
  logic         release_seen;
  logic [5:0]   release_seen_slot;
  logic         drop_seen;
  logic [5:0]   drop_seen_slot;
  logic         empty_seen;
  logic [5:0]   empty_seen_slot;
  logic         fetch_seen;
  logic [5:0]   fetch_seen_slot;
  logic [1:0]   fetch_seen_row;
  logic [3:0]   keep_seen;
  logic [3:0][5:0] keep_seen_slot;
  logic [63:0]  keep_mask;
  logic         dump_keep_seen;
  logic [5:0]   dump_keep_seen_slot;
  logic         dump_free_owed;
  logic         dump_issue;
  logic         read_back;
  logic         hold_valid;
  logic [5:0]   hold_slot;
  logic         hold_parked;
  logic         sram_select;
  logic [7:0]   sram_addr;
  logic [127:0] data_low_read;
  logic [127:0] data_high_read;
  logic [33:0]  check_read;
  logic         row_data_clock;

  function automatic logic [63:0] slot_decode(input logic valid, input logic [5:0] slot);
    slot_decode = valid ? (64'd1 << slot) : 64'd0;
  endfunction

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [3:0] half;
    lowest_of_eight[2] = !(|bits[3:0]) && (|bits[7:4]);
    half = lowest_of_eight[2] ? bits[7:4] : bits[3:0];
    lowest_of_eight[1] = !(|half[1:0]) && (|half[3:2]);
    lowest_of_eight[0] = lowest_of_eight[1] ? !half[2] && half[3] : !half[0] && half[1];
  endfunction

  // Register the park rows at the macros
  always_ff @(posedge clk) begin
    if (!clear_n) row_valid <= 1'b0;
    else row_valid <= park_valid;
    row_index <= park_row;
    row_flags <= park_flags;
  end

  clock_gate u_row_word_gate (
    .clk(clk),
    .enable(park_valid),
    .test_enable(scan_en),
    .gated_clk(row_word_clock)
  );

  always_ff @(posedge row_word_clock) begin
    row_word <= park_data;
  end

  // Sample the ck_half and ck_qtr requests between ck_half edges
  assign cross_load = !mem_phase;

  always_ff @(posedge clk) begin
    if (cross_load) begin
      release_seen <= release_valid;
      release_seen_slot <= release_slot;
      drop_seen <= drop_free_valid;
      drop_seen_slot <= drop_free_slot;
      empty_seen <= empty_free_valid;
      empty_seen_slot <= empty_free_slot;
      fetch_seen <= fetch_req;
      fetch_seen_slot <= fetch_slot;
      fetch_seen_row <= fetch_row;
      keep_seen <= keep_valid;
      keep_seen_slot <= keep_slot;
      dump_keep_seen <= dump_keep_valid;
      dump_keep_seen_slot <= dump_keep_slot;
    end
  end

  // Issue a dump read on the cycle before a ck_half edge, so that its row
  // lands in the output registers on the edge between ck_half edges
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      dump_issue <= 1'b0;
      read_back <= 1'b0;
    end else begin
      dump_issue <= cross_load && fetch_seen && !fetch_done && !read_back;
      read_back <= dump_issue;
    end
  end

  // Write the staging row unless a dump read takes the port or no slot is free
  assign row_written = row_valid && staging_ok && !dump_issue;
  assign sram_select = dump_issue || row_written;
  assign sram_addr = dump_issue ? {fetch_seen_slot, fetch_seen_row} : {staging_slot, row_index};

  sram_park_data_256x128 u_data_low (
    .clk(clk),
    .select(sram_select),
    .write(!dump_issue),
    .addr(sram_addr),
    .write_data(row_word[127:0]),
    .read_data(data_low_read)
  );

  sram_park_data_256x128 u_data_high (
    .clk(clk),
    .select(sram_select),
    .write(!dump_issue),
    .addr(sram_addr),
    .write_data(row_word[255:128]),
    .read_data(data_high_read)
  );

  sram_park_check_256x34 u_check (
    .clk(clk),
    .select(sram_select),
    .write(!dump_issue),
    .addr(sram_addr),
    .write_data({row_flags, row_word[287:256]}),
    .read_data(check_read)
  );

  // Register the dump row at the macros and acknowledge it
  clock_gate u_row_data_gate (
    .clk(clk),
    .enable(read_back),
    .test_enable(scan_en),
    .gated_clk(row_data_clock)
  );

  always_ff @(posedge row_data_clock) begin
    row_data <= {check_read, data_high_read, data_low_read};
  end

  always_ff @(posedge clk) begin
    if (cross_load) fetch_done <= clear_n && (read_back || (fetch_done && fetch_seen));
  end

  // Follow the stripe across its four rows
  assign first_row = row_index == 2'd0;
  assign fail_so_far = (!first_row && stripe_fail) || (|row_flags);
  assign lost_so_far = (!first_row && stripe_lost) || !row_written;
  assign stripe_end = row_valid && row_index == 2'd3;
  assign result_now = stripe_end && fail_so_far;
  assign park_now = result_now && !lost_so_far;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      stripe_fail <= 1'b0;
      stripe_lost <= 1'b0;
    end else if (row_valid) begin
      stripe_fail <= fail_so_far;
      stripe_lost <= lost_so_far;
    end
  end

  // Mark the parked slot busy and free the released and dropped ones
  assign free_mask = slot_decode(release_seen, release_seen_slot)
                   | slot_decode(drop_seen, drop_seen_slot)
                   | slot_decode(empty_seen, empty_seen_slot)
                   | slot_decode(dump_free_owed && !dump_keep_seen, dump_keep_seen_slot);
  assign busy_next = (busy & ~free_mask) | slot_decode(park_now, staging_slot);

  // Clear every slot but those that formed sideband records still name and
  // the one being dumped
  always_comb begin
    keep_mask = 64'd0;
    for (int keep = 0; keep < 4; keep++) keep_mask = keep_mask | slot_decode(keep_seen[keep], keep_seen_slot[keep]);
  end

  always_ff @(posedge clk) begin
    if (!clear_n) busy <= keep_mask | slot_decode(dump_keep_seen, dump_keep_seen_slot);
    else busy <= busy_next;
  end

  // Keep the slot of a dump in progress through the clear, so that the dump
  // returns the stripe parked there, and free it once the dump has ended,
  // unless a formed record names it too
  always_ff @(posedge clk) begin
    if (!clear_n) dump_free_owed <= dump_keep_seen && !keep_mask[dump_keep_seen_slot];
    else dump_free_owed <= dump_free_owed && dump_keep_seen;
  end

  // Register the free slots other than staging, with a flag per group of
  // eight
  assign staging_mask = slot_decode(staging_ok, staging_slot);

  always_ff @(posedge clk) begin
    search_free <= ~busy & ~staging_mask;
    for (int group = 0; group < 8; group++) begin
      search_group[group] <= |(~busy[8 * group +: 8] & ~staging_mask[8 * group +: 8]);
    end
  end

  // Pick the lowest free group and take its slots
  assign group_pick = lowest_of_eight(search_group);

  always_ff @(posedge clk) begin
    pick_ok <= |search_group;
    pick_group <= group_pick;
    pick_slots <= search_free[8 * group_pick +: 8];
  end

  // Pick the lowest free slot in that group
  always_ff @(posedge clk) begin
    spare_ok <= pick_ok;
    spare_slot <= {pick_group, lowest_of_eight(pick_slots)};
  end

  // Move staging to the spare slot after a park, or once one frees up. The
  // spare is three cycles old, so a freed slot counts as free from the fourth
  // cycle on. Parks are at least four cycles apart, because a stripe takes
  // four rows, so every spare that is used was found after the last move of
  // staging. The clear leaves staging empty, because a kept slot may be
  // slot 0, and the first cycle after it takes the spare. The search needs
  // no clear, since it refills from the busy bits of the clear.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      staging_ok <= 1'b0;
      staging_slot <= 6'd0;
    end else if (park_now || !staging_ok) begin
      staging_ok <= spare_ok;
      staging_slot <= spare_slot;
    end
  end

  // Hold a result that completes on a ck_half edge for one cycle
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      hold_valid <= 1'b0;
    end else if (cross_load) begin
      hold_valid <= 1'b0;
    end else if (result_now) begin
      hold_valid <= 1'b1;
      hold_slot <= staging_slot;
      hold_parked <= park_now;
    end
  end

  // Report each failing stripe between ck_half edges, in stripe order. The
  // clear is applied on the same edges, so that these registers never change
  // on a ck_half edge.
  always_ff @(posedge clk) begin
    if (cross_load) begin
      report_valid <= clear_n && (result_now || hold_valid);
      report_slot <= result_now ? staging_slot : hold_slot;
      report_parked <= result_now ? park_now : hold_parked;
    end
  end

  // Check the crossing loads
  assert property (@(posedge clk) !(mem_phase && cross_load));

`ifndef SYNTHESIS
  // Hold the checks off until the first reset, since the registers start in
  // any state before it. A div_sync that moves the phase holds them off
  // again until the next reset, as the reset is held around such a pulse. A
  // random start can pulse clear_n before the divider is synchronized.
  logic reset_seen = 1'b0;
  logic mem_phase_last;
  logic phase_slip;

  assign phase_slip = mem_phase == mem_phase_last;

  always_ff @(posedge clk) begin
    mem_phase_last <= mem_phase;
    if (!clear_n) reset_seen <= 1'b1;
    else if (phase_slip) reset_seen <= 1'b0;
  end

  // Check that every spare in use is current and the dump read timing
  assert property (@(posedge clk) disable iff (!clear_n || !reset_seen)
    !(park_now && spare_ok && (spare_slot == staging_slot || busy[spare_slot])));

  assert property (@(posedge clk) disable iff (!reset_seen || phase_slip) !(mem_phase && read_back));
`endif

endmodule
