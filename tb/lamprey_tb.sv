// Lamprey-ECC top-level testbench

module lamprey_tb;

  import lamprey_ref_pkg::*;
  import lamprey_tb_pkg::*;

  // div_sync is registered at the edge that samples it and loads the divider at the next, so the edge after that is the
  // common rise of ck_half and ck_qtr
  localparam int DIV_SYNC_EDGES = 2;

  // Minimum reset lengths in ck_mem cycles
  localparam int MEM_RESET_CYCLES = 64;
  localparam int HALF_RESET_CYCLES = 64;
  localparam int QTR_RESET_CYCLES = 32;
  localparam int ALL_RESET_CYCLES = 64;

  // ck_mem edges from rst_mem_n falling until the park store has been cleared: synchronizer, drain and fan-out
  localparam int MEM_CLEAR_DONE = 56;


  localparam int WINDOW_CYCLES = 1024;

  // Pending-write tags, PENDING_ENTRIES / 2 with the design's 16 entries
  localparam int TAG_ENTRIES = 8;

  // ck_mem cycles that a forced patrol read may take beyond its interval: the acknowledge, the top's counter
  // and request registers, the partition's pin register and one issue slot
  localparam int PATROL_SLACK_CYCLES = 40;

  // Clocks, resets and test pins
  logic ck_mem = 1'b0;
  logic ck_shift = 1'b0;
  logic div_sync = 1'b0;
  logic rst_mem_n = 1'b0;
  logic rst_half_n = 1'b0;
  logic rst_qtr_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Channel ports
  logic [287:0] phy_rd_data [4];
  logic         phy_rd_valid [4];
  logic [287:0] phy_wr_data [4];
  logic         phy_wr_valid [4];
  logic         phy_cmd_valid [4];
  logic         phy_cmd_write [4];
  logic [29:0]  phy_cmd_addr [4];
  logic         mc_cmd_valid [4];
  logic         mc_cmd_ready [4];
  logic [1:0]   mc_cmd_op [4];
  logic [29:0]  mc_cmd_addr [4];
  logic [7:0]   mc_cmd_tag [4];
  logic         mc_wr_valid [4];
  logic         mc_wr_ready [4];
  logic [511:0] mc_wr_data [4];
  logic         mc_rd_valid [4];
  logic [511:0] mc_rd_data [4];
  logic [7:0]   mc_rd_tag [4];
  logic [1:0]   mc_rd_status [4];
  logic         mc_rd_last [4];

  // Sideband
  logic        ras_valid;
  logic        ras_ready;
  logic [31:0] ras_data;

  lamprey_ecc dut (
    .ck_mem(ck_mem),
    .ck_shift(ck_shift),
    .div_sync(div_sync),
    .rst_mem_n(rst_mem_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ras_valid(ras_valid),
    .ras_ready(ras_ready),
    .ras_data(ras_data),
    .phy0_rd_data(phy_rd_data[0]),
    .phy0_rd_valid(phy_rd_valid[0]),
    .phy0_wr_data(phy_wr_data[0]),
    .phy0_wr_valid(phy_wr_valid[0]),
    .phy0_cmd_valid(phy_cmd_valid[0]),
    .phy0_cmd_write(phy_cmd_write[0]),
    .phy0_cmd_addr(phy_cmd_addr[0]),
    .mc0_cmd_valid(mc_cmd_valid[0]),
    .mc0_cmd_ready(mc_cmd_ready[0]),
    .mc0_cmd_op(mc_cmd_op[0]),
    .mc0_cmd_addr(mc_cmd_addr[0]),
    .mc0_cmd_tag(mc_cmd_tag[0]),
    .mc0_wr_valid(mc_wr_valid[0]),
    .mc0_wr_ready(mc_wr_ready[0]),
    .mc0_wr_data(mc_wr_data[0]),
    .mc0_rd_valid(mc_rd_valid[0]),
    .mc0_rd_data(mc_rd_data[0]),
    .mc0_rd_tag(mc_rd_tag[0]),
    .mc0_rd_status(mc_rd_status[0]),
    .mc0_rd_last(mc_rd_last[0]),
    .phy1_rd_data(phy_rd_data[1]),
    .phy1_rd_valid(phy_rd_valid[1]),
    .phy1_wr_data(phy_wr_data[1]),
    .phy1_wr_valid(phy_wr_valid[1]),
    .phy1_cmd_valid(phy_cmd_valid[1]),
    .phy1_cmd_write(phy_cmd_write[1]),
    .phy1_cmd_addr(phy_cmd_addr[1]),
    .mc1_cmd_valid(mc_cmd_valid[1]),
    .mc1_cmd_ready(mc_cmd_ready[1]),
    .mc1_cmd_op(mc_cmd_op[1]),
    .mc1_cmd_addr(mc_cmd_addr[1]),
    .mc1_cmd_tag(mc_cmd_tag[1]),
    .mc1_wr_valid(mc_wr_valid[1]),
    .mc1_wr_ready(mc_wr_ready[1]),
    .mc1_wr_data(mc_wr_data[1]),
    .mc1_rd_valid(mc_rd_valid[1]),
    .mc1_rd_data(mc_rd_data[1]),
    .mc1_rd_tag(mc_rd_tag[1]),
    .mc1_rd_status(mc_rd_status[1]),
    .mc1_rd_last(mc_rd_last[1]),
    .phy2_rd_data(phy_rd_data[2]),
    .phy2_rd_valid(phy_rd_valid[2]),
    .phy2_wr_data(phy_wr_data[2]),
    .phy2_wr_valid(phy_wr_valid[2]),
    .phy2_cmd_valid(phy_cmd_valid[2]),
    .phy2_cmd_write(phy_cmd_write[2]),
    .phy2_cmd_addr(phy_cmd_addr[2]),
    .mc2_cmd_valid(mc_cmd_valid[2]),
    .mc2_cmd_ready(mc_cmd_ready[2]),
    .mc2_cmd_op(mc_cmd_op[2]),
    .mc2_cmd_addr(mc_cmd_addr[2]),
    .mc2_cmd_tag(mc_cmd_tag[2]),
    .mc2_wr_valid(mc_wr_valid[2]),
    .mc2_wr_ready(mc_wr_ready[2]),
    .mc2_wr_data(mc_wr_data[2]),
    .mc2_rd_valid(mc_rd_valid[2]),
    .mc2_rd_data(mc_rd_data[2]),
    .mc2_rd_tag(mc_rd_tag[2]),
    .mc2_rd_status(mc_rd_status[2]),
    .mc2_rd_last(mc_rd_last[2]),
    .phy3_rd_data(phy_rd_data[3]),
    .phy3_rd_valid(phy_rd_valid[3]),
    .phy3_wr_data(phy_wr_data[3]),
    .phy3_wr_valid(phy_wr_valid[3]),
    .phy3_cmd_valid(phy_cmd_valid[3]),
    .phy3_cmd_write(phy_cmd_write[3]),
    .phy3_cmd_addr(phy_cmd_addr[3]),
    .mc3_cmd_valid(mc_cmd_valid[3]),
    .mc3_cmd_ready(mc_cmd_ready[3]),
    .mc3_cmd_op(mc_cmd_op[3]),
    .mc3_cmd_addr(mc_cmd_addr[3]),
    .mc3_cmd_tag(mc_cmd_tag[3]),
    .mc3_wr_valid(mc_wr_valid[3]),
    .mc3_wr_ready(mc_wr_ready[3]),
    .mc3_wr_data(mc_wr_data[3]),
    .mc3_rd_valid(mc_rd_valid[3]),
    .mc3_rd_data(mc_rd_data[3]),
    .mc3_rd_tag(mc_rd_tag[3]),
    .mc3_rd_status(mc_rd_status[3]),
    .mc3_rd_last(mc_rd_last[3])
  );

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    lamprey_phy_model #(.CHANNEL(channel)) u_phy (
      .ck_mem(ck_mem),
      .phy_cmd_valid(phy_cmd_valid[channel]),
      .phy_cmd_write(phy_cmd_write[channel]),
      .phy_cmd_addr(phy_cmd_addr[channel]),
      .phy_wr_data(phy_wr_data[channel]),
      .phy_wr_valid(phy_wr_valid[channel]),
      .phy_rd_data(phy_rd_data[channel]),
      .phy_rd_valid(phy_rd_valid[channel])
    );

    lamprey_mc_model #(.CHANNEL(channel)) u_mc (
      .ck_mem(ck_mem),
      .mc_cmd_valid(mc_cmd_valid[channel]),
      .mc_cmd_ready(mc_cmd_ready[channel]),
      .mc_cmd_op(mc_cmd_op[channel]),
      .mc_cmd_addr(mc_cmd_addr[channel]),
      .mc_cmd_tag(mc_cmd_tag[channel]),
      .mc_wr_valid(mc_wr_valid[channel]),
      .mc_wr_ready(mc_wr_ready[channel]),
      .mc_wr_data(mc_wr_data[channel]),
      .mc_rd_valid(mc_rd_valid[channel]),
      .mc_rd_data(mc_rd_data[channel]),
      .mc_rd_tag(mc_rd_tag[channel]),
      .mc_rd_status(mc_rd_status[channel]),
      .mc_rd_last(mc_rd_last[channel])
    );
  end

  lamprey_ras_model u_ras (
    .ck_mem(ck_mem),
    .ras_valid(ras_valid),
    .ras_data(ras_data),
    .ras_ready(ras_ready)
  );

  // A phase fault puts the bench's model of the divided clocks one ck_mem edge late, as a planted fault for the
  // checks that outputs change only at ck_half and ck_qtr edges
  int phase_fault = 0;

  // ck_mem from +period_ns, whole picoseconds
  real period_ns = 0.833;
  real high_ns = 0.416;
  real low_ns = 0.417;
  string test_name = "workload";
  int seed = 1;

  always begin
    #(low_ns) ck_mem = 1'b1;
    #(high_ns) ck_mem = 1'b0;
  end

  always @(posedge ck_mem) cycle++;

  // Watchdog
  int watchdog_cycles = 200000;

  initial begin
    repeat (10) @(posedge ck_mem);
    while (cycle < watchdog_cycles) @(posedge ck_mem);
    finished = 1;
    $display("ERROR: watchdog expired after %0d ck_mem cycles in test %s", cycle, test_name);
    foreach (envs[channel]) envs[channel].describe();
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Waits at the bench's decision point, the falling edge of ck_mem. Wait a counted number of edges after driving
  // a port or a phase setting. Verilator 5.046 drops a store that is followed by a while loop around a timing
  // control and then by a second store to the same variable.
  task automatic edges(int count);
    repeat (count) @(negedge ck_mem);
  endtask

  task automatic half_cycles(int count);
    repeat (2 * count) @(negedge ck_mem);
  endtask

  function automatic bit phy_busy();
    return g_channel[0].u_phy.busy() || g_channel[1].u_phy.busy() || g_channel[2].u_phy.busy() || g_channel[3].u_phy.busy();
  endfunction

  function automatic bit all_idle();
    foreach (envs[channel]) if (!envs[channel].idle()) return 0;
    return !phy_busy();
  endfunction

  // Wait for every command to finish
  task automatic drain(string what, int limit = 6000);
    int waited;
    waited = 0;
    while (!all_idle() && waited < limit) begin
      edges(1);
      waited++;
    end
    if (!all_idle()) begin
      fail($sformatf("%s: traffic still in flight after %0d ck_mem cycles", what, limit));
      foreach (envs[channel]) envs[channel].describe();
    end
    edges(8);
  endtask

  // Wait for the sideband to go quiet
  task automatic settle_sideband(int quiet = 640, int limit = 30000);
    int waited;
    ras_ready_mode = 0;
    waited = 0;
    while ((cycle - ras_last_word_edge < quiet || waited < quiet) && waited < limit) begin
      edges(1);
      waited++;
    end
    if (cycle - ras_last_word_edge < quiet) fail("the sideband never went quiet");
  endtask

  task automatic wait_accepted(command item, int limit = 2000);
    int waited;
    waited = 0;
    while (item.accept_edge < 0 && waited < limit) begin
      edges(1);
      waited++;
    end
    if (item.accept_edge < 0) fail($sformatf("%s %h was never accepted", op_name(item.op), item.address));
  endtask

  // Wait until a channel has taken no command for a while
  task automatic wait_stalled(int channel, int quiet_half = 24, int limit = 4000);
    int last;
    int waited;
    last = envs[channel].next_id;
    waited = 0;
    for (int quiet = 0; quiet < 2 * quiet_half && waited < limit; quiet++) begin
      edges(1);
      waited++;
      if (envs[channel].next_id != last || (envs[channel].to_send.size() == 0 && waited > 8)) begin
        if (envs[channel].to_send.size() == 0) break;
        last = envs[channel].next_id;
        quiet = 0;
      end
    end
  endtask

  // Power-up: all three resets, the divider load at the earliest edge that they allow, and the release once they
  // have been held after it. The state before div_sync is unknown, so the divided clocks' phase is checked only
  // from the edge after it.
  task automatic power_up();
    int fall;
    int load_edge;
    fall = cycle + 1;
    rst_mem_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    phase_hold_until = 1 << 30;
    load_edge = fall + DIV_SYNC_EARLIEST - 1;
    edges(load_edge - cycle - 1);
    div_sync = 1'b1;
    phase_load_edge = load_edge;
    earlier_common_edge = load_edge;
    common_edge = load_edge + DIV_SYNC_EDGES + phase_fault;
    phase_hold_until = load_edge + 1;
    $display("power-up: div_sync sampled at ck_mem edge %0d, edge %0d of the resets", load_edge, load_edge - fall + 1);
    edges(1);
    div_sync = 1'b0;
    edges(load_edge + DIV_SYNC_HOLD - cycle);
    rst_mem_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    outputs_defined = 1;
    for (int waited = 0; waited < 400; waited++) begin
      if (mc_cmd_ready[0] === 1'b1 && mc_cmd_ready[1] === 1'b1 && mc_cmd_ready[2] === 1'b1 && mc_cmd_ready[3] === 1'b1) break;
      edges(1);
    end
    if (!(mc_cmd_ready[0] === 1'b1 && mc_cmd_ready[1] === 1'b1 && mc_cmd_ready[2] === 1'b1 && mc_cmd_ready[3] === 1'b1))
      fail("mc_cmd_ready did not rise after the power-up reset");
    $display("power-up done at ck_mem edge %0d", cycle);
  endtask

  // A command of one kind for the first cycle after a reset
  function automatic command first_command(int kind, int channel);
    command item;
    logic [29:0] address;
    address = 30'h3000 + 30'(random_below(64));
    case (kind)
      0: item = new(REF_READ, address);
      1: begin
        item = new(REF_WRITE, address);
        item.data = random_stripe();
      end
      2: item = new(REF_RETRY, address);
      default: begin
        item = new(REF_CONFIG, '0);
        item.packet = {32'd0, 28'd0, 4'd0};
        item.data = {960'd0, item.packet};
      end
    endcase
    return item;
  endfunction

  // Whether a channel's tables surely keep room for a command after a reset of the ck_mem domain alone, so that its
  // readies must rise as soon as the flag allows. The bench can't see when CONFIGs leave the command queue or when
  // tags are freed, so it counts every command not yet finished, and recent WRITEs too.
  function automatic bit light_load(int channel, int fall);
    channel_env env;
    int recent;
    int unserved;
    env = envs[channel];
    recent = 0;
    unserved = 0;
    foreach (env.writes_issued[index]) if (env.writes_issued[index].issue_edge >= fall - 24) recent++;
    foreach (env.retries_open[index]) if (env.retries_open[index].served == null) unserved++;
    return env.by_tag.size() + env.writes_waiting.size() + env.data_owners.size() <= 10 &&
           env.writes_waiting.size() + env.data_owners.size() + recent <= 5 && unserved <= 2;
  endfunction

  // Assert resets at their minimum lengths, each from the same ck_mem cycle, with a first access of a chosen kind
  // on offer at every channel while the readies are low. The windows in which nothing may be accepted or started
  // follow the specification's reset timing.
  command first_accesses [CHANNELS];
  bit first_exact [CHANNELS];
  bit first_data_exact [CHANNELS];

  task automatic apply_reset(int which, int first_kind = -1);
    int fall;
    int half_fall;
    int mem_length;
    int qtr_length;
    int accept_stop;
    bit lost_marked;
    fall = cycle + 1;
    half_fall = next_half_edge(fall);
    mem_length = which == RESET_ALL ? ALL_RESET_CYCLES : (which & RESET_MEM) ? MEM_RESET_CYCLES : HALF_RESET_CYCLES;
    qtr_length = which == RESET_ALL ? ALL_RESET_CYCLES : QTR_RESET_CYCLES;
    if (which == RESET_QTR) mem_length = qtr_length;
    $display("reset %s%s%s falls before ck_mem edge %0d", (which & RESET_MEM) ? "rst_mem_n " : "",
             (which & RESET_HALF) ? "rst_half_n " : "", (which & RESET_QTR) ? "rst_qtr_n " : "", fall);
    if (which & RESET_MEM) rst_mem_n = 1'b0;
    if (which & RESET_HALF) rst_half_n = 1'b0;
    if (which & RESET_QTR) rst_qtr_n = 1'b0;

    start_reset_windows(which, fall);
    accept_stop = envs[0].accept_stop;
    foreach (envs[channel]) begin
      first_accesses[channel] = null;
      first_exact[channel] = 0;
      first_data_exact[channel] = (which & RESET_HALF) != 0;
    end

    // Hold each port low for its own minimum length. Once nothing can be accepted or started any more, the
    // commands that a ck_half clear loses are marked, and the first accesses go on offer.
    lost_marked = 0;
    while (cycle + 1 < fall + mem_length) begin
      edges(1);
      if (cycle + 1 == fall + qtr_length && (which & RESET_QTR)) rst_qtr_n = 1'b1;
      if (!lost_marked && (which & (RESET_MEM | RESET_HALF)) && cycle > accept_stop) begin
        lost_marked = 1;
        foreach (envs[channel]) begin
          if (which & RESET_HALF) envs[channel].mark_lost(half_fall + 2 * (HALF_LAST_ACCEPT - 2));
          if (first_kind >= 0) begin
            first_accesses[channel] = first_command((first_kind + channel) % 4, channel);
            envs[channel].first_access = first_accesses[channel];
            first_exact[channel] = (which & RESET_HALF) != 0;
          end
        end
      end
      if ((which & RESET_MEM) && cycle == fall + MEM_CLEAR_DONE) foreach (envs[channel]) envs[channel].clear_slots();
    end
    if (which & (RESET_MEM | RESET_HALF))
      foreach (envs[channel]) if (!first_exact[channel]) first_exact[channel] = light_load(channel, fall);
    rst_mem_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;

    end_reset_windows(which, fall, mem_length, qtr_length);
  endtask

  // Check that each first access was taken as soon as the readies allowed it
  task automatic check_first_accesses();
    foreach (envs[channel]) begin
      command item;
      int resume;
      item = first_accesses[channel];
      resume = envs[channel].accept_resume;
      if (item == null) continue;
      for (int waited = 0; waited < 200 && item.accept_edge < 0; waited++) edges(1);
      if (item.accept_edge < 0) begin
        fail($sformatf("channel %0d never accepted its first %s after the reset", channel, op_name(item.op)));
      end else if (first_exact[channel] && item.accept_edge != resume) begin
        fail($sformatf("channel %0d accepted its first %s at ck_mem edge %0d, expected %0d", channel, op_name(item.op),
                       item.accept_edge, resume));
      end else if (first_data_exact[channel] && item.op == REF_WRITE && item.first_data_edge != resume) begin
        fail($sformatf("channel %0d took the first write word at ck_mem edge %0d, expected %0d", channel,
                       item.first_data_edge, resume));
      end
      first_accesses[channel] = null;
    end
  endtask

  // Error patterns on one stored stripe. Pattern 6 puts one value on two symbols of a beat, so S0 is 0 and S1 is
  // not, which no map of fewer than two lanes can correct. Patterns 7 and 8 leave one syndrome zero and the other
  // a single bit, so that every bit of each zero test is seen.
  int pattern_turn [4][2] = '{'{0, 0}, '{0, 0}, '{0, 0}, '{0, 0}};

  function automatic stripe_t error_pattern(int kind, int channel);
    stripe_t mask;
    int beat;
    int lane;
    mask = '0;
    case (kind)
      1, 2: begin
        beat = random_below(8);
        lane = kind == 1 ? random_below(16) : 16 + random_below(2);
        mask[288 * (beat / 2) + 16 * lane + 8 * (beat % 2) +: 8] = 8'(1 + random_below(255));
      end
      3: begin
        beat = random_below(8);
        lane = random_below(17);
        mask[288 * (beat / 2) + 16 * lane + 8 * (beat % 2) +: 8] = 8'(1 + random_below(255));
        mask[288 * (beat / 2) + 16 * (lane + 1) + 8 * (beat % 2) +: 8] = 8'(1 + random_below(255));
      end
      4: for (int part = 0; part < 36; part++) mask[32 * part +: 32] = random32();
      5: for (beat = 0; beat < 8; beat++) begin
        lane = random_below(18);
        mask[288 * (beat / 2) + 16 * lane + 8 * (beat % 2) +: 8] = 8'(1 + random_below(255));
      end
      6: begin
        logic [7:0] value;
        beat = random_below(8);
        lane = random_below(17);
        value = 8'(1 + random_below(255));
        mask[288 * (beat / 2) + 16 * lane + 8 * (beat % 2) +: 8] = value;
        mask[288 * (beat / 2) + 16 * (lane + 1) + 8 * (beat % 2) +: 8] = value;
      end
      7, 8: begin
        logic [7:0] target;
        logic [7:0] first_value;
        int other;
        int turn;

        // Take each bit in turn, on first and second beats alike
        turn = pattern_turn[channel][kind - 7]++;
        beat = 2 * random_below(4) + (turn / 8) % 2;
        lane = random_below(18);
        other = (lane + 1 + random_below(17)) % 18;
        target = 8'h01 << (turn % 8);
        if (kind == 7) begin
          first_value = gf_divide(target, alpha_power(lane) ^ alpha_power(other));
          mask[288 * (beat / 2) + 16 * lane + 8 * (beat % 2) +: 8] = first_value;
          mask[288 * (beat / 2) + 16 * other + 8 * (beat % 2) +: 8] = first_value;
        end else begin
          first_value = gf_divide(gf_multiply(target, alpha_power(other)), alpha_power(other) ^ alpha_power(lane));
          mask[288 * (beat / 2) + 16 * lane + 8 * (beat % 2) +: 8] = first_value;
          mask[288 * (beat / 2) + 16 * other + 8 * (beat % 2) +: 8] = target ^ first_value;
        end
      end
      default: ;
    endcase
    return mask;
  endfunction

  function automatic void inject(int channel, logic [29:0] address, int kind);
    if (kind == 0) envs[channel].error_mask.delete(address);
    else envs[channel].error_mask[address] = error_pattern(kind, channel);
  endfunction

  function automatic logic [17:0] lanes(int first, int second = -1, int third = -1);
    logic [17:0] map;
    map = '0;
    if (first >= 0) map[first] = 1'b1;
    if (second >= 0) map[second] = 1'b1;
    if (third >= 0) map[third] = 1'b1;
    return map;
  endfunction

  // Random commands on a small pool, so that retries hit and reads meet writes
  function automatic void random_commands(int channel, int count, logic [29:0] base, int pool, int retry_percent,
                                          int error_percent);
    channel_env env;
    env = envs[channel];
    for (int index = 0; index < count; index++) begin
      logic [29:0] address;
      int pick;
      address = base + 30'(random_below(pool));
      pick = random_below(100);
      if (pick < retry_percent) begin
        void'(env.retry(address));
      end else if (pick < retry_percent + 40) begin
        void'(env.read(address));
      end else begin
        command item;
        item = env.write(address, random_stripe(), chance(15) ? 4 + random_below(8) : random_below(3));
        item.word_gap = chance(20) ? random_below(3) : 0;
        if (error_percent > 0) inject(channel, address, chance(error_percent) ? 1 + random_below(6) : 0);
      end
    end
  endfunction

  // Compare the statuses that a test meant to produce
  task automatic expect_statuses(int channel, bit clean, bit corrected, bit poison, bit forwarded);
    channel_env env;
    env = envs[channel];
    if (clean && env.status_count[REF_CLEAN] == 0) fail($sformatf("channel %0d saw no CLEAN read", channel));
    if (corrected && env.status_count[REF_CORRECTED] == 0) fail($sformatf("channel %0d saw no CORRECTED read", channel));
    if (poison && env.status_count[REF_POISON] == 0) fail($sformatf("channel %0d saw no POISON read", channel));
    if (forwarded && env.status_count[REF_FORWARDED] == 0) fail($sformatf("channel %0d saw no FORWARDED retry", channel));
  endtask

  function automatic void set_latencies(int first, int second, int third, int fourth);
    envs[0].phy_latency = first;
    envs[1].phy_latency = second;
    envs[2].phy_latency = third;
    envs[3].phy_latency = fourth;
  endfunction

  // Sustained reads, then writes, then mixed traffic on all four channels
  task automatic test_workload();
    real read_rate [4];
    real write_rate [4];
    real lowest;
    int latency;
    int start;
    set_latencies(8, 13, 18, 23);
    power_up();

    $display("workload: sustained reads");
    foreach (envs[channel]) begin
      for (int index = 0; index < 360; index++) void'(envs[channel].read(30'h10000 + 30'(index)));
      envs[channel].measure_latency = 1;
    end
    start = cycle + 400;
    while (!half_edge(start)) start++;
    foreach (envs[channel]) begin
      envs[channel].window_start = start;
      envs[channel].window_end = start + WINDOW_CYCLES;
    end
    drain("sustained reads");
    foreach (envs[channel]) begin
      envs[channel].measure_latency = 0;
      read_rate[channel] = real'(envs[channel].read_window_words) * 512.0 / (real'(WINDOW_CYCLES) * period_ns);
    end

    $display("workload: sustained writes");
    foreach (envs[channel])
      for (int index = 0; index < 360; index++) void'(envs[channel].write(30'h20000 + 30'(index), random_stripe()));
    start = cycle + 400;
    while (!half_edge(start)) start++;
    foreach (envs[channel]) begin
      envs[channel].window_start = start;
      envs[channel].window_end = start + WINDOW_CYCLES;
    end
    drain("sustained writes");
    foreach (envs[channel])
      write_rate[channel] = real'(envs[channel].write_window_words) * 512.0 / (real'(WINDOW_CYCLES) * period_ns);

    $display("workload: mixed traffic");
    foreach (envs[channel]) random_commands(channel, 300, 30'h20000, 64, 10, 5);
    drain("mixed traffic");
    settle_sideband();
    foreach (envs[channel]) envs[channel].check_sideband(1, 1);

    lowest = 1.0e9;
    latency = 0;
    foreach (envs[channel]) begin
      $display("channel %0d: reads %0.1f Gb/s, writes %0.1f Gb/s, read latency %0d ck_mem (PHY latency %0d)", channel,
               read_rate[channel], write_rate[channel], envs[channel].max_latency, envs[channel].phy_latency);
      if (read_rate[channel] < lowest) lowest = read_rate[channel];
      if (write_rate[channel] < lowest) lowest = write_rate[channel];
      if (envs[channel].max_latency > latency) latency = envs[channel].max_latency;
      if (envs[channel].latency_samples == 0) fail($sformatf("channel %0d gave no latency sample", channel));
    end
    $display("FIGURE gbps_per_channel %0.1f", lowest);
    $display("FIGURE read_latency_cycles %0d", latency);
  endtask

  // Lane map of a decode round: none, each of the 18 lanes alone, pairs at every position and distance, then
  // three lanes
  localparam int DECODE_ROUNDS = 26;

  function automatic logic [17:0] decode_map(int round, int channel);
    logic [17:0] map;
    int pair;
    int first;
    map = '0;
    pair = 4 * (round - 19) + channel;
    if (round >= 1 && round <= 18) begin
      map[(round - 1 + 5 * channel) % 18] = 1'b1;
    end else if (round >= 19 && round <= 23 && pair < 17) begin
      first = (7 * pair) % (17 - pair);
      map[first] = 1'b1;
      map[first + pair + 1] = 1'b1;
    end else if (round >= 19 && round <= 23) begin
      map[16 - 4 * (pair - 17)] = 1'b1;
      map[17 - (pair - 17)] = 1'b1;
    end else if (round >= 24) begin
      while (count_ones(32'(map)) < 3) map[random_below(18)] = 1'b1;
    end
    return map;
  endfunction

  // Every decoder case against the reference model
  task automatic test_decode();
    set_latencies(10, 15, 20, 24);
    power_up();
    foreach (envs[channel]) for (int index = 0; index < 14; index++) void'(envs[channel].write(30'h4000 + 30'(index), random_stripe()));
    drain("decode writes");

    // One syndrome zero and the other a single bit, with no dead lane to disturb them
    $display("decode: single-bit syndromes");
    foreach (envs[channel]) begin
      for (int index = 0; index < 32; index++) begin
        inject(channel, 30'h4100 + 30'(index), 7 + index % 2);
        void'(envs[channel].read(30'h4100 + 30'(index)));
      end
    end
    drain("single-bit syndromes");
    for (int round = 0; round < DECODE_ROUNDS; round++) begin
      $display("decode: round %0d, %0d erased lanes", round, count_ones(32'(decode_map(round, 0))));
      foreach (envs[channel]) begin
        logic [17:0] map;
        map = decode_map(round, channel);

        // Channel 3 marks lanes that still work every other round
        envs[channel].dead_lanes = channel == 3 && round % 2 == 1 ? '0 : map;
        void'(envs[channel].configure(4'd1, {14'd0, map}));
        for (int index = 0; index < 14; index++) begin
          inject(channel, 30'h4000 + 30'(index), (index + round) % 9);
          void'(envs[channel].read(30'h4000 + 30'(index)));
          if (index % 5 == 1) void'(envs[channel].retry(30'h4000 + 30'(index)));
        end
      end
      drain("decode reads");
    end
    foreach (envs[channel]) begin
      envs[channel].dead_lanes = '0;
      void'(envs[channel].configure(4'd1, 32'd0));
    end
    drain("decode clean-up");
    settle_sideband();
    foreach (envs[channel]) begin
      envs[channel].check_sideband(1, 1);
      expect_statuses(channel, 1, 1, 1, 0);
    end
  endtask

  // Check that a stream of commands into a structure that nothing drains stopped exactly when the structure was
  // full. The ready rule keeps two entries free beyond the pin register's command, and the ready register is
  // loaded from the fill before each edge, so the last two commands on their way fill it.
  task automatic check_depth(int channel, int first_id, int depth, string what);
    int taken;
    taken = envs[channel].next_id - first_id;
    if (taken != depth) fail($sformatf("channel %0d took %0d commands into the %s of %0d entries", channel, taken, what, depth));
    else $display("channel %0d stalled after %0d commands into the %s", channel, taken, what);
  endtask

  task automatic release_all();
    foreach (envs[channel]) envs[channel].release_data();
  endtask

  // Retries: hits, misses, full structures and forwarding races
  task automatic test_retry();
    int first_id [4];
    command written_first [4];
    command retried_last [4];
    set_latencies(16, 9, 12, 21);
    power_up();

    $display("retry: hits and misses");
    foreach (envs[channel]) begin
      void'(envs[channel].write(30'h5000, random_stripe(), 4));
      void'(envs[channel].retry(30'h5000));
      void'(envs[channel].retry(30'h5001));
      void'(envs[channel].read(30'h5002));
      void'(envs[channel].retry(30'h5000));
    end
    drain("retry hits and misses");
    foreach (envs[channel]) void'(envs[channel].retry(30'h5000));
    drain("retry after the write issued");

    $display("retry: WRITE X, RETRY X, then the data of X");
    foreach (envs[channel]) begin
      void'(envs[channel].write(30'h5010, random_stripe(), 0, 1));
      void'(envs[channel].retry(30'h5010));
    end
    half_cycles(40);
    release_all();
    drain("retry ahead of the write data");

    $display("retry: back-to-back WRITEs into a full tag table");
    foreach (envs[channel]) begin
      first_id[channel] = envs[channel].next_id;
      for (int index = 0; index < 24; index++) void'(envs[channel].write(30'h5100 + 30'(index), random_stripe(), 0, 1));
    end
    foreach (envs[channel]) wait_stalled(channel);
    foreach (envs[channel]) check_depth(channel, first_id[channel], TAG_ENTRIES, "tag table");
    release_all();
    drain("full tag table");

    $display("retry: back-to-back READs into a full command queue");
    foreach (envs[channel]) begin
      first_id[channel] = envs[channel].next_id;
      void'(envs[channel].write(30'h5200, random_stripe(), 0, 1));
      for (int index = 0; index < 24; index++) void'(envs[channel].read(30'h5201 + 30'(index)));
    end
    foreach (envs[channel]) wait_stalled(channel);
    foreach (envs[channel]) check_depth(channel, first_id[channel], 16, "command queue");
    release_all();
    drain("full command queue");

    $display("retry: back-to-back RETRYs into a full retry queue");
    foreach (envs[channel]) begin
      for (int index = 0; index < 6; index++) void'(envs[channel].write(30'h5300 + 30'(index), random_stripe(), 0, 1));
    end
    foreach (envs[channel]) wait_stalled(channel);
    foreach (envs[channel]) begin
      first_id[channel] = envs[channel].next_id;
      for (int index = 0; index < 6; index++) void'(envs[channel].retry(30'h5300 + 30'(index)));
    end
    foreach (envs[channel]) wait_stalled(channel);
    foreach (envs[channel]) check_depth(channel, first_id[channel], 4, "retry queue");
    release_all();
    drain("full retry queue");

    // The last of four queued hits waits behind three whose data is held, while its own WRITE gets its data and
    // issues. It was a hit when accepted, so it must still be forwarded.
    $display("retry: a queued hit whose WRITE issues while it waits");
    foreach (envs[channel]) begin
      written_first[channel] = envs[channel].write(30'h5380, random_stripe(), 10);
      for (int index = 1; index < 4; index++) void'(envs[channel].write(30'h5380 + 30'(index), random_stripe(), 0, 1));
      for (int index = 1; index < 4; index++) void'(envs[channel].retry(30'h5380 + 30'(index)));
      retried_last[channel] = envs[channel].retry(30'h5380);
    end
    foreach (envs[channel]) begin
      for (int waited = 0; waited < 400 && written_first[channel].issue_edge < 0; waited++) edges(1);
      if (written_first[channel].issue_edge < 0) fail($sformatf("channel %0d never issued WRITE 5380", channel));
      else if (written_first[channel].issue_edge < retried_last[channel].accept_edge)
        fail($sformatf("channel %0d issued WRITE 5380 before its RETRY was accepted, so the case was not run", channel));
    end
    half_cycles(16);
    release_all();
    drain("hit that outlives its WRITE's issue");
    foreach (envs[channel])
      if (retried_last[channel].served != null) fail($sformatf("channel %0d sent the waiting hit on 5380 to the DRAM", channel));

    $display("retry: back-to-back READs into a full read record");
    foreach (envs[channel]) for (int index = 0; index < 40; index++) void'(envs[channel].read(30'h5400 + 30'(index)));
    drain("full read record");

    $display("retry: back-to-back WRITEs into a full host word buffer");
    foreach (envs[channel]) for (int index = 0; index < 40; index++) void'(envs[channel].write(30'h5500 + 30'(index), random_stripe()));
    foreach (envs[channel]) for (int index = 0; index < 40; index++) void'(envs[channel].read(30'h5500 + 30'(index)));
    drain("full host word buffer");

    $display("retry: READs alternating with RETRY hits at full rate");
    foreach (envs[channel]) begin
      for (int index = 0; index < 8; index++) void'(envs[channel].write(30'h5600 + 30'(index), random_stripe(), 0, 1));
      for (int index = 0; index < 8; index++) begin
        void'(envs[channel].read(30'h5700 + 30'(index)));
        void'(envs[channel].retry(30'h5600 + 30'(index)));
      end
    end
    half_cycles(30);
    release_all();
    drain("reads alternating with waiting hits");
    foreach (envs[channel]) begin
      for (int index = 0; index < 16; index++) begin
        void'(envs[channel].write(30'h5800 + 30'(index), random_stripe()));
        void'(envs[channel].read(30'h5900 + 30'(index)));
        void'(envs[channel].retry(30'h5800 + 30'(index)));
      end
    end
    drain("reads alternating with hits");

    $display("retry: hits during full-rate writes");
    foreach (envs[channel]) begin
      for (int index = 0; index < 32; index++) begin
        void'(envs[channel].write(30'h5A00 + 30'(index), random_stripe()));
        if (index % 4 == 3) void'(envs[channel].retry(30'h5A00 + 30'(index - 1)));
      end
    end
    drain("hits during writes");

    // A second WRITE A issues while the first one's forward still waits for a gap
    $display("retry: RETRY after a rewrite while a forward waits");
    for (int spacing = 0; spacing < 12; spacing++) begin
      foreach (envs[channel]) begin
        logic [29:0] target;
        command item;
        target = 30'h5B00 + 30'(spacing);
        for (int index = 0; index < 10; index++) begin
          item = envs[channel].read(30'h5C00 + 30'(16 * spacing + index));
          item.delay_before = 1;
        end
        void'(envs[channel].write(target, random_stripe(), 1));
        void'(envs[channel].retry(target));
        void'(envs[channel].write(target, random_stripe()));
        item = envs[channel].retry(target);
        item.delay_before = spacing;
        for (int index = 0; index < 10; index++) begin
          item = envs[channel].read(30'h5D00 + 30'(16 * spacing + index));
          item.delay_before = 1;
        end
      end
      drain("retry after a rewrite");
    end

    // The last host word releases a waiting retry before its SRAM rows are written
    $display("retry: forward released by the last host word");
    foreach (envs[channel]) for (int index = 0; index < 40; index++) void'(envs[channel].write(30'h5E00 + 30'(index), random_stripe()));
    drain("pending-write SRAM fill");
    for (int gap = 0; gap < 4; gap++) begin
      for (int late = 0; late < 3; late++) begin
        foreach (envs[channel]) begin
          command item;
          item = envs[channel].write(30'h5F00 + 30'(4 * gap + late), random_stripe(), late);
          item.word_gap = gap;
          void'(envs[channel].retry(30'h5F00 + 30'(4 * gap + late)));
        end
        drain("forward after the last host word");
      end
    end

    // The RETRY comes one to four ck_half cycles after the last host word, while its rows may still be on their
    // way into the SRAM. Each channel takes the offsets in a different order.
    $display("retry: RETRY 1 to 4 ck_half cycles after the last host word");
    begin
      bit offset_done [4][5];
      command written [4];
      command retried [4];
      foreach (offset_done[channel, offset]) offset_done[channel][offset] = 0;
      for (int turn = 0; turn < 8; turn++) begin
        foreach (envs[channel]) begin
          written[channel] = envs[channel].write(30'h5F40 + 30'(turn), random_stripe());
          retried[channel] = envs[channel].retry(30'h5F40 + 30'(turn));
          retried[channel].delay_before = 1 + (turn + channel) % 4;
        end
        drain("RETRY after the last host word");
        foreach (envs[channel]) begin
          int offset;
          offset = (retried[channel].accept_edge - written[channel].data_edge) / 2;
          if (offset >= 1 && offset <= 4) offset_done[channel][offset] = 1;
          if (trace) $display("trace %0d: channel %0d RETRY %0d ck_half cycles after the last host word", cycle, channel, offset);
        end
      end
      foreach (envs[channel])
        for (int offset = 1; offset <= 4; offset++)
          if (!offset_done[channel][offset])
            fail($sformatf("channel %0d never had its RETRY %0d ck_half cycles after the last host word", channel, offset));
    end

    // Counterexample of the message model, tag freed before its copies: WRITE B issues before its rows are copied,
    // since a forward of C holds the SRAM port, and WRITE A and RETRY A follow before A's data. RETRY A must wait for
    // A's own copies. B's data and the later commands are moved by up to four cycles.
    $display("retry: tag freed before its copies");
    for (int spacing = 0; spacing < 5; spacing++) begin
      foreach (envs[channel]) begin
        command item;
        logic [29:0] base;
        base = 30'h5F80 + 30'(4 * spacing);
        void'(envs[channel].write(base, random_stripe()));
        void'(envs[channel].retry(base));
        item = envs[channel].write(base + 30'd1, random_stripe(), spacing % 3);
        item.word_gap = spacing / 3;
        item = envs[channel].write(base + 30'd2, random_stripe(), 0, 1);
        item.delay_before = spacing;
        void'(envs[channel].retry(base + 30'd2));
      end
      half_cycles(12);
      release_all();
      drain("tag freed before its copies");
    end

    // Counterexample of the message model, miss held behind a waiting hit: RETRY A is a miss behind RETRY B, a
    // hit whose data is late, and WRITE A follows both. RETRY A must return what A held before WRITE A.
    $display("retry: miss held behind a waiting hit");
    for (int spacing = 0; spacing < 5; spacing++) begin
      foreach (envs[channel]) begin
        command item;
        logic [29:0] base;
        base = 30'h5FC0 + 30'(4 * spacing);
        void'(envs[channel].write(base, random_stripe(), 0, 1));
        void'(envs[channel].retry(base));
        void'(envs[channel].retry(base + 30'd1));
        item = envs[channel].write(base + 30'd1, random_stripe());
        item.delay_before = spacing;
      end
      half_cycles(4 + spacing);
      release_all();
      drain("miss held behind a waiting hit");
    end

    foreach (envs[channel]) expect_statuses(channel, 1, 0, 0, 1);
    settle_sideband();
    foreach (envs[channel]) envs[channel].check_sideband(1, 1);
  endtask

  // Deadlock case and READ-after-WRITE ordering
  task automatic test_ordering();
    command blocker [4];
    command retried [4];
    set_latencies(20, 11, 8, 14);
    power_up();

    $display("ordering: WRITEs ahead of their data with two waiting retries");
    for (int count = 8; count >= 4; count -= 2) begin
      foreach (envs[channel]) begin
        logic [29:0] base;
        base = 30'h6000 + 30'(16 * count);
        for (int index = 0; index < count; index++) void'(envs[channel].write(base + 30'(index), random_stripe(), 0, 1));
        void'(envs[channel].retry(base + 30'(count - 1)));
        void'(envs[channel].retry(base + 30'(count - 2)));
      end
      foreach (envs[channel]) wait_stalled(channel);
      release_all();
      drain("writes ahead of data with two waiting retries", 3000);
    end

    $display("ordering: READs after WRITEs");
    foreach (envs[channel]) begin
      void'(envs[channel].write(30'h6100, random_stripe(), 6));
      void'(envs[channel].read(30'h6100));
      void'(envs[channel].read(30'h6101));
      void'(envs[channel].write(30'h6101, random_stripe()));
      void'(envs[channel].read(30'h6101));
      void'(envs[channel].write(30'h6102, random_stripe(), 0, 1));
      void'(envs[channel].read(30'h6102));
      void'(envs[channel].read(30'h6103));
    end
    half_cycles(30);
    release_all();
    drain("reads after writes");
    foreach (envs[channel]) random_commands(channel, 200, 30'h6200, 8, 15, 0);
    drain("random traffic on eight stripes");

    $display("ordering: two retries and a CONFIG barrier");
    foreach (envs[channel]) begin
      void'(envs[channel].write(30'h6300, random_stripe(), 0, 1));
      void'(envs[channel].retry(30'h6300));
      void'(envs[channel].retry(30'h6301));
      void'(envs[channel].read(30'h6302));
    end
    half_cycles(24);
    release_all();
    drain("two retries");
    foreach (envs[channel]) begin
      blocker[channel] = envs[channel].write(30'h6310, random_stripe(), 0, 1);
      void'(envs[channel].configure(4'd0, 32'd0));
      retried[channel] = envs[channel].retry(30'h6311);
    end
    half_cycles(24);
    release_all();
    drain("retry behind a CONFIG");
    foreach (envs[channel]) begin
      if (retried[channel].served == null) fail($sformatf("channel %0d RETRY behind a CONFIG had no PHY read", channel));
      else if (retried[channel].served.launch_edge < blocker[channel].issue_edge)
        fail($sformatf("channel %0d RETRY passed a CONFIG accepted before it", channel));
    end

    // Hold two READ and RETRY pairs behind a CONFIG, then keep the READs back with a stream of RETRYs, so that both
    // RETRYs of the pairs are answered before either READ issues
    $display("ordering: READ and RETRY pairs behind a CONFIG");
    foreach (envs[channel]) begin
      void'(envs[channel].write(30'h6320, random_stripe(), 0, 1));
      void'(envs[channel].configure(4'd0, 32'd0));
      void'(envs[channel].read(30'h6321));
      void'(envs[channel].read(30'h6322));
      void'(envs[channel].retry(30'h6321));
      void'(envs[channel].retry(30'h6322));
      for (int index = 0; index < 12; index++) void'(envs[channel].retry(30'h6330 + 30'(index)));
    end
    half_cycles(24);
    release_all();
    drain("READ and RETRY pairs behind a CONFIG");
    foreach (envs[channel]) expect_statuses(channel, 1, 0, 0, 1);
    settle_sideband();
    foreach (envs[channel]) envs[channel].check_sideband(1, 1);
  endtask

  // Lane maps, patrol reads and configuration ordering
  task automatic test_config();
    int patrols;
    command first_read;
    command last_read;
    set_latencies(8, 12, 17, 22);
    power_up();

    $display("config: WRITE with late data, CONFIG marking lane 7, RETRY");
    foreach (envs[channel]) begin
      envs[channel].dead_lanes = lanes(3);
      void'(envs[channel].configure(4'd1, {14'd0, lanes(3)}));
      for (int index = 0; index < 4; index++) void'(envs[channel].write(30'h7000 + 30'(index), random_stripe()));
    end
    drain("config set-up");
    foreach (envs[channel]) begin
      envs[channel].dead_lanes = lanes(3, 7);
      void'(envs[channel].write(30'h7100, random_stripe(), 0, 1));
      void'(envs[channel].configure(4'd1, {14'd0, lanes(3, 7)}));
      void'(envs[channel].retry(30'h7000));
      void'(envs[channel].retry(30'h7001));
    end
    half_cycles(30);
    release_all();
    drain("retry behind a CONFIG");

    $display("config: CONFIG with reads in flight");
    foreach (envs[channel]) begin
      for (int index = 0; index < 12; index++) void'(envs[channel].read(30'h7000 + 30'(index % 4)));
      void'(envs[channel].configure(4'd1, {14'd0, lanes(3, 7, 9)}));
      for (int index = 0; index < 4; index++) void'(envs[channel].read(30'h7000 + 30'(index)));
      void'(envs[channel].configure(4'd1, {14'd0, lanes(3, 7)}));
      for (int index = 0; index < 4; index++) void'(envs[channel].read(30'h7000 + 30'(index)));
    end
    drain("config with reads in flight");

    $display("config: single-domain resets keep the maps");
    apply_reset(RESET_HALF, 0);
    check_first_accesses();
    foreach (envs[channel]) for (int index = 0; index < 4; index++) void'(envs[channel].read(30'h7000 + 30'(index)));
    drain("reads after rst_half_n");
    apply_reset(RESET_MEM, 1);
    check_first_accesses();
    foreach (envs[channel]) for (int index = 0; index < 4; index++) void'(envs[channel].read(30'h7000 + 30'(index)));
    drain("reads after rst_mem_n");
    apply_reset(RESET_QTR);
    foreach (envs[channel]) for (int index = 0; index < 4; index++) void'(envs[channel].read(30'h7000 + 30'(index)));
    drain("reads after rst_qtr_n");
    foreach (envs[channel]) expect_statuses(channel, 0, 1, 1, 0);

    $display("config: all three resets clear the maps");
    apply_reset(RESET_ALL, 2);
    check_first_accesses();
    foreach (envs[channel]) for (int index = 0; index < 4; index++) void'(envs[channel].read(30'h7000 + 30'(index)));
    drain("reads after all resets");

    $display("config: barrier and ignored opcodes");
    foreach (envs[channel]) begin
      envs[channel].dead_lanes = lanes(5, 11);
      void'(envs[channel].configure(4'd1, {14'd0, lanes(5, 11)}));
      void'(envs[channel].configure(4'd0, 32'h0003FFFF));
      void'(envs[channel].configure(4'd5, 32'h0003FFFF));
      void'(envs[channel].configure(4'd15, 32'h0003FFFF));
      for (int index = 0; index < 4; index++) void'(envs[channel].read(30'h7000 + 30'(index)));
    end
    drain("ignored opcodes");

    $display("config: patrol reads");
    foreach (envs[channel]) begin
      envs[channel].dead_lanes = '0;
      void'(envs[channel].configure(4'd1, 32'd0));
    end
    drain("lanes back to good");
    inject(2, 30'd3, 6);
    void'(envs[2].configure(4'd2, 32'd64));
    edges(800);
    for (int index = 0; index < 80; index++) void'(envs[2].read(30'h7200 + 30'(index)));
    drain("reads while patrolling");
    void'(envs[2].configure(4'd2, 32'd0));
    drain("patrol stop");
    edges(200);
    patrols = envs[2].patrol_count;
    edges(600);
    if (envs[2].patrol_count != patrols) fail("patrol reads went on after the interval was set to 0");
    if (patrols < 10) fail($sformatf("channel 2 issued only %0d patrol reads", patrols));
    else $display("channel 2 issued %0d patrol reads, longest gap %0d ck_mem", patrols, envs[2].longest_patrol_gap);
    if (envs[2].longest_patrol_gap > 2 * 64 + PATROL_SLACK_CYCLES)
      fail($sformatf("patrol read %0d ck_mem after the last one, interval 64 ck_half", envs[2].longest_patrol_gap));

    // Back-to-back READs leave no issue slot empty, so only the forced patrol read gets in, at least once in
    // every interval plus the slack
    $display("config: forced patrol reads under a stream of READs");
    void'(envs[0].configure(4'd2, 32'd40));
    drain("patrol start");
    edges(120);
    first_read = envs[0].read(30'h7300);
    for (int index = 1; index < 160; index++) last_read = envs[0].read(30'h7300 + 30'(index));
    for (int waited = 0; waited < 2000 && first_read.served == null; waited++) edges(1);
    patrols = envs[0].patrol_count;
    envs[0].longest_patrol_gap = 0;
    for (int waited = 0; waited < 2000 && last_read.served == null; waited++) edges(1);
    if (first_read.served == null || last_read.served == null) begin
      fail("channel 0 never issued the READ stream");
    end else begin
      int span;
      int least;
      span = last_read.served.launch_edge - first_read.served.launch_edge;
      least = span / (2 * 40 + PATROL_SLACK_CYCLES);
      patrols = envs[0].patrol_count - patrols;
      $display("channel 0 issued %0d patrol reads in %0d ck_mem of READs, longest gap %0d ck_mem", patrols, span,
               envs[0].longest_patrol_gap);
      if (patrols < least) fail($sformatf("channel 0 issued %0d patrol reads in %0d ck_mem of READs, interval 40 ck_half", patrols, span));
      if (envs[0].longest_patrol_gap > 2 * 40 + PATROL_SLACK_CYCLES)
        fail($sformatf("forced patrol read %0d ck_mem after the last one, interval 40 ck_half", envs[0].longest_patrol_gap));
    end
    drain("reads with forced patrols");
    void'(envs[0].configure(4'd2, 32'd0));
    drain("patrol stop");
    settle_sideband();
    foreach (envs[channel]) envs[channel].check_sideband(1, 1);
    if (envs[2].uncorrectable_records == 0) fail("the failing patrol stripe gave no UNCORR record");
  endtask

  // Stored-failure reads paced for the sideband
  function automatic void failing_reads(int channel, logic [29:0] base, int count, int pace);
    for (int index = 0; index < count; index++) begin
      command item;
      inject(channel, base + 30'(index), 6);
      item = envs[channel].read(base + 30'(index));
      item.delay_before = pace;
    end
  endfunction

  function automatic void release_slots(int channel, bit every);
    for (int slot = 0; slot < 64; slot++)
      if (every || envs[channel].slot_busy[slot]) void'(envs[channel].configure(4'd4, 32'(slot)));
  endfunction

  // Parking, dumps, the event queue and sideband resets
  task automatic test_ras();
    int not_parked;
    int dumps_before;
    string fields;
    set_latencies(10, 14, 19, 9);
    power_up();
    ras_slot_check = 1;
    ras_exact_slots = 1;

    $display("ras: a reported slot stays busy until it is released");
    failing_reads(0, 30'h8000, 1, 0);
    drain("first failure");
    settle_sideband();
    failing_reads(0, 30'h8001, 1, 0);
    drain("second failure");
    settle_sideband();
    void'(envs[0].configure(4'd3, 32'd0));
    drain("dump of slot 0");
    settle_sideband();
    if (envs[0].dumps_done != 1) fail("the dump of slot 0 gave no DUMP record");
    void'(envs[0].configure(4'd4, 32'd0));
    failing_reads(0, 30'h8002, 1, 0);
    drain("third failure");
    settle_sideband();
    release_slots(0, 1);
    drain("release channel 0");

    $display("ras: three marked lanes with the sideband stalled for 300 ns");
    ras_exact_slots = 0;
    envs[1].dead_lanes = lanes(2, 5, 9);
    void'(envs[1].configure(4'd1, {14'd0, lanes(2, 5, 9)}));
    drain("three lanes marked");
    for (int index = 0; index < 90; index++) void'(envs[1].read(30'h8100 + 30'(index)));
    ras_ready_mode = 1;
    edges(360);
    ras_ready_mode = 0;
    drain("reads with the sideband stalled", 90 * 4 + 200);
    settle_sideband();
    void'(envs[1].read(30'h8100));
    drain("one more failure");
    settle_sideband();
    envs[1].check_sideband(1, 1);
    envs[1].dead_lanes = '0;
    void'(envs[1].configure(4'd1, 32'd0));
    release_slots(1, 1);
    drain("release channel 1");

    $display("ras: corrected flood on channel 0 with failures on channel 3");
    envs[0].dead_lanes = lanes(4);
    void'(envs[0].configure(4'd1, {14'd0, lanes(4)}));
    drain("one lane marked");
    envs[0].clear_sideband();
    envs[3].clear_sideband();
    for (int index = 0; index < 600; index++) void'(envs[0].read(30'h8200 + 30'(index)));
    for (int index = 0; index < 24; index++) begin
      command item;
      if (index % 3 == 0) inject(3, 30'h8300 + 30'(index), 6);
      item = envs[3].read(30'h8300 + 30'(index));
      item.delay_before = 40;
    end
    drain("corrected flood", 6000);
    settle_sideband();
    envs[0].check_sideband(1, 1);
    envs[3].check_sideband(1, 1);
    if (envs[3].failures_skipped != 0 || envs[3].failures_next != envs[3].failures.size())
      fail("channel 3 lost failure events behind channel 0's corrections");
    envs[0].dead_lanes = '0;
    void'(envs[0].configure(4'd1, 32'd0));
    release_slots(3, 1);
    drain("flood clean-up");

    $display("ras: every park slot busy");
    ras_exact_slots = 1;
    envs[2].clear_sideband();
    failing_reads(2, 30'h8400, 66, 6);
    drain("66 failures", 8000);
    settle_sideband();
    if (envs[2].not_parked != 2) fail($sformatf("channel 2 reported %0d stripes not parked, expected 2", envs[2].not_parked));

    $display("ras: dumps and a refused second dump");
    void'(envs[2].configure(4'd3, 32'd5));
    drain("dump of slot 5");
    settle_sideband();
    ras_ready_mode = 1;
    void'(envs[2].configure(4'd3, 32'd6));
    void'(envs[2].configure(4'd3, 32'd7));
    drain("two dumps");
    edges(40);
    settle_sideband();
    if (envs[2].dumps_done != 2 || envs[2].dumps_refused != 1)
      fail($sformatf("channel 2 gave %0d dumps and %0d refusals, expected 2 and 1", envs[2].dumps_done, envs[2].dumps_refused));

    // The release waits for the DUMP record, so a failure right after it parks elsewhere and the dump still
    // returns the slot's own stripe
    $display("ras: a slot released while its dump runs");
    ras_exact_slots = 0;
    release_slots(1, 1);
    drain("release channel 1");
    envs[1].clear_sideband();
    failing_reads(1, 30'h8470, 2, 0);
    drain("failures for a dump");
    settle_sideband();

    // Two parked stripes leave the lowest slot busy, and it would be the next one chosen once freed
    for (int slot = 0; slot < 64; slot++) begin
      if (envs[1].slot_known[slot]) begin
        void'(envs[1].configure(4'd3, 32'(slot)));
        void'(envs[1].configure(4'd4, 32'(slot)));
        failing_reads(1, 30'h8472, 3, 0);
        break;
      end
    end
    drain("failures while a dump runs");
    settle_sideband();
    if (envs[1].dumps_done != 1) fail("channel 1 gave no DUMP record for the slot released under its dump");
    envs[1].check_sideband(1, 1);
    release_slots(1, 1);
    drain("release channel 1");

    $display("ras: released slots are reused");
    void'(envs[2].configure(4'd4, 32'd10));
    failing_reads(2, 30'h8480, 1, 0);
    drain("reuse of slot 10");
    settle_sideband();
    void'(envs[2].configure(4'd4, 32'd3));
    failing_reads(2, 30'h8481, 1, 0);
    drain("reuse of slot 3");
    settle_sideband();
    envs[2].check_sideband(1, 1);

    $display("ras: rst_mem_n frees every park slot");
    apply_reset(RESET_MEM);
    drain("after rst_mem_n");
    failing_reads(2, 30'h8490, 2, 0);
    drain("failures after rst_mem_n");
    settle_sideband();

    // Of the records still queued when rst_mem_n frees the slots, only the two that the framer has formed may
    // name their slots
    $display("ras: UNCORR records queued across rst_mem_n");
    ras_ready_mode = 1;
    failing_reads(2, 30'h84A0, 6, 4);
    drain("failures queued for rst_mem_n");
    edges(40);
    if (envs[2].failures.size() - envs[2].failures_next != 6)
      fail($sformatf("channel 2 reported %0d of 6 failures with the sideband stalled", 6 - envs[2].failures.size() + envs[2].failures_next));
    envs[2].parked_across_reset = 0;
    apply_reset(RESET_MEM);
    drain("after rst_mem_n with queued records");
    settle_sideband();
    envs[2].check_sideband(1, 1);
    if (envs[2].failures_next != envs[2].failures.size())
      fail("channel 2 lost UNCORR records queued across rst_mem_n");
    if (envs[2].parked_across_reset > 2)
      fail($sformatf("channel 2 reported %0d stripes parked across rst_mem_n, at most 2 records were formed",
                     envs[2].parked_across_reset));
    else $display("channel 2 reported %0d of 6 queued stripes parked across rst_mem_n", envs[2].parked_across_reset);
    release_slots(2, 1);
    drain("release channel 2");

    $display("ras: paced failures and dumps on every channel");
    ras_exact_slots = 0;
    foreach (envs[channel]) begin
      envs[channel].clear_sideband();
      failing_reads(channel, 30'h8A00, 8, 30);
    end
    drain("paced failures", 4000);
    settle_sideband();
    foreach (envs[channel]) begin
      envs[channel].check_sideband(1, 1);
      if (envs[channel].failures_next != 8 || envs[channel].failures_skipped != 0)
        fail($sformatf("channel %0d reported %0d of 8 paced failures", channel, envs[channel].failures_next - envs[channel].failures_skipped));
    end

    // One dump at a time, so that none is refused
    foreach (envs[channel]) begin
      int done;
      done = envs[channel].dumps_done;
      for (int slot = 0; slot < 64; slot++) if (envs[channel].slot_known[slot]) begin
        void'(envs[channel].configure(4'd3, 32'(slot)));
        break;
      end
      drain("dump");
      settle_sideband();
      if (envs[channel].dumps_done != done + 1) fail($sformatf("channel %0d gave no DUMP record", channel));
      release_slots(channel, 0);
    end
    drain("release after paced failures");

    // Eight records can't fill the queue of eight, so none may be dropped, however the channels meet
    $display("ras: back-to-back failures on every channel at once");
    for (int turn = 0; turn < 8; turn++) begin
      foreach (envs[channel]) begin
        envs[channel].clear_sideband();
        for (int index = 0; index < 2; index++) begin
          command item;
          logic [29:0] address;
          address = 30'h8B00 + 30'(16 * turn + 4 * channel + index);
          inject(channel, address, 6);
          item = envs[channel].read(address);
          if (index == 0) item.delay_before = (turn * (channel + 1)) % 4;
        end
      end
      drain("simultaneous failures");
      settle_sideband();
      foreach (envs[channel]) begin
        envs[channel].check_sideband(1, 1);
        if (envs[channel].failures_next != 2 || envs[channel].failures_skipped != 0 || envs[channel].dropped_reported != 0)
          fail($sformatf("channel %0d reported %0d of 2 failures and %0d drops with the queue never full", channel,
                         envs[channel].failures_next - envs[channel].failures_skipped, envs[channel].dropped_reported));
        release_slots(channel, 0);
      end
      drain("release after simultaneous failures");
    end

    $display("ras: dropped events free their park slots");
    ras_exact_slots = 0;
    ras_ready_mode = 1;
    failing_reads(3, 30'h8500, 16, 2);
    drain("failures with the sideband stalled");
    edges(100);
    settle_sideband();
    release_slots(3, 0);
    drain("release reported slots");
    not_parked = envs[3].not_parked;
    failing_reads(3, 30'h8600, 64, 6);
    drain("64 failures after drops", 8000);
    settle_sideband();
    if (envs[3].not_parked != not_parked) fail($sformatf("channel 3 could park only %0d of 64 stripes after dropped events",
                                                         64 - envs[3].not_parked + not_parked));
    release_slots(3, 1);
    drain("release channel 3");

    // Drops seen while a first word waits with its count must reach a later record, not saturate against the
    // count that the waiting word already carries
    $display("ras: drops while a first word waits with its count");
    envs[3].clear_sideband();
    ras_ready_mode = 1;
    failing_reads(3, 30'h8680, 8, 9);
    failing_reads(3, 30'h8690, 9, 5);
    drain("failures that fill the queue and drop 9");
    edges(40);
    ras_words_allowed = ras_words_seen + 2;
    ras_ready_mode = 3;
    edges(40);
    if (!(ras_valid === 1'b1 && ras_data[31] && ras_data[27:26] == 2'd3 && ras_data[25:22] == 4'd9))
      fail($sformatf("after one record left, the sideband offers %b %h, expected a channel 3 first word carrying 9",
                     ras_valid, ras_data));
    failing_reads(3, 30'h86A0, 1, 0);
    failing_reads(3, 30'h86B0, 14, 5);
    drain("failures that drop 14 behind the waiting word");
    edges(40);
    ras_ready_mode = 0;
    settle_sideband();
    dumps_before = envs[3].dumps_done;
    for (int slot = 0; slot < 64; slot++) begin
      if (envs[3].slot_known[slot]) begin
        void'(envs[3].configure(4'd3, 32'(slot)));
        break;
      end
    end
    drain("dump after the drops");
    settle_sideband();
    fields = "";
    foreach (envs[3].dropped_fields[index]) fields = {fields, $sformatf(" %0d", envs[3].dropped_fields[index])};
    if (envs[3].dropped_fields.size() != 2 || envs[3].dropped_fields[0] != 9 || envs[3].dropped_fields[1] != 14)
      fail($sformatf("channel 3 dropped fields read%s, expected 9 14 for 23 dropped events", fields));
    else $display("channel 3 dropped fields read%s", fields);
    if (envs[3].dumps_done != dumps_before + 1) fail("channel 3 gave no DUMP record after the drops");
    envs[3].check_sideband(1, 1);
    release_slots(3, 1);
    drain("release channel 3");

    $display("ras: rst_qtr_n between the two words of a record");
    ras_ready_mode = 1;
    failing_reads(3, 30'h8700, 6, 4);
    drain("failures for a sideband reset");
    edges(40);
    ras_words_allowed = ras_words_seen + 1;
    ras_ready_mode = 3;
    edges(40);
    ras_ready_mode = 1;
    apply_reset(RESET_QTR);
    edges(20);
    settle_sideband();
    release_slots(3, 0);
    drain("release reported slots");
    not_parked = envs[3].not_parked;
    failing_reads(3, 30'h8800, 64, 6);
    drain("64 failures after a sideband reset", 8000);
    settle_sideband();
    if (envs[3].not_parked != not_parked) fail($sformatf("channel 3 could park only %0d of 64 stripes after rst_qtr_n",
                                                         64 - envs[3].not_parked + not_parked));
    foreach (envs[channel]) envs[channel].check_sideband(1, 1);
  endtask

  // Transfers between clocks that a reset can cut, and the ck_mem edges that each spans from its start: a PHY read
  // to its last host word on mc_rd, a PHY write command to its last data word, a RETRY hit to its forwarded stripe,
  // and a sideband record's first word through the ck_half side taking back the record. The sideband's handshake
  // is one for the block, so its offsets are counted once, under channel 0.
  localparam int TRANSFER_KINDS = 4;
  localparam int READ_TAIL = 14;
  localparam int WRITE_SPAN = 11;
  localparam int FORWARD_SPAN = 16;
  localparam int SIDEBAND_SPAN = 12;
  localparam int MOST_SPAN = 40;
  localparam int MOST_RESETS = 400;

  bit offset_seen [CHANNELS][TRANSFER_KINDS][MOST_SPAN];
  int offset_tries [CHANNELS][TRANSFER_KINDS][MOST_SPAN];
  localparam int MOST_TRIES = 8;

  function automatic string transfer_name(int kind);
    case (kind)
      0: return "PHY read";
      1: return "PHY write";
      2: return "forward";
      default: return "sideband record";
    endcase
  endfunction

  function automatic int transfer_span(int channel, int kind);
    case (kind)
      0: return envs[channel].phy_latency + READ_TAIL;
      1: return WRITE_SPAN;
      2: return FORWARD_SPAN;
      default: return channel == 0 ? SIDEBAND_SPAN : 0;
    endcase
  endfunction

  function automatic void transfer_starts(int channel, int kind, ref int starts [$]);
    case (kind)
      0: starts = envs[channel].read_starts;
      1: starts = envs[channel].write_starts;
      2: starts = envs[channel].forward_starts;
      default: starts = sideband_starts;
    endcase
  endfunction

  // Mark the offsets at which a reset falling before edge fall found each transfer in flight
  function automatic void note_offsets(int fall, int first_kind);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int kind = first_kind; kind < TRANSFER_KINDS; kind++) begin
        int starts [$];
        transfer_starts(channel, kind, starts);
        foreach (starts[index]) begin
          int offset;
          offset = fall - starts[index];
          if (offset >= 0 && offset < transfer_span(channel, kind)) offset_seen[channel][kind][offset] = 1;
        end
      end
      envs[channel].forget_starts(fall - MOST_SPAN);
    end
    while (sideband_starts.size() > 0 && sideband_starts[0] < fall - MOST_SPAN) void'(sideband_starts.pop_front());
  endfunction

  // The next offset that no reset has hit yet and that has not been aimed at too often, or -1. Offset 0 comes
  // last, since it is aimed at the transfer after the one seen.
  function automatic int missing_offset(int first_kind, output int channel, output int kind);
    for (int pass = 0; pass < 2; pass++) begin
      for (int turn = 0; turn < CHANNELS * TRANSFER_KINDS; turn++) begin
        channel = turn % CHANNELS;
        kind = first_kind + turn / CHANNELS;
        if (kind >= TRANSFER_KINDS) continue;
        for (int offset = 1 - pass; offset < (pass == 0 ? transfer_span(channel, kind) : 1) && offset < transfer_span(channel, kind);
             offset++) begin
          if (!offset_seen[channel][kind][offset] && offset_tries[channel][kind][offset] < MOST_TRIES) begin
            offset_tries[channel][kind][offset]++;
            return offset;
          end
        end
      end
    end
    return -1;
  endfunction

  task automatic report_offsets(string what, int first_kind);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int kind = first_kind; kind < TRANSFER_KINDS; kind++) begin
        int hit;
        string missing;
        if (transfer_span(channel, kind) == 0) continue;
        hit = 0;
        missing = "";
        for (int offset = 0; offset < transfer_span(channel, kind); offset++) begin
          if (offset_seen[channel][kind][offset]) hit++;
          else missing = {missing, $sformatf(" %0d", offset)};
        end
        $display("%s: channel %0d %s offsets hit %0d of %0d", what, channel, transfer_name(kind), hit,
                 transfer_span(channel, kind));
        if (missing != "") fail($sformatf("%s: no reset hit channel %0d's %s at offsets%s", what, channel,
                                          transfer_name(kind), missing));
      end
    end
    foreach (offset_seen[channel, kind, offset]) begin
      offset_seen[channel][kind][offset] = 0;
      offset_tries[channel][kind][offset] = 0;
    end
  endtask

  // Traffic for one channel ahead of a reset, dense in the kind of transfer that the reset is aimed at
  function automatic void reset_traffic(int channel, int kind, bit aimed);
    channel_env env;
    logic [29:0] base;
    env = envs[channel];
    base = 30'h9000 + 30'(64 * channel);
    random_commands(channel, 16, base, 12, 20, 10);
    if (!aimed) return;
    case (kind)
      0: for (int index = 0; index < 10; index++) void'(env.read(base + 30'(20 + index)));
      1: for (int index = 0; index < 10; index++) void'(env.write(base + 30'(20 + index), random_stripe()));
      2: begin
        for (int index = 0; index < 3; index++) void'(env.write(base + 30'(40 + index), random_stripe(), 3));
        for (int index = 0; index < 3; index++) void'(env.retry(base + 30'(40 + index)));
      end
      default: failing_reads(channel, base + 30'(48), 6, 0);
    endcase
  endfunction

  // Each reset at its minimum length from a random start, aimed in turn at every ck_mem offset of every transfer
  // between clocks on every channel, with an access of each kind on offer for the first cycle after it
  task automatic reset_sweep(int which, string what);
    int first_kind;
    int resets;
    first_kind = which == RESET_QTR ? 3 : 0;
    resets = 0;
    for (int iteration = 0; iteration < MOST_RESETS; iteration++) begin
      int channel;
      int kind;
      int offset;
      int target;
      int waited;
      int known;
      int starts [$];
      offset = missing_offset(first_kind, channel, kind);
      if (offset < 0) break;

      // Start the traffic, wait for a fresh transfer of the aimed kind, and place the port's fall on the offset.
      // An offset of 0 is aimed at the next transfer of a back-to-back stream: the next issue slot, the next ck_half
      // cycle for a RETRY, or the next record of two words.
      foreach (envs[index]) reset_traffic(index, kind, index == channel);
      transfer_starts(channel, kind, starts);
      known = starts.size() > 0 ? starts[$] : -1;
      target = -1;
      for (waited = 0; waited < 1500 && target < 0; waited++) begin
        edges(1);
        transfer_starts(channel, kind, starts);
        if (starts.size() > 0 && starts[$] != known) target = starts[$] + (offset > 0 ? offset : kind == 2 ? 2 : kind == 3 ? 8 : 4);
      end
      if (target < 0) begin
        fail($sformatf("%s: no %s on channel %0d to aim a reset at", what, transfer_name(kind), channel));
        break;
      end
      while (cycle + 1 < target) edges(1);
      if (trace) $display("trace %0d: %s aimed at channel %0d %s offset %0d", cycle + 1, what, channel, transfer_name(kind), offset);
      apply_reset(which, which == RESET_QTR ? -1 : iteration % 4);
      note_offsets(target, first_kind);
      check_first_accesses();
      resets++;
      if (which == RESET_ALL) begin
        void'(envs[1].configure(4'd1, {14'd0, envs[1].dead_lanes}));
        void'(envs[0].configure(4'd2, 32'd48));
      end
      if (iteration % 4 == 3) drain($sformatf("%s traffic", what), 4000);
    end
    drain($sformatf("%s traffic", what), 4000);
    $display("%s: %0d resets", what, resets);
    report_offsets(what, first_kind);
  endtask

  function automatic string reset_name(int which);
    if (which == RESET_MEM) return "rst_mem_n";
    return "rst_half_n";
  endfunction

  // Assert rst_mem_n or rst_half_n, and rst_qtr_n a number of ck_mem cycles later, each for its own length. The
  // sideband may take a number of words from a chosen cycle on.
  task automatic apply_staggered_reset(int first, int first_length, int offset, int qtr_length, int words_offset = -1,
                                      int words = 0);
    int fall;
    int qtr_fall;
    bit lost_marked;
    fall = cycle + 1;
    qtr_fall = fall + offset;
    $display("reset %s falls before ck_mem edge %0d for %0d cycles, rst_qtr_n before edge %0d for %0d cycles",
             reset_name(first), fall, first_length, qtr_fall, qtr_length);
    if (first == RESET_MEM) rst_mem_n = 1'b0;
    else rst_half_n = 1'b0;
    start_reset_windows(first, fall);
    lost_marked = 0;
    while (cycle + 1 < fall + first_length || cycle + 1 < qtr_fall + qtr_length) begin
      if (cycle + 1 == qtr_fall) begin
        rst_qtr_n = 1'b0;
        start_reset_windows(RESET_QTR, qtr_fall);
      end
      if (cycle + 1 == fall + words_offset) begin
        ras_words_allowed = ras_words_seen + words;
        ras_ready_mode = 3;
      end
      edges(1);
      if (first == RESET_HALF && !lost_marked && cycle > envs[0].accept_stop) begin
        lost_marked = 1;
        foreach (envs[channel]) envs[channel].mark_lost(next_half_edge(fall) + 2 * (HALF_LAST_ACCEPT - 2));
      end
      if (first == RESET_MEM && cycle == fall + MEM_CLEAR_DONE) foreach (envs[channel]) envs[channel].clear_slots();
      if (cycle + 1 == qtr_fall + qtr_length) begin
        rst_qtr_n = 1'b1;
        end_reset_windows(RESET_QTR, qtr_fall, 0, qtr_length);
      end
      if (cycle + 1 == fall + first_length) begin
        rst_mem_n = 1'b1;
        rst_half_n = 1'b1;
        end_reset_windows(first, fall, first_length, 0);
      end
    end
  endtask

  // Release every slot of a channel and start its sideband accounts afresh
  task automatic fresh_slots(int channel);
    release_slots(channel, 1);
    drain("release every slot");
    settle_sideband();
    envs[channel].check_sideband(1, 1);
    envs[channel].clear_sideband();
  endtask

  // Park failing stripes until one is in slot 0, the slot that a clear of the park store makes staging
  task automatic park_in_slot0(int channel, logic [29:0] base);
    for (int index = 0; index < 3 && !envs[channel].slot_known[0]; index++) begin
      failing_reads(channel, base + 30'(index), 1, 0);
      drain("failure to dump");
      settle_sideband();
    end
    if (!envs[channel].slot_known[0]) fail($sformatf("channel %0d parked no stripe in slot 0", channel));
  endtask

  // Records queued with the sideband stalled, rst_mem_n or rst_half_n, then rst_qtr_n inside it. Every record
  // that rst_qtr_n empties frees its slot, so all 64 slots take the next stripes. With a words offset, the oldest
  // record leaves as the park store is cleared, and the slot that it names stays busy.
  task automatic empty_inside_reset(int first, int offset, int words_offset = -1);
    int channel;
    int not_parked;
    int kept;
    channel = 2;
    if (words_offset < 0) $display("%s: rst_qtr_n %0d cycles into it empties records with parked slots", reset_name(first), offset);
    else $display("%s: rst_qtr_n %0d cycles into it empties records, the oldest leaving", reset_name(first), offset);
    fresh_slots(channel);
    ras_ready_mode = 1;
    failing_reads(channel, 30'h9800, 6, 4);
    drain("failures queued for the resets");
    edges(40);
    envs[channel].parked_across_reset = 0;
    apply_staggered_reset(first, 66, offset, 34, words_offset, 2);
    edges(20);
    settle_sideband();
    kept = envs[channel].parked_across_reset;
    if (words_offset >= 0 && kept != 1)
      fail($sformatf("channel %0d reported %0d records parked across the resets, expected the one that left", channel, kept));
    if (words_offset < 0) begin
      release_slots(channel, 0);
      drain("release reported slots");
      kept = 0;
    end
    not_parked = envs[channel].not_parked;
    failing_reads(channel, 30'h9840, 66, 6);
    drain("66 failures after the resets", 8000);
    settle_sideband();
    if (envs[channel].not_parked - not_parked != 2 + kept)
      fail($sformatf("channel %0d parked %0d of 66 stripes after rst_qtr_n inside %s, expected %0d", channel,
                     66 - envs[channel].not_parked + not_parked, reset_name(first), 64 - kept));
    fresh_slots(channel);
  endtask

  // A dump of a slot whose release waits for it, with rst_half_n while the DUMP record goes out slowly. The dump
  // still returns its stripe, a failure after the reset parks elsewhere, and a second dump is refused.
  task automatic dump_across_half_reset();
    int dumps;
    $display("rst_half_n: a dump in progress and its waiting release");
    fresh_slots(3);
    fresh_slots(0);
    park_in_slot0(3, 30'h9900);
    dumps = envs[3].dumps_done;
    ras_ready_mode = 2;
    ras_ready_percent = 8;
    void'(envs[3].configure(4'd3, 32'd0));
    void'(envs[3].configure(4'd4, 32'd0));
    drain("dump and release");
    edges(150);
    apply_reset(RESET_HALF);
    edges(20);
    void'(envs[0].configure(4'd3, 32'd0));
    failing_reads(3, 30'h9920, 6, 40);
    drain("failures while the dump goes out");
    settle_sideband();
    if (envs[3].dumps_done != dumps + 1)
      fail($sformatf("channel 3 gave %0d DUMP records across rst_half_n, expected 1", envs[3].dumps_done - dumps));
    if (envs[0].dumps_refused != 1)
      fail($sformatf("channel 0's dump during channel 3's dump gave %0d DUMP records and %0d refusals, expected a refusal",
                     envs[0].dumps_done, envs[0].dumps_refused));
    fresh_slots(3);
    fresh_slots(0);
  endtask

  // rst_half_n while a first word carrying 9 dropped events waits on the sideband, then more drops behind it. The
  // waiting word leaves after the reset with its 9, and the next first word must carry every later drop, up to 15.
  task automatic drops_across_half_reset(int later_drops);
    int channel;
    int first_field;
    int expected;
    string fields;
    channel = 3;
    expected = later_drops > 15 ? 15 : later_drops;
    $display("rst_half_n: a first word carrying 9 drops waits across it, then %0d more drops", later_drops);
    fresh_slots(channel);

    // Fill the queue, drop 9, and let one record leave so that the next first word carries them
    ras_ready_mode = 1;
    failing_reads(channel, 30'h9B00, 8, 9);
    failing_reads(channel, 30'h9B10, 9, 5);
    drain("failures that fill the queue and drop 9");
    edges(40);
    ras_words_allowed = ras_words_seen + 2;
    ras_ready_mode = 3;
    edges(40);
    ras_ready_mode = 1;
    if (!(ras_valid === 1'b1 && ras_data[31] && ras_data[27:26] == 2'(channel) && ras_data[25:22] == 4'd9))
      fail($sformatf("before rst_half_n the sideband offers %b %h, expected a channel %0d first word carrying 9",
                     ras_valid, ras_data, channel));
    first_field = envs[channel].dropped_fields.size();

    // Clear the ck_half domain under the waiting word, then fill the queue again and drop behind it
    apply_reset(RESET_HALF);
    edges(20);
    failing_reads(channel, 30'h9B20, 1, 0);
    failing_reads(channel, 30'h9B30, later_drops, 5);
    drain("failures that drop behind the waiting word");
    edges(40);
    if (!(ras_valid === 1'b1 && ras_data[31] && ras_data[27:26] == 2'(channel) && ras_data[25:22] == 4'd9))
      fail($sformatf("after rst_half_n the sideband offers %b %h, expected the waiting first word carrying 9",
                     ras_valid, ras_data));

    // Release the sideband, and add a record that would carry any count left over
    settle_sideband();
    failing_reads(channel, 30'h9B60, 1, 0);
    drain("failure after the drops");
    settle_sideband();
    fields = "";
    for (int index = first_field; index < envs[channel].dropped_fields.size(); index++)
      fields = {fields, $sformatf(" %0d", envs[channel].dropped_fields[index])};
    if (envs[channel].dropped_fields.size() != first_field + 2 || envs[channel].dropped_fields[first_field] != 9 ||
        envs[channel].dropped_fields[first_field + 1] != expected)
      fail($sformatf("after rst_half_n channel %0d dropped fields read%s, expected 9 %0d for the waiting word's 9 and %0d later",
                     channel, fields, expected, later_drops));
    else $display("after rst_half_n channel %0d dropped fields read%s", channel, fields);
    fresh_slots(channel);
  endtask

  // A dump going out slowly across rst_mem_n, with or without a release waiting for it. Its slot keeps the stripe
  // until the DUMP record has left, failures after the reset park elsewhere, and the slot is free after the dump.
  task automatic dump_across_mem_reset(bit with_release);
    int dumps;
    int not_parked;
    if (with_release) $display("rst_mem_n: a dump in progress and its waiting release");
    else $display("rst_mem_n: a dump in progress");
    fresh_slots(3);
    park_in_slot0(3, 30'h9A00);
    dumps = envs[3].dumps_done;
    ras_ready_mode = 2;
    ras_ready_percent = 6;
    void'(envs[3].configure(4'd3, 32'd0));
    drain("dump");
    edges(60);
    if (with_release) void'(envs[3].configure(4'd4, 32'd0));
    drain("release");
    edges(80);
    apply_reset(RESET_MEM);
    edges(30);
    if (with_release) begin
      failing_reads(3, 30'h9A10, 1, 0);
      drain("failure while the dump goes out");
      settle_sideband();
      failing_reads(3, 30'h9A11, 2, 0);
    end else begin
      failing_reads(3, 30'h9A10, 6, 30);
    end
    drain("failures after the dump");
    settle_sideband();
    if (envs[3].dumps_done != dumps + 1)
      fail($sformatf("channel 3 gave %0d DUMP records across rst_mem_n, expected 1", envs[3].dumps_done - dumps));
    release_slots(3, 0);
    drain("release reported slots");
    not_parked = envs[3].not_parked;
    failing_reads(3, 30'h9A40, 66, 6);
    drain("66 failures after the dump", 8000);
    settle_sideband();
    if (envs[3].not_parked - not_parked != 2)
      fail($sformatf("channel 3 parked %0d of 66 stripes after a dump across rst_mem_n, expected 64",
                     66 - envs[3].not_parked + not_parked));
    fresh_slots(3);
  endtask

  // Each reset alone, and together. Channel 1 runs with two dead lanes, corrected only while its map holds,
  // channel 0 patrols, and every channel has stripes that fail.
  task automatic test_reset(int which);
    case (which)
      RESET_MEM: set_latencies(13, 8, 21, 16);
      RESET_HALF: set_latencies(9, 14, 24, 11);
      RESET_QTR: set_latencies(12, 17, 8, 23);
      default: set_latencies(15, 10, 19, 24);
    endcase
    power_up();
    envs[1].dead_lanes = lanes(1, 12);
    void'(envs[1].configure(4'd1, {14'd0, lanes(1, 12)}));
    void'(envs[0].configure(4'd2, 32'd48));
    drain("reset set-up");

    case (which)
      RESET_MEM: reset_sweep(RESET_MEM, "rst_mem_n");
      RESET_HALF: reset_sweep(RESET_HALF, "rst_half_n");
      RESET_QTR: reset_sweep(RESET_QTR, "rst_qtr_n");
      default: begin
        reset_sweep(RESET_ALL, "all three resets");
        reset_sweep(RESET_MEM | RESET_HALF, "rst_mem_n with rst_half_n");
      end
    endcase
    void'(envs[0].configure(4'd2, 32'd0));
    drain("patrol stop");

    // Correct one more beat on every channel. Its CORR record carries the dropped count of the channel's last
    // events, which no later record may otherwise report.
    foreach (envs[channel]) begin
      if (envs[channel].dead_lanes == '0) inject(channel, 30'h3F00, 1);
      void'(envs[channel].read(30'h3F00));
    end
    drain("count flush");
    foreach (envs[channel]) inject(channel, 30'h3F00, 0);
    settle_sideband();
    foreach (envs[channel]) envs[channel].check_sideband(1, 1);

    // Park slots and dumps across resets
    case (which)
      RESET_MEM: begin
        dump_across_mem_reset(1);
        dump_across_mem_reset(0);
        empty_inside_reset(RESET_MEM, 46);
        empty_inside_reset(RESET_MEM, 44, 58);
        empty_inside_reset(RESET_MEM, 40, 52);
      end
      RESET_HALF: begin
        dump_across_half_reset();
        empty_inside_reset(RESET_HALF, 30);
        drops_across_half_reset(5);
        drops_across_half_reset(20);
      end
      default: ;
    endcase
  endtask

  // div_sync from every divider state, both phases of PHY arrival
  task automatic test_clocks();
    set_latencies(9, 12, 15, 20);
    power_up();
    for (int state = 0; state < 4; state++) begin
      int load_edge;
      int fall;
      int length;
      bit moves;
      drain("clocks idle");
      settle_sideband(200);

      // A pulse at divider state 2 finds the counter in step. Any other moves the phase, so it comes while all
      // three resets are asserted, in the first edges that they allow.
      moves = state != 2;
      fall = cycle + 1;
      load_edge = cycle + 3;
      if (moves) begin
        rst_mem_n = 1'b0;
        rst_half_n = 1'b0;
        rst_qtr_n = 1'b0;
        start_reset_windows(RESET_ALL, fall);
        load_edge = fall + DIV_SYNC_EARLIEST - 1;
      end
      while (((load_edge - common_edge) % 4 + 4) % 4 != state) load_edge++;
      edges(load_edge - cycle - 1);
      div_sync = 1'b1;
      earlier_common_edge = common_edge;
      phase_load_edge = load_edge;
      common_edge = load_edge + DIV_SYNC_EDGES;
      edges(1);
      div_sync = 1'b0;

      // Release the resets after their hold
      if (moves) begin
        length = load_edge + DIV_SYNC_HOLD + 1 - fall;
        edges(fall + length - cycle - 1);
        foreach (envs[channel]) envs[channel].clear_slots();
        rst_mem_n = 1'b1;
        rst_half_n = 1'b1;
        rst_qtr_n = 1'b1;
        end_reset_windows(RESET_ALL, fall, length, length);
        edges(40);
      end
      edges(12);
      $display("clocks: div_sync from divider state %0d at ck_mem edge %0d%s", state, load_edge,
               moves ? $sformatf(", edge %0d of all three resets, held %0d cycles after it", load_edge - fall + 1,
                                 length - (load_edge - fall + 1)) : "");
      foreach (envs[channel]) begin
        envs[channel].measure_latency = 1;
        for (int index = 0; index < 24; index++) void'(envs[channel].read(30'hA100 + 30'(index)));
        random_commands(channel, 60, 30'hA000, 24, 10, 10);
      end
      drain("traffic after div_sync");
      foreach (envs[channel]) envs[channel].measure_latency = 0;
    end
    settle_sideband();
    foreach (envs[channel]) begin
      envs[channel].check_sideband(1, 1);
      $display("channel %0d, PHY latency %0d: read latency %0d ck_mem on even edges, %0d on odd edges", channel,
               envs[channel].phy_latency, envs[channel].latency_by_phase[0], envs[channel].latency_by_phase[1]);
    end
  endtask

  // Mixed random traffic with errors on all channels
  task automatic test_random();
    set_latencies(8 + random_below(17), 8 + random_below(17), 8 + random_below(17), 8 + random_below(17));
    power_up();
    foreach (envs[channel]) begin
      logic [17:0] dead;
      dead = '0;
      for (int count = random_below(3); count > 0; count--) dead[random_below(18)] = 1'b1;
      envs[channel].dead_lanes = dead;
      envs[channel].gap_percent = 15;
      envs[channel].data_gap_percent = 15;
      void'(envs[channel].configure(4'd1, {14'd0, dead}));
    end
    ras_ready_mode = 2;
    ras_ready_percent = 70;
    for (int batch = 0; batch < 6; batch++) begin
      $display("random: batch %0d", batch);
      foreach (envs[channel]) begin
        channel_env env;
        env = envs[channel];
        random_commands(channel, 60, 30'hB000, 40, 15, 20);
        if (chance(50)) begin
          logic [17:0] map;
          map = env.dead_lanes;
          if (chance(50)) map[random_below(18)] = 1'b1;
          void'(env.configure(4'd1, {14'd0, map}));
        end
        for (int slot = random_below(64), step = 0; step < 64; step++) begin
          if (env.slot_busy[(slot + step) % 64]) begin
            if (chance(50)) begin
              void'(env.configure(4'd3, 32'((slot + step) % 64)));
            end else begin
              void'(env.configure(4'd4, 32'((slot + step) % 64)));
              env.slot_busy[(slot + step) % 64] = 0;
              env.slot_known[(slot + step) % 64] = 0;
            end
            break;
          end
        end
        if (channel == 2 && batch == 1) void'(env.configure(4'd2, 32'd300));
        if (channel == 2 && batch == 4) void'(env.configure(4'd2, 32'd0));
      end
      for (int waited = 0; waited < 4000; waited++) begin
        if (envs[0].to_send.size() < 10 && envs[1].to_send.size() < 10 && envs[2].to_send.size() < 10 && envs[3].to_send.size() < 10)
          break;
        edges(1);
      end
    end
    drain("random traffic", 8000);
    settle_sideband();

    // A dump requested while the channel's last answer is still waiting is counted as dropped, so unanswered
    // dumps are allowed here
    foreach (envs[channel]) envs[channel].check_sideband(0, 1);
  endtask

  // Run the test named by +test
  initial begin
    int latency_override;
    for (int channel = 0; channel < CHANNELS; channel++) envs[channel] = new(channel);
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      int period_ps;
      period_ps = int'(period_ns * 1000.0);
      high_ns = real'(period_ps / 2) / 1000.0;
      low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    phase_fault = $test$plusargs("phase_fault");
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    void'(random32());

    build_tables();
    if (self_check() != 0) fail("the reference model disagrees with the figures of the specification's Code section");
    else $display("reference model matches the specification's Code figures");
    $display("test %s, seed %0d, ck_mem period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "decode": test_decode();
      "retry": test_retry();
      "ordering": test_ordering();
      "config": test_config();
      "ras": test_ras();
      "reset_mem": test_reset(RESET_MEM);
      "reset_half": test_reset(RESET_HALF);
      "reset_qtr": test_reset(RESET_QTR);
      "reset_all": test_reset(RESET_ALL);
      "clocks": test_clocks();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finished = 1;
    $display("test %s finished at ck_mem edge %0d with %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
