// Lamprey-ECC reference model
package lamprey_ref_pkg;

  // Command opcodes
  localparam logic [1:0] REF_READ = 2'd0;
  localparam logic [1:0] REF_WRITE = 2'd1;
  localparam logic [1:0] REF_RETRY = 2'd2;
  localparam logic [1:0] REF_CONFIG = 2'd3;

  // Read status
  localparam logic [1:0] REF_CLEAN = 2'd0;
  localparam logic [1:0] REF_CORRECTED = 2'd1;
  localparam logic [1:0] REF_POISON = 2'd2;
  localparam logic [1:0] REF_FORWARDED = 2'd3;

  // Beat outcomes
  localparam int BEAT_CLEAN = 0;
  localparam int BEAT_CORRECTED = 1;
  localparam int BEAT_UNCORRECTABLE = 2;

  typedef logic [287:0] phy_word_t;
  typedef logic [255:0] data_word_t;
  typedef logic [143:0] beat_t;

  // Decoded PHY word
  typedef struct packed {
    logic [255:0] data;
    logic [287:0] corrected_word;
    logic [1:0] uncorrectable;
    logic [1:0] corrected;
  } word_result_t;

  // GF(2^8) tables
  logic [7:0] gf_exp [0:509];
  int gf_log [0:255];
  bit tables_ready = 0;

  // Build the tables from x^8+x^4+x^3+x^2+1
  function automatic void build_tables();
    logic [7:0] value;
    value = 8'h01;
    for (int power = 0; power < 255; power++) begin
      gf_exp[power] = value;
      gf_exp[power + 255] = value;
      gf_log[value] = power;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    gf_log[0] = -1;
    tables_ready = 1;
  endfunction

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0) return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_divide(logic [7:0] a, logic [7:0] b);
    if (a == 0) return 8'h00;
    return gf_exp[gf_log[a] - gf_log[b] + 255];
  endfunction

  function automatic logic [7:0] alpha_power(int power);
    return gf_exp[power % 255];
  endfunction

  // Symbol s of a beat
  function automatic logic [7:0] symbol(beat_t beat, int position);
    return beat[8 * position +: 8];
  endfunction

  // Beat b of a PHY word, symbol s at bits [8s+7:8s]
  function automatic beat_t beat_of(phy_word_t word, int beat_index);
    beat_t beat;
    for (int position = 0; position < 18; position++)
      beat[8 * position +: 8] = word[16 * position + 8 * beat_index +: 8];
    return beat;
  endfunction

  function automatic phy_word_t word_of(beat_t beat0, beat_t beat1);
    phy_word_t word;
    for (int position = 0; position < 18; position++) begin
      word[16 * position +: 8] = beat0[8 * position +: 8];
      word[16 * position + 8 +: 8] = beat1[8 * position +: 8];
    end
    return word;
  endfunction

  // Syndromes of one beat
  function automatic void syndromes(beat_t beat, output logic [7:0] s0, output logic [7:0] s1);
    s0 = 8'h00;
    s1 = 8'h00;
    for (int position = 0; position < 18; position++) begin
      s0 ^= symbol(beat, position);
      s1 ^= gf_multiply(symbol(beat, position), alpha_power(position));
    end
  endfunction

  // Encode 16 data symbols into a beat
  function automatic beat_t encode_beat(logic [127:0] data);
    logic [7:0] p0;
    logic [7:0] p1;
    logic [7:0] c16;
    beat_t beat;
    p0 = 8'h00;
    p1 = 8'h00;
    for (int position = 0; position < 16; position++) begin
      p0 ^= data[8 * position +: 8];
      p1 ^= gf_multiply(data[8 * position +: 8], alpha_power(position));
    end
    c16 = gf_divide(p1 ^ gf_multiply(p0, alpha_power(17)), alpha_power(16) ^ alpha_power(17));
    beat = {p0 ^ c16, c16, data};
    return beat;
  endfunction

  // Encode the 256 data bits of a PHY word, ordered beat by beat
  function automatic phy_word_t encode_word(data_word_t data);
    return word_of(encode_beat(data[127:0]), encode_beat(data[255:128]));
  endfunction

  // Data bits of a PHY word, corrected or not
  function automatic data_word_t data_of(phy_word_t word);
    data_word_t data;
    beat_t beat0;
    beat_t beat1;
    beat0 = beat_of(word, 0);
    beat1 = beat_of(word, 1);
    data = {beat1[127:0], beat0[127:0]};
    return data;
  endfunction

  function automatic bit is_codeword(phy_word_t word);
    logic [7:0] s0;
    logic [7:0] s1;
    for (int beat_index = 0; beat_index < 2; beat_index++) begin
      syndromes(beat_of(word, beat_index), s0, s1);
      if (s0 != 0 || s1 != 0) return 0;
    end
    return 1;
  endfunction

  // Decode one beat with the erased positions of a lane map
  function automatic int decode_beat(inout beat_t beat, input logic [17:0] lane_map);
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] value_k;
    logic [7:0] value_l;
    int erased;
    int first;
    int second;
    int position;
    erased = 0;
    first = -1;
    second = -1;
    for (int lane = 0; lane < 18; lane++) begin
      if (lane_map[lane]) begin
        erased++;
        if (first < 0) first = lane;
        else if (second < 0) second = lane;
      end
    end
    syndromes(beat, s0, s1);

    // Three or more erasures
    if (erased >= 3) return BEAT_UNCORRECTABLE;
    if (s0 == 0 && s1 == 0) return BEAT_CLEAN;

    // One unknown position
    if (erased == 0) begin
      if (s0 == 0 || s1 == 0) return BEAT_UNCORRECTABLE;
      position = (gf_log[gf_divide(s1, s0)]);
      if (position > 17) return BEAT_UNCORRECTABLE;
      beat[8 * position +: 8] ^= s0;
      return BEAT_CORRECTED;
    end

    // One erasure
    if (erased == 1) begin
      if (s1 != gf_multiply(s0, alpha_power(first))) return BEAT_UNCORRECTABLE;
      beat[8 * first +: 8] ^= s0;
      return BEAT_CORRECTED;
    end

    // Two erasures
    value_l = gf_divide(s1 ^ gf_multiply(s0, alpha_power(first)), alpha_power(first) ^ alpha_power(second));
    value_k = s0 ^ value_l;
    beat[8 * first +: 8] ^= value_k;
    beat[8 * second +: 8] ^= value_l;
    return BEAT_CORRECTED;
  endfunction

  // Decode a PHY word
  function automatic word_result_t decode_word(phy_word_t word, logic [17:0] lane_map);
    word_result_t result;
    beat_t beats [2];
    int outcome;
    result.uncorrectable = 2'b00;
    result.corrected = 2'b00;
    for (int beat_index = 0; beat_index < 2; beat_index++) begin
      beats[beat_index] = beat_of(word, beat_index);
      outcome = decode_beat(beats[beat_index], lane_map);
      result.uncorrectable[beat_index] = (outcome == BEAT_UNCORRECTABLE);
      result.corrected[beat_index] = (outcome == BEAT_CORRECTED);
    end
    result.corrected_word = word_of(beats[0], beats[1]);
    result.data = data_of(result.corrected_word);
    return result;
  endfunction

  // Status of a host word from its two PHY words
  function automatic logic [1:0] host_status(word_result_t first, word_result_t second);
    if ((first.uncorrectable | second.uncorrectable) != 0) return REF_POISON;
    if ((first.corrected | second.corrected) != 0) return REF_CORRECTED;
    return REF_CLEAN;
  endfunction

  // Check the figures typed in from the specification's Code section
  function automatic int self_check();
    int errors;
    logic [127:0] data;
    beat_t beat;
    beat_t damaged;
    logic [17:0] lane_map;
    int outcome;
    errors = 0;
    if (!tables_ready) build_tables();

    // Field constants
    if (alpha_power(8) != 8'h1D) errors++;
    if (alpha_power(16) != 8'h4C) errors++;
    if (alpha_power(17) != 8'h98) errors++;
    if (gf_divide(8'h01, 8'h02) != 8'h8E) errors++;

    // Check symbols of the listed data
    data = '0;
    beat = encode_beat(data);
    if (beat[143:128] != 16'h0000) errors++;
    data[7:0] = 8'h01;
    beat = encode_beat(data);
    if (beat[135:128] != 8'h0C || beat[143:136] != 8'h0D) errors++;
    for (int position = 0; position < 16; position++) data[8 * position +: 8] = 8'(position + 1);
    beat = encode_beat(data);
    if (beat[135:128] != 8'h36 || beat[143:136] != 8'h26) errors++;
    data = '1;
    beat = encode_beat(data);
    if (beat[135:128] != 8'h8E || beat[143:136] != 8'h8E) errors++;

    // Correct a single symbol and an erased pair
    for (int position = 0; position < 16; position++) data[8 * position +: 8] = 8'(37 * position + 5);
    beat = encode_beat(data);
    damaged = beat;
    damaged[8 * 17 +: 8] ^= 8'h5A;
    outcome = decode_beat(damaged, 18'd0);
    if (outcome != BEAT_CORRECTED || damaged != beat) errors++;
    damaged = beat;
    damaged[8 * 3 +: 8] ^= 8'hC3;
    damaged[8 * 16 +: 8] ^= 8'h11;
    lane_map = 18'd0;
    lane_map[3] = 1'b1;
    lane_map[16] = 1'b1;
    outcome = decode_beat(damaged, lane_map);
    if (outcome != BEAT_CORRECTED || damaged != beat) errors++;
    lane_map[9] = 1'b1;
    damaged = beat;
    outcome = decode_beat(damaged, lane_map);
    if (outcome != BEAT_UNCORRECTABLE) errors++;
    return errors;
  endfunction

endpackage
