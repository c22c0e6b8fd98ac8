// Domain reset synchronizer and drain
module reset_sync #(
  parameter int DRAIN_CYCLES = 8,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              port_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] clear_n,
  output logic [COPIES-1:0] in_reset
);

  logic                    synced_n;
  logic                    request;
  logic [DRAIN_CYCLES-1:0] drain_line;
  logic                    flag_state;
  logic                    clear_state;
  logic                    flag_stage;
  logic                    clear_stage;
  logic [COPIES-1:0]       flag_copy;
  logic [COPIES-1:0]       clear_copy;

  // Synchronize the port
  sync_2ff u_sync (
    .clk(clk),
    .async_in(port_n),
    .sync_out(synced_n)
  );

  assign request = !synced_n && !test_mode;

  // Count consecutive requested cycles. A thermometer is used instead of a
  // binary counter, so that a four-state simulation loses the unknown start
  // value after DRAIN_CYCLES cycles of request.
  always_ff @(posedge clk) begin
    if (request) drain_line <= {drain_line[DRAIN_CYCLES-2:0], 1'b1};
    else drain_line <= '0;
  end

  // Raise the flag at once, clear after the drain, drop the flag one cycle
  // after the clear
  always_ff @(posedge clk) begin
    flag_state <= request || clear_state;
    clear_state <= request && drain_line[DRAIN_CYCLES-1];
  end

  // Fan out one copy per destination. Each copy is a register of its own,
  // which synthesis keeps, so that placement can stand it near its partition.
  always_ff @(posedge clk) begin
    flag_stage <= flag_state;
    clear_stage <= clear_state;
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_copy
    always_ff @(posedge clk) begin
      flag_copy[copy] <= flag_stage;
      clear_copy[copy] <= clear_stage;
    end
  end

  // Hold every copy inactive in scan shift
  assign in_reset = flag_copy & {COPIES{!test_mode}};
  assign clear_n = ~clear_copy | {COPIES{test_mode}};

endmodule
