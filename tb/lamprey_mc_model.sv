// Memory-controller model
module lamprey_mc_model #(
  parameter int CHANNEL = 0
) (
  input  logic         ck_mem,
  output logic         mc_cmd_valid,
  input  logic         mc_cmd_ready,
  output logic [1:0]   mc_cmd_op,
  output logic [29:0]  mc_cmd_addr,
  output logic [7:0]   mc_cmd_tag,
  output logic         mc_wr_valid,
  input  logic         mc_wr_ready,
  output logic [511:0] mc_wr_data,
  input  logic         mc_rd_valid,
  input  logic [511:0] mc_rd_data,
  input  logic [7:0]   mc_rd_tag,
  input  logic [1:0]   mc_rd_status,
  input  logic         mc_rd_last
);

  import lamprey_ref_pkg::*;
  import lamprey_tb_pkg::*;

  command presented = null;
  command data_presented = null;
  int data_word = 0;
  int word_wait = 0;
  bit idle_cycle = 0;
  logic [1:0] seen_status = '0;
  logic [7:0] seen_tag = '0;
  logic seen_valid = 1'b0;
  logic seen_last = 1'b0;
  logic seen_cmd_ready = 1'b0;
  logic seen_wr_ready = 1'b0;
  logic [511:0] seen_data = '0;
  bit seen_once = 0;

  initial begin
    mc_cmd_valid = 1'b0;
    mc_cmd_op = 2'd0;
    mc_cmd_addr = '0;
    mc_cmd_tag = '0;
    mc_wr_valid = 1'b0;
    mc_wr_data = '0;
  end

  // Outputs of the design change only at ck_half edges
  task automatic check_phase();
    bit changed;
    changed = mc_rd_valid !== seen_valid || mc_rd_tag !== seen_tag || mc_rd_status !== seen_status ||
              mc_rd_last !== seen_last || mc_rd_data !== seen_data || mc_cmd_ready !== seen_cmd_ready ||
              mc_wr_ready !== seen_wr_ready;
    if (seen_once && changed && !half_edge(cycle) && cycle >= phase_hold_until)
      fail($sformatf("channel %0d mc outputs changed at ck_mem edge %0d, which is no ck_half edge", CHANNEL, cycle));
    if (trace && seen_once && (mc_cmd_ready !== seen_cmd_ready || mc_wr_ready !== seen_wr_ready))
      $display("trace %0d: channel %0d mc_cmd_ready %b mc_wr_ready %b", cycle, CHANNEL, mc_cmd_ready, mc_wr_ready);
    seen_valid = mc_rd_valid;
    seen_tag = mc_rd_tag;
    seen_status = mc_rd_status;
    seen_last = mc_rd_last;
    seen_data = mc_rd_data;
    seen_cmd_ready = mc_cmd_ready;
    seen_wr_ready = mc_wr_ready;
    seen_once = 1;
  endtask

  // Offer the next command. A first access set during a reset replaces the command on offer, which goes back to
  // the head of the queue. This is safe because no command can be taken while the readies are held low.
  task automatic choose_command(channel_env env, int edge_index);
    command item;
    if (env.first_access != null && env.take_tag(edge_index, env.first_access.tag)) begin
      if (presented != null) env.to_send.push_front(presented);
      presented = env.first_access;
      env.first_access = null;
      return;
    end
    if (presented != null || env.to_send.size() == 0) return;
    if (idle_cycle) begin
      idle_cycle = 0;
      return;
    end
    item = env.to_send[0];
    if (item.delay_before > 0) begin
      item.delay_before--;
      return;
    end
    if (!env.take_tag(edge_index, item.tag)) return;
    void'(env.to_send.pop_front());
    presented = item;
  endtask

  // Offer the next host word of write data
  task automatic choose_data(channel_env env, int edge_index);
    command item;
    if (data_presented != null || env.data_owners.size() == 0) return;
    item = env.data_owners[0];
    if (item.hold_data || edge_index < item.accept_edge + 2 * item.data_delay) return;
    if (data_word == 1 && word_wait < item.word_gap) begin
      word_wait++;
      return;
    end
    if (env.data_gap_percent > 0 && chance(env.data_gap_percent)) return;
    data_presented = item;
  endtask

  always @(negedge ck_mem) begin
    channel_env env;
    int edge_index;
    env = envs[CHANNEL];
    edge_index = cycle + 1;
    if (env != null) check_phase();

    if (env != null && half_edge(edge_index)) begin
      // Read data launched at the last ck_half edge, once the power-up reset has acted
      if (mc_rd_valid === 1'b1 && outputs_defined) env.note_read_word(mc_rd_tag, mc_rd_data, mc_rd_status, mc_rd_last, edge_index - 2);
      else if (mc_rd_valid !== 1'b0 && outputs_defined)
        fail($sformatf("channel %0d mc_rd_valid is unknown", CHANNEL));
      if (env.no_read(edge_index) && mc_rd_valid === 1'b1)
        fail($sformatf("channel %0d mc_rd_valid high during reset", CHANNEL));
      if (env.no_accept(edge_index) && (mc_cmd_ready === 1'b1 || mc_wr_ready === 1'b1))
        fail($sformatf("channel %0d ready high during reset", CHANNEL));

      // Drop the write data that a reset of the ck_half domain lost
      if (env.data_lost) begin
        data_presented = null;
        data_word = 0;
        word_wait = 0;
        env.data_lost = 0;
      end

      // Command port
      choose_command(env, edge_index);
      mc_cmd_valid = presented != null;
      if (presented != null) begin
        mc_cmd_op = presented.op;
        mc_cmd_addr = presented.address;
        mc_cmd_tag = presented.tag;
        if (mc_cmd_ready === 1'b1) begin
          env.accept(presented, edge_index);
          presented = null;
          idle_cycle = env.gap_percent > 0 && chance(env.gap_percent);
        end
      end else begin
        mc_cmd_op = 2'(random32());
        mc_cmd_addr = 30'(random32());
        mc_cmd_tag = 8'(random32());
      end

      // Write data port, no earlier than the command's own cycle
      choose_data(env, edge_index);
      mc_wr_valid = data_presented != null;
      if (data_presented != null) begin
        mc_wr_data = data_presented.data[512 * data_word +: 512];
        if (mc_wr_ready === 1'b1) begin
          data_presented.words_sent++;
          if (data_presented.words_sent == 1) data_presented.first_data_edge = edge_index;
          if (data_presented.words_sent == 2) data_presented.data_edge = edge_index;
          if (env.in_window(edge_index) && data_presented.op == REF_WRITE) env.write_window_words++;
          data_word++;
          word_wait = 0;
          if (data_presented.op == REF_CONFIG || data_word == 2) begin
            void'(env.data_owners.pop_front());
            data_word = 0;
          end
          data_presented = null;
        end
      end else begin
        mc_wr_data = {16{random32()}};
      end
    end
  end

endmodule
