// RAS event queue and sideband
module ras_out (
  input  logic              half_clock,
  input  logic              qtr_clock,
  input  logic              half_clear_n,
  input  logic              qtr_clear_n,
  input  logic              qtr_in_reset,
  input  logic              qtr_phase,
  input  logic              park_cleared,
  input  logic              scan_en,
  input  logic [3:0]        ev_valid,
  input  logic [3:0]        ev_fail,
  input  logic [3:0][1:0]   ev_kind,
  input  logic [3:0][29:0]  ev_addr,
  input  logic [3:0][7:0]   ev_beats,
  input  logic [3:0][3:0]   ev_corr,
  input  logic [3:0]        report_valid,
  input  logic [3:0][5:0]   report_slot,
  input  logic [3:0]        report_parked,
  input  logic [3:0]        dump_valid,
  input  logic [3:0][5:0]   dump_slot,
  input  logic [3:0]        release_valid,
  input  logic [3:0][5:0]   release_slot,
  input  logic [3:0]        fetch_done,
  input  logic [3:0][289:0] row_data,
  output logic [3:0]        fetch_req,
  output logic [5:0]        fetch_slot,
  output logic [1:0]        fetch_row,
  output logic [3:0]        drop_free_valid,
  output logic [3:0][5:0]   drop_free_slot,
  output logic [3:0]        empty_free_valid,
  output logic [5:0]        empty_free_slot,
  output logic [3:0]        release_free_valid,
  output logic [3:0][5:0]   release_free_slot,
  output logic [3:0][3:0]   keep_valid,
  output logic [3:0][5:0]   keep_slot,
  output logic [3:0]        dump_keep_valid,
  output logic [5:0]        dump_keep_slot,
  output logic              ras_valid,
  output logic [31:0]       ras_data,
  input  logic              ras_ready
);

  logic            head_valid;
  logic [1:0]      head_type;
  logic [1:0]      head_channel;
  logic            head_flag;
  logic [45:0]     head_payload;
  logic [3:0][4:0] drop_count;
  logic            record_done;
  logic            word_valid;
  logic [31:0]     word_data;
  logic            word_last;
  logic            port_ready;
  logic            taken_first;
  logic [1:0]      taken_channel;
  logic [3:0]      taken_count;
  logic            taken_last;

  // Pair events with park results and queue the records on ck_half
  ras_collect u_collect (
    .clk(half_clock),
    .clear_n(half_clear_n),
    .scan_en(scan_en),
    .qtr_phase(qtr_phase),
    .park_cleared(park_cleared),
    .queue_in_reset(qtr_in_reset),
    .queue_clear_n(qtr_clear_n),
    .record_done(record_done),
    .taken_first(taken_first),
    .taken_channel(taken_channel),
    .taken_count(taken_count),
    .taken_last(taken_last),
    .waiting_first(ras_valid && ras_data[31]),
    .waiting_channel(ras_data[27:26]),
    .waiting_count(ras_data[25:22]),
    .ev_valid(ev_valid),
    .ev_fail(ev_fail),
    .ev_kind(ev_kind),
    .ev_addr(ev_addr),
    .ev_beats(ev_beats),
    .ev_corr(ev_corr),
    .report_valid(report_valid),
    .report_slot(report_slot),
    .report_parked(report_parked),
    .dump_valid(dump_valid),
    .dump_slot(dump_slot),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_channel(head_channel),
    .head_flag(head_flag),
    .head_payload(head_payload),
    .drop_count(drop_count),
    .drop_free_valid(drop_free_valid),
    .drop_free_slot(drop_free_slot),
    .empty_free_valid(empty_free_valid),
    .empty_free_slot(empty_free_slot),
    .release_free_valid(release_free_valid),
    .release_free_slot(release_free_slot),
    .keep_valid(keep_valid),
    .keep_slot(keep_slot),
    .dump_keep_valid(dump_keep_valid),
    .dump_keep_slot(dump_keep_slot)
  );

  // Frame the records into sideband words on ck_qtr
  ras_framer u_framer (
    .clk(qtr_clock),
    .clear_n(qtr_clear_n),
    .in_reset(qtr_in_reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_channel(head_channel),
    .head_flag(head_flag),
    .head_payload(head_payload),
    .fetch_done(fetch_done),
    .row_data(row_data),
    .port_ready(port_ready),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last),
    .record_done(record_done),
    .fetch_req(fetch_req),
    .fetch_slot(fetch_slot),
    .fetch_row(fetch_row)
  );

  // Drive the sideband from the west end
  ras_port u_port (
    .clk(qtr_clock),
    .clear_n(qtr_clear_n),
    .in_reset(qtr_in_reset),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_last(word_last),
    .drop_count(drop_count),
    .port_ready(port_ready),
    .taken_first(taken_first),
    .taken_channel(taken_channel),
    .taken_count(taken_count),
    .taken_last(taken_last),
    .ras_valid(ras_valid),
    .ras_data(ras_data),
    .ras_ready(ras_ready)
  );

endmodule
