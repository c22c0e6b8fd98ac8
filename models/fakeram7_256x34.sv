// fakeram7_256x34 behavioural model
module fakeram7_256x34 (
  output reg [33:0]  rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [33:0]  wd_in,
  input              clk,
  input              ce_in
);

  reg [33:0] mem [0:255];

  // Write and read on the selected edge, returning the old row
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int row = 0; row < 256; row++) mem[row] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
