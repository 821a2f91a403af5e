// Primary code generator and code memory

module acq_code_gen (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        pass_abort,
  input  logic        running,
  input  logic [13:0] cfg_primary_length,
  input  logic [14:0] cfg_code_phase,
  input  logic        group_valid,
  output logic        code_ready,
  output logic [34:0] code_taps,
  input  logic        code_wr_req,
  input  logic [7:0]  code_wr_addr,
  input  logic [63:0] code_wr_data,
  input  logic        sec_rd_req,
  input  logic [7:0]  sec_rd_addr,
  output logic [63:0] sec_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    FETCH,
    LOAD,
    PRIME,
    RUN
  } state_t;

  state_t      state_q;
  logic        start_pending;
  logic        abort_pending;
  logic        start_event;
  logic        abort_event;
  logic        control_active;
  logic        control_clk;
  logic        setup_clk;
  logic        word_clk;
  logic        window_clk;
  logic [15:0] start_offset;
  logic [12:0] half_length;
  logic [12:0] last_pair_index;
  logic [13:0] start_pair_q;
  logic [12:0] first_pair;
  logic [7:0]  last_word_q;
  logic [4:0]  last_pair_q;
  logic [1:0]  tap_offset_q;
  logic [7:0]  read_addr_q;
  logic [7:0]  next_read_addr;
  logic        read_is_last;
  logic        fetched_last_q;
  logic [63:0] word_q;
  logic [4:0]  pair_index_q;
  logic [4:0]  word_end_q;
  logic [3:0]  prime_count_q;
  logic [18:0] window_q;
  logic [1:0]  pair;
  logic [34:0] taps_d;
  logic        consume;
  logic        word_done;
  logic        load_word;
  logic        primary_read;
  logic        prime_done;
  logic        memory_hold;
  logic        memory_ce;
  logic        memory_we;
  logic [7:0]  memory_addr;
  logic [63:0] memory_rdata;

  // Catch a start or abort that arrives during a stall
  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      start_pending <= hold & (pass_start | start_pending) & ~pass_abort;
      abort_pending <= hold & (pass_abort | abort_pending) & ~pass_start;
    end
  end

  assign start_event = pass_start | start_pending;
  assign abort_event = pass_abort | abort_pending;

  // Keep the control clock from the start until the front end stops
  // The front end's running flag falls at the second unheld edge after the
  // last pair is consumed, so the taps of the last group are registered
  // first. The abort opens the gate to return the sequence to IDLE after
  // the correlation has ended.
  assign control_active = running | start_event | abort_event | reset;

  // Gate the clocks
  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~hold & control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  acq_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (~hold & start_event),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  acq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (~hold & load_word),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  acq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (~hold & consume),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Derive the pass constants
  // The code is consumed in chip pairs (2i, 2i + 1), which never straddle a
  // word or the end of the code. Pair P = ceil(H/4) mod N/2 enters with the
  // first group, and the nine pairs ahead of it are primed first, so the
  // priming starts at pair floor((H + 3) / 4) - 9 = floor((H - 33) / 4).
  assign start_offset = {1'b0, cfg_code_phase} - 16'd33;
  assign half_length = cfg_primary_length[13:1];
  assign last_pair_index = half_length - 13'd1;

  always_ff @(posedge setup_clk) begin
    start_pair_q <= start_offset[15:2];
    last_word_q <= last_pair_index[12:5];
    last_pair_q <= last_pair_index[4:0];
    tap_offset_q <= 2'd0 - cfg_code_phase[1:0];
  end

  // Wrap the start pair into the code
  assign first_pair = start_pair_q[13] ? start_pair_q[12:0] + half_length : start_pair_q[12:0];

  // Step through the code words
  assign read_is_last = read_addr_q == last_word_q;
  assign next_read_addr = read_is_last ? 8'd0 : read_addr_q + 8'd1;

  // Take one chip pair a valid group, or one a cycle while priming
  assign consume = (state_q == PRIME) | ((state_q == RUN) & group_valid);
  assign word_done = consume & (pair_index_q == word_end_q);
  assign load_word = (state_q == LOAD) | word_done;
  assign primary_read = (state_q == FETCH) | load_word;
  assign prime_done = (state_q == PRIME) & (prime_count_q == 4'd0);

  // Sequence the pass
  always_ff @(posedge control_clk) begin
    if (reset) begin
      state_q <= IDLE;
    end else if (abort_event) begin
      state_q <= IDLE;
    end else if (start_event) begin
      state_q <= SETUP;
    end else begin
      case (state_q)
        SETUP:   state_q <= FETCH;
        FETCH:   state_q <= LOAD;
        LOAD:    state_q <= PRIME;
        PRIME:   state_q <= prime_done ? RUN : PRIME;
        default: state_q <= state_q;
      endcase
    end
  end

  // Count the primed pairs
  always_ff @(posedge control_clk) begin
    if (reset) begin
      prime_count_q <= '0;
    end else if (state_q == LOAD) begin
      prime_count_q <= 4'd8;
    end else if (state_q == PRIME) begin
      prime_count_q <= prime_count_q - 4'd1;
    end
  end

  // Track the read address and the word that the memory holds
  always_ff @(posedge control_clk) begin
    if (reset) begin
      read_addr_q <= '0;
      fetched_last_q <= 1'b0;
    end else if (state_q == SETUP) begin
      read_addr_q <= first_pair[12:5];
    end else if (primary_read) begin
      read_addr_q <= next_read_addr;
      fetched_last_q <= read_is_last;
    end
  end

  // Move the pair index
  always_ff @(posedge control_clk) begin
    if (reset) begin
      pair_index_q <= '0;
    end else if (state_q == SETUP) begin
      pair_index_q <= first_pair[4:0];
    end else if (word_done) begin
      pair_index_q <= 5'd0;
    end else if (consume) begin
      pair_index_q <= pair_index_q + 5'd1;
    end
  end

  // Load the next word from the memory output, with its last pair
  always_ff @(posedge word_clk) begin
    word_q <= memory_rdata;
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      word_end_q <= '0;
    end else if (load_word) begin
      word_end_q <= fetched_last_q ? last_pair_q : 5'd31;
    end
  end

  // Shift one pair into the chip window, odd chip newest
  assign pair = word_q[{pair_index_q, 1'b0} +: 2];

  always_ff @(posedge window_clk) begin
    window_q <= {window_q[16:0], pair[0], pair[1]};
  end

  // Select the 35 half-chip taps
  // Tap t is half-chip H + 4g + 3 - t of group g, held by window chip
  // (t + tap_offset) / 2.
  always_comb begin
    for (int t = 0; t < 35; t++) begin
      case (tap_offset_q)
        2'd0:    taps_d[t] = window_q[t / 2];
        2'd1:    taps_d[t] = window_q[(t + 1) / 2];
        2'd2:    taps_d[t] = window_q[(t + 2) / 2];
        default: taps_d[t] = window_q[(t + 3) / 2];
      endcase
    end
  end

  always_ff @(posedge control_clk) begin
    code_taps <= taps_d;
  end

  // Report the taps ready after the last primed pair
  // This flop runs on the free clock so that a start clears it at once,
  // even while held, and the sample port cannot open on stale taps.
  always_ff @(posedge clk) begin
    if (reset) begin
      code_ready <= 1'b0;
    end else if (pass_start | pass_abort) begin
      code_ready <= 1'b0;
    end else if (~hold & prime_done & ~start_event & ~abort_event) begin
      code_ready <= 1'b1;
    end
  end

  // Share the memory port
  // Code writes bypass the stall, because their requester is not held and
  // a write that lands twice leaves the same word.
  assign memory_hold = hold & ~code_wr_req;
  assign memory_ce = primary_read | code_wr_req | sec_rd_req;
  assign memory_we = code_wr_req & ~primary_read;
  assign memory_addr = primary_read ? read_addr_q : (code_wr_req ? code_wr_addr : sec_rd_addr);

  acq_sram_256x64 u_code_mem (
    .clk     (clk),
    .hold    (memory_hold),
    .scan_en (scan_en),
    .ce      (memory_ce),
    .we      (memory_we),
    .addr    (memory_addr),
    .wdata   (code_wr_data),
    .rdata   (memory_rdata)
  );

  assign sec_rd_data = memory_rdata;

endmodule
