// Unit abort checker

module acq_abort_check #(
  parameter string UNIT = "unit"
) (
  input logic clk,
  input logic reset,
  input logic hold,
  input logic pass_start,
  input logic pass_abort,
  input logic output_valid,
  input logic running
);

  // Start and abort as the unit sees them, raised until an edge that is not held
  logic   start_waiting = 1'b0;
  logic   abort_waiting = 1'b0;
  logic   start_seen;
  logic   abort_seen;

  // Idle from the stop edge to the next start edge
  bit     idle = 1'b0;
  longint edge_count = 0;
  longint stop_edge = 0;
  int     aborts = 0;
  int     resets = 0;
  longint idle_edges = 0;
  int     faults = 0;

  assign start_seen = pass_start | start_waiting;
  assign abort_seen = pass_abort | abort_waiting;

  task automatic fault(input string message);
    faults++;
    if (faults <= 5)
      $display("ABORT FAIL %s: %s at edge %0d, %0d edges after its stop edge, at %0.3f us", UNIT, message,
               edge_count, edge_count - stop_edge, $realtime / 1000.0);
    if (faults == 1)
      $error("abort check: %s %s", UNIT, message);
  endtask

  // Check the values that the edges since the stop edge left, then take this edge's events
  // A reset reaches the gated registers only at an edge that is not held, as
  // an abort does, and the check waits for its end.
  always @(posedge clk) begin
    edge_count++;
    if (idle && reset === 1'b0) begin
      idle_edges++;
      if (output_valid !== 1'b0)
        fault($sformatf("output valid is %b while idle", output_valid));
      if (running !== 1'b0)
        fault($sformatf("running flag is %b while idle", running));
    end

    if (hold === 1'b0 && (reset === 1'b1 || abort_seen === 1'b1)) begin
      if (!idle && reset === 1'b1)
        resets++;
      else if (!idle)
        aborts++;
      idle = 1'b1;
      stop_edge = edge_count;
    end else if (hold === 1'b0 && start_seen === 1'b1) begin
      idle = 1'b0;
    end

    if (reset === 1'b1) begin
      start_waiting <= 1'b0;
      abort_waiting <= 1'b0;
    end else begin
      start_waiting <= hold & start_seen & ~pass_abort;
      abort_waiting <= hold & abort_seen & ~pass_start;
    end
  end

  final begin
    $display("abort check: %s, %0d aborts and %0d resets, %0d idle edges checked, %0d faults",
             UNIT, aborts, resets, idle_edges, faults);
  end

endmodule
