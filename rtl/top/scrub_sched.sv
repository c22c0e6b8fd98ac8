// Patrol scrub scheduler
module scrub_sched (
  input  logic             clk,
  input  logic             clear_n,
  input  logic             in_reset,
  input  logic             all_clear,
  input  logic [3:0][31:0] scrub_interval,
  input  logic [3:0]       scrub_ack,
  output logic [3:0]       scrub_req,
  output logic [3:0]       scrub_force,
  output logic [3:0][29:0] scrub_addr
);

  logic [3:0]       ack_seen;
  logic [3:0][31:0] elapsed;
  logic [3:0][31:0] elapsed_next;

  for (genvar channel = 0; channel < 4; channel++) begin : gen_channel

    // Register the acknowledge from the partition
    always_ff @(posedge clk) begin
      if (!clear_n) ack_seen[channel] <= 1'b0;
      else ack_seen[channel] <= scrub_ack[channel];
    end

    // Count ck_half cycles since the last patrol read, saturating
    assign elapsed_next[channel] = ack_seen[channel] ? 32'd0
                                 : elapsed[channel] + {31'd0, ~&elapsed[channel]};

    always_ff @(posedge clk) begin
      if (!clear_n) elapsed[channel] <= 32'd0;
      else elapsed[channel] <= elapsed_next[channel];
    end

    // Request after half the interval and force after all of it, never while
    // the domain is in reset
    always_ff @(posedge clk) begin
      if (!clear_n || in_reset) begin
        scrub_req[channel] <= 1'b0;
        scrub_force[channel] <= 1'b0;
      end else begin
        scrub_req[channel] <= scrub_interval[channel] != 32'd0
                              && elapsed_next[channel] >= {1'b0, scrub_interval[channel][31:1]};
        scrub_force[channel] <= scrub_interval[channel] != 32'd0
                                && elapsed_next[channel] >= scrub_interval[channel];
      end
    end

    // Advance the patrol address after each patrol read, wrapping
    always_ff @(posedge clk) begin
      if (all_clear) scrub_addr[channel] <= 30'd0;
      else if (ack_seen[channel]) scrub_addr[channel] <= scrub_addr[channel] + 30'd1;
    end

  end

endmodule
