// Event FIFO with gated entries
module ras_fifo #(
  parameter int WIDTH = 40,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_clock;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic [INDEX_BITS:0]         count;

  assign not_empty = count != '0;
  assign full = count == (INDEX_BITS + 1)'(DEPTH);
  assign head = entry[read_index];

  // Write each entry through its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_index == INDEX_BITS'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      entry[index] <= push_data;
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) write_index <= write_index + 1'b1;
      if (pop) read_index <= read_index + 1'b1;
      count <= count + (INDEX_BITS + 1)'(push) - (INDEX_BITS + 1)'(pop);
    end
  end

endmodule
