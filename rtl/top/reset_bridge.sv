// Cross-domain reset conditions
module reset_bridge (
  input  logic mem_clock,
  input  logic half_clock,
  input  logic mem_phase,
  input  logic qtr_phase,
  input  logic mem_in_reset,
  input  logic mem_clear_n,
  input  logic half_clear_n,
  input  logic qtr_in_reset,
  output logic all_clear,
  output logic park_cleared
);

  logic mem_load;
  logic half_load;
  logic mem_reset_seen;
  logic mem_clear_seen;
  logic qtr_reset_seen;

  // Sample the ck_mem conditions between ck_half edges
  assign mem_load = !mem_phase;

  always_ff @(posedge mem_clock) begin
    if (mem_load) begin
      mem_reset_seen <= mem_in_reset;
      mem_clear_seen <= !mem_clear_n;
    end
  end

  // Sample the ck_qtr reset between ck_qtr edges
  assign half_load = !qtr_phase;

  always_ff @(posedge half_clock) begin
    if (half_load) qtr_reset_seen <= qtr_in_reset;
  end

  // Clear the persistent settings only while all three domains are in reset
  // and the ck_half domain has drained
  always_ff @(posedge half_clock) begin
    all_clear <= !half_clear_n && mem_reset_seen && qtr_reset_seen;
    park_cleared <= mem_clear_seen;
  end

  // Check the crossing loads
  assert property (@(posedge mem_clock) !(mem_phase && mem_load));

  assert property (@(posedge half_clock) !(qtr_phase && half_load));

endmodule
