// PHY and DRAM model
module lamprey_phy_model #(
  parameter int CHANNEL = 0
) (
  input  logic         ck_mem,
  input  logic         phy_cmd_valid,
  input  logic         phy_cmd_write,
  input  logic [29:0]  phy_cmd_addr,
  input  logic [287:0] phy_wr_data,
  input  logic         phy_wr_valid,
  output logic [287:0] phy_rd_data,
  output logic         phy_rd_valid
);

  import lamprey_ref_pkg::*;
  import lamprey_tb_pkg::*;

  // A PHY write waiting for its four words
  class write_burst;
    int launch_edge;
    logic [29:0] address;
    stripe_t words;
    int count;
    bit broken;

    function new(int launch_edge, logic [29:0] address);
      this.launch_edge = launch_edge;
      this.address = address;
      this.words = '0;
      this.count = 0;
      this.broken = 0;
    endfunction
  endclass

  // A PHY read waiting to return
  class read_burst;
    int launch_edge;
    logic [29:0] address;
    stripe_t stored;
    write_burst source;
    stripe_t raw;
    int count;

    function new(int launch_edge, logic [29:0] address);
      this.launch_edge = launch_edge;
      this.address = address;
      this.stored = '0;
      this.source = null;
      this.raw = '0;
      this.count = 0;
    endfunction
  endclass

  write_burst writes [$];
  read_burst reads [$];
  logic seen_valid = 1'b0;
  logic seen_write = 1'b0;
  logic [29:0] seen_addr = '0;
  bit seen_once = 0;
  int last_command_edge = -100;

  initial begin
    phy_rd_valid = 1'b0;
    phy_rd_data = '0;
  end

  // Command port changes only at ck_half edges
  task automatic check_phase();
    bit changed;
    changed = phy_cmd_valid !== seen_valid || phy_cmd_write !== seen_write || phy_cmd_addr !== seen_addr;
    if (seen_once && changed && !half_edge(cycle) && cycle >= phase_hold_until)
      fail($sformatf("channel %0d PHY command changed at ck_mem edge %0d, which is no ck_half edge", CHANNEL, cycle));
    seen_valid = phy_cmd_valid;
    seen_write = phy_cmd_write;
    seen_addr = phy_cmd_addr;
    seen_once = 1;
  endtask

  // Command launched at the last ck_half edge
  task automatic take_command(channel_env env, int launch_edge);
    if (phy_cmd_valid !== 1'b1) begin
      if (phy_cmd_valid !== 1'b0 && outputs_defined) fail($sformatf("channel %0d phy_cmd_valid is unknown", CHANNEL));
      return;
    end
    if (launch_edge - last_command_edge < 4)
      fail($sformatf("channel %0d PHY commands %0d ck_mem cycles apart", CHANNEL, launch_edge - last_command_edge));
    last_command_edge = launch_edge;
    if (phy_cmd_write) begin
      write_burst burst = new(launch_edge, phy_cmd_addr);
      writes.push_back(burst);
    end else begin
      read_burst burst = new(launch_edge, phy_cmd_addr);
      foreach (writes[index]) if (writes[index].address == phy_cmd_addr) burst.source = writes[index];
      if (burst.source == null) burst.stored = dram_stripe(CHANNEL, phy_cmd_addr);
      reads.push_back(burst);
    end
    env.note_phy_command(phy_cmd_write, phy_cmd_addr, launch_edge);
  endtask

  // Write data sampled at this edge
  task automatic take_write_data(channel_env env, int edge_index);
    write_burst burst;
    burst = null;
    if (trace && phy_wr_valid === 1'b1) $display("trace %0d: channel %0d phy_wr_valid", edge_index, CHANNEL);
    foreach (writes[index]) begin
      if (edge_index == writes[index].launch_edge + WRITE_DATA_EDGES + 1 + writes[index].count) begin
        burst = writes[index];
        break;
      end
    end
    if (burst == null) begin
      if (phy_wr_valid === 1'b1) fail($sformatf("channel %0d phy_wr_valid with no PHY write command", CHANNEL));
      else if (phy_wr_valid !== 1'b0 && outputs_defined) fail($sformatf("channel %0d phy_wr_valid is unknown", CHANNEL));
      return;
    end
    if (phy_wr_valid !== 1'b1) begin
      if (!burst.broken) fail($sformatf("channel %0d PHY write %h lacks word %0d", CHANNEL, burst.address, burst.count));
      burst.broken = 1;
    end
    burst.words[288 * burst.count +: 288] = phy_wr_data;
    burst.count++;
    if (burst.count == 4) begin
      if (!burst.broken) begin
        dram[CHANNEL][burst.address] = burst.words;
        env.note_phy_write(burst.launch_edge, burst.address, burst.words);
      end
      foreach (writes[index]) if (writes[index] == burst) begin
        writes.delete(index);
        break;
      end
    end
  endtask

  // Read data for the DUT to sample at the next edge
  task automatic drive_read_data(channel_env env, int edge_index);
    read_burst burst;
    phy_rd_valid = 1'b0;
    phy_rd_data = random_word();
    if (reads.size() == 0) return;
    burst = reads[0];
    if (edge_index != burst.launch_edge + env.phy_latency + burst.count) return;
    if (burst.count == 0) begin
      stripe_t stored;
      stored = burst.stored;
      if (burst.source != null) stored = burst.source.words;
      burst.raw = env.corrupt(burst.address, stored);
      env.note_phy_return(burst.launch_edge, burst.raw, stored, edge_index);
    end
    phy_rd_valid = 1'b1;
    phy_rd_data = burst.raw[288 * burst.count +: 288];
    burst.count++;
    if (burst.count == 4) void'(reads.pop_front());
  endtask

  function automatic bit busy();
    return writes.size() > 0 || reads.size() > 0;
  endfunction

  always @(negedge ck_mem) begin
    channel_env env;
    int edge_index;
    env = envs[CHANNEL];
    edge_index = cycle + 1;
    if (env != null) begin
      check_phase();
      if (outputs_defined) begin
        if (half_edge(cycle)) take_command(env, cycle);
        take_write_data(env, edge_index);
      end
      drive_read_data(env, edge_index);
    end
  end

endmodule
