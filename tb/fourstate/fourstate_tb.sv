// Four-state reset bench
`timescale 1ps/1ps

`define CHANNEL_SIGNALS(n) \
  logic [287:0] phy``n``_rd_data; \
  logic         phy``n``_rd_valid; \
  logic [287:0] phy``n``_wr_data; \
  logic         phy``n``_wr_valid; \
  logic         phy``n``_cmd_valid; \
  logic         phy``n``_cmd_write; \
  logic [29:0]  phy``n``_cmd_addr; \
  logic         mc``n``_cmd_valid; \
  logic         mc``n``_cmd_ready; \
  logic [1:0]   mc``n``_cmd_op; \
  logic [29:0]  mc``n``_cmd_addr; \
  logic [7:0]   mc``n``_cmd_tag; \
  logic         mc``n``_wr_valid; \
  logic         mc``n``_wr_ready; \
  logic [511:0] mc``n``_wr_data; \
  logic         mc``n``_rd_valid; \
  logic [511:0] mc``n``_rd_data; \
  logic [7:0]   mc``n``_rd_tag; \
  logic [1:0]   mc``n``_rd_status; \
  logic         mc``n``_rd_last;

// Hold every valid low and leave the data unknown, as a PHY or memory
// controller may while it sends nothing
`define CHANNEL_IDLE(n) \
  phy``n``_rd_valid = 1'b0; \
  phy``n``_rd_data = 'x; \
  mc``n``_cmd_valid = 1'b0; \
  mc``n``_cmd_op = 'x; \
  mc``n``_cmd_addr = 'x; \
  mc``n``_cmd_tag = 'x; \
  mc``n``_wr_valid = 1'b0; \
  mc``n``_wr_data = 'x;

`define CHANNEL_WATCH(n) \
  watch($sformatf("phy%0d_wr_valid", n), phy``n``_wr_valid); \
  watch($sformatf("phy%0d_cmd_valid", n), phy``n``_cmd_valid); \
  watch($sformatf("phy%0d_cmd_write", n), phy``n``_cmd_write); \
  watch($sformatf("mc%0d_cmd_ready", n), mc``n``_cmd_ready); \
  watch($sformatf("mc%0d_wr_ready", n), mc``n``_wr_ready); \
  watch($sformatf("mc%0d_rd_valid", n), mc``n``_rd_valid); \
  watch($sformatf("half_phase of channel %0d", n), dut.channel_half_phase[n]);

module fourstate_tb;

  localparam int MEM_PERIOD = 833;

  // Earliest ck_mem edge after the resets fell that may sample div_sync
  localparam int LOAD_EDGE = 66;
  localparam int WATCHED = 33;

  logic        ck_mem;
  logic        ck_shift;
  logic        div_sync;
  logic        rst_mem_n;
  logic        rst_half_n;
  logic        rst_qtr_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        ras_valid;
  logic        ras_ready;
  logic [31:0] ras_data;
  `CHANNEL_SIGNALS(0)
  `CHANNEL_SIGNALS(1)
  `CHANNEL_SIGNALS(2)
  `CHANNEL_SIGNALS(3)

  lamprey_ecc dut (.*);

  int    div_sync_pulses;
  int    reset_cycles;
  int    watch_cycles;
  bit    watching;
  int    item;
  string names [WATCHED];
  int    unknown_count [WATCHED];
  time   first_unknown [WATCHED];

  // Run ck_mem, with ck_shift stopped
  initial begin
    ck_mem = 1'b0;
    forever #(MEM_PERIOD / 2) ck_mem = !ck_mem;
  end

  // Record one watched signal at this edge
  task automatic watch(input string name, input logic [31:0] value);
    names[item] = name;
    if ($isunknown(value)) begin
      if (unknown_count[item] == 0) begin
        first_unknown[item] = $time;
      end
      unknown_count[item]++;
    end
    item++;
  endtask

  // Sample the control outputs midway through every ck_mem cycle
  always @(negedge ck_mem) begin
    if (watching) begin
      item = 0;
      `CHANNEL_WATCH(0)
      `CHANNEL_WATCH(1)
      `CHANNEL_WATCH(2)
      `CHANNEL_WATCH(3)
      watch("ras_valid", ras_valid);
      watch("ras_data", ras_data);
      watch("ck_half at the clock root", dut.half_clock);
      watch("ck_qtr at the clock root", dut.qtr_clock);
      watch("mem_phase", dut.mem_phase);
    end
  end

  initial begin
    if (!$value$plusargs("div_sync_pulses=%d", div_sync_pulses)) div_sync_pulses = 1;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 128;
    if (!$value$plusargs("watch_cycles=%d", watch_cycles)) watch_cycles = 512;
    for (int index = 0; index < WATCHED; index++) begin
      unknown_count[index] = 0;
    end

    // Start with all three resets asserted and the scan controls off
    watching = 1'b0;
    ck_shift = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    div_sync = 1'b0;
    rst_mem_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    ras_ready = 1'b1;
    `CHANNEL_IDLE(0)
    `CHANNEL_IDLE(1)
    `CHANNEL_IDLE(2)
    `CHANNEL_IDLE(3)

    // Load the divider while the resets are held. Its counter has no
    // reset, so the divided clocks stay unknown until this pulse.
    repeat (LOAD_EDGE - 1) @(negedge ck_mem);
    $display("fourstate: %0d div_sync pulses at %0t ps", div_sync_pulses, $time);
    repeat (div_sync_pulses) begin
      div_sync = 1'b1;
      @(negedge ck_mem);
      div_sync = 1'b0;
      @(negedge ck_mem);
    end

    // Hold the resets for every clock, then release all three together.
    // The default of 128 cycles is twice the hold that the specification
    // asks for after the pulse, because the divided clocks start only at the
    // pulse here, while silicon runs them from power-up, and their domains
    // clear 68 ck_mem cycles after it.
    repeat (reset_cycles) @(negedge ck_mem);
    $display("fourstate: releasing the resets at %0t ps after %0d ck_mem cycles", $time, reset_cycles);
    rst_mem_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    watching = 1'b1;

    repeat (watch_cycles) @(negedge ck_mem);
    watching = 1'b0;
    $display("fourstate: watched %0d ck_mem cycles after reset", watch_cycles);

    // Report each watched signal
    begin
      int failed;
      failed = 0;
      for (int index = 0; index < WATCHED; index++) begin
        if (names[index] == "") begin
          $display("FAIL watch list: item %0d was never sampled", index);
          failed++;
        end else if (unknown_count[index] != 0) begin
          $display("FAIL %s: unknown in %0d of %0d cycles, first at %0t ps", names[index],
                   unknown_count[index], watch_cycles, first_unknown[index]);
          failed++;
        end else begin
          $display("PASS %s", names[index]);
        end
      end
      $display("fourstate: %0d passed, %0d failed", WATCHED - failed, failed);
      if (failed != 0) begin
        $fatal(1, "fourstate: control outputs are unknown after reset");
      end
    end
    $finish;
  end

endmodule
