// Lamprey-ECC top level
module lamprey_ecc (
  input  logic          ck_mem,
  input  logic          ck_shift,
  input  logic          div_sync,
  input  logic          rst_mem_n,
  input  logic          rst_half_n,
  input  logic          rst_qtr_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic [287:0]  phy0_rd_data,
  input  logic          phy0_rd_valid,
  output logic [287:0]  phy0_wr_data,
  output logic          phy0_wr_valid,
  output logic          phy0_cmd_valid,
  output logic          phy0_cmd_write,
  output logic [29:0]   phy0_cmd_addr,
  input  logic          mc0_cmd_valid,
  output logic          mc0_cmd_ready,
  input  logic [1:0]    mc0_cmd_op,
  input  logic [29:0]   mc0_cmd_addr,
  input  logic [7:0]    mc0_cmd_tag,
  input  logic          mc0_wr_valid,
  output logic          mc0_wr_ready,
  input  logic [511:0]  mc0_wr_data,
  output logic          mc0_rd_valid,
  output logic [511:0]  mc0_rd_data,
  output logic [7:0]    mc0_rd_tag,
  output logic [1:0]    mc0_rd_status,
  output logic          mc0_rd_last,
  input  logic [287:0]  phy1_rd_data,
  input  logic          phy1_rd_valid,
  output logic [287:0]  phy1_wr_data,
  output logic          phy1_wr_valid,
  output logic          phy1_cmd_valid,
  output logic          phy1_cmd_write,
  output logic [29:0]   phy1_cmd_addr,
  input  logic          mc1_cmd_valid,
  output logic          mc1_cmd_ready,
  input  logic [1:0]    mc1_cmd_op,
  input  logic [29:0]   mc1_cmd_addr,
  input  logic [7:0]    mc1_cmd_tag,
  input  logic          mc1_wr_valid,
  output logic          mc1_wr_ready,
  input  logic [511:0]  mc1_wr_data,
  output logic          mc1_rd_valid,
  output logic [511:0]  mc1_rd_data,
  output logic [7:0]    mc1_rd_tag,
  output logic [1:0]    mc1_rd_status,
  output logic          mc1_rd_last,
  input  logic [287:0]  phy2_rd_data,
  input  logic          phy2_rd_valid,
  output logic [287:0]  phy2_wr_data,
  output logic          phy2_wr_valid,
  output logic          phy2_cmd_valid,
  output logic          phy2_cmd_write,
  output logic [29:0]   phy2_cmd_addr,
  input  logic          mc2_cmd_valid,
  output logic          mc2_cmd_ready,
  input  logic [1:0]    mc2_cmd_op,
  input  logic [29:0]   mc2_cmd_addr,
  input  logic [7:0]    mc2_cmd_tag,
  input  logic          mc2_wr_valid,
  output logic          mc2_wr_ready,
  input  logic [511:0]  mc2_wr_data,
  output logic          mc2_rd_valid,
  output logic [511:0]  mc2_rd_data,
  output logic [7:0]    mc2_rd_tag,
  output logic [1:0]    mc2_rd_status,
  output logic          mc2_rd_last,
  input  logic [287:0]  phy3_rd_data,
  input  logic          phy3_rd_valid,
  output logic [287:0]  phy3_wr_data,
  output logic          phy3_wr_valid,
  output logic          phy3_cmd_valid,
  output logic          phy3_cmd_write,
  output logic [29:0]   phy3_cmd_addr,
  input  logic          mc3_cmd_valid,
  output logic          mc3_cmd_ready,
  input  logic [1:0]    mc3_cmd_op,
  input  logic [29:0]   mc3_cmd_addr,
  input  logic [7:0]    mc3_cmd_tag,
  input  logic          mc3_wr_valid,
  output logic          mc3_wr_ready,
  input  logic [511:0]  mc3_wr_data,
  output logic          mc3_rd_valid,
  output logic [511:0]  mc3_rd_data,
  output logic [7:0]    mc3_rd_tag,
  output logic [1:0]    mc3_rd_status,
  output logic          mc3_rd_last,
  output logic          ras_valid,
  input  logic          ras_ready,
  output logic [31:0]   ras_data
);

  logic                mem_clock;
  logic                half_clock;
  logic                qtr_clock;
  logic                mem_phase;
  logic                qtr_phase;
  logic [3:0]          channel_half_phase;
  logic [4:0]          mem_clear_n;
  logic [4:0]          mem_in_reset;
  logic [4:0]          half_clear_n;
  logic [4:0]          half_in_reset;
  logic                qtr_clear_n;
  logic                qtr_in_reset;
  logic                all_clear;
  logic                park_cleared;
  logic [4:0][15:0]    scan_link;
  logic [3:0][15:0]    channel_scan_out;
  logic [3:0]          pw_req_valid;
  logic [3:0]          pw_req_write;
  logic [3:0][5:0]     pw_req_addr;
  logic [3:0][255:0]   pw_req_data;
  logic [3:0]          pw_rd_valid;
  logic [3:0][255:0]   pw_rd_data;
  logic [3:0]          park_valid;
  logic [3:0][1:0]     park_row;
  logic [3:0][287:0]   park_data;
  logic [3:0][1:0]     park_flags;
  logic [3:0]          ras_ev_valid;
  logic [3:0]          ras_ev_fail;
  logic [3:0][1:0]     ras_ev_kind;
  logic [3:0][29:0]    ras_ev_addr;
  logic [3:0][7:0]     ras_ev_beats;
  logic [3:0][3:0]     ras_ev_corr;
  logic [3:0]          scrub_req;
  logic [3:0]          scrub_force;
  logic [3:0][29:0]    scrub_addr;
  logic [3:0]          scrub_ack;
  logic [3:0]          cfg_valid;
  logic [3:0][63:0]    cfg_data;
  logic [3:0]          cfg_done;
  logic [3:0][17:0]    cfg_lane_map;
  logic [3:0][31:0]    scrub_interval;
  logic [3:0]          dump_valid;
  logic [3:0][5:0]     dump_slot;
  logic [3:0]          release_valid;
  logic [3:0][5:0]     release_slot;
  logic [3:0]          report_valid;
  logic [3:0][5:0]     report_slot;
  logic [3:0]          report_parked;
  logic [3:0]          fetch_req;
  logic [5:0]          fetch_slot;
  logic [1:0]          fetch_row;
  logic [3:0]          fetch_done;
  logic [3:0][289:0]   row_data;
  logic [3:0]          drop_free_valid;
  logic [3:0][5:0]     drop_free_slot;
  logic [3:0]          empty_free_valid;
  logic [5:0]          empty_free_slot;
  logic [3:0][3:0]     keep_valid;
  logic [3:0][5:0]     keep_slot;
  logic [3:0]          dump_keep_valid;
  logic [5:0]          dump_keep_slot;
  logic [3:0]          release_free_valid;
  logic [3:0][5:0]     release_free_slot;

  // Divide the clocks and flag the crossing phases
  clock_root u_clock_root (
    .ck_mem(ck_mem),
    .ck_shift(ck_shift),
    .test_mode(test_mode),
    .div_sync(div_sync),
    .mem_clock(mem_clock),
    .half_clock(half_clock),
    .qtr_clock(qtr_clock),
    .mem_phase(mem_phase),
    .qtr_phase(qtr_phase),
    .channel_half_phase(channel_half_phase)
  );

  // Synchronize and drain each domain reset. Copies 0 to 3 go to the
  // partitions and copy 4 stays in the top. The drains let a PHY read issued
  // as the flag arrives return and reach the park store and the RAS pairing
  // before the clear, and leave a clear of at least two cycles within each
  // reset's minimum length.
  reset_sync #(
    .DRAIN_CYCLES(48),
    .COPIES(5)
  ) u_reset_mem (
    .clk(mem_clock),
    .port_n(rst_mem_n),
    .test_mode(test_mode),
    .clear_n(mem_clear_n),
    .in_reset(mem_in_reset)
  );

  reset_sync #(
    .DRAIN_CYCLES(27),
    .COPIES(5)
  ) u_reset_half (
    .clk(half_clock),
    .port_n(rst_half_n),
    .test_mode(test_mode),
    .clear_n(half_clear_n),
    .in_reset(half_in_reset)
  );

  reset_sync #(
    .DRAIN_CYCLES(5),
    .COPIES(1)
  ) u_reset_qtr (
    .clk(qtr_clock),
    .port_n(rst_qtr_n),
    .test_mode(test_mode),
    .clear_n(qtr_clear_n),
    .in_reset(qtr_in_reset)
  );

  // Combine the domain resets
  reset_bridge u_reset_bridge (
    .mem_clock(mem_clock),
    .half_clock(half_clock),
    .mem_phase(mem_phase),
    .qtr_phase(qtr_phase),
    .mem_in_reset(mem_in_reset[4]),
    .mem_clear_n(mem_clear_n[4]),
    .half_clear_n(half_clear_n[4]),
    .qtr_in_reset(qtr_in_reset),
    .all_clear(all_clear),
    .park_cleared(park_cleared)
  );

  // Chain each scan input through the four partitions in turn
  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[4];

  // Latch each partition's scan output before the next level. In shift
  // mode the partitions' trees and the top's differ by more than a scan
  // flop's clock-to-output, and the latch holds the bit for half a cycle.
  // The clock tree stage moves each latch's clock to the ck_mem feed of the
  // partition ahead of it.
  for (genvar chain = 0; chain < 16; chain++) begin : lockup_u_channel0
    lockup_latch u_lockup (
      .clk(mem_clock),
      .d(channel_scan_out[0][chain]),
      .q(scan_link[1][chain])
    );
  end

  for (genvar chain = 0; chain < 16; chain++) begin : lockup_u_channel1
    lockup_latch u_lockup (
      .clk(mem_clock),
      .d(channel_scan_out[1][chain]),
      .q(scan_link[2][chain])
    );
  end

  for (genvar chain = 0; chain < 16; chain++) begin : lockup_u_channel2
    lockup_latch u_lockup (
      .clk(mem_clock),
      .d(channel_scan_out[2][chain]),
      .q(scan_link[3][chain])
    );
  end

  for (genvar chain = 0; chain < 16; chain++) begin : lockup_u_channel3
    lockup_latch u_lockup (
      .clk(mem_clock),
      .d(channel_scan_out[3][chain]),
      .q(scan_link[4][chain])
    );
  end

  // Channel 0
  lamprey_channel u_channel0 (
    .ck_mem(mem_clock),
    .ck_half(half_clock),
    .rst_mem_n(mem_clear_n[0]),
    .rst_half_n(half_clear_n[0]),
    .mem_in_reset(mem_in_reset[0]),
    .half_in_reset(half_in_reset[0]),
    .half_phase(channel_half_phase[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[0]),
    .scan_out(channel_scan_out[0]),
    .phy_rd_data(phy0_rd_data),
    .phy_rd_valid(phy0_rd_valid),
    .phy_wr_data(phy0_wr_data),
    .phy_wr_valid(phy0_wr_valid),
    .phy_cmd_valid(phy0_cmd_valid),
    .phy_cmd_write(phy0_cmd_write),
    .phy_cmd_addr(phy0_cmd_addr),
    .mc_cmd_valid(mc0_cmd_valid),
    .mc_cmd_ready(mc0_cmd_ready),
    .mc_cmd_op(mc0_cmd_op),
    .mc_cmd_addr(mc0_cmd_addr),
    .mc_cmd_tag(mc0_cmd_tag),
    .mc_wr_valid(mc0_wr_valid),
    .mc_wr_ready(mc0_wr_ready),
    .mc_wr_data(mc0_wr_data),
    .mc_rd_valid(mc0_rd_valid),
    .mc_rd_data(mc0_rd_data),
    .mc_rd_tag(mc0_rd_tag),
    .mc_rd_status(mc0_rd_status),
    .mc_rd_last(mc0_rd_last),
    .pw_req_valid(pw_req_valid[0]),
    .pw_req_write(pw_req_write[0]),
    .pw_req_addr(pw_req_addr[0]),
    .pw_req_data(pw_req_data[0]),
    .pw_rd_valid(pw_rd_valid[0]),
    .pw_rd_data(pw_rd_data[0]),
    .park_valid(park_valid[0]),
    .park_row(park_row[0]),
    .park_data(park_data[0]),
    .park_flags(park_flags[0]),
    .ras_ev_valid(ras_ev_valid[0]),
    .ras_ev_fail(ras_ev_fail[0]),
    .ras_ev_kind(ras_ev_kind[0]),
    .ras_ev_addr(ras_ev_addr[0]),
    .ras_ev_beats(ras_ev_beats[0]),
    .ras_ev_corr(ras_ev_corr[0]),
    .scrub_req(scrub_req[0]),
    .scrub_force(scrub_force[0]),
    .scrub_addr(scrub_addr[0]),
    .scrub_ack(scrub_ack[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_data(cfg_data[0]),
    .cfg_done(cfg_done[0]),
    .cfg_lane_map(cfg_lane_map[0])
  );

  pw_store u_pw_store0 (
    .clk(mem_clock),
    .clear_n(mem_clear_n[4]),
    .scan_en(scan_en),
    .req_valid(pw_req_valid[0]),
    .req_write(pw_req_write[0]),
    .req_addr(pw_req_addr[0]),
    .req_data(pw_req_data[0]),
    .rd_valid(pw_rd_valid[0]),
    .rd_data(pw_rd_data[0])
  );

  park_store u_park_store0 (
    .clk(mem_clock),
    .clear_n(mem_clear_n[4]),
    .scan_en(scan_en),
    .mem_phase(mem_phase),
    .park_valid(park_valid[0]),
    .park_row(park_row[0]),
    .park_data(park_data[0]),
    .park_flags(park_flags[0]),
    .release_valid(release_free_valid[0]),
    .release_slot(release_free_slot[0]),
    .drop_free_valid(drop_free_valid[0]),
    .drop_free_slot(drop_free_slot[0]),
    .empty_free_valid(empty_free_valid[0]),
    .empty_free_slot(empty_free_slot),
    .keep_valid(keep_valid[0]),
    .keep_slot(keep_slot),
    .dump_keep_valid(dump_keep_valid[0]),
    .dump_keep_slot(dump_keep_slot),
    .fetch_req(fetch_req[0]),
    .fetch_slot(fetch_slot),
    .fetch_row(fetch_row),
    .fetch_done(fetch_done[0]),
    .row_data(row_data[0]),
    .report_valid(report_valid[0]),
    .report_slot(report_slot[0]),
    .report_parked(report_parked[0])
  );

  // Channel 1
  lamprey_channel u_channel1 (
    .ck_mem(mem_clock),
    .ck_half(half_clock),
    .rst_mem_n(mem_clear_n[1]),
    .rst_half_n(half_clear_n[1]),
    .mem_in_reset(mem_in_reset[1]),
    .half_in_reset(half_in_reset[1]),
    .half_phase(channel_half_phase[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[1]),
    .scan_out(channel_scan_out[1]),
    .phy_rd_data(phy1_rd_data),
    .phy_rd_valid(phy1_rd_valid),
    .phy_wr_data(phy1_wr_data),
    .phy_wr_valid(phy1_wr_valid),
    .phy_cmd_valid(phy1_cmd_valid),
    .phy_cmd_write(phy1_cmd_write),
    .phy_cmd_addr(phy1_cmd_addr),
    .mc_cmd_valid(mc1_cmd_valid),
    .mc_cmd_ready(mc1_cmd_ready),
    .mc_cmd_op(mc1_cmd_op),
    .mc_cmd_addr(mc1_cmd_addr),
    .mc_cmd_tag(mc1_cmd_tag),
    .mc_wr_valid(mc1_wr_valid),
    .mc_wr_ready(mc1_wr_ready),
    .mc_wr_data(mc1_wr_data),
    .mc_rd_valid(mc1_rd_valid),
    .mc_rd_data(mc1_rd_data),
    .mc_rd_tag(mc1_rd_tag),
    .mc_rd_status(mc1_rd_status),
    .mc_rd_last(mc1_rd_last),
    .pw_req_valid(pw_req_valid[1]),
    .pw_req_write(pw_req_write[1]),
    .pw_req_addr(pw_req_addr[1]),
    .pw_req_data(pw_req_data[1]),
    .pw_rd_valid(pw_rd_valid[1]),
    .pw_rd_data(pw_rd_data[1]),
    .park_valid(park_valid[1]),
    .park_row(park_row[1]),
    .park_data(park_data[1]),
    .park_flags(park_flags[1]),
    .ras_ev_valid(ras_ev_valid[1]),
    .ras_ev_fail(ras_ev_fail[1]),
    .ras_ev_kind(ras_ev_kind[1]),
    .ras_ev_addr(ras_ev_addr[1]),
    .ras_ev_beats(ras_ev_beats[1]),
    .ras_ev_corr(ras_ev_corr[1]),
    .scrub_req(scrub_req[1]),
    .scrub_force(scrub_force[1]),
    .scrub_addr(scrub_addr[1]),
    .scrub_ack(scrub_ack[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_data(cfg_data[1]),
    .cfg_done(cfg_done[1]),
    .cfg_lane_map(cfg_lane_map[1])
  );

  pw_store u_pw_store1 (
    .clk(mem_clock),
    .clear_n(mem_clear_n[4]),
    .scan_en(scan_en),
    .req_valid(pw_req_valid[1]),
    .req_write(pw_req_write[1]),
    .req_addr(pw_req_addr[1]),
    .req_data(pw_req_data[1]),
    .rd_valid(pw_rd_valid[1]),
    .rd_data(pw_rd_data[1])
  );

  park_store u_park_store1 (
    .clk(mem_clock),
    .clear_n(mem_clear_n[4]),
    .scan_en(scan_en),
    .mem_phase(mem_phase),
    .park_valid(park_valid[1]),
    .park_row(park_row[1]),
    .park_data(park_data[1]),
    .park_flags(park_flags[1]),
    .release_valid(release_free_valid[1]),
    .release_slot(release_free_slot[1]),
    .drop_free_valid(drop_free_valid[1]),
    .drop_free_slot(drop_free_slot[1]),
    .empty_free_valid(empty_free_valid[1]),
    .empty_free_slot(empty_free_slot),
    .keep_valid(keep_valid[1]),
    .keep_slot(keep_slot),
    .dump_keep_valid(dump_keep_valid[1]),
    .dump_keep_slot(dump_keep_slot),
    .fetch_req(fetch_req[1]),
    .fetch_slot(fetch_slot),
    .fetch_row(fetch_row),
    .fetch_done(fetch_done[1]),
    .row_data(row_data[1]),
    .report_valid(report_valid[1]),
    .report_slot(report_slot[1]),
    .report_parked(report_parked[1])
  );

  // Channel 2
  lamprey_channel u_channel2 (
    .ck_mem(mem_clock),
    .ck_half(half_clock),
    .rst_mem_n(mem_clear_n[2]),
    .rst_half_n(half_clear_n[2]),
    .mem_in_reset(mem_in_reset[2]),
    .half_in_reset(half_in_reset[2]),
    .half_phase(channel_half_phase[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[2]),
    .scan_out(channel_scan_out[2]),
    .phy_rd_data(phy2_rd_data),
    .phy_rd_valid(phy2_rd_valid),
    .phy_wr_data(phy2_wr_data),
    .phy_wr_valid(phy2_wr_valid),
    .phy_cmd_valid(phy2_cmd_valid),
    .phy_cmd_write(phy2_cmd_write),
    .phy_cmd_addr(phy2_cmd_addr),
    .mc_cmd_valid(mc2_cmd_valid),
    .mc_cmd_ready(mc2_cmd_ready),
    .mc_cmd_op(mc2_cmd_op),
    .mc_cmd_addr(mc2_cmd_addr),
    .mc_cmd_tag(mc2_cmd_tag),
    .mc_wr_valid(mc2_wr_valid),
    .mc_wr_ready(mc2_wr_ready),
    .mc_wr_data(mc2_wr_data),
    .mc_rd_valid(mc2_rd_valid),
    .mc_rd_data(mc2_rd_data),
    .mc_rd_tag(mc2_rd_tag),
    .mc_rd_status(mc2_rd_status),
    .mc_rd_last(mc2_rd_last),
    .pw_req_valid(pw_req_valid[2]),
    .pw_req_write(pw_req_write[2]),
    .pw_req_addr(pw_req_addr[2]),
    .pw_req_data(pw_req_data[2]),
    .pw_rd_valid(pw_rd_valid[2]),
    .pw_rd_data(pw_rd_data[2]),
    .park_valid(park_valid[2]),
    .park_row(park_row[2]),
    .park_data(park_data[2]),
    .park_flags(park_flags[2]),
    .ras_ev_valid(ras_ev_valid[2]),
    .ras_ev_fail(ras_ev_fail[2]),
    .ras_ev_kind(ras_ev_kind[2]),
    .ras_ev_addr(ras_ev_addr[2]),
    .ras_ev_beats(ras_ev_beats[2]),
    .ras_ev_corr(ras_ev_corr[2]),
    .scrub_req(scrub_req[2]),
    .scrub_force(scrub_force[2]),
    .scrub_addr(scrub_addr[2]),
    .scrub_ack(scrub_ack[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_data(cfg_data[2]),
    .cfg_done(cfg_done[2]),
    .cfg_lane_map(cfg_lane_map[2])
  );

  pw_store u_pw_store2 (
    .clk(mem_clock),
    .clear_n(mem_clear_n[4]),
    .scan_en(scan_en),
    .req_valid(pw_req_valid[2]),
    .req_write(pw_req_write[2]),
    .req_addr(pw_req_addr[2]),
    .req_data(pw_req_data[2]),
    .rd_valid(pw_rd_valid[2]),
    .rd_data(pw_rd_data[2])
  );

  park_store u_park_store2 (
    .clk(mem_clock),
    .clear_n(mem_clear_n[4]),
    .scan_en(scan_en),
    .mem_phase(mem_phase),
    .park_valid(park_valid[2]),
    .park_row(park_row[2]),
    .park_data(park_data[2]),
    .park_flags(park_flags[2]),
    .release_valid(release_free_valid[2]),
    .release_slot(release_free_slot[2]),
    .drop_free_valid(drop_free_valid[2]),
    .drop_free_slot(drop_free_slot[2]),
    .empty_free_valid(empty_free_valid[2]),
    .empty_free_slot(empty_free_slot),
    .keep_valid(keep_valid[2]),
    .keep_slot(keep_slot),
    .dump_keep_valid(dump_keep_valid[2]),
    .dump_keep_slot(dump_keep_slot),
    .fetch_req(fetch_req[2]),
    .fetch_slot(fetch_slot),
    .fetch_row(fetch_row),
    .fetch_done(fetch_done[2]),
    .row_data(row_data[2]),
    .report_valid(report_valid[2]),
    .report_slot(report_slot[2]),
    .report_parked(report_parked[2])
  );

  // Channel 3
  lamprey_channel u_channel3 (
    .ck_mem(mem_clock),
    .ck_half(half_clock),
    .rst_mem_n(mem_clear_n[3]),
    .rst_half_n(half_clear_n[3]),
    .mem_in_reset(mem_in_reset[3]),
    .half_in_reset(half_in_reset[3]),
    .half_phase(channel_half_phase[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_link[3]),
    .scan_out(channel_scan_out[3]),
    .phy_rd_data(phy3_rd_data),
    .phy_rd_valid(phy3_rd_valid),
    .phy_wr_data(phy3_wr_data),
    .phy_wr_valid(phy3_wr_valid),
    .phy_cmd_valid(phy3_cmd_valid),
    .phy_cmd_write(phy3_cmd_write),
    .phy_cmd_addr(phy3_cmd_addr),
    .mc_cmd_valid(mc3_cmd_valid),
    .mc_cmd_ready(mc3_cmd_ready),
    .mc_cmd_op(mc3_cmd_op),
    .mc_cmd_addr(mc3_cmd_addr),
    .mc_cmd_tag(mc3_cmd_tag),
    .mc_wr_valid(mc3_wr_valid),
    .mc_wr_ready(mc3_wr_ready),
    .mc_wr_data(mc3_wr_data),
    .mc_rd_valid(mc3_rd_valid),
    .mc_rd_data(mc3_rd_data),
    .mc_rd_tag(mc3_rd_tag),
    .mc_rd_status(mc3_rd_status),
    .mc_rd_last(mc3_rd_last),
    .pw_req_valid(pw_req_valid[3]),
    .pw_req_write(pw_req_write[3]),
    .pw_req_addr(pw_req_addr[3]),
    .pw_req_data(pw_req_data[3]),
    .pw_rd_valid(pw_rd_valid[3]),
    .pw_rd_data(pw_rd_data[3]),
    .park_valid(park_valid[3]),
    .park_row(park_row[3]),
    .park_data(park_data[3]),
    .park_flags(park_flags[3]),
    .ras_ev_valid(ras_ev_valid[3]),
    .ras_ev_fail(ras_ev_fail[3]),
    .ras_ev_kind(ras_ev_kind[3]),
    .ras_ev_addr(ras_ev_addr[3]),
    .ras_ev_beats(ras_ev_beats[3]),
    .ras_ev_corr(ras_ev_corr[3]),
    .scrub_req(scrub_req[3]),
    .scrub_force(scrub_force[3]),
    .scrub_addr(scrub_addr[3]),
    .scrub_ack(scrub_ack[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_data(cfg_data[3]),
    .cfg_done(cfg_done[3]),
    .cfg_lane_map(cfg_lane_map[3])
  );

  pw_store u_pw_store3 (
    .clk(mem_clock),
    .clear_n(mem_clear_n[4]),
    .scan_en(scan_en),
    .req_valid(pw_req_valid[3]),
    .req_write(pw_req_write[3]),
    .req_addr(pw_req_addr[3]),
    .req_data(pw_req_data[3]),
    .rd_valid(pw_rd_valid[3]),
    .rd_data(pw_rd_data[3])
  );

  park_store u_park_store3 (
    .clk(mem_clock),
    .clear_n(mem_clear_n[4]),
    .scan_en(scan_en),
    .mem_phase(mem_phase),
    .park_valid(park_valid[3]),
    .park_row(park_row[3]),
    .park_data(park_data[3]),
    .park_flags(park_flags[3]),
    .release_valid(release_free_valid[3]),
    .release_slot(release_free_slot[3]),
    .drop_free_valid(drop_free_valid[3]),
    .drop_free_slot(drop_free_slot[3]),
    .empty_free_valid(empty_free_valid[3]),
    .empty_free_slot(empty_free_slot),
    .keep_valid(keep_valid[3]),
    .keep_slot(keep_slot),
    .dump_keep_valid(dump_keep_valid[3]),
    .dump_keep_slot(dump_keep_slot),
    .fetch_req(fetch_req[3]),
    .fetch_slot(fetch_slot),
    .fetch_row(fetch_row),
    .fetch_done(fetch_done[3]),
    .row_data(row_data[3]),
    .report_valid(report_valid[3]),
    .report_slot(report_slot[3]),
    .report_parked(report_parked[3])
  );

  // Decode configuration packets
  cfg_regs u_cfg_regs (
    .clk(half_clock),
    .clear_n(half_clear_n[4]),
    .all_clear(all_clear),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_done(cfg_done),
    .cfg_lane_map(cfg_lane_map),
    .scrub_interval(scrub_interval),
    .dump_valid(dump_valid),
    .dump_slot(dump_slot),
    .release_valid(release_valid),
    .release_slot(release_slot)
  );

  // Schedule patrol reads
  scrub_sched u_scrub_sched (
    .clk(half_clock),
    .clear_n(half_clear_n[4]),
    .in_reset(half_in_reset[4]),
    .all_clear(all_clear),
    .scrub_interval(scrub_interval),
    .scrub_ack(scrub_ack),
    .scrub_req(scrub_req),
    .scrub_force(scrub_force),
    .scrub_addr(scrub_addr)
  );

  // Report RAS events on the sideband
  ras_out u_ras_out (
    .half_clock(half_clock),
    .qtr_clock(qtr_clock),
    .half_clear_n(half_clear_n[4]),
    .qtr_clear_n(qtr_clear_n),
    .qtr_in_reset(qtr_in_reset),
    .qtr_phase(qtr_phase),
    .park_cleared(park_cleared),
    .scan_en(scan_en),
    .ev_valid(ras_ev_valid),
    .ev_fail(ras_ev_fail),
    .ev_kind(ras_ev_kind),
    .ev_addr(ras_ev_addr),
    .ev_beats(ras_ev_beats),
    .ev_corr(ras_ev_corr),
    .report_valid(report_valid),
    .report_slot(report_slot),
    .report_parked(report_parked),
    .dump_valid(dump_valid),
    .dump_slot(dump_slot),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .fetch_done(fetch_done),
    .row_data(row_data),
    .fetch_req(fetch_req),
    .fetch_slot(fetch_slot),
    .fetch_row(fetch_row),
    .drop_free_valid(drop_free_valid),
    .drop_free_slot(drop_free_slot),
    .empty_free_valid(empty_free_valid),
    .empty_free_slot(empty_free_slot),
    .keep_valid(keep_valid),
    .keep_slot(keep_slot),
    .dump_keep_valid(dump_keep_valid),
    .dump_keep_slot(dump_keep_slot),
    .release_free_valid(release_free_valid),
    .release_free_slot(release_free_slot),
    .ras_valid(ras_valid),
    .ras_data(ras_data),
    .ras_ready(ras_ready)
  );

endmodule
