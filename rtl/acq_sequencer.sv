// Pass sequencer

module acq_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        scan_en,

  // Requests from the register file
  input  logic        command_request,
  input  logic [1:0]  command_kind,
  input  logic [7:0]  command_code_addr,
  input  logic [63:0] command_code_data,
  output logic        command_respond,
  output logic        command_outcome,

  // Settings held in the register file
  input  logic [13:0] setting_primary_length,
  input  logic [10:0] setting_secondary_length,
  input  logic [7:0]  setting_secondary_base,
  input  logic [4:0]  setting_epochs,
  input  logic [14:0] setting_code_phase,
  input  logic [31:0] setting_carrier_step,
  input  logic [31:0] setting_carrier_phase,
  input  logic [3:0]  setting_fft_shift,
  input  logic [15:0] setting_threshold,
  input  logic [7:0]  setting_pass_tag,

  // Pass configuration
  output logic [13:0] cfg_primary_length,
  output logic [10:0] cfg_secondary_length,
  output logic [7:0]  cfg_secondary_base,
  output logic [4:0]  cfg_epochs,
  output logic [14:0] cfg_code_phase,
  output logic [31:0] cfg_carrier_step,
  output logic [31:0] cfg_carrier_phase,
  output logic [3:0]  cfg_fft_shift,
  output logic [15:0] cfg_threshold,
  output logic [7:0]  cfg_pass_tag,
  output logic [16:0] pass_groups,

  // Pass control
  output logic        pass_start,
  output logic        pass_abort,
  output logic        combine_start,
  output logic [15:0] pass_number,
  output logic [15:0] pass_count,
  output logic        pass_busy,
  input  logic        store_done,
  input  logic        reports_done,

  // Code memory writes
  output logic        code_wr_req,
  output logic [7:0]  code_wr_addr,
  output logic [63:0] code_wr_data,

  // Done event
  output logic        done_launch,
  input  logic        done_busy,
  input  logic        done_acknowledged
);

  localparam logic [1:0] COMMAND_START = 2'd1;
  localparam logic [1:0] COMMAND_ABORT = 2'd2;
  localparam logic [1:0] COMMAND_CODE = 2'd3;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CHECK = 3'd1;
  localparam logic [2:0] DECIDE = 3'd2;
  localparam logic [2:0] CORRELATE = 3'd3;
  localparam logic [2:0] COMBINE = 3'd4;
  localparam logic [2:0] CODE = 3'd5;
  localparam logic [2:0] ABORT = 3'd6;

  logic [2:0]  state_q;
  logic        command_live_q;
  logic        pass_start_q;
  logic        pass_abort_q;
  logic        start_waiting_q;
  logic        combine_start_q;
  logic        code_wr_req_q;
  logic        done_waiting_q;
  logic        done_sent_q;
  logic        check_ok_q;
  logic [12:0] half_length;
  logic [14:0] groups_low_q;
  logic [14:0] groups_mid_q;
  logic [16:0] pass_groups_q;
  logic [15:0] pass_number_q;
  logic [15:0] pass_count_q;
  logic        pass_busy_q;
  logic        take_start;
  logic        take_abort;
  logic        take_code;
  logic        accept;
  logic        config_load;
  logic        config_clk;
  logic        code_clk;
  logic        length_ok;
  logic        secondary_ok;
  logic        epochs_ok;
  logic        phase_ok;

  // Decode the request against the state
  assign take_start = command_request & (command_kind == COMMAND_START);
  assign take_abort = command_request & (command_kind == COMMAND_ABORT);
  assign take_code = command_request & (command_kind == COMMAND_CODE);
  assign config_load = (state_q == IDLE) & take_start;

  // Refuse a start while the last pass's done event is still unacknowledged,
  // so the register file always sees that event before the next start.
  assign accept = check_ok_q & ~done_waiting_q & command_live_q & command_request;

  // Answer the register file
  always_comb begin
    command_respond = 1'b0;
    command_outcome = 1'b0;
    case (state_q)
      IDLE: begin
        command_respond = command_request & ~take_start & ~take_code;
      end
      CORRELATE, COMBINE: begin
        command_respond = command_request & ~take_abort;
      end
      DECIDE: begin
        command_respond = command_live_q & command_request;
        command_outcome = accept;
      end
      CHECK: begin
        command_respond = 1'b0;
      end
      default: begin
        command_respond = command_live_q & command_request;
        command_outcome = 1'b1;
      end
    endcase
  end

  // Copy the settings when a start is taken
  // The request holds the register file still, so the settings are stable here.
  acq_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_primary_length <= setting_primary_length;
    cfg_secondary_length <= setting_secondary_length;
    cfg_secondary_base <= setting_secondary_base;
    cfg_epochs <= setting_epochs;
    cfg_code_phase <= setting_code_phase;
    cfg_carrier_step <= setting_carrier_step;
    cfg_carrier_phase <= setting_carrier_phase;
    cfg_fft_shift <= setting_fft_shift;
    cfg_threshold <= setting_threshold;
    cfg_pass_tag <= setting_pass_tag;
  end

  // Check the ranges on the copy
  assign length_ok = ~cfg_primary_length[0] & (cfg_primary_length >= 14'd1024) & (cfg_primary_length <= 14'd10230);
  assign secondary_ok = (cfg_secondary_length != 11'd0) & (cfg_secondary_length <= 11'd1800);
  assign epochs_ok = (cfg_epochs != 5'd0) & (cfg_epochs <= 5'd16);
  assign phase_ok = {1'b0, cfg_code_phase} < {1'b0, cfg_primary_length, 1'b0};

  // Form E x N/2 over the two check cycles, one adder in each
  // An accepted E of 16 or more is exactly 16, so bit 4 selects N/2 x 16 alone.
  assign half_length = cfg_primary_length[13:1];

  always_ff @(posedge clk) begin
    if (state_q == CHECK) begin
      check_ok_q <= length_ok & secondary_ok & epochs_ok & phase_ok;
      groups_low_q <= (cfg_epochs[0] ? {2'd0, half_length} : 15'd0) + (cfg_epochs[1] ? {1'd0, half_length, 1'd0} : 15'd0);
      groups_mid_q <= (cfg_epochs[2] ? {2'd0, half_length} : 15'd0) + (cfg_epochs[3] ? {1'd0, half_length, 1'd0} : 15'd0);
    end
    if (state_q == DECIDE) begin
      pass_groups_q <= cfg_epochs[4] ? {half_length, 4'd0} : {2'd0, groups_low_q} + {groups_mid_q, 2'd0};
    end
  end

  assign pass_groups = pass_groups_q;

  // Copy a code word for the code generator
  acq_clock_gate u_code_gate (
    .clk         (clk),
    .enable      ((state_q == IDLE) & take_code),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_wr_addr <= command_code_addr;
    code_wr_data <= command_code_data;
  end

  // Step through the pass
  // A pulse to the units stays raised until an edge at which they are not
  // held, so units that run on the gated clock take it exactly once. The
  // code write is the exception: the code memory takes it at once.
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      command_live_q <= 1'b0;
      pass_start_q <= 1'b0;
      pass_abort_q <= 1'b0;
      start_waiting_q <= 1'b0;
      combine_start_q <= 1'b0;
      code_wr_req_q <= 1'b0;
      pass_number_q <= '0;
      pass_count_q <= '0;
      pass_busy_q <= 1'b0;
    end else begin
      code_wr_req_q <= 1'b0;
      command_live_q <= command_live_q & command_request;

      // Drop the abort at the first edge that the units are not held
      if (~hold) begin
        pass_abort_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (take_start) begin
            command_live_q <= 1'b1;
            state_q <= CHECK;
          end else if (take_code) begin
            command_live_q <= 1'b1;
            code_wr_req_q <= 1'b1;
            state_q <= CODE;
          end
        end
        CHECK: begin
          // Wait until the last done event has crossed, which after a core
          // reset can still be on its way, so that event always reaches the
          // register file before the next start.
          if (~done_busy) begin
            state_q <= DECIDE;
          end
        end
        DECIDE: begin
          // Hold a start back while an abort still waits for an unheld edge,
          // so the units never see both at once.
          if (accept) begin
            pass_start_q <= ~(pass_abort_q & hold);
            start_waiting_q <= pass_abort_q & hold;
            pass_number_q <= pass_count_q;
            pass_count_q <= pass_count_q + 16'd1;
            pass_busy_q <= 1'b1;
            state_q <= CORRELATE;
          end else begin
            state_q <= IDLE;
          end
        end
        CORRELATE: begin
          if (take_abort) begin
            command_live_q <= 1'b1;
            pass_start_q <= 1'b0;
            start_waiting_q <= 1'b0;
            pass_abort_q <= 1'b1;
            pass_busy_q <= 1'b0;
            state_q <= ABORT;
          end else if (start_waiting_q) begin
            pass_start_q <= ~hold;
            start_waiting_q <= hold;
          end else if (pass_start_q) begin
            pass_start_q <= hold;
          end else if (store_done) begin
            combine_start_q <= 1'b1;
            state_q <= COMBINE;
          end
        end
        COMBINE: begin
          if (take_abort) begin
            command_live_q <= 1'b1;
            combine_start_q <= 1'b0;
            pass_abort_q <= 1'b1;
            pass_busy_q <= 1'b0;
            state_q <= ABORT;
          end else if (combine_start_q) begin
            combine_start_q <= hold;
          end else if (reports_done) begin
            state_q <= IDLE;
          end
        end
        CODE: begin
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
      if (done_acknowledged) begin
        pass_busy_q <= 1'b0;
      end
    end
  end

  // Send the done event once and wait for its acknowledge
  // BUSY stays raised until the acknowledge, so the register file shows
  // DONE before BUSY falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_waiting_q <= 1'b0;
      done_sent_q <= 1'b0;
    end else if (done_acknowledged) begin
      done_waiting_q <= 1'b0;
      done_sent_q <= 1'b0;
    end else begin
      if ((state_q == COMBINE) & ~take_abort & ~combine_start_q & reports_done) begin
        done_waiting_q <= 1'b1;
      end
      if (done_launch & ~done_busy) begin
        done_sent_q <= 1'b1;
      end
    end
  end

  assign done_launch = done_waiting_q & ~done_sent_q;

  assign pass_start = pass_start_q;
  assign pass_abort = pass_abort_q;
  assign combine_start = combine_start_q;
  assign code_wr_req = code_wr_req_q;
  assign pass_number = pass_number_q;
  assign pass_count = pass_count_q;
  assign pass_busy = pass_busy_q;

endmodule
