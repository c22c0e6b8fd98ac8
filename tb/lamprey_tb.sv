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

  localparam int RESET_MEM = 1;
  localparam int RESET_HALF = 2;
  localparam int RESET_QTR = 4;
  localparam int RESET_ALL = 7;

  localparam int WINDOW_CYCLES = 1024;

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

  // Waits at the bench's decision point, the falling edge of ck_mem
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

  // Power-up: divider load, then all three resets
  task automatic power_up();
    int load_edge;
    rst_mem_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    phase_hold_until = 1 << 30;
    edges(4);
    load_edge = cycle + 1;
    div_sync = 1'b1;
    edges(1);
    div_sync = 1'b0;
    common_edge = load_edge + DIV_SYNC_EDGES;
    edges(ALL_RESET_CYCLES + 8);
    rst_mem_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    phase_hold_until = cycle + 1;
    outputs_defined = 1;
    for (int waited = 0; waited < 400; waited++) begin
      if (mc_cmd_ready[0] === 1'b1 && mc_cmd_ready[1] === 1'b1 && mc_cmd_ready[2] === 1'b1 && mc_cmd_ready[3] === 1'b1) break;
      edges(1);
    end
    if (!(mc_cmd_ready[0] === 1'b1 && mc_cmd_ready[1] === 1'b1 && mc_cmd_ready[2] === 1'b1 && mc_cmd_ready[3] === 1'b1))
      fail("mc_cmd_ready did not rise after the power-up reset");
    $display("power-up done at ck_mem edge %0d", cycle);
  endtask

  // Assert resets for a number of ck_mem cycles, as the specification's minimum allows
  task automatic apply_reset(int which, int length);
    int asserted;
    asserted = cycle + 1;
    if (trace) $display("trace %0d: reset %0d asserted for %0d ck_mem cycles", asserted, which, length);
    if (which & RESET_MEM) rst_mem_n = 1'b0;
    if (which & RESET_HALF) rst_half_n = 1'b0;
    if (which & RESET_QTR) rst_qtr_n = 1'b0;
    foreach (envs[channel]) begin
      if (which & (RESET_MEM | RESET_HALF)) begin
        envs[channel].guard_start = asserted + RESET_ALLOWANCE;
        envs[channel].guard_end = asserted + length;
        envs[channel].half_guard = (which & RESET_HALF) != 0;
      end
      if (which & RESET_HALF) begin
        envs[channel].mark_lost(asserted + RESET_ALLOWANCE);
        envs[channel].pause = 1;
      end
    end
    if (which & RESET_QTR) begin
      qtr_guard_start = asserted + QTR_RESET_ALLOWANCE;
      foreach (envs[channel]) envs[channel].sideband_reset = 1;
      qtr_guard_end = asserted + length;
    end

    // Offer a command during the reset, so that it is taken in the first cycle ready is high
    edges(RESET_ALLOWANCE + 4);
    foreach (envs[channel]) begin
      if (which & RESET_HALF) begin
        envs[channel].purge(cycle);
        envs[channel].pause = 0;
      end
      if (envs[channel].to_send.size() == 0) void'(envs[channel].read(30'h3000 + 30'(random_below(64))));
    end

    while (cycle + 1 < asserted + length) edges(1);
    if (which & RESET_HALF) foreach (envs[channel]) envs[channel].take_memory(dram[channel]);
    if (which & RESET_MEM) foreach (envs[channel]) envs[channel].clear_slots();
    if (which == RESET_ALL) begin
      foreach (envs[channel]) begin
        envs[channel].lane_map_now = '0;
        envs[channel].scrub_interval_now = '0;
        envs[channel].patrol_next = '0;
        envs[channel].last_patrol_edge = -1;
      end
    end
    rst_mem_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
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
    foreach (envs[channel]) envs[channel].check_sideband(0, 1);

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
      envs[channel].check_sideband(0, 1);
      expect_statuses(channel, 1, 1, 1, 0);
    end
  endtask

  // Check that a channel took no more commands than a structure holds
  task automatic check_depth(int channel, int first_id, int most, string what);
    int taken;
    taken = envs[channel].next_id - first_id;
    if (taken > most) fail($sformatf("channel %0d took %0d commands into the %s of %0d entries", channel, taken, what, most));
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
    foreach (envs[channel]) check_depth(channel, first_id[channel], 16, "tag table");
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
    apply_reset(RESET_HALF, HALF_RESET_CYCLES);
    foreach (envs[channel]) for (int index = 0; index < 4; index++) void'(envs[channel].read(30'h7000 + 30'(index)));
    drain("reads after rst_half_n");
    apply_reset(RESET_MEM, MEM_RESET_CYCLES);
    foreach (envs[channel]) for (int index = 0; index < 4; index++) void'(envs[channel].read(30'h7000 + 30'(index)));
    drain("reads after rst_mem_n");
    apply_reset(RESET_QTR, QTR_RESET_CYCLES);
    foreach (envs[channel]) for (int index = 0; index < 4; index++) void'(envs[channel].read(30'h7000 + 30'(index)));
    drain("reads after rst_qtr_n");
    foreach (envs[channel]) expect_statuses(channel, 0, 1, 1, 0);

    $display("config: all three resets clear the maps");
    apply_reset(RESET_ALL, ALL_RESET_CYCLES);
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
    foreach (envs[channel]) envs[channel].check_sideband(0, 0);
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
    apply_reset(RESET_MEM, MEM_RESET_CYCLES);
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
    apply_reset(RESET_MEM, MEM_RESET_CYCLES);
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

    $display("ras: rst_qtr_n between the two words of a record");
    ras_ready_mode = 1;
    failing_reads(3, 30'h8700, 6, 4);
    drain("failures for a sideband reset");
    edges(40);
    ras_words_allowed = ras_words_seen + 1;
    ras_ready_mode = 3;
    edges(40);
    ras_ready_mode = 1;
    apply_reset(RESET_QTR, QTR_RESET_CYCLES);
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
    foreach (envs[channel]) envs[channel].check_sideband(0, 0);
  endtask

  // Each reset alone and all together, swept over the cycles of a transfer
  task automatic test_reset(int which);
    int length;
    int sweeps;
    string trigger;
    case (which)
      RESET_MEM: begin
        set_latencies(13, 8, 21, 16);
        length = MEM_RESET_CYCLES;
      end
      RESET_HALF: begin
        set_latencies(9, 14, 24, 11);
        length = HALF_RESET_CYCLES;
      end
      RESET_QTR: begin
        set_latencies(12, 17, 8, 23);
        length = QTR_RESET_CYCLES;
      end
      default: begin
        set_latencies(15, 10, 19, 24);
        length = ALL_RESET_CYCLES;
      end
    endcase
    power_up();
    ras_slot_check = 0;

    // Channel 1 runs with two dead lanes, corrected only while its map holds, and channel 0 patrols
    envs[1].dead_lanes = lanes(1, 12);
    void'(envs[1].configure(4'd1, {14'd0, lanes(1, 12)}));
    void'(envs[0].configure(4'd2, 32'd48));
    foreach (envs[channel]) for (int index = 0; index < 32; index++) void'(envs[channel].write(30'h9000 + 30'(index), random_stripe()));
    drain("reset set-up");

    sweeps = which == RESET_QTR ? 16 : 42;
    for (int iteration = 0; iteration < sweeps; iteration++) begin
      int channel;
      int offset;
      int start;
      int waited;
      bit seen;
      channel = iteration % 4;
      if (which == RESET_QTR) begin
        trigger = "sideband word";
        offset = iteration % 12;
      end else if (iteration < 30) begin
        trigger = "PHY read command";
        offset = iteration;
      end else begin
        trigger = "PHY write command";
        offset = iteration - 30;
      end
      foreach (envs[index]) random_commands(index, 24, 30'h9000, 12, 25, which == RESET_QTR && index == 3 ? 60 : 0);
      start = cycle;
      seen = 0;
      for (waited = 0; waited < 1000 && !seen; waited++) begin
        edges(1);
        case (trigger)
          "PHY read command": seen = envs[channel].last_read_edge > start;
          "PHY write command": seen = envs[channel].last_write_edge > start;
          default: seen = ras_last_word_edge > start;
        endcase
      end
      if (!seen) fail($sformatf("no %s on channel %0d to place the reset against", trigger, channel));
      edges(offset);
      $display("reset %0d: %0d ck_mem cycles after a %s on channel %0d", iteration, offset, trigger, channel);
      apply_reset(which, length);
      if (which == RESET_ALL) begin
        void'(envs[1].configure(4'd1, {14'd0, lanes(1, 12)}));
        void'(envs[0].configure(4'd2, 32'd48));
      end
      drain("traffic after the reset");
    end
    void'(envs[0].configure(4'd2, 32'd0));
    drain("patrol stop");
    settle_sideband();
    foreach (envs[channel]) envs[channel].check_sideband(0, 0);
  endtask

  // div_sync from every divider state, both phases of PHY arrival
  task automatic test_clocks();
    set_latencies(9, 12, 15, 20);
    power_up();
    for (int state = 0; state < 4; state++) begin
      int load_edge;
      drain("clocks idle");
      settle_sideband(200);
      load_edge = cycle + 3;
      while (((load_edge - common_edge) % 4 + 4) % 4 != state) load_edge++;
      while (cycle + 1 < load_edge) edges(1);
      div_sync = 1'b1;
      edges(1);
      div_sync = 1'b0;
      phase_hold_until = load_edge + 8;
      common_edge = load_edge + DIV_SYNC_EDGES;
      edges(12);
      $display("clocks: div_sync from divider state %0d at ck_mem edge %0d", state, load_edge);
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
      envs[channel].check_sideband(0, 1);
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
