// Secondary-code combiner

module acq_combiner #(
  parameter int LANES = 16,
  localparam int GROUPS = (LANES + 3) / 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     hold,
  input  logic                     hold_lanes,
  input  logic                     scan_en,
  input  logic                     pass_start,
  input  logic                     pass_abort,
  input  logic                     combine_start,
  input  logic [10:0]              cfg_secondary_length,
  input  logic [7:0]               cfg_secondary_base,
  input  logic [4:0]               cfg_epochs,
  output logic                     sec_rd_req,
  output logic [7:0]               sec_rd_addr,
  input  logic [63:0]              sec_rd_data,
  output logic                     st_rd_req,
  output logic [3:0]               st_rd_epoch,
  output logic [6:0]               st_rd_word,
  input  logic [95:0]              st_rd_data,
  output logic [31:0]              combine_cycles,
  output logic                     cell_step,
  output logic                     cell_last,
  output logic [GROUPS-1:0]        cell_valid,
  output logic [16*GROUPS-1:0]     cell_i,
  output logic [16*GROUPS-1:0]     cell_q,
  output logic [10:0]              cell_base,
  output logic [6:0]               cell_word,
  output logic [6:0]               cell_index
);

  localparam int CELLS = 4 * LANES;
  localparam int STEPS = (CELLS + GROUPS - 1) / GROUPS;
  localparam int WINDOW = LANES + 15;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  logic stop;
  logic reads_in_flight;
  logic control_active;
  logic control_clk;
  logic next_window_clk;
  logic window_clk;
  logic read_clk;
  logic select_clk;
  logic cycles_clk;
  logic cycles_clear;

  logic [1:0]  state;
  logic [3:0]  slot;
  logic [6:0]  word;
  logic [11:0] round_base;
  logic        issue_first;
  logic        issue_last;
  logic [3:0]  last_epoch;
  logic [3:0]  last_slot;
  logic        word_end;
  logic        round_start;
  logic        round_end;
  logic        final_round;

  logic        load_active;
  logic        load_phase;
  logic [5:0]  load_count;
  logic [10:0] chip;
  logic [10:0] chip_next;
  logic [10:0] next_chip;
  logic [5:0]  load_bit;
  logic [5:0]  capture_bit;
  logic        request_q1;
  logic        request_q2;
  logic        loader_busy;
  logic        load_start;
  logic [WINDOW-1:0] window_next;
  logic [WINDOW-1:0] window;
  logic [WINDOW-1:0] lane_sign;

  logic        p1_valid;
  logic        p1_first;
  logic        p1_last;
  logic        p2_valid;
  logic        p2_first;
  logic        p2_last;
  logic        rd_valid;
  logic        rd_first;
  logic        rd_last;
  logic [95:0] read_data;
  logic        cp_last;
  logic        shadow_event;

  logic [GROUPS-1:0]        group_valid;
  logic [LANES-1:0]         lane_first;
  logic [GROUPS-1:0]        group_shadow;
  logic [GROUPS-1:0][95:0]  group_data;
  logic [GROUPS-1:0][3:0]   group_sign;
  logic [LANES-1:0][127:0]  shadow_data;

  logic        sel_active;
  logic [3:0]  sel_step;
  logic [6:0]  sel_index;
  logic [6:0]  next_word;
  logic [11:0] next_base;
  logic [11:0] remaining;
  logic [6:0]  sh_word;
  logic [10:0] sh_base;
  logic [6:0]  sh_limit;
  logic        sh_final;
  logic [GROUPS-1:0][STEPS-1:0][31:0] slot_source;

  assign stop = reset | pass_abort;

  // Word hold W and the last epoch of a word
  assign last_epoch = cfg_epochs[3:0] - 4'd1;
  assign last_slot = (cfg_epochs > 5'(STEPS)) ? last_epoch : 4'(STEPS - 1);

  // Keep the control clock from the combine start until the last cell step
  // The last word's reads and cell steps leave after the state has returned
  // to IDLE, so their flags hold the gate open. The window load and
  // group_valid need no term: a load ends within its round, and while
  // group_valid is 1, rd_valid or cp_last is 1 as well.
  assign reads_in_flight = st_rd_req | p1_valid | p2_valid | rd_valid | cp_last | shadow_event;
  assign control_active = combine_start | pass_abort | (state != IDLE) | reads_in_flight | sel_active | cell_step;

  // Clock gates
  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((~hold & control_active) | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  acq_clock_gate u_next_window_gate (
    .clk         (clk),
    .enable      (~hold & request_q2),
    .test_enable (scan_en),
    .gated_clk   (next_window_clk)
  );

  acq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (~hold & round_start),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  acq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (~hold & p2_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  acq_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (~hold & sel_active),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // Round and word boundaries of the read sequence
  assign word_end = slot == last_slot;
  assign round_start = (state == RUN) & (slot == 4'd0) & (word == 7'd0);
  assign round_end = word_end & (word == 7'd127);
  assign final_round = round_base + 12'(LANES) >= {1'b0, cfg_secondary_length};

  // Issue one store read a slot, epochs first
  always_ff @(posedge control_clk) begin
    if (stop) begin
      state <= IDLE;
      st_rd_req <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      st_rd_req <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      case (state)
        IDLE: begin
          if (combine_start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          slot <= 4'd0;
          word <= 7'd0;
          round_base <= 12'd0;
          if (!loader_busy) begin
            state <= RUN;
          end
        end
        default: begin
          st_rd_req <= (slot <= last_epoch);
          issue_first <= (slot == 4'd0);
          issue_last <= (slot == last_epoch);
          st_rd_epoch <= slot;
          st_rd_word <= word;
          slot <= word_end ? 4'd0 : slot + 4'd1;
          if (word_end) begin
            word <= word + 7'd1;
          end
          if (round_end) begin
            round_base <= round_base + 12'(LANES);
          end
          if (round_end && final_round) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Count the slots of the combine phase
  // The counter has a clock gate of its own, so that neither its enable nor
  // the reset tree is folded into the carry chain of the increment.
  assign cycles_clear = reset | pass_start;

  acq_clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      ((~hold & ((state == RUN) | cycles_clear)) | reset),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    combine_cycles <= (combine_cycles + 32'd1) & {32{~cycles_clear}};
  end

  // Load a secondary-code window
  // A chip is requested every other cycle and taken two cycles later, when
  // the code memory wrapper drives its held register rather than the macro.
  assign chip_next = (chip == cfg_secondary_length - 11'd1) ? 11'd0 : chip + 11'd1;
  assign loader_busy = load_active | sec_rd_req | request_q1 | request_q2;
  assign load_start = ((state == IDLE) & combine_start) | (round_start & ~final_round);

  always_ff @(posedge control_clk) begin
    if (stop) begin
      load_active <= 1'b0;
      sec_rd_req <= 1'b0;
      request_q1 <= 1'b0;
      request_q2 <= 1'b0;
    end else begin
      request_q1 <= sec_rd_req;
      request_q2 <= request_q1;
      sec_rd_req <= 1'b0;
      if (load_start) begin
        load_active <= 1'b1;
        load_phase <= 1'b0;
        load_count <= 6'd0;
        chip <= (state == IDLE) ? 11'd0 : next_chip;
      end else if (load_active) begin
        load_phase <= ~load_phase;
        if (!load_phase) begin
          sec_rd_req <= 1'b1;
          sec_rd_addr <= cfg_secondary_base + {3'd0, chip[10:6]};
          load_bit <= chip[5:0];
          chip <= chip_next;
          load_count <= load_count + 6'd1;
          if (load_count == 6'(LANES)) begin
            next_chip <= chip;
          end
          if (load_count == 6'(WINDOW - 1)) begin
            load_active <= 1'b0;
          end
        end
      end
      if (sec_rd_req) begin
        capture_bit <= load_bit;
      end
    end
  end

  always_ff @(posedge next_window_clk) begin
    window_next <= {sec_rd_data[capture_bit], window_next[WINDOW-1:1]};
  end

  // Switch windows at the first read of a round
  always_ff @(posedge window_clk) begin
    window <= window_next;
  end

  // Track reads through the store latency
  // Each lane gets its own copy of the first-epoch flag, because it gates
  // all 128 accumulator bits at the head of the accumulate loop.
  always_ff @(posedge control_clk) begin
    if (stop) begin
      p1_valid <= 1'b0;
      p1_first <= 1'b0;
      p1_last <= 1'b0;
      p2_valid <= 1'b0;
      p2_first <= 1'b0;
      p2_last <= 1'b0;
      rd_valid <= 1'b0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      cp_last <= 1'b0;
      shadow_event <= 1'b0;
      group_valid <= '0;
      lane_first <= '0;
      group_shadow <= '0;
    end else begin
      p1_valid <= st_rd_req;
      p1_first <= st_rd_req & issue_first;
      p1_last <= st_rd_req & issue_last;
      p2_valid <= p1_valid;
      p2_first <= p1_first;
      p2_last <= p1_last;
      rd_valid <= p2_valid;
      rd_first <= p2_first;
      rd_last <= p2_last;
      cp_last <= rd_last;
      shadow_event <= cp_last;
      group_valid <= {GROUPS{rd_valid}};
      lane_first <= {LANES{rd_first}};
      group_shadow <= {GROUPS{cp_last}};
    end
  end

  // Register the store word and shift the lane signs one epoch
  always_ff @(posedge read_clk) begin
    read_data <= st_rd_data;
    lane_sign <= p2_first ? window : {1'b0, lane_sign[WINDOW-1:1]};
  end

  // Copy the word once for each group of four lanes
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        group_hold;
    logic        group_clk;
    logic [95:0] data_copy;
    logic [3:0]  sign_copy;

    assign group_hold = (4 * g < LANES / 2) ? hold : hold_lanes;

    acq_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (~group_hold & rd_valid),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      data_copy <= read_data;
      sign_copy <= lane_sign[4*g +: 4];
    end

    assign group_data[g] = data_copy;
    assign group_sign[g] = sign_copy;
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    acq_lane u_lane (
      .clk          (clk),
      .hold         ((l < LANES / 2) ? hold : hold_lanes),
      .scan_en      (scan_en),
      .acc_valid    (group_valid[l/4]),
      .acc_first    (lane_first[l]),
      .acc_negate   (group_sign[l/4][l%4]),
      .word_data    (group_data[l/4]),
      .shadow_load  (group_shadow[l/4]),
      .shadow_data  (shadow_data[l])
    );
  end

  // Step through the shadow registers, GROUPS cells a cycle
  assign remaining = {1'b0, cfg_secondary_length} - next_base;

  always_ff @(posedge control_clk) begin
    if (stop) begin
      sel_active <= 1'b0;
      cell_step <= 1'b0;
      cell_last <= 1'b0;
      cell_valid <= '0;
    end else begin
      if (combine_start) begin
        next_word <= 7'd0;
        next_base <= 12'd0;
      end
      if (shadow_event) begin
        sel_active <= 1'b1;
        sel_step <= 4'd0;
        sel_index <= 7'd0;
        sh_word <= next_word;
        sh_base <= next_base[10:0];
        sh_limit <= (remaining >= 12'(LANES)) ? 7'(CELLS) : {remaining[4:0], 2'b00};
        sh_final <= (next_word == 7'd127) & (remaining <= 12'(LANES));
        next_word <= next_word + 7'd1;
        if (next_word == 7'd127) begin
          next_base <= next_base + 12'(LANES);
        end
      end else if (sel_active) begin
        sel_step <= sel_step + 4'd1;
        sel_index <= sel_index + 7'(GROUPS);
        if (sel_step == 4'(STEPS - 1)) begin
          sel_active <= 1'b0;
        end
      end
      cell_step <= sel_active;
      cell_last <= sel_active & sh_final & (sel_step == 4'(STEPS - 1));
      for (int i = 0; i < GROUPS; i++) begin
        cell_valid[i] <= sel_active & (sel_index + 7'(i) < sh_limit);
      end
    end
  end

  // Cell j of the word is cell j mod 4 of lane j / 4
  for (genvar i = 0; i < GROUPS; i++) begin : g_slot
    for (genvar t = 0; t < STEPS; t++) begin : g_step
      localparam int J = t * GROUPS + i;
      if (J < CELLS) begin : g_cell
        assign slot_source[i][t] = shadow_data[J/4][32*(J%4) +: 32];
      end else begin : g_none
        assign slot_source[i][t] = 32'd0;
      end
    end
  end

  always_ff @(posedge select_clk) begin
    for (int i = 0; i < GROUPS; i++) begin
      cell_i[16*i +: 16] <= slot_source[i][sel_step][15:0];
      cell_q[16*i +: 16] <= slot_source[i][sel_step][31:16];
    end
    cell_base <= sh_base;
    cell_word <= sh_word;
    cell_index <= sel_index;
  end

endmodule
