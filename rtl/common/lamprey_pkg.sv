// Lamprey-ECC shared definitions
package lamprey_pkg;

  // Sizes
  localparam int SYMBOLS = 18;
  localparam int PHY_BITS = 288;
  localparam int DATA_BITS = 256;
  localparam int HOST_BITS = 512;
  localparam int ADDR_BITS = 30;
  localparam int TAG_BITS = 8;

  // Command opcodes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RETRY = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  // Read status
  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_POISON = 2'd2;
  localparam logic [1:0] STATUS_FORWARDED = 2'd3;

  // Read kinds in RAS events
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_RETRY = 2'd1;
  localparam logic [1:0] KIND_PATROL = 2'd2;

  // Configuration opcodes
  localparam logic [3:0] CFG_BARRIER = 4'd0;
  localparam logic [3:0] CFG_LANE_MAP = 4'd1;
  localparam logic [3:0] CFG_SCRUB_INTERVAL = 4'd2;
  localparam logic [3:0] CFG_DUMP = 4'd3;
  localparam logic [3:0] CFG_RELEASE = 4'd4;

  // Sideband record types
  localparam logic [2:0] RAS_UNCORR = 3'd0;
  localparam logic [2:0] RAS_CORR = 3'd1;
  localparam logic [2:0] RAS_DUMP = 3'd2;

  // Write data follows its PHY command by this many ck_mem edges
  localparam int WRITE_DATA_DELAY = 6;

  // GF(2^8) multiply by alpha, polynomial 0x11D
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    gf_times_alpha = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  // GF(2^8) multiply
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) product = product ^ shifted;
      shifted = gf_times_alpha(shifted);
    end
    gf_mul = product;
  endfunction

  // alpha to a power from 0 to 254
  function automatic logic [7:0] gf_alpha_pow(input int power);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < power; step++) value = gf_times_alpha(value);
    gf_alpha_pow = value;
  endfunction

endpackage
