// Sample port

module acq_sample_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        pass_abort,
  input  logic [16:0] pass_groups,
  input  logic        code_ready,
  input  logic        stall_port,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,
  output logic        samples_owed,
  output logic        group_valid,
  output logic [31:0] group_data
);

  logic        ready_q;
  logic        accepted_q;
  logic [16:0] owed_q;
  logic        owed_q_is_one;
  logic        owed_q_is_two;
  logic        none_left;
  logic        one_left;
  logic        counting;
  logic        counting_open;
  logic        accept_taken;
  logic        group_open;
  logic        group_taken;
  logic        owed_idle;
  logic        owed_taken;
  logic        ready_idle;
  logic        ready_taken;
  logic        port_active;
  logic        port_clk;

  // Gate the handshake output with the raw reset
  assign smp_ready = ready_q & rst_n;

  // Count the groups not yet accepted
  // The counter lags the port by one cycle through accepted_q, so that
  // smp_valid never reaches the decrement.
  assign owed_q_is_one = owed_q == 17'd1;
  assign owed_q_is_two = owed_q == 17'd2;
  assign none_left = (owed_q == 17'd0) | (owed_q_is_one & accepted_q);
  assign one_left = (owed_q_is_one & ~accepted_q) | (owed_q_is_two & accepted_q);

  // Work out each next value for both levels of smp_valid
  // Every term below comes from a register or the raw reset, so that
  // smp_valid meets one gate before each flop that it reaches. The raw reset
  // joins the other terms before ready_q does, which leaves the port's gate
  // driving the port alone.
  assign counting = ~reset & ~pass_start & ~pass_abort;
  assign counting_open = counting & rst_n;
  assign accept_taken = counting_open & ready_q;
  assign group_open = ~reset & ~pass_abort & rst_n;
  assign group_taken = group_open & ready_q;
  assign owed_idle = ~reset & (pass_start | (~pass_abort & ~none_left));
  assign owed_taken = owed_idle & ~(accept_taken & one_left);
  assign ready_idle = counting & code_ready & ~stall_port & ~none_left;
  assign ready_taken = ready_idle & ~(accept_taken & one_left);

  // Track the groups owed
  always_ff @(posedge clk) begin
    if (reset) begin
      owed_q <= '0;
    end else if (pass_start) begin
      owed_q <= pass_groups;
    end else if (pass_abort) begin
      owed_q <= '0;
    end else begin
      owed_q <= owed_q - {16'd0, accepted_q};
    end
  end

  // Select each next value by smp_valid
  always_ff @(posedge clk) begin
    accepted_q <= smp_valid & accept_taken;
    samples_owed <= smp_valid ? owed_taken : owed_idle;
  end

  // Keep the port register clocked until the last group of a pass clears
  // group_valid holds the gate open after samples_owed falls, so the last
  // group is cleared at the next unheld edge and never reaches the next pass.
  assign port_active = samples_owed | group_valid | reset;

  // Drive ready while groups are owed, nothing stalls and the taps are primed
  // The port stays closed for about 14 cycles after pass_start, while the
  // code generator reads the code memory and primes its chip window.
  always_ff @(posedge clk) begin
    ready_q <= smp_valid ? ready_taken : ready_idle;
  end

  // Gate the port register with the stall
  acq_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (~hold & port_active),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Register the transfer, dropping one taken in the cycle of an abort
  always_ff @(posedge port_clk) begin
    group_valid <= smp_valid & group_taken;
  end

  always_ff @(posedge port_clk) begin
    group_data <= smp_data;
  end

endmodule
