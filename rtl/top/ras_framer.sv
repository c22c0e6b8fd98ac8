// RAS record framer
module ras_framer
  import lamprey_pkg::*;
(
  input  logic              clk,
  input  logic              clear_n,
  input  logic              in_reset,
  input  logic              scan_en,
  input  logic              head_valid,
  input  logic [1:0]        head_type,
  input  logic [1:0]        head_channel,
  input  logic              head_flag,
  input  logic [45:0]       head_payload,
  input  logic [3:0]        fetch_done,
  input  logic [3:0][289:0] row_data,
  input  logic              port_ready,
  output logic              word_valid,
  output logic [31:0]       word_data,
  output logic              word_last,
  output logic              record_done,
  output logic [3:0]        fetch_req,
  output logic [5:0]        fetch_slot,
  output logic [1:0]        fetch_row
);

  localparam logic [1:0] TYPE_UNCORR = RAS_UNCORR[1:0];
  localparam logic [1:0] TYPE_CORR = RAS_CORR[1:0];
  localparam logic [1:0] TYPE_DUMP = RAS_DUMP[1:0];

  logic         in_record;
  logic [1:0]   dump_row;
  logic [3:0]   dump_chunk;
  logic         have_row;
  logic         advance;
  logic         single_word;
  logic         last_chunk;
  logic [289:0] row_bits;
  logic         row_clock;
  logic [28:0]  chunk_bits;
  logic [31:0]  header_word;
  logic [31:0]  second_word;
  logic         fetch_acked;
  logic         word_load;
  logic [31:0]  next_word;
  logic         next_last;
  logic         word_clock;

  // Build the first word of the record. The port fills in the drop count.
  always_comb begin
    header_word = {1'b1, 1'b0, head_type, head_channel, 4'd0, 22'd0};
    case (head_type)
      TYPE_UNCORR: begin
        header_word[21:20] = head_payload[45:44];
        header_word[19:12] = head_payload[43:36];
        header_word[11] = head_flag;
        header_word[10:5] = head_payload[35:30];
      end
      TYPE_DUMP: begin
        header_word[21] = head_flag;
        header_word[10:5] = head_payload[35:30];
      end
      default: ;
    endcase
  end

  // Build the second word of UNCORR and CORR records
  assign second_word = head_type == TYPE_CORR ? {1'b0, head_payload[30:0]}
                                              : {2'b00, head_payload[29:0]};

  // Take the fetched row on ck_qtr as the fetch is acknowledged. The park
  // store's row register is a ck_mem register across the slot, and reading
  // it straight into the word register left only one ck_mem cycle for the
  // wire and the chunk select together.
  clock_gate u_row_gate (
    .clk(clk),
    .enable(fetch_acked),
    .test_enable(scan_en),
    .gated_clk(row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_bits <= row_data[head_channel];
  end

  // Cut the row into 29-bit chunks, low bits first
  assign chunk_bits = row_bits[29 * dump_chunk +: 29];

  assign single_word = head_type == TYPE_DUMP && head_flag;
  assign last_chunk = dump_chunk == 4'd9;
  assign advance = !in_reset && (!word_valid || port_ready);

  // Pick the next word while the west port has room
  always_comb begin
    word_load = 1'b0;
    next_word = header_word;
    next_last = single_word;
    if (advance) begin
      if (!in_record) begin
        word_load = head_valid;
      end else if (head_type != TYPE_DUMP) begin
        word_load = 1'b1;
        next_word = second_word;
        next_last = 1'b1;
      end else if (have_row) begin
        word_load = 1'b1;
        next_word = {1'b0, dump_row, chunk_bits};
        next_last = last_chunk && dump_row == 2'd3;
      end
    end
  end

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_data <= next_word;
    word_last <= next_last;
  end

  // Step through the record one word at a time
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      word_valid <= 1'b0;
      in_record <= 1'b0;
      record_done <= 1'b0;
      dump_row <= 2'd0;
      dump_chunk <= 4'd0;
    end else begin
      record_done <= word_load && next_last;
      if (advance) word_valid <= word_load;
      if (word_load) begin
        if (!in_record) begin
          in_record <= !single_word;
          dump_row <= 2'd0;
          dump_chunk <= 4'd0;
        end else if (head_type != TYPE_DUMP) begin
          in_record <= 1'b0;
        end else begin
          dump_chunk <= last_chunk ? 4'd0 : dump_chunk + 4'd1;
          if (last_chunk) dump_row <= dump_row + 2'd1;
          if (last_chunk && dump_row == 2'd3) in_record <= 1'b0;
        end
      end
    end
  end

  // Fetch each dump row from the park store with a four-phase handshake,
  // so that a reset on either side leaves no stale acknowledge
  assign fetch_acked = |(fetch_req & fetch_done);

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      fetch_req <= 4'd0;
      have_row <= 1'b0;
    end else if (!in_reset) begin
      if (fetch_acked) begin
        fetch_req <= 4'd0;
        have_row <= 1'b1;
      end else if (in_record && head_type == TYPE_DUMP && !have_row && fetch_req == 4'd0
                   && !fetch_done[head_channel]) begin
        fetch_req <= 4'd1 << head_channel;
        fetch_slot <= head_payload[35:30];
        fetch_row <= dump_row;
      end
      if (advance && in_record && head_type == TYPE_DUMP && have_row && last_chunk) have_row <= 1'b0;
    end
  end

endmodule
