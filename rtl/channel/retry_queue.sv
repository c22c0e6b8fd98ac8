// Retry queue, oldest first
module retry_queue #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 4
) (
  input  logic                        ck_half,
  input  logic                        rst_half_n,
  input  logic                        scan_en,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        remove,
  input  logic [1:0]                  remove_index,
  output logic [DEPTH-1:0]            occupied,
  output logic [DEPTH-1:0][WIDTH-1:0] entries,
  output logic [2:0]                  count
);

  logic [2:0] push_position;

  assign push_position = count - {2'b00, remove};

  // Entries move down over a removed one, so that entry 0 is always the oldest
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic shift_in;
    logic push_here;
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    if (slot == DEPTH - 1) begin : g_top
      assign shift_in = remove;
    end else begin : g_below
      assign shift_in = remove && (remove_index <= 2'(slot));
    end
    assign push_here = push && (push_position == 3'(slot));

    clock_gate u_gate (
      .clk(ck_half),
      .enable(shift_in || push_here),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    if (slot < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        stored <= push_here ? push_data : entries[slot+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        stored <= push_data;
      end
    end

    assign entries[slot] = stored;
    assign occupied[slot] = (3'(slot) < count);
  end

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) count <= '0;
    else count <= count + {2'b00, push} - {2'b00, remove};
  end

`ifndef SYNTHESIS
  // Hold the checks off until the first reset, since the registers
  // start in any state before it
  logic half_reset_seen = 1'b0;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) half_reset_seen <= 1'b1;
  end

  // Check the queue
  retry_no_overflow: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen) !(push && count == 3'(DEPTH)));
  retry_remove_valid: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen) !(remove && !occupied[remove_index]));
`endif

endmodule
