// Clock root and dividers
module clock_root (
  input  logic       ck_mem,
  input  logic       ck_shift,
  input  logic       test_mode,
  input  logic       div_sync,
  output logic       mem_clock,
  output logic       half_clock,
  output logic       qtr_clock,
  output logic       mem_phase,
  output logic       qtr_phase,
  output logic [3:0] channel_half_phase
);

  logic       root_clock;
  logic       match_clock;
  logic       half_level;
  logic       qtr_level;
  logic       half_level_next;
  logic       qtr_level_next;
  logic       mirror_half_level;
  logic       mirror_qtr_level;
  logic       mirror_half_level_next;
  logic       mirror_qtr_level_next;
  logic       qtr_level_sample;
  logic       sample_load;
  logic       div_sync_seen;

  // Select the root clock for the divider and the ck_mem tree
  clock_mux u_mem_mux (
    .func_clock(ck_mem),
    .shift_clock(ck_shift),
    .test_mode(test_mode),
    .out_clock(root_clock)
  );

  // Register div_sync on the ck_mem tree. Its budget counts from the
  // registers' mean clock arrival, like the PHY inputs', while the counter
  // flops stand at the root, before any tree; sampled there, it missed setup
  // by about 495 ps at 900 ps of insertion (top-cts-3). The register stands
  // in the tree like the rest, so the counter loads one edge later.
  always_ff @(posedge mem_clock) begin
    div_sync_seen <= div_sync;
  end

  // Count with the bits held inverted, so that each flop carries its clock
  // level. ck_half is ~count[0] and ck_qtr is ~count[1]. Loading 0b11 from
  // the registered div_sync leaves both low, so the next edge raises them
  // together, and count[1] toggles where ck_half rises.
  assign half_level_next = div_sync_seen ? 1'b0 : !half_level;
  assign qtr_level_next = div_sync_seen ? 1'b0 : (half_level ? qtr_level : !qtr_level);

  always_ff @(posedge root_clock) begin
    half_level <= half_level_next;
    qtr_level <= qtr_level_next;
  end

  // Delay the ck_mem branch by clock-to-output plus one mux
  clock_delay u_mem_match (
    .in_clock(root_clock),
    .test_mode(test_mode),
    .buffered_clock(match_clock),
    .out_clock(mem_clock)
  );

  // Drive the divided clocks through their own muxes. Their shift legs take
  // ck_shift from the matched buffer, not from the port, so that in shift
  // mode every tree passes the root mux, the buffer and one mux cell, as the
  // ck_mem tree does. From the port they led the ck_mem tree by the matched
  // delay and failed shift hold on the scan links.
  clock_mux u_half_mux (
    .func_clock(half_level),
    .shift_clock(match_clock),
    .test_mode(test_mode),
    .out_clock(half_clock)
  );

  clock_mux u_qtr_mux (
    .func_clock(qtr_level),
    .shift_clock(match_clock),
    .test_mode(test_mode),
    .out_clock(qtr_clock)
  );

  // Mirror the counter on the ck_mem tree so phases never load from clock nets
  assign mirror_half_level_next = div_sync_seen ? 1'b0 : !mirror_half_level;
  assign mirror_qtr_level_next = div_sync_seen ? 1'b0 : (mirror_half_level ? mirror_qtr_level : !mirror_qtr_level);

  always_ff @(posedge mem_clock) begin
    mirror_half_level <= mirror_half_level_next;
    mirror_qtr_level <= mirror_qtr_level_next;
  end

  // Flag the ck_mem cycles that end on a ck_half rising edge
  assign mem_phase = !mirror_half_level;

  // Drive half_phase one cycle early for the partitions' pin registers, from
  // one kept register per partition
  for (genvar channel = 0; channel < 4; channel++) begin : gen_half_phase
    always_ff @(posedge mem_clock) begin
      channel_half_phase[channel] <= mirror_half_level_next;
    end
  end

  // Sample the ck_qtr level between ck_half edges, then flag the ck_half
  // cycles that end on a ck_qtr rising edge
  assign sample_load = !mem_phase;

  always_ff @(posedge mem_clock) begin
    if (sample_load) qtr_level_sample <= mirror_qtr_level;
  end

  always_ff @(posedge half_clock) begin
    qtr_phase <= qtr_level_sample;
  end

  // Check the divider and the phase sources
  assert property (@(posedge root_clock) disable iff (test_mode)
    !(!qtr_level && qtr_level_next) || (!half_level && half_level_next));

  assert property (@(posedge mem_clock) disable iff (test_mode)
    !(mirror_half_level == half_level && mirror_qtr_level == qtr_level)
    || (mirror_half_level_next == half_level_next && mirror_qtr_level_next == qtr_level_next));

  assert property (@(posedge mem_clock) !(mem_phase && sample_load));

endmodule
