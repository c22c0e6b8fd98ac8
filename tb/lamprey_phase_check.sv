// Clock root phase checks

module lamprey_phase_check (
  input logic mem_clock,
  input logic half_clock,
  input logic qtr_clock,
  input logic test_mode,
  input logic enable,
  input logic mem_phase,
  input logic qtr_phase,
  input logic half_phase_early
);

  import lamprey_tb_pkg::*;

  // Each phase as it stood in the cycle that ends at the edge just taken
  logic mem_phase_before = 1'b0;
  logic qtr_phase_before = 1'b0;
  logic early_before = 1'b0;
  logic early_earlier = 1'b0;
  logic qtr_level_seen = 1'b0;
  logic half_rose = 1'b0;
  int checked = 0;

  always @(posedge mem_clock) begin
    mem_phase_before = mem_phase;
    early_earlier = early_before;
    early_before = half_phase_early;
  end

  always @(posedge half_clock) begin
    qtr_phase_before = qtr_phase;
  end

  // Mid-cycle, ck_half is high exactly when the last ck_mem edge raised it, and ck_qtr likewise for its last
  // ck_half edge
  always @(negedge mem_clock) begin
    if (enable && !test_mode) begin
      checked++;
      if (half_clock !== mem_phase_before)
        fail($sformatf("mem_phase was %b before ck_mem edge %0d, where ck_half %s", mem_phase_before, cycle,
                       half_clock ? "rose" : "did not rise"));
      if (half_clock !== early_earlier)
        fail($sformatf("half_phase was %b two ck_mem edges before edge %0d, where ck_half %s", early_earlier, cycle,
                       half_clock ? "rose" : "did not rise"));
      if (half_clock === 1'b1 && qtr_clock !== qtr_phase_before)
        fail($sformatf("qtr_phase was %b before ck_half edge %0d, where ck_qtr %s", qtr_phase_before, cycle,
                       qtr_clock ? "rose" : "did not rise"));
      if (qtr_clock === 1'b1 && !qtr_level_seen && half_clock !== 1'b1)
        fail($sformatf("ck_qtr rose at ck_mem edge %0d without ck_half", cycle));
    end
    qtr_level_seen = qtr_clock;
  end

endmodule
