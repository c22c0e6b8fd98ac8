// Register FIFO
module channel_fifo #(
  parameter int WIDTH = 8,
  // A power of two, so that the pointers wrap by themselves
  parameter int DEPTH = 16,
  parameter int INDEX_BITS = $clog2(DEPTH)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,
  output logic [WIDTH-1:0]            head_data,
  output logic [INDEX_BITS-1:0]       head_index,
  output logic [INDEX_BITS:0]         count,
  output logic [DEPTH-1:0]            occupied,
  output logic [DEPTH-1:0][WIDTH-1:0] entries
);

  logic [INDEX_BITS-1:0] tail_index;

  // Advance the pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= '0;
      tail_index <= '0;
      count <= '0;
    end else begin
      if (push) tail_index <= tail_index + 1'b1;
      if (pop) head_index <= head_index + 1'b1;
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

  // Store each entry, behind a clock gate when wide
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic write_enable;
    logic [WIDTH-1:0] stored;

    assign write_enable = push && (tail_index == INDEX_BITS'(slot));

    if (WIDTH > 32) begin : g_gated
      logic entry_clk;

      clock_gate u_gate (
        .clk(clk),
        .enable(write_enable),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (write_enable) stored <= push_data;
      end
    end

    assign entries[slot] = stored;
  end

  // Mark the occupied slots
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_occupied
    logic [INDEX_BITS-1:0] offset;

    assign offset = INDEX_BITS'(slot) - head_index;
    assign occupied[slot] = {1'b0, offset} < count;
  end

  assign head_data = entries[head_index];

`ifndef SYNTHESIS
  // Hold the checks off until the first reset, since the registers
  // start in any state before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // Check for overflow and underflow
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && count == (INDEX_BITS + 1)'(DEPTH)));
  fifo_no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && count == '0));
`endif

endmodule
