// RAS event pairing and queue
module ras_collect
  import lamprey_pkg::*;
(
  input  logic             clk,
  input  logic             clear_n,
  input  logic             scan_en,
  input  logic             qtr_phase,
  input  logic             park_cleared,
  input  logic             queue_in_reset,
  input  logic             queue_clear_n,
  input  logic             record_done,
  input  logic             taken_first,
  input  logic [1:0]       taken_channel,
  input  logic [3:0]       taken_count,
  input  logic             taken_last,
  input  logic             waiting_first,
  input  logic [1:0]       waiting_channel,
  input  logic [3:0]       waiting_count,
  input  logic [3:0]       ev_valid,
  input  logic [3:0]       ev_fail,
  input  logic [3:0][1:0]  ev_kind,
  input  logic [3:0][29:0] ev_addr,
  input  logic [3:0][7:0]  ev_beats,
  input  logic [3:0][3:0]  ev_corr,
  input  logic [3:0]       report_valid,
  input  logic [3:0][5:0]  report_slot,
  input  logic [3:0]       report_parked,
  input  logic [3:0]       dump_valid,
  input  logic [3:0][5:0]  dump_slot,
  input  logic [3:0]       release_valid,
  input  logic [3:0][5:0]  release_slot,
  output logic             head_valid,
  output logic [1:0]       head_type,
  output logic [1:0]       head_channel,
  output logic             head_flag,
  output logic [45:0]      head_payload,
  output logic [3:0][4:0]  drop_count,
  output logic [3:0]       drop_free_valid,
  output logic [3:0][5:0]  drop_free_slot,
  output logic [3:0]       empty_free_valid,
  output logic [5:0]       empty_free_slot,
  output logic [3:0]       release_free_valid,
  output logic [3:0][5:0]  release_free_slot,
  output logic [3:0][3:0]  keep_valid,
  output logic [3:0][5:0]  keep_slot,
  output logic [3:0]       dump_keep_valid,
  output logic [5:0]       dump_keep_slot
);

  localparam int QUEUE_DEPTH = 8;
  localparam int KEEPS = 4;
  localparam logic [1:0] TYPE_UNCORR = RAS_UNCORR[1:0];
  localparam logic [1:0] TYPE_CORR = RAS_CORR[1:0];
  localparam logic [1:0] TYPE_DUMP = RAS_DUMP[1:0];

  // Event registers, {fail, kind, beats, addr, corrected beats}
  logic [3:0]        event_valid;
  logic [3:0][44:0]  event_word;
  logic [3:0]        event_clock;
  logic [3:0]        event_push;
  logic [3:0][3:0]   corr_add;

  // Pairing of failing events with park results
  logic [3:0]        result_push;
  logic [3:0][5:0]   result_push_slot;
  logic [3:0]        result_push_parked;
  logic [3:0]        pending_valid;
  logic [3:0]        pending_full;
  logic [3:0][39:0]  pending_head;
  logic [3:0][3:0][5:0] result_slot;
  logic [3:0][3:0]   result_parked;
  logic [3:0][1:0]   result_write;
  logic [3:0][1:0]   result_read;
  logic [3:0][2:0]   result_count;
  logic [3:0]        result_valid;
  logic [3:0]        result_full;
  logic [3:0][5:0]   result_head_slot;
  logic [3:0]        result_head_parked;
  logic [3:0]        paired;
  logic [3:0]        force_drop;
  logic [3:0]        pair_pop;

  // Corrected-beat counters
  logic [3:0][30:0]  corr_count;
  logic [3:0][6:0]   corr_timer;
  logic [3:0]        corr_ready;

  // Dump answers
  logic [3:0]        answer_valid;
  logic [3:0]        answer_refused;
  logic [3:0][5:0]   answer_slot;
  logic [3:0]        answer_free;
  logic [3:0]        answer_fits;
  logic [3:0]        answer_accept;
  logic [3:0]        request_lost;
  logic              dump_busy;
  logic              dump_finished;
  logic [1:0]        dump_channel;
  logic [5:0]        dump_held_slot;
  logic [3:0]        release_deferred;
  logic [3:0]        release_now;
  logic              deferred_valid;
  logic              deferred_out;
  logic              answer_lost;

  // Queue
  logic [QUEUE_DEPTH-1:0][1:0]  queue_type;
  logic [QUEUE_DEPTH-1:0][1:0]  queue_channel;
  logic [QUEUE_DEPTH-1:0][45:0] queue_payload;
  logic [QUEUE_DEPTH-1:0]       queue_flag;
  logic [QUEUE_DEPTH-1:0][5:0]  queue_slot;
  logic [QUEUE_DEPTH-1:0]       queue_clock;
  logic [3:0]        write_pointer;
  logic [3:0]        formed_pointer;
  logic [3:0]        taken_pointer;
  logic [3:0]        queue_count;
  logic [3:0]        unformed_count;
  logic              queue_full;
  logic              corr_room;
  logic              blocked;
  logic              formed_seen;
  logic              taken_seen;
  logic              reset_flag_seen;
  logic              emptying;
  logic              queue_clearing;
  logic              pop_formed;
  logic              pop_taken;
  logic              pop_empty;
  logic              queue_pop;
  logic [1:0]        front_type;
  logic [1:0]        front_channel;
  logic              front_flag;
  logic [5:0]        front_slot;

  // Slots kept across a park store clear
  logic              park_cleared_last;
  logic              clear_start;
  logic [3:0]        window_limit;
  logic [3:0]        window_count;
  logic [QUEUE_DEPTH-1:0] in_window;
  logic [KEEPS-1:0]  keep_held;
  logic [KEEPS-1:0][1:0] keep_channel;
  logic [3:0]        keep_base;
  logic [KEEPS-1:0]  keep_emptied;

  // Arbitration
  logic [1:0]        turn;
  logic [3:0]        has_answer;
  logic [3:0]        has_uncorr;
  logic [3:0]        wants;
  logic [3:0]        grant;
  logic [1:0]        grant_channel;
  logic [3:0]        take_answer;
  logic [3:0]        take_uncorr;
  logic [3:0]        take_corr;
  logic [3:0]        drop_answer;
  logic [3:0]        drop_uncorr;
  logic              insert;
  logic [1:0]        insert_type;
  logic [45:0]       insert_payload;
  logic              insert_flag;
  logic [39:0]       granted_event;

  // Drop accounting
  logic [3:0][2:0]   drops_now;
  logic [3:0][2:0]   drop_pending;
  logic [3:0][4:0]   drop_left;
  logic [3:0][5:0]   drop_sum;
  logic [3:0][4:0]   drop_limit;
  logic              cross_load;
  logic              head_clock;
  logic [2:0]        head_index;

  assign cross_load = !qtr_phase;

  for (genvar channel = 0; channel < 4; channel++) begin : gen_channel

    // Register the event from the partition
    always_ff @(posedge clk) begin
      if (!clear_n) event_valid[channel] <= 1'b0;
      else event_valid[channel] <= ev_valid[channel];
    end

    clock_gate u_event_gate (
      .clk(clk),
      .enable(ev_valid[channel]),
      .test_enable(scan_en),
      .gated_clk(event_clock[channel])
    );

    always_ff @(posedge event_clock[channel]) begin
      event_word[channel] <= {ev_fail[channel], ev_kind[channel], ev_beats[channel],
                              ev_addr[channel], ev_corr[channel]};
    end

    assign event_push[channel] = event_valid[channel] && event_word[channel][44];
    assign corr_add[channel] = event_valid[channel] ? event_word[channel][3:0] : 4'd0;

    // Queue failing events until their park result arrives
    ras_fifo #(
      .WIDTH(40),
      .DEPTH(4)
    ) u_pending (
      .clk(clk),
      .clear_n(clear_n),
      .scan_en(scan_en),
      .push(event_push[channel]),
      .push_data(event_word[channel][43:4]),
      .pop(pair_pop[channel]),
      .not_empty(pending_valid[channel]),
      .full(pending_full[channel]),
      .head(pending_head[channel])
    );

    // Register the park result on ck_half before the pairing. It comes from
    // a ck_mem register across the slot and has half a ck_half cycle, too
    // little for the wire and the grant logic together.
    always_ff @(posedge clk) begin
      if (!clear_n) result_push[channel] <= 1'b0;
      else result_push[channel] <= report_valid[channel];
      result_push_slot[channel] <= report_slot[channel];
      result_push_parked[channel] <= report_parked[channel];
    end

    // Queue park results until their event arrives
    assign result_valid[channel] = result_count[channel] != 3'd0;
    assign result_full[channel] = result_count[channel] == 3'd4;
    assign result_head_slot[channel] = result_slot[channel][result_read[channel]];
    assign result_head_parked[channel] = result_parked[channel][result_read[channel]];

    always_ff @(posedge clk) begin
      if (!clear_n) begin
        result_write[channel] <= 2'd0;
        result_read[channel] <= 2'd0;
        result_count[channel] <= 3'd0;
      end else begin
        if (result_push[channel]) result_write[channel] <= result_write[channel] + 2'd1;
        if (pair_pop[channel]) result_read[channel] <= result_read[channel] + 2'd1;
        result_count[channel] <= result_count[channel] + 3'(result_push[channel]) - 3'(pair_pop[channel]);
      end
    end

    always_ff @(posedge clk) begin
      if (result_push[channel]) result_slot[channel][result_write[channel]] <= result_push_slot[channel];
    end

    // Forget parked slots when the park store is cleared
    always_ff @(posedge clk) begin
      for (int index = 0; index < 4; index++) begin
        if (park_cleared) begin
          result_parked[channel][index] <= 1'b0;
        end else if (result_push[channel] && result_write[channel] == 2'(index)) begin
          result_parked[channel][index] <= result_push_parked[channel];
        end
      end
    end

    assign paired[channel] = pending_valid[channel] && result_valid[channel];

    // Drop a paired record at once when either side would overflow
    assign force_drop[channel] = paired[channel]
                                 && ((pending_full[channel] && event_push[channel])
                                     || (result_full[channel] && result_push[channel]));

    // Count corrected beats, saturating, and pace the CORR records
    assign corr_ready[channel] = corr_count[channel] != 31'd0 && corr_timer[channel] == 7'd127;

    always_ff @(posedge clk) begin
      if (!clear_n) begin
        corr_count[channel] <= 31'd0;
        corr_timer[channel] <= 7'd0;
      end else if (take_corr[channel]) begin
        corr_count[channel] <= {27'd0, corr_add[channel]};
        corr_timer[channel] <= 7'd0;
      end else begin
        if (corr_count[channel] > ~31'd0 - {27'd0, corr_add[channel]}) corr_count[channel] <= ~31'd0;
        else corr_count[channel] <= corr_count[channel] + {27'd0, corr_add[channel]};
        if (corr_timer[channel] != 7'd127) corr_timer[channel] <= corr_timer[channel] + 7'd1;
      end
    end

    // Hold one dump answer per channel
    assign answer_free[channel] = !answer_valid[channel] || take_answer[channel] || drop_answer[channel];
    assign answer_fits[channel] = dump_valid[channel] && answer_free[channel];
    assign request_lost[channel] = dump_valid[channel] && !answer_free[channel];

    always_ff @(posedge clk) begin
      if (!clear_n) begin
        answer_valid[channel] <= 1'b0;
      end else if (answer_fits[channel]) begin
        answer_valid[channel] <= 1'b1;
        answer_refused[channel] <= !answer_accept[channel];
        answer_slot[channel] <= dump_slot[channel];
      end else if (take_answer[channel] || drop_answer[channel]) begin
        answer_valid[channel] <= 1'b0;
      end
    end

    // Offer the channel's record: dump answer, then UNCORR, then CORR
    assign has_answer[channel] = answer_valid[channel];
    assign has_uncorr[channel] = paired[channel] && !force_drop[channel];
    assign wants[channel] = has_answer[channel] || has_uncorr[channel]
                            || (corr_ready[channel] && corr_room);
    assign take_answer[channel] = grant[channel] && has_answer[channel];
    assign take_uncorr[channel] = grant[channel] && !has_answer[channel] && has_uncorr[channel];
    assign take_corr[channel] = grant[channel] && !has_answer[channel] && !has_uncorr[channel];

    // Drop UNCORR and dump records that find the queue full
    assign drop_answer[channel] = blocked && has_answer[channel];
    assign drop_uncorr[channel] = (blocked && has_uncorr[channel]) || force_drop[channel];
    assign pair_pop[channel] = take_uncorr[channel] || drop_uncorr[channel];

    assign drops_now[channel] = 3'(drop_answer[channel]) + 3'(drop_uncorr[channel]) + 3'(request_lost[channel])
                                + 3'(pop_empty && front_channel == 2'(channel));

    // Free the park slot of a dropped record
    always_ff @(posedge clk) begin
      if (!clear_n) drop_free_valid[channel] <= 1'b0;
      else drop_free_valid[channel] <= drop_uncorr[channel] && result_head_parked[channel] && !park_cleared;
      drop_free_slot[channel] <= result_head_slot[channel];
    end

    // Count drops per channel, less the count that a transferred first word
    // carried. The count is read on ck_qtr, so it loads only between ck_qtr
    // edges, and drops seen on a ck_qtr edge wait one cycle in drop_pending.
    // While a first word of the channel waits on the port, the count still
    // holds that word's count, so it saturates 15 above it. The ck_half clear
    // leaves that count in place, because the port keeps the word and takes
    // its count back once it is transferred.
    always_ff @(posedge clk) begin
      if (!clear_n) drop_pending[channel] <= 3'd0;
      else if (cross_load) drop_pending[channel] <= 3'd0;
      else drop_pending[channel] <= drops_now[channel];
    end

    assign drop_left[channel] = !(taken_first && taken_channel == 2'(channel)) ? drop_count[channel]
                                : (drop_count[channel] > 5'(taken_count) ? drop_count[channel] - 5'(taken_count) : 5'd0);
    assign drop_sum[channel] = {1'b0, drop_left[channel]} + 6'(drop_pending[channel]) + 6'(drops_now[channel]);
    assign drop_limit[channel] = waiting_first && waiting_channel == 2'(channel) ? 5'(waiting_count) + 5'd15 : 5'd15;

    always_ff @(posedge clk) begin
      if (cross_load) begin
        if (!clear_n) drop_count[channel] <= waiting_first && waiting_channel == 2'(channel) ? 5'(waiting_count) : 5'd0;
        else if (drop_sum[channel] > 6'(drop_limit[channel])) drop_count[channel] <= drop_limit[channel];
        else drop_count[channel] <= drop_sum[channel][4:0];
      end
    end

  end

  // Grant one record per cycle, round robin from the channel after the last
  assign queue_count = write_pointer - taken_pointer;
  assign unformed_count = write_pointer - formed_pointer;
  assign queue_full = queue_count == 4'(QUEUE_DEPTH);
  assign corr_room = queue_count <= 4'(QUEUE_DEPTH - 3);
  assign blocked = queue_full || emptying;

  always_comb begin
    grant = 4'd0;
    grant_channel = 2'd0;
    if (!blocked) begin
      for (int step = 3; step >= 0; step--) begin
        if (wants[2'(turn + 2'(step))]) begin
          grant = 4'd0;
          grant[2'(turn + 2'(step))] = 1'b1;
          grant_channel = 2'(turn + 2'(step));
        end
      end
    end
  end

  assign insert = |grant;

  always_ff @(posedge clk) begin
    if (!clear_n) turn <= 2'd0;
    else if (insert) turn <= grant_channel + 2'd1;
  end

  // Build the granted record
  assign granted_event = pending_head[grant_channel];

  always_comb begin
    insert_type = TYPE_CORR;
    insert_payload = {15'd0, corr_count[grant_channel]};
    insert_flag = 1'b0;
    if (take_answer[grant_channel]) begin
      insert_type = TYPE_DUMP;
      insert_payload = {10'd0, answer_slot[grant_channel], 30'd0};
      insert_flag = answer_refused[grant_channel];
    end else if (take_uncorr[grant_channel]) begin
      insert_type = TYPE_UNCORR;
      insert_payload = {granted_event[39:30], result_head_slot[grant_channel], granted_event[29:0]};
      insert_flag = result_head_parked[grant_channel] && !park_cleared;
    end
  end

  // Accept one dump at a time, lowest channel first, and refuse the rest
  always_comb begin
    answer_accept = 4'd0;
    if (!dump_busy && !deferred_valid) begin
      for (int channel = 3; channel >= 0; channel--) begin
        if (answer_fits[channel]) begin
          answer_accept = 4'd0;
          answer_accept[channel] = 1'b1;
        end
      end
    end
  end

  // Keep a dump in progress across the ck_half clear once its DUMP record is
  // in the queue, which rst_half_n leaves alone. The clear ends it only when
  // it finds the accepted answer still waiting, and the queue's own clear
  // ends it in any case, since no DUMP record outlives the emptying.
  assign answer_lost = !clear_n && answer_valid[dump_channel] && !answer_refused[dump_channel]
                       && !take_answer[dump_channel];
  assign dump_finished = (queue_pop && front_type == TYPE_DUMP && !front_flag)
                         || |(drop_answer & ~answer_refused) || answer_lost;

  always_ff @(posedge clk) begin
    if (queue_clearing) dump_busy <= 1'b0;
    else dump_busy <= (clear_n && |answer_accept) || (dump_busy && !dump_finished);
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (answer_accept[channel]) begin
        dump_channel <= 2'(channel);
        dump_held_slot <= dump_slot[channel];
      end
    end
  end

  // Hold back a release of the slot being dumped until its DUMP record has
  // left or been dropped, so that the slot can't be parked again under the dump
  for (genvar channel = 0; channel < 4; channel++) begin : gen_release
    assign release_deferred[channel] = release_valid[channel] && dump_busy && dump_channel == 2'(channel)
                                       && release_slot[channel] == dump_held_slot;
    assign release_now[channel] = release_valid[channel] && !release_deferred[channel];
  end

  assign deferred_out = deferred_valid && (!dump_busy || dump_finished) && !(clear_n && release_now[dump_channel]);

  // Name the dumped slot to its park store, which keeps it across a clear
  for (genvar channel = 0; channel < 4; channel++) begin : gen_dump_keep
    assign dump_keep_valid[channel] = dump_busy && dump_channel == 2'(channel);
  end

  assign dump_keep_slot = dump_held_slot;

  // Keep the held release across the ck_half clear while its dump goes on
  always_ff @(posedge clk) begin
    if (!clear_n) deferred_valid <= deferred_valid && dump_busy && !dump_finished;
    else deferred_valid <= |release_deferred || (deferred_valid && !deferred_out);
  end

  // Pass releases on to the park store, the held one once its dump has ended
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (clear_n && release_now[channel]) begin
        release_free_valid[channel] <= 1'b1;
        release_free_slot[channel] <= release_slot[channel];
      end else begin
        release_free_valid[channel] <= deferred_out && dump_channel == 2'(channel);
        release_free_slot[channel] <= dump_held_slot;
      end
    end
  end

  // Write the queue, one gated bank per entry
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(insert && write_pointer[2:0] == 3'(index)),
      .test_enable(scan_en),
      .gated_clk(queue_clock[index])
    );

    always_ff @(posedge queue_clock[index]) begin
      queue_type[index] <= insert_type;
      queue_channel[index] <= grant_channel;
      queue_payload[index] <= insert_payload;
    end

    assign queue_slot[index] = queue_payload[index][35:30];

    assign in_window[index] = {1'b0, 3'(index) - taken_pointer[2:0]} < window_count;

    always_ff @(posedge clk) begin
      if (insert && write_pointer[2:0] == 3'(index)) queue_flag[index] <= insert_flag;
      else if (clear_start && !in_window[index] && queue_type[index] == TYPE_UNCORR) queue_flag[index] <= 1'b0;
    end
  end

  // Keep the slots of the records that the framer has formed when the park
  // store is cleared. Their words can't change any more, so their slots stay
  // busy instead, and only the later records lose theirs. The window runs
  // from the oldest record to the one that the framer holds.
  assign clear_start = park_cleared && !park_cleared_last;
  assign window_limit = formed_pointer - taken_pointer + 4'(record_done) + 4'd1;
  assign window_count = window_limit > queue_count ? queue_count : window_limit;

  always_ff @(posedge clk) begin
    park_cleared_last <= park_cleared;
    if (clear_start) keep_base <= taken_pointer;
  end

  // Drop a kept slot in the cycle that rst_qtr_n empties its record, which
  // is the cycle that raises the record's slot free. The park store sees
  // both on the same edge, so the slot ends up free whether its clear is
  // still running or over. A kept record that leaves whole keeps its slot.
  for (genvar keep = 0; keep < KEEPS; keep++) begin : gen_keep
    assign keep_emptied[keep] = pop_empty && taken_pointer == keep_base + 4'(keep);

    always_ff @(posedge clk) begin
      if (!park_cleared) begin
        keep_held[keep] <= 1'b0;
      end else if (clear_start) begin
        keep_held[keep] <= 4'(keep) < window_count
                           && queue_type[taken_pointer[2:0] + 3'(keep)] == TYPE_UNCORR
                           && queue_flag[taken_pointer[2:0] + 3'(keep)]
                           && !(pop_empty && keep == 0);
        keep_channel[keep] <= queue_channel[taken_pointer[2:0] + 3'(keep)];
        keep_slot[keep] <= queue_slot[taken_pointer[2:0] + 3'(keep)];
      end else if (keep_emptied[keep]) begin
        keep_held[keep] <= 1'b0;
      end
    end

    for (genvar channel = 0; channel < 4; channel++) begin : gen_keep_channel
      assign keep_valid[channel][keep] = keep_held[keep] && keep_channel[keep] == 2'(channel);
    end
  end

  // Keep each record until its last word has been transferred, so that
  // rst_qtr_n also empties records still in the framer and the port. The
  // framer reads ahead from formed_pointer. While ck_qtr is in reset the
  // queue is emptied one record per cycle.
  assign front_type = queue_type[taken_pointer[2:0]];
  assign front_channel = queue_channel[taken_pointer[2:0]];
  assign front_flag = queue_flag[taken_pointer[2:0]];
  assign front_slot = queue_slot[taken_pointer[2:0]];
  assign pop_formed = formed_seen && qtr_phase;
  assign pop_taken = taken_seen && qtr_phase;
  assign pop_empty = emptying && queue_count != 4'd0 && !pop_taken;
  assign queue_pop = pop_taken || pop_empty;

  always_ff @(posedge clk) begin
    if (queue_clearing) begin
      write_pointer <= 4'd0;
      formed_pointer <= 4'd0;
      taken_pointer <= 4'd0;
    end else begin
      if (insert) write_pointer <= write_pointer + 4'd1;
      if (queue_pop) taken_pointer <= taken_pointer + 4'd1;
      if (emptying) formed_pointer <= taken_pointer + 4'(queue_pop);
      else if (pop_formed) formed_pointer <= formed_pointer + 4'd1;
    end
  end

  // Free the park slots of emptied UNCORR records, under any clear. A park
  // store clear leaves the flag set only on the records whose slots it
  // keeps, and the ck_half clear leaves the queue to rst_qtr_n.
  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      empty_free_valid[channel] <= pop_empty && front_type == TYPE_UNCORR && front_flag
                                   && front_channel == 2'(channel);
    end
    empty_free_slot <= front_slot;
  end

  // Sample the framer, the port and the ck_qtr reset between ck_qtr edges.
  // Start emptying one ck_qtr cycle after the reset flag rises, because the
  // port still transfers the word that it offers in that cycle, and a record
  // whose last word goes then must leave as taken, not as emptied.
  always_ff @(posedge clk) begin
    if (cross_load) begin
      formed_seen <= record_done;
      taken_seen <= taken_last;
      reset_flag_seen <= queue_in_reset;
      emptying <= queue_in_reset && reset_flag_seen;
      queue_clearing <= !queue_clear_n;
    end
  end

  // Present the next record to the framer, skipping one that it has just
  // finished, since that pointer moves on the next ck_qtr edge
  assign head_index = formed_pointer[2:0] + 3'(record_done);

  clock_gate u_head_gate (
    .clk(clk),
    .enable(cross_load),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_type <= queue_type[head_index];
    head_channel <= queue_channel[head_index];
    head_flag <= queue_flag[head_index];
    head_payload <= queue_payload[head_index];
  end

  always_ff @(posedge clk) begin
    if (cross_load) head_valid <= !queue_in_reset && unformed_count > 4'(record_done);
  end

  // Check the crossing loads
  assert property (@(posedge clk) !(qtr_phase && cross_load));

`ifndef SYNTHESIS
  // Hold the checks off until the first reset, since the registers start in
  // any state before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!clear_n) reset_seen <= 1'b1;
  end

  // Check the pairing depth
  for (genvar channel = 0; channel < 4; channel++) begin : gen_check
    assert property (@(posedge clk) disable iff (!clear_n || !reset_seen)
      !(event_push[channel] && pending_full[channel] && !pair_pop[channel]));

    assert property (@(posedge clk) disable iff (!clear_n || !reset_seen)
      !(result_push[channel] && result_full[channel] && !pair_pop[channel]));
  end

  // Check that every formed record with a parked slot keeps it
  logic [QUEUE_DEPTH-1:0] keep_missed;

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : gen_keep_check
    assign keep_missed[index] = in_window[index] && 3'(index) - taken_pointer[2:0] >= 3'(KEEPS)
                                && queue_type[index] == TYPE_UNCORR && queue_flag[index];
  end

  assert property (@(posedge clk) disable iff (!reset_seen) !(clear_start && |keep_missed));

  // Check that no record leaves an empty queue
  assert property (@(posedge clk) disable iff (!clear_n || !reset_seen) !(queue_pop && queue_count == 4'd0));
`endif

endmodule
