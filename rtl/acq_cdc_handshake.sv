// Four-phase request crossing

module acq_cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             scan_en,

  // Source side
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic             src_launch,
  input  logic             src_cancel,
  input  logic [WIDTH-1:0] src_payload,
  output logic             src_busy,
  output logic             src_done,
  output logic             src_outcome,

  // Destination side
  input  logic             dst_clk,
  input  logic             dst_reset,
  output logic             dst_request,
  output logic [WIDTH-1:0] dst_payload,
  input  logic             dst_respond,
  input  logic             dst_outcome
);

  localparam logic [1:0] STALE = 2'd0;
  localparam logic [1:0] IDLE = 2'd1;
  localparam logic [1:0] PENDING = 2'd2;
  localparam logic [1:0] ANSWERED = 2'd3;

  logic             request_q;
  logic             acknowledge_sync;
  logic             launch_accept;
  logic             payload_clk;
  logic [WIDTH-1:0] payload_q;
  logic             request_sync;
  logic [1:0]       dst_state_q;
  logic             acknowledge_q;
  logic             outcome_q;

  // Raise the request and drop it on the acknowledge
  // A new request waits until the previous acknowledge has fallen, so a
  // late acknowledge after a cancel or a reset can't complete it.
  assign src_busy = request_q | acknowledge_sync;
  assign launch_accept = src_launch & ~src_busy;

  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      request_q <= 1'b0;
    end else if (launch_accept) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync | src_cancel) begin
      request_q <= 1'b0;
    end
  end

  // Return the outcome one cycle after the acknowledge arrives
  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      src_done <= 1'b0;
      src_outcome <= 1'b0;
    end else begin
      src_done <= request_q & acknowledge_sync & ~src_cancel;
      if (request_q & acknowledge_sync) begin
        src_outcome <= outcome_q;
      end
    end
  end

  // Hold the payload from the launch to the next one
  acq_clock_gate u_payload_gate (
    .clk         (src_clk),
    .enable      (launch_accept),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_q <= src_payload;
  end

  assign dst_payload = payload_q;

  // Synchronize both directions
  acq_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (dst_clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  acq_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (src_clk),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  // Answer each request once
  // After its own reset the destination refuses a request that is still
  // raised, because the request may have been taken before the reset.
  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      dst_state_q <= STALE;
      acknowledge_q <= 1'b0;
      outcome_q <= 1'b0;
    end else begin
      case (dst_state_q)
        STALE: begin
          if (request_sync) begin
            acknowledge_q <= 1'b1;
            outcome_q <= 1'b0;
            dst_state_q <= ANSWERED;
          end else begin
            dst_state_q <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            dst_state_q <= PENDING;
          end
        end
        PENDING: begin
          if (~request_sync) begin
            dst_state_q <= IDLE;
          end else if (dst_respond) begin
            acknowledge_q <= 1'b1;
            outcome_q <= dst_outcome;
            dst_state_q <= ANSWERED;
          end
        end
        default: begin
          if (~request_sync) begin
            acknowledge_q <= 1'b0;
            dst_state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign dst_request = (dst_state_q == PENDING) & request_sync;

endmodule
