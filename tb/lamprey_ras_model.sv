// RAS sideband receiver model
module lamprey_ras_model (
  input  logic        ck_mem,
  input  logic        ras_valid,
  input  logic [31:0] ras_data,
  output logic        ras_ready
);

  import lamprey_ref_pkg::*;
  import lamprey_tb_pkg::*;

  logic [31:0] record [$];
  int record_length = 0;
  logic seen_valid = 1'b0;
  logic [31:0] seen_data = '0;
  bit seen_once = 0;

  initial ras_ready = 1'b0;

  // Sideband outputs change only at ck_qtr edges
  task automatic check_phase();
    if (seen_once && (ras_valid !== seen_valid || ras_data !== seen_data) && !qtr_edge(cycle) && cycle >= phase_hold_until)
      fail($sformatf("ras outputs changed at ck_mem edge %0d, which is no ck_qtr edge", cycle));
    seen_valid = ras_valid;
    seen_data = ras_data;
    seen_once = 1;
  endtask

  // Words that a record of this first word holds
  function automatic int length_of(logic [31:0] first);
    case (first[30:28])
      3'd0, 3'd1: return 2;
      3'd2: return first[21] ? 1 : 41;
      default: return 2;
    endcase
  endfunction

  // Word taken at a ck_qtr edge
  task automatic take_word(logic [31:0] word);
    ras_words_seen++;
    ras_last_word_edge = cycle + 1;
    if (record.size() == 0) begin
      if (!word[31]) begin
        fail($sformatf("sideband word %h should open a record", word));
        return;
      end
      record_length = length_of(word);
    end else if (word[31]) begin
      fail($sformatf("sideband word %h opens a record after %0d of %0d words", word, record.size(), record_length));
      record.delete();
      record_length = length_of(word);
    end
    if (word[31]) begin
      envs[int'(word[27:26])].note_first_word(word);
      sideband_starts.push_back(cycle + 1);
    end
    record.push_back(word);
    if (record.size() == record_length) begin
      int channel;
      channel = int'(record[0][27:26]);
      envs[channel].note_record(record);
      record.delete();
    end
  endtask

  always @(negedge ck_mem) begin
    int edge_index;
    edge_index = cycle + 1;
    if (envs[0] != null) begin
      check_phase();

      // Framing restarts once the reset has taken hold, and words sent before that may still finish a record
      if (between(edge_index, qtr_stop, qtr_resume)) record.delete();

      if (qtr_edge(edge_index)) begin
        case (ras_ready_mode)
          0: ras_ready = 1'b1;
          1: ras_ready = 1'b0;
          2: ras_ready = chance(ras_ready_percent);
          default: ras_ready = ras_words_seen < ras_words_allowed;
        endcase
        if (between(edge_index, qtr_stop, qtr_resume) && ras_valid === 1'b1)
          fail("ras_valid high during the sideband's reset");
        if (ras_valid === 1'b1 && ras_ready && outputs_defined) take_word(ras_data);
        else if (ras_valid !== 1'b0 && ras_valid !== 1'b1 && outputs_defined) fail("ras_valid is unknown");
      end
    end
  end

endmodule
