// Pending-write SRAM port and forward buffer
module pending_port
  import lamprey_pkg::*;
(
  input  logic                      ck_mem,
  input  logic                      ck_half,
  input  logic                      rst_mem_n,
  input  logic                      rst_half_n,
  input  logic                      half_phase,
  input  logic                      scan_en,
  input  logic                      in_reset,
  input  logic                      copy_available,
  input  logic [2:0]                copy_index,
  input  logic [3:0]                copy_tag,
  input  logic                      copy_word,
  output logic                      copy_take,
  input  logic [7:0][HOST_BITS-1:0] buffer_data,
  input  logic                      forward_start,
  input  logic [3:0]                forward_tag,
  output logic                      forward_reading,
  output logic [3:0]                forward_reading_tag,
  output logic                      pw_req_valid,
  output logic                      pw_req_write,
  output logic [5:0]                pw_req_addr,
  output logic [DATA_BITS-1:0]      pw_req_data,
  input  logic                      pw_rd_valid,
  input  logic [DATA_BITS-1:0]      pw_rd_data,
  output logic                      forward_full,
  output logic [HOST_BITS-1:0]      forward_low,
  output logic [HOST_BITS-1:0]      forward_high
);

  // Pick one port slot per ck_half cycle: one host word copy or half a forward read
  logic slot_valid;
  logic slot_write;
  logic [3:0] slot_tag;
  logic slot_word;
  logic [2:0] slot_index;
  logic forward_second;

  assign copy_take = copy_available && !in_reset && !forward_second && !forward_start;
  assign forward_reading = forward_second;

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) begin
      slot_valid <= 1'b0;
      forward_second <= 1'b0;
    end else begin
      slot_valid <= forward_second || forward_start || copy_take;
      forward_second <= forward_start;
    end
  end

  // The forward read goes ahead of copies, which wait in the buffer
  always_ff @(posedge ck_half) begin
    if (forward_second) begin
      slot_write <= 1'b0;
      slot_word <= 1'b1;
    end else if (forward_start) begin
      slot_write <= 1'b0;
      slot_word <= 1'b0;
      slot_tag <= forward_tag;
      forward_reading_tag <= forward_tag;
    end else begin
      slot_write <= 1'b1;
      slot_word <= copy_word;
      slot_tag <= copy_tag;
      slot_index <= copy_index;
    end
  end

  // Take the slot into ck_mem between ck_half edges
  logic port_load;
  logic port_valid;
  logic port_write;
  logic [3:0] port_tag;
  logic port_word;
  logic copy_load;
  logic copy_clk;
  logic [HOST_BITS-1:0] copy_data;

  assign port_load = !half_phase;
  assign copy_load = port_load && slot_valid && slot_write;

  always_ff @(posedge ck_mem) begin
    if (port_load) begin
      port_valid <= rst_mem_n && slot_valid;
      port_write <= slot_write;
      port_tag <= slot_tag;
      port_word <= slot_word;
    end
  end

  clock_gate u_copy_gate (
    .clk(ck_mem),
    .enable(copy_load),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= buffer_data[slot_index];
  end

  // Drive the request pins: row half 0 at the ck_half edge, half 1 after it
  logic request_half;
  logic request_data_load;
  logic request_clk;

  assign request_half = !half_phase;
  assign request_data_load = port_valid && port_write;

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) pw_req_valid <= 1'b0;
    else pw_req_valid <= port_valid;
  end

  always_ff @(posedge ck_mem) begin
    pw_req_write <= port_write;
    pw_req_addr <= {port_tag, port_word, request_half};
  end

  clock_gate u_request_gate (
    .clk(ck_mem),
    .enable(request_data_load),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    pw_req_data <= request_half ? copy_data[HOST_BITS-1:DATA_BITS] : copy_data[DATA_BITS-1:0];
  end

  // Register the returned rows
  // The data register loads every cycle, because a clock gate enabled
  // straight from pw_rd_valid left its enable 53 ps short at the tree's
  // early gate arrival. Only cycles with read_valid are ever used.
  logic read_valid;
  logic [DATA_BITS-1:0] read_data;

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) read_valid <= 1'b0;
    else read_valid <= pw_rd_valid;
  end

  always_ff @(posedge ck_mem) begin
    read_data <= pw_rd_data;
  end

  // Number the returned rows, restarting with each forward read
  logic [1:0] read_row;
  logic forward_first_request;

  assign forward_first_request = half_phase && port_valid && !port_write && !port_word;

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n || forward_first_request) read_row <= 2'd0;
    else if (read_valid) read_row <= read_row + 2'd1;
  end

  // Keep each row one more cycle, so that every row is seen between ck_half edges
  logic hold_valid;
  logic [1:0] hold_row;
  logic [DATA_BITS-1:0] hold_data;
  logic hold_clk;

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) hold_valid <= 1'b0;
    else hold_valid <= read_valid;
  end

  always_ff @(posedge ck_mem) begin
    hold_row <= read_row;
  end

  clock_gate u_hold_gate (
    .clk(ck_mem),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= read_data;
  end

  // Load the forward buffer rows only between ck_half edges
  logic buffer_slot;
  logic buffer_clear;
  logic [3:0] row_captured;
  logic [3:0] row_load;
  logic [3:0][DATA_BITS-1:0] forward_row;

  assign buffer_slot = !half_phase;
  assign buffer_clear = slot_valid && !slot_write && !slot_word;

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic from_read;
    logic from_hold;
    logic row_clk;
    logic [DATA_BITS-1:0] row_data;

    assign from_read = read_valid && (read_row == 2'(row));
    assign from_hold = hold_valid && (hold_row == 2'(row));
    assign row_load[row] = buffer_slot && (from_read || from_hold);

    clock_gate u_row_gate (
      .clk(ck_mem),
      .enable(row_load[row]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= from_read ? read_data : hold_data;
    end

    assign forward_row[row] = row_data;

    always_ff @(posedge ck_mem) begin
      if (buffer_slot) begin
        if (!rst_mem_n || buffer_clear) row_captured[row] <= 1'b0;
        else if (from_read || from_hold) row_captured[row] <= 1'b1;
      end
    end
  end

  assign forward_full = &row_captured;
  assign forward_low = {forward_row[1], forward_row[0]};
  assign forward_high = {forward_row[3], forward_row[2]};

  // Check the crossing loads
  port_stable: assert property (@(posedge ck_mem) !(half_phase && (port_load || copy_load)));
  forward_rows_stable: assert property (@(posedge ck_mem) !(half_phase && (buffer_slot || |row_load)));

`ifndef SYNTHESIS
  // Hold the checks off until the first reset of each domain, since the
  // registers start in any state before it
  logic mem_reset_seen = 1'b0;
  logic half_reset_seen = 1'b0;

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) mem_reset_seen <= 1'b1;
  end

  always_ff @(posedge ck_half) begin
    if (!rst_half_n) half_reset_seen <= 1'b1;
  end

  // Check the forward reads
  forward_rows_in_order: assert property (@(posedge ck_mem) disable iff (!rst_mem_n || !mem_reset_seen)
    !(forward_first_request && (read_valid || hold_valid)));
  forward_one_at_a_time: assert property (@(posedge ck_half) disable iff (!rst_half_n || !half_reset_seen || !mem_reset_seen)
    !(forward_start && forward_second));
`endif

endmodule
