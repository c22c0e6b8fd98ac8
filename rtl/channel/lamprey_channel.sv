// Lamprey-ECC channel partition
module lamprey_channel
  import lamprey_pkg::*;
#(
  parameter int PENDING_ENTRIES = 16
) (
  input  logic                   ck_mem,
  input  logic                   ck_half,
  input  logic                   rst_mem_n,
  input  logic                   rst_half_n,
  input  logic                   mem_in_reset,
  input  logic                   half_in_reset,
  input  logic                   half_phase,
  input  logic                   scan_en,
  // Test pins are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic [15:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]            scan_out,

  input  logic [PHY_BITS-1:0]    phy_rd_data,
  input  logic                   phy_rd_valid,
  output logic [PHY_BITS-1:0]    phy_wr_data,
  output logic                   phy_wr_valid,
  output logic                   phy_cmd_valid,
  output logic                   phy_cmd_write,
  output logic [ADDR_BITS-1:0]   phy_cmd_addr,

  input  logic                   mc_cmd_valid,
  output logic                   mc_cmd_ready,
  input  logic [1:0]             mc_cmd_op,
  input  logic [ADDR_BITS-1:0]   mc_cmd_addr,
  input  logic [TAG_BITS-1:0]    mc_cmd_tag,
  input  logic                   mc_wr_valid,
  output logic                   mc_wr_ready,
  input  logic [HOST_BITS-1:0]   mc_wr_data,
  output logic                   mc_rd_valid,
  output logic [HOST_BITS-1:0]   mc_rd_data,
  output logic [TAG_BITS-1:0]    mc_rd_tag,
  output logic [1:0]             mc_rd_status,
  output logic                   mc_rd_last,

  output logic                   pw_req_valid,
  output logic                   pw_req_write,
  output logic [5:0]             pw_req_addr,
  output logic [DATA_BITS-1:0]   pw_req_data,
  input  logic                   pw_rd_valid,
  input  logic [DATA_BITS-1:0]   pw_rd_data,

  output logic                   park_valid,
  output logic [1:0]             park_row,
  output logic [PHY_BITS-1:0]    park_data,
  output logic [1:0]             park_flags,

  output logic                   ras_ev_valid,
  output logic                   ras_ev_fail,
  output logic [1:0]             ras_ev_kind,
  output logic [ADDR_BITS-1:0]   ras_ev_addr,
  output logic [7:0]             ras_ev_beats,
  output logic [3:0]             ras_ev_corr,

  input  logic                   scrub_req,
  input  logic                   scrub_force,
  input  logic [ADDR_BITS-1:0]   scrub_addr,
  output logic                   scrub_ack,

  output logic                   cfg_valid,
  output logic [63:0]            cfg_data,
  input  logic                   cfg_done,
  input  logic [SYMBOLS-1:0]     cfg_lane_map
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Register the phase, resets and flags
  logic phase;
  logic mem_reset_n;
  logic half_reset_n;
  logic mem_flag;
  logic half_flag;
  logic in_reset;

  always_ff @(posedge ck_mem) begin
    phase <= half_phase;
    mem_reset_n <= rst_mem_n;
  end

  // The ck_mem flag is read at ck_half, so it loads only between ck_half edges
  logic mem_flag_load;

  assign mem_flag_load = !phase;

  always_ff @(posedge ck_mem) begin
    if (mem_flag_load) mem_flag <= mem_in_reset;
  end

  mem_flag_stable: assert property (@(posedge ck_mem) !(phase && mem_flag_load));

  always_ff @(posedge ck_half) begin
    half_reset_n <= rst_half_n;
    half_flag <= half_in_reset;
  end

  assign in_reset = mem_flag || half_flag;

  // Decode reads
  logic [SYMBOLS-1:0] lane_map;
  logic hw_valid;
  logic hw_last;
  logic [HOST_BITS-1:0] hw_data;
  logic [3:0] hw_corr_beats;
  logic [3:0] hw_uncorr_beats;

  rd_path u_rd_path (
    .ck_mem(ck_mem),
    .rst_mem_n(mem_reset_n),
    .half_phase(phase),
    .scan_en(scan_en),
    .phy_rd_data(phy_rd_data),
    .phy_rd_valid(phy_rd_valid),
    .lane_map(lane_map),
    .park_valid(park_valid),
    .park_row(park_row),
    .park_data(park_data),
    .park_flags(park_flags),
    .hw_valid(hw_valid),
    .hw_last(hw_last),
    .hw_data(hw_data),
    .hw_corr_beats(hw_corr_beats),
    .hw_uncorr_beats(hw_uncorr_beats)
  );

  // Buffer host write words
  logic owner_push;
  logic owner_config;
  logic [3:0] owner_tag;
  logic arrive_valid;
  logic [3:0] arrive_tag;
  logic arrive_word;
  logic copy_available;
  logic [2:0] copy_index;
  logic [3:0] copy_tag;
  logic copy_word;
  logic copy_take;
  logic [2:0] consume_index;
  logic [3:0] consume_available;
  logic consume_write;
  logic consume_config;
  logic [7:0][HOST_BITS-1:0] buffer_data;

  host_buffer u_host_buffer (
    .ck_half(ck_half),
    .rst_half_n(half_reset_n),
    .scan_en(scan_en),
    .in_reset(in_reset),
    .mc_wr_valid(mc_wr_valid),
    .mc_wr_ready(mc_wr_ready),
    .mc_wr_data(mc_wr_data),
    .owner_push(owner_push),
    .owner_config(owner_config),
    .owner_tag(owner_tag),
    .arrive_valid(arrive_valid),
    .arrive_tag(arrive_tag),
    .arrive_word(arrive_word),
    .copy_available(copy_available),
    .copy_index(copy_index),
    .copy_tag(copy_tag),
    .copy_word(copy_word),
    .copy_take(copy_take),
    .consume_index(consume_index),
    .consume_available(consume_available),
    .consume_write(consume_write),
    .consume_config(consume_config),
    .buffer_data(buffer_data)
  );

  // Encode writes
  logic [2:0] launch_index;

  write_path u_write_path (
    .ck_mem(ck_mem),
    .rst_mem_n(mem_reset_n),
    .half_phase(phase),
    .scan_en(scan_en),
    .launch_valid(phy_cmd_valid && phy_cmd_write),
    .launch_index(launch_index),
    .buffer_data(buffer_data),
    .phy_wr_valid(phy_wr_valid),
    .phy_wr_data(phy_wr_data)
  );

  // Copy and forward through the pending-write SRAM
  logic forward_start;
  logic [3:0] forward_tag;
  logic [TAG_BITS-1:0] forward_mc_tag;
  logic forward_reading;
  logic [3:0] forward_reading_tag;
  logic forward_full;
  logic [HOST_BITS-1:0] forward_low;
  logic [HOST_BITS-1:0] forward_high;

  pending_port u_pending_port (
    .ck_mem(ck_mem),
    .ck_half(ck_half),
    .rst_mem_n(mem_reset_n),
    .rst_half_n(half_reset_n),
    .half_phase(phase),
    .scan_en(scan_en),
    .in_reset(in_reset),
    .copy_available(copy_available),
    .copy_index(copy_index),
    .copy_tag(copy_tag),
    .copy_word(copy_word),
    .copy_take(copy_take),
    .buffer_data(buffer_data),
    .forward_start(forward_start),
    .forward_tag(forward_tag),
    .forward_reading(forward_reading),
    .forward_reading_tag(forward_reading_tag),
    .pw_req_valid(pw_req_valid),
    .pw_req_write(pw_req_write),
    .pw_req_addr(pw_req_addr),
    .pw_req_data(pw_req_data),
    .pw_rd_valid(pw_rd_valid),
    .pw_rd_data(pw_rd_data),
    .forward_full(forward_full),
    .forward_low(forward_low),
    .forward_high(forward_high)
  );

  // Return reads to the memory controller
  logic record_push;
  logic [1:0] record_kind;
  logic [ADDR_BITS-1:0] record_addr;
  logic [TAG_BITS-1:0] record_tag;
  logic [4:0] record_count;
  logic forward_idle;
  logic forward_waiting;

  read_return u_read_return (
    .ck_half(ck_half),
    .rst_half_n(half_reset_n),
    .scan_en(scan_en),
    .half_in_reset(half_flag),
    .hw_valid(hw_valid),
    .hw_last(hw_last),
    .hw_data(hw_data),
    .hw_corr_beats(hw_corr_beats),
    .hw_uncorr_beats(hw_uncorr_beats),
    .record_push(record_push),
    .record_kind(record_kind),
    .record_addr(record_addr),
    .record_tag(record_tag),
    .record_count(record_count),
    .forward_start(forward_start),
    .forward_mc_tag(forward_mc_tag),
    .forward_full(forward_full),
    .forward_low(forward_low),
    .forward_high(forward_high),
    .forward_idle(forward_idle),
    .forward_waiting(forward_waiting),
    .mc_rd_valid(mc_rd_valid),
    .mc_rd_data(mc_rd_data),
    .mc_rd_tag(mc_rd_tag),
    .mc_rd_status(mc_rd_status),
    .mc_rd_last(mc_rd_last),
    .ras_ev_valid(ras_ev_valid),
    .ras_ev_fail(ras_ev_fail),
    .ras_ev_kind(ras_ev_kind),
    .ras_ev_addr(ras_ev_addr),
    .ras_ev_beats(ras_ev_beats),
    .ras_ev_corr(ras_ev_corr)
  );

  // Forward CONFIG packets
  logic config_send;
  logic config_done;

  config_port u_config_port (
    .ck_half(ck_half),
    .rst_half_n(half_reset_n),
    .scan_en(scan_en),
    .send(config_send),
    .send_index(consume_index),
    .buffer_data(buffer_data),
    .done(config_done),
    .lane_map(lane_map),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_done(cfg_done),
    .cfg_lane_map(cfg_lane_map)
  );

  // Accept and issue commands
  command_path #(
    .PENDING_ENTRIES(PENDING_ENTRIES)
  ) u_command_path (
    .ck_half(ck_half),
    .rst_half_n(half_reset_n),
    .scan_en(scan_en),
    .in_reset(in_reset),
    .mc_cmd_valid(mc_cmd_valid),
    .mc_cmd_ready(mc_cmd_ready),
    .mc_cmd_op(mc_cmd_op),
    .mc_cmd_addr(mc_cmd_addr),
    .mc_cmd_tag(mc_cmd_tag),
    .owner_push(owner_push),
    .owner_config(owner_config),
    .owner_tag(owner_tag),
    .arrive_valid(arrive_valid),
    .arrive_tag(arrive_tag),
    .arrive_word(arrive_word),
    .copy_take(copy_take),
    .copy_tag(copy_tag),
    .copy_word(copy_word),
    .consume_index(consume_index),
    .consume_available(consume_available),
    .consume_write(consume_write),
    .consume_config(consume_config),
    .forward_start(forward_start),
    .forward_tag(forward_tag),
    .forward_mc_tag(forward_mc_tag),
    .forward_reading(forward_reading),
    .forward_reading_tag(forward_reading_tag),
    .forward_idle(forward_idle),
    .forward_waiting(forward_waiting),
    .record_push(record_push),
    .record_kind(record_kind),
    .record_addr(record_addr),
    .record_tag(record_tag),
    .record_count(record_count),
    .config_send(config_send),
    .config_done(config_done),
    .scrub_req(scrub_req),
    .scrub_force(scrub_force),
    .scrub_addr(scrub_addr),
    .scrub_ack(scrub_ack),
    .launch_index(launch_index),
    .phy_cmd_valid(phy_cmd_valid),
    .phy_cmd_write(phy_cmd_write),
    .phy_cmd_addr(phy_cmd_addr)
  );

endmodule
