// Corner-turn buffer

module acq_corner_turn (
  input  logic         clk,
  input  logic         reset,
  input  logic         hold,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         pass_abort,
  input  logic         dump_valid,
  input  logic [3:0]   dump_epoch,
  input  logic [3:0]   dump_segment,
  input  logic         dump_last,
  input  logic [511:0] dump_i,
  input  logic [511:0] dump_q,
  output logic         point_valid,
  output logic         point_last,
  output logic [15:0]  point_i,
  output logic [15:0]  point_q
);

  logic         control_clk;
  logic         current_clk;
  logic         next_clk;
  logic         point_clk;
  logic         clear;
  logic         control_active;

  logic         write_pending;
  logic [2:0]   write_group;
  logic         write_half;
  logic [3:0]   write_segment;
  logic         write_closes_epoch;
  logic         write_closes_pass;

  logic         read_active;
  logic         read_half;
  logic [3:0]   read_segment;
  logic [2:0]   read_group;
  logic         read_closes_pass;
  logic [1:0]   credits;
  logic         read_issue;
  logic         read_finish;
  logic         epoch_opens;
  logic         ready_valid;
  logic         ready_half;
  logic         ready_closes_pass;

  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_addr;
  logic         port_last;
  logic [127:0] port_wdata;
  logic [127:0] port_rdata;

  logic         fetch;
  logic         fetch_last;

  logic         current_valid;
  logic         current_last;
  logic [127:0] current_word;
  logic         next_valid;
  logic         next_last;
  logic [127:0] next_word;
  logic [1:0]   bin;
  logic         word_done;
  logic         current_free;
  logic         load_current;
  logic         load_next;

  assign clear = reset | pass_start | pass_abort;

  // Keep the control clock from a dump until its last point leaves
  // Each flag covers the edge that clears it. next_valid needs no term,
  // because it is set only while current_valid is.
  assign control_active = dump_valid | write_pending | ready_valid | read_active | port_ce | fetch | current_valid | point_valid;

  // Clock gates
  // Start, abort and reset pass through a stall, because the sequencer is
  // not held and its pulses must not be lost.
  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((~hold & control_active) | clear),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  acq_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (~hold & load_current),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  acq_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (~hold & load_next),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  acq_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (~hold & current_valid),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  // Serve the FFT ahead of the dump writes
  // A read is issued only while one of the two word registers is free for
  // it. The FFT takes a word in four cycles and a read returns in three, so
  // it is never starved. The eight writes of a dump then finish within
  // about eleven cycles, well before the next dump.
  assign read_issue = read_active && credits != 2'd0;
  assign read_finish = read_issue && read_segment == 4'd15 && read_group == 3'd7;

  // Open an epoch with the write of its last word
  // Reads of the epoch before may still run for a few cycles, so the new one
  // waits in the ready registers.
  assign epoch_opens = !read_issue && write_pending && write_group == 3'd7 && write_closes_epoch;

  // Move words through the two registers
  assign word_done = current_valid && bin == 2'd3;
  assign current_free = ~current_valid | word_done;
  assign load_current = current_free & (next_valid | fetch);
  assign load_next = fetch & (next_valid | ~current_free);

  always_ff @(posedge control_clk) begin
    if (clear) begin
      write_pending <= 1'b0;
      read_active   <= 1'b0;
      ready_valid   <= 1'b0;
      credits       <= 2'd2;
      port_ce       <= 1'b0;
      port_we       <= 1'b0;
      port_last     <= 1'b0;
      fetch         <= 1'b0;
      fetch_last    <= 1'b0;
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
      bin           <= 2'd0;
      point_valid   <= 1'b0;
      point_last    <= 1'b0;
    end
    else begin
      // Sequence the port
      if (read_issue) begin
        port_ce      <= 1'b1;
        port_we      <= 1'b0;
        port_addr    <= {read_half, read_segment, read_group};
        port_last    <= read_closes_pass & read_finish;
        read_segment <= read_segment + 4'd1;
        if (read_segment == 4'd15) begin
          read_group <= read_group + 3'd1;
        end
        if (read_finish) begin
          read_active <= 1'b0;
        end
      end
      else if (write_pending) begin
        port_ce     <= 1'b1;
        port_we     <= 1'b1;
        port_addr   <= {write_half, write_segment, write_group};
        port_last   <= 1'b0;
        write_group <= write_group + 3'd1;
        if (write_group == 3'd7) begin
          write_pending <= 1'b0;
        end
      end
      else begin
        port_ce   <= 1'b0;
        port_we   <= 1'b0;
        port_last <= 1'b0;
      end

      // Start reading the next ready epoch
      if (epoch_opens) begin
        ready_valid       <= 1'b1;
        ready_half        <= write_half;
        ready_closes_pass <= write_closes_pass;
      end
      if (ready_valid && (!read_active || read_finish)) begin
        ready_valid      <= 1'b0;
        read_active      <= 1'b1;
        read_half        <= ready_half;
        read_segment     <= 4'd0;
        read_group       <= 3'd0;
        read_closes_pass <= ready_closes_pass;
      end

      // Take a new dump
      if (dump_valid) begin
        write_pending      <= 1'b1;
        write_group        <= 3'd0;
        write_half         <= dump_epoch[0];
        write_segment      <= dump_segment;
        write_closes_epoch <= dump_segment == 4'd15;
        write_closes_pass  <= dump_last;
      end

      // Count the free word registers
      credits <= credits - 2'(read_issue) + 2'(word_done);

      // Follow the read through the macro
      fetch      <= port_ce & ~port_we;
      fetch_last <= port_last;

      // Keep the word order through the two registers
      if (load_current) begin
        current_valid <= 1'b1;
        current_last  <= next_valid ? next_last : fetch_last;
      end
      else if (word_done) begin
        current_valid <= 1'b0;
      end
      if (load_next) begin
        next_valid <= 1'b1;
        next_last  <= fetch_last;
      end
      else if (load_current) begin
        next_valid <= 1'b0;
      end

      // Send one code bin a cycle
      if (current_valid) begin
        bin <= bin + 2'd1;
      end
      point_valid <= current_valid;
      point_last  <= word_done & current_last;
    end
  end

  // Check the dump spacing that the port schedule relies on
  always_ff @(posedge control_clk) begin
    if (!clear) begin
      assert (!(dump_valid && write_pending));
      assert (!(epoch_opens && ready_valid));
    end
  end

  // Pick the four code bins of the group being written
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      port_wdata[32*lane +: 16]      = dump_i[64*port_addr[2:0] + 16*lane +: 16];
      port_wdata[32*lane + 16 +: 16] = dump_q[64*port_addr[2:0] + 16*lane +: 16];
    end
  end

  acq_sram_256x128 u_corner_turn_mem (
    .clk     (clk),
    .hold    (hold),
    .scan_en (scan_en),
    .ce      (port_ce),
    .we      (port_we),
    .addr    (port_addr),
    .wdata   (port_wdata),
    .rdata   (port_rdata)
  );

  // Hold the word being sent and the one after it
  always_ff @(posedge current_clk) begin
    current_word <= next_valid ? next_word : port_rdata;
  end

  always_ff @(posedge next_clk) begin
    next_word <= port_rdata;
  end

  always_ff @(posedge point_clk) begin
    point_i <= current_word[32*bin +: 16];
    point_q <= current_word[32*bin + 16 +: 16];
  end

endmodule
