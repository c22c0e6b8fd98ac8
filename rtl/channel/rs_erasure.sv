// Erasure constants from the lane map
module rs_erasure
  import lamprey_pkg::*;
(
  input  logic               ck_mem,
  input  logic               load_enable,
  input  logic [SYMBOLS-1:0] lane_map,
  output logic [1:0]         erased_count,
  output logic [SYMBOLS-1:0] first_erasure,
  output logic [SYMBOLS-1:0] second_erasure,
  output logic [7:0][7:0]    inverse_rows,
  output logic [7:0][7:0]    scaled_rows
);

  logic [SYMBOLS-1:0] map_held;
  logic [SYMBOLS-1:0] lowest;
  logic [SYMBOLS-1:0] remaining;
  logic [SYMBOLS-1:0] next_lowest;
  logic [1:0] count;
  logic [4:0] first_index;
  logic [4:0] second_index;
  logic [4:0] first_position;
  logic [4:0] second_position;
  logic [4:0] distance;
  logic [7:0] negative_power;
  logic [7:0] scaled_inverse;
  logic [7:0] inverse_sum;

  // Take the map only between ck_half edges, since it crosses from ck_half
  always_ff @(posedge ck_mem) begin
    if (load_enable) map_held <= lane_map;
  end

  // Keep the lowest set bit, each one tested against all bits below it
  function automatic logic [SYMBOLS-1:0] lowest_set(input logic [SYMBOLS-1:0] bits);
    logic [SYMBOLS-1:0] below;
    for (int position = 0; position < SYMBOLS; position++) begin
      below = (SYMBOLS'(1) << position) - SYMBOLS'(1);
      lowest_set[position] = bits[position] && ((bits & below) == '0);
    end
  endfunction

  // Split off the lowest erased position
  always_ff @(posedge ck_mem) begin
    lowest <= lowest_set(map_held);
    remaining <= map_held & ~lowest_set(map_held);
  end

  // Find the second position and the count, saturated at three
  always_comb begin
    next_lowest = lowest_set(remaining);
    count = 2'd0;
    if (lowest != '0) count = 2'd1;
    if (remaining != '0) count = 2'd2;
    if ((remaining & ~next_lowest) != '0) count = 2'd3;
  end

  always_ff @(posedge ck_mem) begin
    erased_count <= count;
    first_erasure <= lowest;
    second_erasure <= next_lowest;
  end

  // Encode both positions as indices
  always_comb begin
    first_index = '0;
    second_index = '0;
    for (int position = 0; position < SYMBOLS; position++) begin
      first_index = first_index | (first_erasure[position] ? 5'(position) : 5'd0);
      second_index = second_index | (second_erasure[position] ? 5'(position) : 5'd0);
    end
  end

  always_ff @(posedge ck_mem) begin
    first_position <= first_index;
    second_position <= second_index;
  end

  // Take the distance l - k and look up alpha^-k
  always_ff @(posedge ck_mem) begin
    distance <= second_position - first_position;
    case (first_position)
      5'd0: negative_power <= 8'h01;
      5'd1: negative_power <= 8'h8E;
      5'd2: negative_power <= 8'h47;
      5'd3: negative_power <= 8'hAD;
      5'd4: negative_power <= 8'hD8;
      5'd5: negative_power <= 8'h6C;
      5'd6: negative_power <= 8'h36;
      5'd7: negative_power <= 8'h1B;
      5'd8: negative_power <= 8'h83;
      5'd9: negative_power <= 8'hCF;
      5'd10: negative_power <= 8'hE9;
      5'd11: negative_power <= 8'hFA;
      5'd12: negative_power <= 8'h7D;
      5'd13: negative_power <= 8'hB0;
      5'd14: negative_power <= 8'h58;
      5'd15: negative_power <= 8'h2C;
      5'd16: negative_power <= 8'h16;
      5'd17: negative_power <= 8'h0B;
      default: negative_power <= 8'h00;
    endcase
  end

  // Look up 1 / (1 + alpha^d), which equals alpha^k / (alpha^k + alpha^l)
  always_ff @(posedge ck_mem) begin
    case (distance)
      5'd1: scaled_inverse <= 8'hF4;
      5'd2: scaled_inverse <= 8'hA7;
      5'd3: scaled_inverse <= 8'h9D;
      5'd4: scaled_inverse <= 8'h72;
      5'd5: scaled_inverse <= 8'hED;
      5'd6: scaled_inverse <= 8'h5F;
      5'd7: scaled_inverse <= 8'h54;
      5'd8: scaled_inverse <= 8'hA0;
      5'd9: scaled_inverse <= 8'hA9;
      5'd10: scaled_inverse <= 8'hFB;
      5'd11: scaled_inverse <= 8'h74;
      5'd12: scaled_inverse <= 8'h85;
      5'd13: scaled_inverse <= 8'hE4;
      5'd14: scaled_inverse <= 8'hC0;
      5'd15: scaled_inverse <= 8'h8A;
      5'd16: scaled_inverse <= 8'h67;
      5'd17: scaled_inverse <= 8'hDC;
      default: scaled_inverse <= 8'h00;
    endcase
  end

  // Scale by alpha^-k for 1 / (alpha^k + alpha^l)
  always_ff @(posedge ck_mem) begin
    inverse_sum <= gf_mul(scaled_inverse, negative_power);
  end

  // Expand both constants into multiplier rows c * alpha^i, so the data path only has AND and XOR
  always_ff @(posedge ck_mem) begin
    for (int row = 0; row < 8; row++) begin
      inverse_rows[row] <= gf_mul(inverse_sum, 8'h01 << row);
      scaled_rows[row] <= gf_mul(scaled_inverse, 8'h01 << row);
    end
  end

endmodule
