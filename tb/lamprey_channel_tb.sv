// Lamprey-ECC channel partition testbench

module lamprey_channel_tb;

  import lamprey_ref_pkg::*;
  import lamprey_tb_pkg::*;

  // Port lengths of the top's resets in ck_mem cycles, at the specification's minimum
  localparam int RESET_CYCLES = 64;

  // ck_mem edges from rst_mem_n falling until the park slots and the read path are cleared
  localparam int MEM_CLEAR_DONE = 56;

  // Clocks, the top's reset ports and the partition's reset and phase pins. Without skew the partition takes its
  // clocks and half_phase from the top's clock root, and with skew from the bench.
  logic ck_mem = 1'b0;
  logic ck_half = 1'b0;
  logic ck_shift = 1'b0;
  logic div_sync = 1'b0;
  logic test_mode = 1'b0;
  logic root_mem_clock;
  logic root_half_clock;
  logic root_qtr_clock;
  logic mem_phase;
  logic qtr_phase;
  logic [3:0] channel_half_phase;
  logic phase_check_on = 1'b0;
  logic use_root = 1'b1;
  logic channel_ck_mem;
  logic channel_ck_half;
  logic channel_half_phase_pin;
  logic rst_mem_port = 1'b0;
  logic rst_half_port = 1'b0;
  logic rst_mem_n;
  logic rst_half_n;
  logic mem_in_reset;
  logic half_in_reset;
  logic half_phase = 1'b0;
  logic [15:0] scan_out;

  // PHY and memory-controller ports
  logic [287:0] phy_rd_data;
  logic         phy_rd_valid;
  logic [287:0] phy_wr_data;
  logic         phy_wr_valid;
  logic         phy_cmd_valid;
  logic         phy_cmd_write;
  logic [29:0]  phy_cmd_addr;
  logic         mc_cmd_valid;
  logic         mc_cmd_ready;
  logic [1:0]   mc_cmd_op;
  logic [29:0]  mc_cmd_addr;
  logic [7:0]   mc_cmd_tag;
  logic         mc_wr_valid;
  logic         mc_wr_ready;
  logic [511:0] mc_wr_data;
  logic         mc_rd_valid;
  logic [511:0] mc_rd_data;
  logic [7:0]   mc_rd_tag;
  logic [1:0]   mc_rd_status;
  logic         mc_rd_last;

  // Ports toward the top's center
  logic         pw_req_valid;
  logic         pw_req_write;
  logic [5:0]   pw_req_addr;
  logic [255:0] pw_req_data;
  logic         pw_rd_valid = 1'b0;
  logic [255:0] pw_rd_data = '0;
  logic         park_valid;
  logic [1:0]   park_row;
  logic [287:0] park_data;
  logic [1:0]   park_flags;
  logic         ras_ev_valid;
  logic         ras_ev_fail;
  logic [1:0]   ras_ev_kind;
  logic [29:0]  ras_ev_addr;
  logic [7:0]   ras_ev_beats;
  logic [3:0]   ras_ev_corr;
  logic [3:0]   scrub_req;
  logic [3:0]   scrub_force;
  logic [3:0][29:0] scrub_addr;
  logic         scrub_ack;
  logic         cfg_valid;
  logic [63:0]  cfg_data;
  logic [3:0]   cfg_done;
  logic [3:0][17:0] cfg_lane_map;
  logic [3:0][31:0] scrub_interval;
  logic         clear_settings = 1'b0;

  clock_root u_clock_root (
    .ck_mem(ck_mem),
    .ck_shift(ck_shift),
    .test_mode(test_mode),
    .div_sync(div_sync),
    .mem_clock(root_mem_clock),
    .half_clock(root_half_clock),
    .qtr_clock(root_qtr_clock),
    .mem_phase(mem_phase),
    .qtr_phase(qtr_phase),
    .channel_half_phase(channel_half_phase)
  );

  lamprey_phase_check u_phase_check (
    .mem_clock(root_mem_clock),
    .half_clock(root_half_clock),
    .qtr_clock(root_qtr_clock),
    .test_mode(test_mode),
    .enable(phase_check_on && cycle >= phase_check_from),
    .mem_phase(mem_phase),
    .qtr_phase(qtr_phase),
    .half_phase_early(channel_half_phase[0])
  );

  assign channel_ck_mem = use_root ? root_mem_clock : ck_mem;
  assign channel_ck_half = use_root ? root_half_clock : ck_half;
  assign channel_half_phase_pin = (use_root ? channel_half_phase[0] : half_phase) ^ phase_fault;

  lamprey_channel dut (
    .ck_mem(channel_ck_mem),
    .ck_half(channel_ck_half),
    .rst_mem_n(rst_mem_n),
    .rst_half_n(rst_half_n),
    .mem_in_reset(mem_in_reset),
    .half_in_reset(half_in_reset),
    .half_phase(channel_half_phase_pin),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .phy_rd_data(phy_rd_data),
    .phy_rd_valid(phy_rd_valid),
    .phy_wr_data(phy_wr_data),
    .phy_wr_valid(phy_wr_valid),
    .phy_cmd_valid(phy_cmd_valid),
    .phy_cmd_write(phy_cmd_write),
    .phy_cmd_addr(phy_cmd_addr),
    .mc_cmd_valid(mc_cmd_valid),
    .mc_cmd_ready(mc_cmd_ready),
    .mc_cmd_op(mc_cmd_op),
    .mc_cmd_addr(mc_cmd_addr),
    .mc_cmd_tag(mc_cmd_tag),
    .mc_wr_valid(mc_wr_valid),
    .mc_wr_ready(mc_wr_ready),
    .mc_wr_data(mc_wr_data),
    .mc_rd_valid(mc_rd_valid),
    .mc_rd_data(mc_rd_data),
    .mc_rd_tag(mc_rd_tag),
    .mc_rd_status(mc_rd_status),
    .mc_rd_last(mc_rd_last),
    .pw_req_valid(pw_req_valid),
    .pw_req_write(pw_req_write),
    .pw_req_addr(pw_req_addr),
    .pw_req_data(pw_req_data),
    .pw_rd_valid(pw_rd_valid),
    .pw_rd_data(pw_rd_data),
    .park_valid(park_valid),
    .park_row(park_row),
    .park_data(park_data),
    .park_flags(park_flags),
    .ras_ev_valid(ras_ev_valid),
    .ras_ev_fail(ras_ev_fail),
    .ras_ev_kind(ras_ev_kind),
    .ras_ev_addr(ras_ev_addr),
    .ras_ev_beats(ras_ev_beats),
    .ras_ev_corr(ras_ev_corr),
    .scrub_req(scrub_req[0]),
    .scrub_force(scrub_force[0]),
    .scrub_addr(scrub_addr[0]),
    .scrub_ack(scrub_ack),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_done(cfg_done[0]),
    .cfg_lane_map(cfg_lane_map[0])
  );

  lamprey_phy_model #(.CHANNEL(0)) u_phy (
    .ck_mem(ck_mem),
    .phy_cmd_valid(phy_cmd_valid),
    .phy_cmd_write(phy_cmd_write),
    .phy_cmd_addr(phy_cmd_addr),
    .phy_wr_data(phy_wr_data),
    .phy_wr_valid(phy_wr_valid),
    .phy_rd_data(phy_rd_data),
    .phy_rd_valid(phy_rd_valid)
  );

  lamprey_mc_model #(.CHANNEL(0)) u_mc (
    .ck_mem(ck_mem),
    .mc_cmd_valid(mc_cmd_valid),
    .mc_cmd_ready(mc_cmd_ready),
    .mc_cmd_op(mc_cmd_op),
    .mc_cmd_addr(mc_cmd_addr),
    .mc_cmd_tag(mc_cmd_tag),
    .mc_wr_valid(mc_wr_valid),
    .mc_wr_ready(mc_wr_ready),
    .mc_wr_data(mc_wr_data),
    .mc_rd_valid(mc_rd_valid),
    .mc_rd_data(mc_rd_data),
    .mc_rd_tag(mc_rd_tag),
    .mc_rd_status(mc_rd_status),
    .mc_rd_last(mc_rd_last)
  );

  // The top's reset synchronizers, configuration registers and patrol scheduler stand in front of the pins
  reset_sync #(
    .DRAIN_CYCLES(48),
    .COPIES(1)
  ) u_reset_mem (
    .clk(channel_ck_mem),
    .port_n(rst_mem_port),
    .test_mode(1'b0),
    .clear_n(rst_mem_n),
    .in_reset(mem_in_reset)
  );

  reset_sync #(
    .DRAIN_CYCLES(27),
    .COPIES(1)
  ) u_reset_half (
    .clk(channel_ck_half),
    .port_n(rst_half_port),
    .test_mode(1'b0),
    .clear_n(rst_half_n),
    .in_reset(half_in_reset)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cfg_regs u_cfg_regs (
    .clk(channel_ck_half),
    .clear_n(rst_half_n),
    .all_clear(clear_settings && !rst_half_n),
    .scan_en(1'b0),
    .cfg_valid({3'b000, cfg_valid}),
    .cfg_data({192'd0, cfg_data}),
    .cfg_done(cfg_done),
    .cfg_lane_map(cfg_lane_map),
    .scrub_interval(scrub_interval),
    .dump_valid(),
    .dump_slot(),
    .release_valid(),
    .release_slot()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  scrub_sched u_scrub_sched (
    .clk(channel_ck_half),
    .clear_n(rst_half_n),
    .in_reset(half_in_reset),
    .all_clear(clear_settings && !rst_half_n),
    .scrub_interval(scrub_interval),
    .scrub_ack({3'b000, scrub_ack}),
    .scrub_req(scrub_req),
    .scrub_force(scrub_force),
    .scrub_addr(scrub_addr)
  );

  // Run settings: the pending-write SRAM's latency in ck_mem edges from a request at the pins to its row at the
  // pins, and ck_half's offset from ck_mem in picoseconds. A phase fault drives half_phase one cycle late, as a
  // planted fault for the phase checks.
  int pw_latency = 3;
  int skew_ps = 0;
  bit phase_fault = 0;
  string test_name = "pins";
  int seed = 1;
  real period_ns = 0.833;
  real high_ns = 0.416;
  real low_ns = 0.417;

  // ck_mem, and for the skewed runs a ck_half that rises at the phase model's edges, offset by the skew
  always begin
    #(low_ns) ck_mem = 1'b1;
    #(high_ns) ck_mem = 1'b0;
  end

  always @(negedge ck_mem) begin
    if (skew_ps != 0 && half_edge(cycle + 1)) begin
      fork
        begin
          #(low_ns + real'(skew_ps) / 1000.0) ck_half = 1'b1;
          #(period_ns) ck_half = 1'b0;
        end
      join_none
    end
  end

  // Count edges, drive the phase and return the SRAM rows, all as registers of the top would
  bit return_valid [16];
  logic [255:0] return_data [16];

  always @(posedge ck_mem) begin
    cycle++;
    half_phase <= half_edge(cycle + 2);
    pw_rd_valid <= return_valid[cycle % 16];
    pw_rd_data <= return_data[cycle % 16];
    return_valid[cycle % 16] = 0;
  end

  // Watchdog
  initial begin
    repeat (10) @(posedge ck_mem);
    while (cycle < 120000) @(posedge ck_mem);
    finished = 1;
    $display("ERROR: watchdog expired after %0d ck_mem cycles in test %s", cycle, test_name);
    envs[0].describe();
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Wait a counted number of edges after driving a port or a phase setting. Verilator 5.046 drops a store that is
  // followed by a while loop around a timing control and then by a second store to the same variable.
  task automatic edges(int count);
    repeat (count) @(negedge ck_mem);
  endtask

  task automatic half_cycles(int count);
    repeat (2 * count) @(negedge ck_mem);
  endtask

  // Pending-write SRAM: one request per ck_mem cycle in request order. A copy row must hold the half and host
  // word that its address names, of the WRITE that owns the tag, and a tag passes to another WRITE only once its
  // owner has issued and all four of its rows are in.
  logic [255:0] sram [64];
  command tag_owner [16];
  int tag_rows [16];

  // Tag allocation, from the pins: a WRITE takes the lowest free tag as it leaves the pin register, one ck_half
  // cycle after its acceptance. A tag is free from two ck_mem edges after the last of its PHY write command, each
  // host word's copy, which starts two edges before its first row request, and one ck_half cycle after the start
  // of its last forward, which also comes two edges before its first row request. Every RETRY that hit the tag
  // must have started its forward.
  int copy_start [int][2];
  int forwards_started [int];
  int forward_last [int];
  int tag_checks;
  int forward_row;
  int forward_tag;
  int forward_edge;
  int copies_seen;
  int forwards_seen;
  command written [$];

  function automatic int release_edge(command owner);
    int last;
    int hits;
    if (owner.issue_edge < 0 || !copy_start.exists(owner.id)) return 1 << 30;
    if (copy_start[owner.id][0] < 0 || copy_start[owner.id][1] < 0) return 1 << 30;
    last = owner.issue_edge;
    if (copy_start[owner.id][0] > last) last = copy_start[owner.id][0];
    if (copy_start[owner.id][1] > last) last = copy_start[owner.id][1];
    hits = 0;
    foreach (envs[0].retries_log[index]) begin
      command retry;
      retry = envs[0].retries_log[index];
      if (retry.newest_write == owner && owner.issue_edge > retry.accept_edge) hits++;
    end
    if (hits > 0) begin
      if (!forwards_started.exists(owner.id)) return 1 << 30;
      if (forwards_started[owner.id] < hits) return 1 << 30;
      if (forward_last[owner.id] + 2 > last) last = forward_last[owner.id] + 2;
    end
    return last + 2;
  endfunction

  function automatic int predicted_tag(command item);
    int allocated;
    allocated = item.accept_edge + 2;
    for (int tag = 0; tag < 8; tag++) begin
      if (tag_owner[tag] == null) return tag;
      if (release_edge(tag_owner[tag]) < allocated) return tag;
    end
    return -1;
  endfunction

  function automatic command owner_of(logic [255:0] row, int word, int half);
    foreach (written[index]) begin
      if (written[index].data[512 * word + 256 * half +: 256] == row) return written[index];
    end
    return null;
  endfunction

  function automatic command owner_anywhere(logic [255:0] row, output int word, output int half);
    for (word = 0; word < 2; word++)
      for (half = 0; half < 2; half++)
        if (owner_of(row, word, half) != null) return owner_of(row, word, half);
    return null;
  endfunction

  always @(negedge ck_mem) begin
    int tag;
    int word;
    int half;
    if (outputs_defined && pw_req_valid === 1'b1) begin
      tag = int'(pw_req_addr[5:2]);
      word = int'(pw_req_addr[1]);
      half = int'(pw_req_addr[0]);

      // Half 0 of a row pair leaves at a ck_half edge and half 1 at the ck_mem edge after it
      if (half_edge(cycle) != (half == 0))
        fail($sformatf("pw_req row half %0d launched at ck_mem edge %0d, which is %0s ck_half edge", half, cycle,
                       half_edge(cycle) ? "a" : "no"));
      if (pw_req_write === 1'b1) begin
        command owner;
        int owner_word;
        int owner_half;
        copies_seen++;
        sram[pw_req_addr] = pw_req_data;
        owner = owner_of(pw_req_data, word, half);
        if (owner == null) begin
          owner = owner_anywhere(pw_req_data, owner_word, owner_half);
          if (owner != null)
            fail($sformatf("pw_req copy of WRITE %h host word %0d half %0d written to row word %0d half %0d",
                           owner.address, owner_word, owner_half, word, half));
          else fail($sformatf("pw_req copy to tag %0d word %0d half %0d carries data of no WRITE", tag, word, half));
        end else if (tag_owner[tag] != owner) begin
          command earlier;
          int predicted;
          predicted = predicted_tag(owner);
          tag_checks++;
          if (predicted != tag)
            fail($sformatf("WRITE %h accepted at ck_mem edge %0d took tag %0d, expected the lowest free tag %0d",
                           owner.address, owner.accept_edge, tag, predicted));
          earlier = tag_owner[tag];
          if (earlier != null) begin
            if (!earlier.lost && (earlier.issue_edge < 0 || tag_rows[tag] != 4))
              fail($sformatf("tag %0d passed from WRITE %h (issued %0d, %0d rows copied) to WRITE %h", tag,
                             earlier.address, earlier.issue_edge, tag_rows[tag], owner.address));
          end
          tag_owner[tag] = owner;
          tag_rows[tag] = 1;
          copy_start[owner.id] = '{-1, -1};
        end else begin
          tag_rows[tag]++;
        end
        if (half == 0 && copy_start[owner.id][word] < 0) copy_start[owner.id][word] = cycle - 2;
      end else begin
        // Forward reads take the four rows of one tag in order on consecutive ck_mem edges
        forwards_seen++;
        if (2 * word + half != forward_row || (forward_row > 0 && (tag != forward_tag || cycle != forward_edge + 1)))
          fail($sformatf("pw_req forward read of tag %0d row %0d at ck_mem edge %0d, expected row %0d", tag,
                         2 * word + half, cycle, forward_row));
        if (forward_row == 0 && tag_owner[tag] != null) begin
          int id;
          id = tag_owner[tag].id;
          if (!forwards_started.exists(id)) forwards_started[id] = 0;
          forwards_started[id]++;
          forward_last[id] = cycle - 2;
        end
        forward_tag = tag;
        forward_edge = cycle;
        forward_row = (2 * word + half + 1) % 4;
        return_valid[(cycle + pw_latency) % 16] = 1;
        return_data[(cycle + pw_latency) % 16] = sram[pw_req_addr];
      end
    end
  end

  // Park rows and RAS events, against the stripes that the PHY returned, in order
  phy_read park_stripes [$];
  phy_read event_stripes [$];
  int park_next_row;
  int parked_stripes;
  int events_seen;
  logic ras_ev_seen [5];
  bit ras_ev_once;
  logic [63:0] cfg_data_seen;
  logic cfg_valid_seen;
  logic scrub_ack_seen;

  always @(negedge ck_mem) begin
    if (outputs_defined) begin
      while (envs[0].returns.size() > 0) begin
        phy_read request;
        request = envs[0].returns.pop_front();
        park_stripes.push_back(request);
        event_stripes.push_back(request);
      end
      if (park_valid === 1'b1) begin
        if (park_stripes.size() == 0) begin
          fail($sformatf("park row %0d with no stripe returned by the PHY", park_row));
        end else begin
          phy_read request;
          request = park_stripes[0];
          if (int'(park_row) != park_next_row) fail($sformatf("park row %0d, expected row %0d", park_row, park_next_row));
          if (park_data !== request.raw[288 * park_next_row +: 288])
            fail($sformatf("park row %0d of stripe %h carries other data than the PHY returned", park_row, request.address));
          if (park_flags !== request.results[park_next_row].uncorrectable)
            fail($sformatf("park row %0d of stripe %h flags %b, expected %b", park_row, request.address, park_flags,
                           request.results[park_next_row].uncorrectable));
          park_next_row = (park_next_row + 1) % 4;
          if (park_next_row == 0) begin
            void'(park_stripes.pop_front());
            parked_stripes++;
          end
        end
      end else if (park_next_row != 0) begin
        fail("park rows of a stripe are not on consecutive ck_mem edges");
        park_next_row = 0;
        void'(park_stripes.pop_front());
      end
    end
  end

  function automatic logic [7:0] beats_of(phy_read request, output int corrected);
    logic [7:0] beats;
    corrected = 0;
    for (int word = 0; word < 4; word++) begin
      beats[2 * word +: 2] = request.results[word].uncorrectable;
      corrected += int'(request.results[word].corrected[0]) + int'(request.results[word].corrected[1]);
    end
    return beats;
  endfunction

  // Outputs on ck_half change only at ck_half edges, and each stripe with a corrected or failed beat gives one
  // event in read order
  always @(negedge ck_mem) begin
    logic [4:0] now;
    now = {ras_ev_valid, scrub_ack, cfg_valid, ras_ev_fail, |ras_ev_addr};
    if (ras_ev_once && (now !== {ras_ev_seen[0], ras_ev_seen[1], ras_ev_seen[2], ras_ev_seen[3], ras_ev_seen[4]} ||
                        cfg_data !== cfg_data_seen) && !half_edge(cycle) && cycle >= phase_hold_until)
      fail($sformatf("ras_ev, scrub_ack or cfg outputs changed at ck_mem edge %0d, which is no ck_half edge", cycle));
    {ras_ev_seen[0], ras_ev_seen[1], ras_ev_seen[2], ras_ev_seen[3], ras_ev_seen[4]} = now;
    cfg_data_seen = cfg_data;
    ras_ev_once = 1;
    if (outputs_defined && half_edge(cycle) && ras_ev_valid === 1'b1) begin
      phy_read request;
      logic [7:0] beats;
      int corrected;
      events_seen++;
      request = null;
      while (event_stripes.size() > 0) begin
        request = event_stripes.pop_front();
        beats = beats_of(request, corrected);
        if (beats != 0 || corrected != 0) break;
        request = null;
      end
      if (request == null) begin
        fail($sformatf("ras_ev for %h with no stripe left that had a corrected or failed beat", ras_ev_addr));
      end else begin
        if (ras_ev_addr !== request.address || ras_ev_beats !== beats || ras_ev_fail !== (beats != 0) ||
            ras_ev_corr !== 4'(corrected) || (ras_ev_kind !== 2'(request.kind) && !(request.ambiguous && ras_ev_kind < 2)))
          fail($sformatf("ras_ev %h kind %0d beats %b corrected %0d, expected %h kind %0d beats %b corrected %0d",
                         ras_ev_addr, ras_ev_kind, ras_ev_beats, ras_ev_corr, request.address, request.kind, beats, corrected));
      end
    end
  end

  // CONFIG packets reach the top in acceptance order, one cycle each
  int configs_sent;

  always @(negedge ck_mem) begin
    if (outputs_defined && half_edge(cycle) && cfg_valid === 1'b1) begin
      if (envs[0].configs.size() == 0) begin
        fail("cfg_valid with no CONFIG accepted");
      end else begin
        command item;
        item = envs[0].configs.pop_front();
        configs_sent++;
        if (cfg_data !== item.packet) fail($sformatf("cfg_data %h, expected the packet %h", cfg_data, item.packet));
      end
    end
  end

  // Error patterns: one symbol, which the decoder corrects, or one value on two symbols of a beat, which no map of
  // fewer than two lanes corrects
  function automatic void inject(logic [29:0] address, int kind);
    stripe_t mask;
    int beat;
    int lane;
    logic [7:0] value;
    mask = '0;
    beat = random_below(8);
    lane = random_below(17);
    value = 8'(1 + random_below(255));
    if (kind >= 1) mask[288 * (beat / 2) + 16 * lane + 8 * (beat % 2) +: 8] = value;
    if (kind >= 2) mask[288 * (beat / 2) + 16 * (lane + 1) + 8 * (beat % 2) +: 8] = value;
    if (kind == 0) envs[0].error_mask.delete(address);
    else envs[0].error_mask[address] = mask;
  endfunction

  function automatic command write_stripe(logic [29:0] address, int data_delay = 0, bit hold = 0);
    command item;
    item = envs[0].write(address, random_stripe(), data_delay, hold);
    written.push_back(item);
    if (written.size() > 64) void'(written.pop_front());
    return item;
  endfunction

  // Random commands on a small pool of stripes, so that retries hit and reads meet writes
  function automatic void random_traffic(int count, logic [29:0] base, int pool);
    for (int index = 0; index < count; index++) begin
      logic [29:0] address;
      int pick;
      address = base + 30'(random_below(pool));
      pick = random_below(100);
      if (pick < 25) begin
        void'(envs[0].retry(address));
      end else if (pick < 60) begin
        void'(envs[0].read(address));
      end else if (pick < 63) begin
        void'(envs[0].configure(4'd1, {14'd0, envs[0].dead_lanes}));
      end else begin
        command item;
        item = write_stripe(address, chance(15) ? 2 + random_below(6) : 0);
        item.word_gap = chance(20) ? random_below(3) : 0;
        inject(address, chance(20) ? 1 + random_below(2) : 0);
      end
    end
  endfunction

  function automatic bit channel_idle();
    return envs[0].idle() && !u_phy.busy();
  endfunction

  task automatic drain(string what, int limit = 6000);
    int waited;
    for (waited = 0; waited < limit && !channel_idle(); waited++) edges(1);
    if (!channel_idle()) begin
      fail($sformatf("%s: traffic still in flight after %0d ck_mem cycles", what, limit));
      envs[0].describe();
    end
    edges(16);
  endtask

  // Assert a reset of the top at its minimum length and follow it at the pins
  task automatic apply_reset(int which);
    int fall;
    int half_fall;
    bit lost_marked;
    fall = cycle + 1;
    half_fall = next_half_edge(fall);
    $display("%s%s falls before ck_mem edge %0d", (which & RESET_MEM) ? "rst_mem_n " : "",
             (which & RESET_HALF) ? "rst_half_n " : "", fall);
    if (which & RESET_MEM) rst_mem_port = 1'b0;
    if (which & RESET_HALF) rst_half_port = 1'b0;
    start_reset_windows(which, fall);
    lost_marked = 0;
    while (cycle + 1 < fall + RESET_CYCLES) begin
      edges(1);
      if (!lost_marked && (which & RESET_HALF) && cycle > envs[0].accept_stop) begin
        lost_marked = 1;
        envs[0].mark_lost(half_fall + 2 * (HALF_LAST_ACCEPT - 2));

        // The clear empties the tag table, the retry queue and the CONFIGs not yet sent
        envs[0].configs.delete();
        envs[0].retries_log.delete();
        foreach (tag_owner[tag]) tag_owner[tag] = null;
      end
      if ((which & RESET_MEM) && cycle == fall + MEM_CLEAR_DONE) envs[0].clear_slots();
    end
    rst_mem_port = 1'b1;
    rst_half_port = 1'b1;
    end_reset_windows(which, fall, RESET_CYCLES, RESET_CYCLES);
  endtask

  // Pulse div_sync at a ck_mem edge and follow the new phase from there
  // A pulse that moves the phase leaves the phase flags wrong until the new phase has passed the sample registers,
  // which takes six ck_mem edges, so their check waits that long.
  int phase_check_from = 0;

  task automatic load_divider(int load_edge);
    edges(load_edge - cycle - 1);
    div_sync = 1'b1;
    if (((load_edge + 2 - common_edge) % 4 + 4) % 4 != 0) phase_check_from = load_edge + 7;
    earlier_common_edge = common_edge;
    phase_load_edge = load_edge;
    common_edge = load_edge + 2;
    edges(1);
    div_sync = 1'b0;
  endtask

  // Power-up: a turn in scan shift within the resets, then the divider load at the earliest edge that they allow
  // and the release once they have been held after it. The phase is unknown until the load.
  task automatic power_up();
    int fall;
    rst_mem_port = 1'b0;
    rst_half_port = 1'b0;
    clear_settings = 1'b1;
    phase_hold_until = 1 << 30;
    edges(2);
    test_mode = 1'b1;
    repeat (12) begin
      #2 ck_shift = 1'b1;
      #2 ck_shift = 1'b0;
    end
    test_mode = 1'b0;

    // Count the resets' edges from the end of the scan turn, since ck_shift clocked the synchronizers until then
    edges(1);
    fall = cycle + 1;
    load_divider(fall + DIV_SYNC_EARLIEST - 1);
    $display("power-up: div_sync sampled at ck_mem edge %0d, edge %0d of the resets after the scan turn",
             phase_load_edge, phase_load_edge - fall + 1);
    phase_hold_until = phase_load_edge + 1;
    phase_check_from = phase_load_edge + 7;
    phase_check_on = 1'b1;
    edges(phase_load_edge + DIV_SYNC_HOLD - cycle);
    rst_mem_port = 1'b1;
    rst_half_port = 1'b1;
    edges(4);
    clear_settings = 1'b0;
    outputs_defined = 1;
    for (int waited = 0; waited < 400 && mc_cmd_ready !== 1'b1; waited++) edges(1);
    if (mc_cmd_ready !== 1'b1) fail("mc_cmd_ready did not rise after the power-up reset");
    $display("power-up done at ck_mem edge %0d", cycle);
  endtask

  // Traffic through every pin rule: decode and park, forwards back to back, a full tag table, patrol reads,
  // and both channel resets in mid-traffic
  task automatic test_pins();
    channel_env env;
    env = envs[0];
    env.keep_returns = 1;
    env.phy_latency = 8 + random_below(17);
    power_up();

    $display("pins: random traffic, pending-write latency %0d, ck_half skew %0d ps, PHY latency %0d", pw_latency, skew_ps,
             env.phy_latency);
    env.dead_lanes = lanes_of(random_below(18));
    void'(env.configure(4'd1, {14'd0, env.dead_lanes}));
    random_traffic(150, 30'h1000, 24);
    drain("random traffic");

    // A pulse at divider state 2 finds the counter in step, and any other moves the phase, which the
    // specification allows only within all three of the top's resets. Those clear the lane map, which is then
    // set again.
    $display("pins: div_sync from every divider state");
    for (int state = 0; state < 4; state++) begin
      int load_edge;
      int fall;
      int length;
      fall = cycle + 1;
      load_edge = cycle + 3;
      if (state != 2) begin
        rst_mem_port = 1'b0;
        rst_half_port = 1'b0;
        clear_settings = 1'b1;
        start_reset_windows(RESET_ALL, fall);
        load_edge = fall + DIV_SYNC_EARLIEST - 1;
      end
      while (((load_edge - common_edge) % 4 + 4) % 4 != state) load_edge++;
      load_divider(load_edge);
      if (state != 2) begin
        length = load_edge + DIV_SYNC_HOLD + 1 - fall;
        edges(fall + length - cycle - 1);
        envs[0].clear_slots();
        rst_mem_port = 1'b1;
        rst_half_port = 1'b1;
        end_reset_windows(RESET_ALL, fall, length, length);
        edges(4);
        clear_settings = 1'b0;
        edges(36);
        void'(env.configure(4'd1, {14'd0, env.dead_lanes}));
        $display("pins: div_sync from divider state %0d at edge %0d of all three resets, held %0d cycles after it",
                 state, load_edge - fall + 1, length - (load_edge - fall + 1));
      end
      random_traffic(20, 30'h1000, 24);
      drain("traffic after div_sync");
    end

    $display("pins: RETRY hits back to back");
    for (int index = 0; index < 12; index++) void'(write_stripe(30'h2000 + 30'(index), index % 3));
    for (int index = 0; index < 12; index++) void'(env.retry(30'h2000 + 30'(index)));
    drain("RETRY hits");

    $display("pins: a full tag table, reused while forwards run");
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 10; index++) begin
        void'(write_stripe(30'h2100 + 30'(index), 0, 1));
        if (index % 2 == 1) void'(env.retry(30'h2100 + 30'(index - 1)));
      end
      half_cycles(20);
      env.release_data();
      for (int index = 0; index < 10; index++) begin
        void'(write_stripe(30'h2100 + 30'(index)));
        void'(env.retry(30'h2100 + 30'(index)));
      end
      drain("tag reuse");
    end

    // A WRITE that follows a forward by a few cycles may be allocated in the cycle in which the forward frees its
    // tag, so the allocation shows when the tag was freed
    $display("pins: WRITEs allocated as forwards end");
    for (int spacing = 0; spacing < 8; spacing++) begin
      for (int index = 0; index < 4; index++) begin
        command item;
        void'(write_stripe(30'h2200 + 30'(8 * spacing + index)));
        void'(env.retry(30'h2200 + 30'(8 * spacing + index)));
        item = write_stripe(30'h2280 + 30'(8 * spacing + index));
        item.delay_before = spacing;
      end
      drain("allocation after forwards");
    end

    $display("pins: patrol reads");
    void'(env.configure(4'd2, 32'd24));
    random_traffic(60, 30'h1000, 24);
    drain("traffic while patrolling");
    edges(200);
    void'(env.configure(4'd2, 32'd0));
    drain("patrol stop");

    $display("pins: resets in mid-traffic");
    for (int turn = 0; turn < 4; turn++) begin
      random_traffic(30, 30'h1000, 24);
      edges(20 + random_below(40));
      apply_reset(turn % 2 == 0 ? RESET_MEM : RESET_HALF);
      random_traffic(20, 30'h1000, 24);
      drain("traffic after a reset");
    end

    edges(40);
    if (park_stripes.size() != 0 || park_next_row != 0)
      fail($sformatf("%0d stripes returned by the PHY were never parked", park_stripes.size()));
    if (copies_seen == 0 || forwards_seen == 0) fail("no pending-write copy or forward read was seen");
    $display("pins: %0d copy rows, %0d forward rows, %0d tags checked, %0d stripes parked, %0d events, %0d CONFIG packets",
             copies_seen, forwards_seen, tag_checks, parked_stripes, events_seen, configs_sent);
  endtask

  function automatic logic [17:0] lanes_of(int lane);
    logic [17:0] map;
    map = '0;
    map[lane] = 1'b1;
    return map;
  endfunction

  // Run the test named by +test
  initial begin
    envs[0] = new(0);
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      int period_ps;
      period_ps = int'(period_ns * 1000.0);
      high_ns = real'(period_ps / 2) / 1000.0;
      low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pw_latency=%d", pw_latency));
    void'($value$plusargs("skew_ps=%d", skew_ps));
    use_root = skew_ps == 0;
    phase_fault = $test$plusargs("phase_fault");
    trace = $test$plusargs("trace");
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    void'(random32());
    build_tables();
    forward_row = 0;
    forward_tag = -1;
    forward_edge = -10;
    copies_seen = 0;
    tag_checks = 0;
    forwards_seen = 0;
    park_next_row = 0;
    parked_stripes = 0;
    events_seen = 0;
    configs_sent = 0;
    ras_ev_once = 0;
    foreach (tag_owner[tag]) begin
      tag_owner[tag] = null;
      tag_rows[tag] = 0;
    end
    foreach (return_valid[index]) return_valid[index] = 0;
    $display("test %s, seed %0d, ck_mem period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "pins": test_pins();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finished = 1;
    $display("test %s finished at ck_mem edge %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
