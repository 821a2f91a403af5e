// Four-phase request crossing

module acq_cdc_handshake #(
  parameter int WIDTH = 1,
  parameter bit OUTCOME = 1'b1,
  parameter bit HOLD_REQUEST = 1'b0,
  parameter bit HOLD_AFTER_RESET = 1'b0
) (
  input  logic             scan_en,

  // Source side
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic             src_launch,
  input  logic             src_cancel,
  input  logic [WIDTH-1:0] src_payload,
  input  logic             src_dst_down,
  output logic             src_open,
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
  logic             request_kept;
  logic             acknowledge_sync;
  logic             launch_accept;
  logic             payload_clk;
  logic [WIDTH-1:0] payload_q;
  logic             request_sync;
  logic [1:0]       dst_state_q;
  logic             acknowledge_q;
  logic             dst_hold;

  // Raise the request and drop it on the acknowledge
  // A new request waits until the previous acknowledge has fallen, so a
  // late acknowledge after a cancel or a reset can't complete it.
  assign src_busy = request_q | acknowledge_sync;
  assign launch_accept = src_launch & ~src_busy;

  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      request_q <= request_kept;
    end else if (launch_accept) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync | src_cancel) begin
      request_q <= 1'b0;
    end
  end

  // Keep a raised request through the source reset until it is answered
  // The done event then survives a core reset that follows the last report.
  // The request is dropped while the destination is in reset as well, which
  // also clears a request left from power-up.
  if (HOLD_REQUEST) begin : g_hold_request
    logic dst_reset_q;
    logic dst_reset_sync;

    // Register the destination reset before it crosses
    // Synthesis gives the scan mux ahead of it a glitch-free form when a
    // synchronizer reads it directly, and that form carries the raw reset to
    // every destination register.
    always_ff @(posedge dst_clk) begin
      dst_reset_q <= dst_reset;
    end

    acq_sync #(
      .WIDTH (1)
    ) u_dst_reset_sync (
      .clk      (src_clk),
      .async_in (dst_reset_q),
      .sync_out (dst_reset_sync)
    );

    assign request_kept = request_q & ~acknowledge_sync & ~dst_reset_sync;
  end else begin : g_drop_request
    assign request_kept = 1'b0;
  end

  // Refuse requests after a destination reset until the source has seen it
  // The source can launch a request after the destination's reset has ended
  // and before its own view of that reset has fallen, so the destination
  // keeps refusing until the source's view has risen and fallen again. The
  // source launches only once it has seen the destination take requests
  // again, which orders the two at any clock ratio.
  if (HOLD_AFTER_RESET) begin : g_hold_after_reset
    logic src_down_q;
    logic src_down_sync;
    logic dst_hold_q;
    logic down_seen_q;
    logic dst_hold_sync;

    // Register the source's view before it crosses
    always_ff @(posedge src_clk) begin
      src_down_q <= src_dst_down;
    end

    acq_sync #(
      .WIDTH (1)
    ) u_src_down_sync (
      .clk      (dst_clk),
      .async_in (src_down_q),
      .sync_out (src_down_sync)
    );

    // Hold from the reset until the view has risen and fallen
    // The view falls only after the synchronized destination reset has, so
    // its rise is never missed.
    always_ff @(posedge dst_clk) begin
      if (dst_reset) begin
        dst_hold_q <= 1'b1;
        down_seen_q <= 1'b0;
      end else if (src_down_sync) begin
        down_seen_q <= 1'b1;
      end else if (down_seen_q) begin
        dst_hold_q <= 1'b0;
        down_seen_q <= 1'b0;
      end
    end

    // Return the hold to the source
    acq_sync #(
      .WIDTH (1)
    ) u_dst_hold_sync (
      .clk      (src_clk),
      .async_in (dst_hold_q),
      .sync_out (dst_hold_sync)
    );

    assign dst_hold = dst_hold_q;
    assign src_open = ~dst_hold_sync;
  end else begin : g_no_hold
    assign dst_hold = 1'b0;
    assign src_open = 1'b1;
  end

  // Signal the acknowledge one cycle after it arrives
  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      src_done <= 1'b0;
    end else begin
      src_done <= request_q & acknowledge_sync & ~src_cancel;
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
  // raised, because the request may have been taken before the reset, and
  // it goes on refusing while it holds.
  always_ff @(posedge dst_clk) begin
    if (dst_reset) begin
      dst_state_q <= STALE;
      acknowledge_q <= 1'b0;
    end else begin
      case (dst_state_q)
        STALE: begin
          if (request_sync) begin
            acknowledge_q <= 1'b1;
            dst_state_q <= ANSWERED;
          end else if (~dst_hold) begin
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
            dst_state_q <= ANSWERED;
          end
        end
        default: begin
          if (~request_sync) begin
            acknowledge_q <= 1'b0;
            dst_state_q <= dst_hold ? STALE : IDLE;
          end
        end
      endcase
    end
  end

  assign dst_request = (dst_state_q == PENDING) & request_sync;

  // Return the outcome only where the source reads it
  // A request answered from STALE is refused.
  if (OUTCOME) begin : g_outcome
    logic answer;
    logic outcome_q;

    assign answer = request_sync & ((dst_state_q == STALE) | ((dst_state_q == PENDING) & dst_respond));

    always_ff @(posedge dst_clk) begin
      if (dst_reset) begin
        outcome_q <= 1'b0;
      end else if (answer) begin
        outcome_q <= (dst_state_q == PENDING) & dst_outcome;
      end
    end

    // Hand the outcome over one cycle after the acknowledge arrives
    always_ff @(posedge src_clk) begin
      if (src_reset) begin
        src_outcome <= 1'b0;
      end else if (request_q & acknowledge_sync) begin
        src_outcome <= outcome_q;
      end
    end
  end else begin : g_no_outcome
    assign src_outcome = 1'b0;
  end

endmodule
