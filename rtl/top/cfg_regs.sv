// Configuration registers
module cfg_regs
  import lamprey_pkg::*;
(
  input  logic            clk,
  input  logic            clear_n,
  input  logic            all_clear,
  input  logic            scan_en,
  input  logic [3:0]      cfg_valid,
  input  logic [3:0][63:0] cfg_data,
  output logic [3:0]      cfg_done,
  output logic [3:0][17:0] cfg_lane_map,
  output logic [3:0][31:0] scrub_interval,
  output logic [3:0]      dump_valid,
  output logic [3:0][5:0] dump_slot,
  output logic [3:0]      release_valid,
  output logic [3:0][5:0] release_slot
);

  logic [3:0]       packet_valid;
  logic [3:0][63:0] packet;
  logic [3:0]       packet_clock;
  logic [3:0][3:0]  opcode;

  for (genvar channel = 0; channel < 4; channel++) begin : gen_channel

    // Register the packet from the partition
    always_ff @(posedge clk) begin
      if (!clear_n) packet_valid[channel] <= 1'b0;
      else packet_valid[channel] <= cfg_valid[channel];
    end

    clock_gate u_packet_gate (
      .clk(clk),
      .enable(cfg_valid[channel]),
      .test_enable(scan_en),
      .gated_clk(packet_clock[channel])
    );

    always_ff @(posedge packet_clock[channel]) begin
      packet[channel] <= cfg_data[channel];
    end

    assign opcode[channel] = packet[channel][3:0];

    // Apply lane maps and scrub intervals, which only the three resets
    // together clear
    always_ff @(posedge clk) begin
      if (all_clear) begin
        cfg_lane_map[channel] <= 18'd0;
        scrub_interval[channel] <= 32'd0;
      end else if (packet_valid[channel]) begin
        if (opcode[channel] == CFG_LANE_MAP) cfg_lane_map[channel] <= packet[channel][49:32];
        if (opcode[channel] == CFG_SCRUB_INTERVAL) scrub_interval[channel] <= packet[channel][63:32];
      end
    end

    // Acknowledge every packet in the cycle its map reaches the pins, and
    // pass dump and release requests on
    always_ff @(posedge clk) begin
      if (!clear_n) begin
        cfg_done[channel] <= 1'b0;
        dump_valid[channel] <= 1'b0;
        release_valid[channel] <= 1'b0;
      end else begin
        cfg_done[channel] <= packet_valid[channel];
        dump_valid[channel] <= packet_valid[channel] && opcode[channel] == CFG_DUMP;
        release_valid[channel] <= packet_valid[channel] && opcode[channel] == CFG_RELEASE;
      end
      dump_slot[channel] <= packet[channel][37:32];
      release_slot[channel] <= packet[channel][37:32];
    end

  end

endmodule
