// Channel read path
module rd_path
  import lamprey_pkg::*;
(
  input  logic                 ck_mem,
  input  logic                 rst_mem_n,
  input  logic                 half_phase,
  input  logic                 scan_en,
  input  logic [PHY_BITS-1:0]  phy_rd_data,
  input  logic                 phy_rd_valid,
  input  logic [SYMBOLS-1:0]   lane_map,
  output logic                 park_valid,
  output logic [1:0]           park_row,
  output logic [PHY_BITS-1:0]  park_data,
  output logic [1:0]           park_flags,
  output logic                 hw_valid,
  output logic                 hw_last,
  output logic [HOST_BITS-1:0] hw_data,
  output logic [3:0]           hw_corr_beats,
  output logic [3:0]           hw_uncorr_beats
);

  // Capture at the pins
  logic [PHY_BITS-1:0] capture_data;
  logic capture_valid;

  // Load every cycle, because phy_rd_valid arrives with the data and is too late to enable a clock gate
  always_ff @(posedge ck_mem) begin
    capture_data <= phy_rd_data;
  end

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) capture_valid <= 1'b0;
    else capture_valid <= phy_rd_valid;
  end

  // Frame rows of a stripe
  logic [1:0] row_count;

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) row_count <= 2'd0;
    else if (capture_valid) row_count <= row_count + 2'd1;
  end

  // Derive erasure constants off the data path
  logic [1:0] erased_count;
  logic [SYMBOLS-1:0] first_erasure;
  logic [SYMBOLS-1:0] second_erasure;
  logic [7:0][7:0] inverse_rows;
  logic [7:0][7:0] scaled_rows;

  rs_erasure u_erasure (
    .ck_mem(ck_mem),
    .load_enable(!half_phase),
    .lane_map(lane_map),
    .erased_count(erased_count),
    .first_erasure(first_erasure),
    .second_erasure(second_erasure),
    .inverse_rows(inverse_rows),
    .scaled_rows(scaled_rows)
  );

  // Syndrome stage
  logic syndrome_clk;
  logic syndrome_valid;
  logic [1:0] syndrome_row;
  logic [PHY_BITS-1:0] syndrome_data;
  logic [1:0][7:0] syndrome0;
  logic [1:0][7:0] syndrome1;

  clock_gate u_syndrome_gate (
    .clk(ck_mem),
    .enable(capture_valid),
    .test_enable(scan_en),
    .gated_clk(syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome_data <= capture_data;
    syndrome_row <= row_count;
  end

  for (genvar beat = 0; beat < 2; beat++) begin : g_syndrome
    logic [8*SYMBOLS-1:0] received;
    logic [7:0] next_syndrome0;
    logic [7:0] next_syndrome1;

    for (genvar position = 0; position < SYMBOLS; position++) begin : g_symbol
      assign received[8*position +: 8] = capture_data[16*position + 8*beat +: 8];
    end

    rs_syndrome u_syndrome (
      .beat(received),
      .syndrome0(next_syndrome0),
      .syndrome1(next_syndrome1)
    );

    always_ff @(posedge syndrome_clk) begin
      syndrome0[beat] <= next_syndrome0;
      syndrome1[beat] <= next_syndrome1;
    end
  end

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) syndrome_valid <= 1'b0;
    else syndrome_valid <= capture_valid;
  end

  // Solve stage
  logic solve_clk;
  logic solve_valid;
  logic [1:0] solve_row;
  logic [PHY_BITS-1:0] solve_data;
  logic [1:0][SYMBOLS-1:0] position_match;
  logic [1:0] syndrome0_zero;
  logic [1:0] clean;
  logic [1:0][7:0] error_syndrome0;
  logic [1:0][7:0] first_error;
  logic [1:0][7:0] second_error;

  clock_gate u_solve_gate (
    .clk(ck_mem),
    .enable(syndrome_valid),
    .test_enable(scan_en),
    .gated_clk(solve_clk)
  );

  always_ff @(posedge solve_clk) begin
    solve_data <= syndrome_data;
    solve_row <= syndrome_row;
  end

  for (genvar beat = 0; beat < 2; beat++) begin : g_solve
    logic [SYMBOLS-1:0] next_position_match;
    logic next_syndrome0_zero;
    logic next_clean;
    logic [7:0] next_first_error;
    logic [7:0] next_second_error;

    rs_solve u_solve (
      .syndrome0(syndrome0[beat]),
      .syndrome1(syndrome1[beat]),
      .inverse_rows(inverse_rows),
      .scaled_rows(scaled_rows),
      .position_match(next_position_match),
      .syndrome0_zero(next_syndrome0_zero),
      .clean(next_clean),
      .first_error(next_first_error),
      .second_error(next_second_error)
    );

    always_ff @(posedge solve_clk) begin
      position_match[beat] <= next_position_match;
      syndrome0_zero[beat] <= next_syndrome0_zero;
      clean[beat] <= next_clean;
      error_syndrome0[beat] <= syndrome0[beat];
      first_error[beat] <= next_first_error;
      second_error[beat] <= next_second_error;
    end
  end

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) solve_valid <= 1'b0;
    else solve_valid <= syndrome_valid;
  end

  // Outcome stage, which also loads the park pin registers
  logic outcome_clk;
  logic [1:0][15:0] first_fix;
  logic [1:0][15:0] second_fix;
  logic [1:0][7:0] first_value;
  logic [1:0][7:0] second_value;
  logic [1:0] corrected;

  clock_gate u_outcome_gate (
    .clk(ck_mem),
    .enable(solve_valid),
    .test_enable(scan_en),
    .gated_clk(outcome_clk)
  );

  always_ff @(posedge outcome_clk) begin
    park_data <= solve_data;
    park_row <= solve_row;
  end

  for (genvar beat = 0; beat < 2; beat++) begin : g_outcome
    logic [15:0] next_first_fix;
    logic [15:0] next_second_fix;
    logic [7:0] next_first_value;
    logic [7:0] next_second_value;
    logic next_corrected;
    logic next_uncorrectable;

    rs_outcome u_outcome (
      .erased_count(erased_count),
      .first_erasure(first_erasure),
      .second_erasure(second_erasure),
      .position_match(position_match[beat]),
      .syndrome0_zero(syndrome0_zero[beat]),
      .clean(clean[beat]),
      .syndrome0(error_syndrome0[beat]),
      .first_error(first_error[beat]),
      .second_error(second_error[beat]),
      .first_fix(next_first_fix),
      .first_value(next_first_value),
      .second_fix(next_second_fix),
      .second_value(next_second_value),
      .corrected(next_corrected),
      .uncorrectable(next_uncorrectable)
    );

    always_ff @(posedge outcome_clk) begin
      first_fix[beat] <= next_first_fix;
      second_fix[beat] <= next_second_fix;
      first_value[beat] <= next_first_value;
      second_value[beat] <= next_second_value;
      corrected[beat] <= next_corrected;
      park_flags[beat] <= next_uncorrectable;
    end
  end

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) park_valid <= 1'b0;
    else park_valid <= solve_valid;
  end

  // Correct the data symbols held in the park registers
  logic [DATA_BITS-1:0] corrected_word;

  for (genvar beat = 0; beat < 2; beat++) begin : g_correct
    logic [127:0] received;

    for (genvar position = 0; position < 16; position++) begin : g_symbol
      assign received[8*position +: 8] = park_data[16*position + 8*beat +: 8];
    end

    rs_correct u_correct (
      .data(received),
      .first_fix(first_fix[beat]),
      .first_value(first_value[beat]),
      .second_fix(second_fix[beat]),
      .second_value(second_value[beat]),
      .corrected_data(corrected_word[128*beat +: 128])
    );
  end

  // Hold the first PHY word of each host word
  logic low_clk;
  logic [DATA_BITS-1:0] low_data;
  logic [1:0] low_corrected;
  logic [1:0] low_uncorrectable;

  clock_gate u_low_gate (
    .clk(ck_mem),
    .enable(park_valid && !park_row[0]),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_data <= corrected_word;
    low_corrected <= corrected;
    low_uncorrectable <= park_flags;
  end

  // Hold the second PHY word when it completes just before a ck_half edge
  logic word_done;
  logic word_waiting;
  logic high_clk;
  logic [DATA_BITS-1:0] high_data;
  logic [1:0] high_corrected;
  logic [1:0] high_uncorrectable;
  logic high_last;

  assign word_done = park_valid && park_row[0];

  clock_gate u_high_gate (
    .clk(ck_mem),
    .enable(word_done && half_phase),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_data <= corrected_word;
    high_corrected <= corrected;
    high_uncorrectable <= park_flags;
    high_last <= park_row[1];
  end

  always_ff @(posedge ck_mem) begin
    if (!rst_mem_n) word_waiting <= 1'b0;
    else if (!half_phase) word_waiting <= 1'b0;
    else if (word_done) word_waiting <= 1'b1;
  end

  // Load the host word only between ck_half edges, so that ck_half samples it once
  logic host_slot;
  logic host_load;
  logic host_clk;

  assign host_slot = !half_phase;
  assign host_load = host_slot && (word_waiting || word_done);

  clock_gate u_host_gate (
    .clk(ck_mem),
    .enable(host_load),
    .test_enable(scan_en),
    .gated_clk(host_clk)
  );

  always_ff @(posedge host_clk) begin
    if (word_waiting) begin
      hw_data <= {high_data, low_data};
      hw_corr_beats <= {high_corrected, low_corrected};
      hw_uncorr_beats <= {high_uncorrectable, low_uncorrectable};
      hw_last <= high_last;
    end else begin
      hw_data <= {corrected_word, low_data};
      hw_corr_beats <= {corrected, low_corrected};
      hw_uncorr_beats <= {park_flags, low_uncorrectable};
      hw_last <= park_row[1];
    end
  end

  // Apply reset in a host slot too, to keep the crossing rule
  always_ff @(posedge ck_mem) begin
    if (host_slot) hw_valid <= rst_mem_n && (word_waiting || word_done);
  end

  // Check the crossing rule that the multicycle hold relies on
  host_word_stable: assert property (@(posedge ck_mem) !(half_phase && host_load));
  host_valid_stable: assert property (@(posedge ck_mem) !(half_phase && host_slot));

endmodule
