// APB register file

module acq_apb_regs #(
  parameter int LANES = 16
) (
  input  logic        pclk,
  input  logic        preset,
  input  logic        presetn,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Core state
  input  logic        core_reset,
  input  logic        core_reset_pclk,
  output logic        core_down,
  input  logic        pass_busy,
  input  logic [15:0] pass_count,

  // Settings
  output logic [13:0] primary_length,
  output logic [10:0] secondary_length,
  output logic [7:0]  secondary_base,
  output logic [4:0]  epochs,
  output logic [14:0] code_phase,
  output logic [31:0] carrier_step,
  output logic [31:0] carrier_phase,
  output logic [3:0]  fft_shift,
  output logic [15:0] threshold,
  output logic [7:0]  pass_tag,

  // Requests to the core
  output logic        command_launch,
  output logic        command_cancel,
  output logic [73:0] command_payload,
  input  logic        command_open,
  input  logic        command_busy,
  input  logic        command_done,
  input  logic        command_outcome,

  // Done events from the core
  input  logic        done_request,
  input  logic [67:0] done_payload,
  output logic        done_respond
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_PRIMARY_LENGTH = 10'h008;
  localparam logic [9:0] WORD_SECONDARY_LENGTH = 10'h009;
  localparam logic [9:0] WORD_SECONDARY_BASE = 10'h00A;
  localparam logic [9:0] WORD_EPOCHS = 10'h00B;
  localparam logic [9:0] WORD_CODE_PHASE = 10'h00C;
  localparam logic [9:0] WORD_CARRIER_STEP = 10'h00D;
  localparam logic [9:0] WORD_CARRIER_PHASE = 10'h00E;
  localparam logic [9:0] WORD_FFT_SHIFT = 10'h00F;
  localparam logic [9:0] WORD_THRESHOLD = 10'h010;
  localparam logic [9:0] WORD_PASS_TAG = 10'h011;
  localparam logic [9:0] WORD_CODE_ADDR = 10'h014;
  localparam logic [9:0] WORD_CODE_DATA_LO = 10'h015;
  localparam logic [9:0] WORD_CODE_DATA_HI = 10'h016;
  localparam logic [9:0] WORD_COMBINE_CYCLES = 10'h018;
  localparam logic [9:0] WORD_PASS_COUNT = 10'h019;
  localparam logic [9:0] WORD_OVER_COUNT = 10'h01A;

  localparam logic [1:0] COMMAND_NONE = 2'd0;
  localparam logic [1:0] COMMAND_START = 2'd1;
  localparam logic [1:0] COMMAND_ABORT = 2'd2;
  localparam logic [1:0] COMMAND_CODE = 2'd3;

  localparam logic [1:0] APB_IDLE = 2'd0;
  localparam logic [1:0] APB_COMMAND = 2'd1;
  localparam logic [1:0] APB_SETTLE = 2'd2;

  localparam logic [31:0] ID_VALUE = {16'h4143, 8'h02, 8'(LANES)};

  logic [1:0]  apb_state_q;
  logic [1:0]  command_kind_q;
  logic        command_launched_q;
  logic        settle_busy_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [1:0]  irq_enable_q;
  logic [1:0]  irq_status_q;
  logic        irq_q;
  logic        done_q;
  logic        start_error_q;
  logic        aborted_q;
  logic [7:0]  code_addr_q;
  logic [31:0] code_data_lo_q;
  logic [31:0] code_data_hi_q;
  logic [31:0] combine_cycles_q;
  logic [15:0] pass_count_q;
  logic [19:0] over_count_q;
  logic        core_reset_seen_q;
  logic        core_reset_sync;
  logic        busy_sync;
  logic        core_ready;
  logic        busy_status;
  logic [9:0]  word;
  logic        aligned;
  logic        listed;
  logic [31:0] read_value;
  logic        access;
  logic        write_access;
  logic [1:0]  command_kind;
  logic        core_command;
  logic        command_finished;
  logic        settle_finished;
  logic        code_advance;
  logic        settings_write;
  logic        settings_clk;
  logic        counts_load;
  logic        counts_clk;
  logic        start_accepted;
  logic        done_event;

  // Follow the core's reset and busy state
  // The pclk copy of rst_n lowers CORE_READY within two pclk edges of the
  // fall, however short the pulse, and the synchronized core reset keeps it
  // low until the clk side is out of reset.
  acq_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (pclk),
    .async_in (core_reset),
    .sync_out (core_reset_sync)
  );

  acq_sync #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk      (pclk),
    .async_in (pass_busy),
    .sync_out (busy_sync)
  );

  assign core_ready = ~core_reset_pclk & ~core_reset_sync;
  assign core_down = ~core_ready;

  // Mask BUSY with DONE, so both change at the edge that takes the done event
  assign busy_status = busy_sync & ~done_q & core_ready;

  // Decode the address
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'd0;

  always_comb begin
    listed = 1'b1;
    read_value = '0;
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = '0;
      WORD_STATUS: read_value = {27'd0, core_ready, aborted_q, start_error_q, done_q, busy_status};
      WORD_IRQ_STATUS: read_value = {30'd0, irq_status_q};
      WORD_IRQ_ENABLE: read_value = {30'd0, irq_enable_q};
      WORD_PRIMARY_LENGTH: read_value = {18'd0, primary_length};
      WORD_SECONDARY_LENGTH: read_value = {21'd0, secondary_length};
      WORD_SECONDARY_BASE: read_value = {24'd0, secondary_base};
      WORD_EPOCHS: read_value = {27'd0, epochs};
      WORD_CODE_PHASE: read_value = {17'd0, code_phase};
      WORD_CARRIER_STEP: read_value = carrier_step;
      WORD_CARRIER_PHASE: read_value = carrier_phase;
      WORD_FFT_SHIFT: read_value = {28'd0, fft_shift};
      WORD_THRESHOLD: read_value = {16'd0, threshold};
      WORD_PASS_TAG: read_value = {24'd0, pass_tag};
      WORD_CODE_ADDR: read_value = {24'd0, code_addr_q};
      WORD_CODE_DATA_LO: read_value = code_data_lo_q;
      WORD_CODE_DATA_HI: read_value = code_data_hi_q;
      WORD_COMBINE_CYCLES: read_value = combine_cycles_q;
      WORD_PASS_COUNT: read_value = {16'd0, pass_count_q};
      WORD_OVER_COUNT: read_value = {12'd0, over_count_q};
      default: listed = 1'b0;
    endcase
  end

  // Take an access in its first access cycle, which is always a wait state
  assign access = apb_psel & apb_penable & ~pready_q & (apb_state_q == APB_IDLE);
  assign write_access = access & apb_pwrite & aligned & listed;

  // Find writes that need the clk side
  always_comb begin
    command_kind = COMMAND_NONE;
    if (write_access & (word == WORD_CONTROL)) begin
      if (apb_pwdata[1]) begin
        command_kind = COMMAND_ABORT;
      end else if (apb_pwdata[0]) begin
        command_kind = COMMAND_START;
      end
    end else if (write_access & (word == WORD_CODE_DATA_HI)) begin
      command_kind = COMMAND_CODE;
    end
  end

  assign core_command = command_kind != COMMAND_NONE;

  // Launch a request once the crossing is free, or drop it when the core resets
  // A core reset that this side has not seen yet can end before the request
  // arrives, so the crossing holds the clk side refusing until this side has
  // seen the reset, and opens again only after that.
  assign command_launch = (apb_state_q == APB_COMMAND) & ~command_launched_q & ~command_busy & core_ready & command_open;
  assign command_cancel = (apb_state_q == APB_COMMAND) & command_launched_q & ~command_done & ~core_ready;
  assign command_payload = {apb_pwdata, code_data_lo_q, code_addr_q, command_kind_q};

  assign command_finished = (apb_state_q == APB_COMMAND) & command_done;
  assign settle_finished = (apb_state_q == APB_SETTLE) & ((busy_sync == settle_busy_q) | ~core_ready);
  assign start_accepted = settle_finished & (command_kind_q == COMMAND_START);
  assign code_advance = command_finished & (command_kind_q == COMMAND_CODE) & command_outcome;

  // Answer every done event at once
  // The crossing refuses an event that was raised while this side was in
  // reset, so that event is lost, as the register map allows.
  assign done_respond = done_request;
  assign done_event = done_request;

  // Run the access
  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_state_q <= APB_IDLE;
      command_kind_q <= COMMAND_NONE;
      command_launched_q <= 1'b0;
      settle_busy_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      case (apb_state_q)
        APB_IDLE: begin
          if (access & core_command & core_ready) begin
            command_kind_q <= command_kind;
            command_launched_q <= 1'b0;
            apb_state_q <= APB_COMMAND;
          end else if (access) begin
            pready_q <= 1'b1;
            pslverr_q <= ~aligned | ~listed | (core_command & (command_kind != COMMAND_ABORT));
            prdata_q <= (apb_pwrite | ~aligned) ? 32'd0 : read_value;
          end
        end
        APB_COMMAND: begin
          if (command_launch) begin
            command_launched_q <= 1'b1;
          end
          if (command_done & command_outcome & (command_kind_q == COMMAND_START)) begin
            settle_busy_q <= 1'b1;
            apb_state_q <= APB_SETTLE;
          end else if (command_done & command_outcome & (command_kind_q == COMMAND_ABORT)) begin
            settle_busy_q <= 1'b0;
            apb_state_q <= APB_SETTLE;
          end else if (command_done | ~core_ready) begin
            pready_q <= 1'b1;
            pslverr_q <= (command_kind_q != COMMAND_ABORT) & ~(command_done & command_outcome);
            prdata_q <= '0;
            apb_state_q <= APB_IDLE;
          end
        end
        default: begin
          if (settle_finished) begin
            pready_q <= 1'b1;
            prdata_q <= '0;
            apb_state_q <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // Gate the APB outputs with the raw reset
  assign apb_pready = pready_q & presetn;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // Hold the settings and the code word
  assign settings_write = write_access & (word >= WORD_IRQ_ENABLE) & (word <= WORD_CODE_DATA_LO);

  acq_clock_gate u_settings_gate (
    .clk         (pclk),
    .enable      (preset | settings_write | code_advance),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (preset) begin
      irq_enable_q <= '0;
      primary_length <= 14'd1023;
      secondary_length <= 11'd1;
      secondary_base <= 8'd160;
      epochs <= 5'd16;
      code_phase <= '0;
      carrier_step <= '0;
      carrier_phase <= '0;
      fft_shift <= '0;
      threshold <= '0;
      pass_tag <= '0;
      code_addr_q <= '0;
      code_data_lo_q <= '0;
      code_data_hi_q <= '0;
    end else if (code_advance) begin
      code_addr_q <= code_addr_q + 8'd1;
      code_data_hi_q <= apb_pwdata;
    end else if (settings_write) begin
      case (word)
        WORD_IRQ_ENABLE: irq_enable_q <= apb_pwdata[1:0];
        WORD_PRIMARY_LENGTH: primary_length <= apb_pwdata[13:0];
        WORD_SECONDARY_LENGTH: secondary_length <= apb_pwdata[10:0];
        WORD_SECONDARY_BASE: secondary_base <= apb_pwdata[7:0];
        WORD_EPOCHS: epochs <= apb_pwdata[4:0];
        WORD_CODE_PHASE: code_phase <= apb_pwdata[14:0];
        WORD_CARRIER_STEP: carrier_step <= apb_pwdata;
        WORD_CARRIER_PHASE: carrier_phase <= apb_pwdata;
        WORD_FFT_SHIFT: fft_shift <= apb_pwdata[3:0];
        WORD_THRESHOLD: threshold <= apb_pwdata[15:0];
        WORD_PASS_TAG: pass_tag <= apb_pwdata[7:0];
        WORD_CODE_ADDR: code_addr_q <= apb_pwdata[7:0];
        WORD_CODE_DATA_LO: code_data_lo_q <= apb_pwdata;
      endcase
    end
  end

  // Keep the status bits
  always_ff @(posedge pclk) begin
    if (preset) begin
      done_q <= 1'b0;
      start_error_q <= 1'b0;
      aborted_q <= 1'b0;
      irq_status_q <= '0;
      irq_q <= 1'b0;
    end else begin
      if (start_accepted) begin
        done_q <= 1'b0;
        start_error_q <= 1'b0;
        aborted_q <= 1'b0;
      end
      if (settle_finished & (command_kind_q == COMMAND_ABORT)) begin
        aborted_q <= 1'b1;
      end
      if (command_finished & (command_kind_q == COMMAND_START) & ~command_outcome) begin
        start_error_q <= 1'b1;
      end
      if (done_event) begin
        done_q <= 1'b1;
      end
      irq_status_q[0] <= done_event | (irq_status_q[0] & ~(write_access & (word == WORD_IRQ_STATUS) & apb_pwdata[0]));
      irq_status_q[1] <= (command_finished & (command_kind_q == COMMAND_START) & ~command_outcome) | (irq_status_q[1] & ~(write_access & (word == WORD_IRQ_STATUS) & apb_pwdata[1]));
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // Note a core reset since the last start
  always_ff @(posedge pclk) begin
    if (preset) begin
      core_reset_seen_q <= 1'b0;
    end else if (~core_ready) begin
      core_reset_seen_q <= 1'b1;
    end else if (start_accepted) begin
      core_reset_seen_q <= 1'b0;
    end
  end

  // Keep the pass counters
  // PASS_COUNT counts from rst_n, so it clears while the core is in reset. A
  // done event held through that reset can arrive before or after CORE_READY
  // rises, so COMBINE_CYCLES takes every done event and PASS_COUNT takes no
  // count from one that arrives after a core reset.
  assign counts_load = preset | done_event | start_accepted | ~core_ready;

  acq_clock_gate u_counts_gate (
    .clk         (pclk),
    .enable      (counts_load),
    .test_enable (scan_en),
    .gated_clk   (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    if (preset) begin
      combine_cycles_q <= '0;
      pass_count_q <= '0;
      over_count_q <= '0;
    end else if (~core_ready) begin
      if (done_event) begin
        combine_cycles_q <= done_payload[31:0];
        over_count_q <= done_payload[67:48];
      end
      pass_count_q <= '0;
    end else if (done_event) begin
      combine_cycles_q <= done_payload[31:0];
      over_count_q <= done_payload[67:48];
      pass_count_q <= done_payload[47:32] & {16{~core_reset_seen_q}};
    end else if (start_accepted) begin
      pass_count_q <= pass_count;
    end
  end

endmodule
