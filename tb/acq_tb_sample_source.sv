// Sample source for the testbench

`timescale 1ns/1ps

module acq_tb_sample_source #(
  parameter int MAX_GROUPS = 81840
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_ready,
  input  logic        res_ready,
  output logic        smp_valid = 0,
  output logic [31:0] smp_data = '0
);

  localparam int BREAK_DROP = 1;
  localparam int BREAK_DATA = 2;

  // Bit 32 marks an entry that the case file did not fill
  logic [32:0] samples [0:MAX_GROUPS];

  int          total = 0;
  int          transfers = 0;
  int          supply = 0;
  int          stream = 0;
  int          rule_break = 0;
  bit          enabled = 0;
  bit          accept_allowed = 0;
  bit          strict = 1;
  bit          abort_pending = 0;
  bit [2:0]    request_history = '0;
  bit [2:0]    valid_history = '0;
  bit          ready_before = 0;
  bit          keep_valid_after_end = 0;
  bit          stall_mode = 0;
  int unsigned random_state = 32'h1234_5678;
  int          gap_left = 0;
  longint      cycle = 0;
  longint      first_transfer_cycle = 0;
  longint      last_transfer_cycle = 0;
  longint      free_cycles = 0;
  longint      dropped_cycles = 0;
  logic        next_valid = 0;
  logic [31:0] next_data = '0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit owed();
    return accept_allowed && transfers < total;
  endfunction

  // Read a case's sample file and return the number of groups it holds
  task automatic load(input string path, output int groups);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open case file %s", path));
    $fclose(file);
    for (int i = 0; i <= MAX_GROUPS; i++)
      samples[i] = {1'b1, 32'h0};
    $readmemh(path, samples);
    groups = 0;
    while (groups <= MAX_GROUPS && !samples[groups][32])
      groups++;
    for (int i = groups; i <= MAX_GROUPS; i++)
      if (!samples[i][32])
        fail($sformatf("%s has a gap at group %0d", path, groups));
  endtask

  // Prepare a pass of count groups. The source is reset, so a group that
  // was on offer is withdrawn.
  task automatic arm(input int count, input bit stalls, input bit valid_after_end);
    total = count;
    transfers = 0;
    supply = count;
    stream++;
    stall_mode = stalls;
    keep_valid_after_end = valid_after_end;
    gap_left = 0;
    free_cycles = 0;
    dropped_cycles = 0;
    strict = 1;
    abort_pending = 0;
    next_valid = 0;
    enabled = 1;
    accept_allowed = 1;
  endtask

  // Keep the offer but allow no further transfer
  task automatic refuse();
    stream++;
    accept_allowed = 0;
    abort_pending = 0;
  endtask

  // Stop offering samples and refuse further transfers
  task automatic disarm();
    stream++;
    enabled = 0;
    accept_allowed = 0;
    abort_pending = 0;
    next_valid = 0;
  endtask

  // Offer without allowing a transfer, to show that none is taken
  task automatic offer_only(input int count);
    total = count;
    transfers = 0;
    supply = count;
    stream++;
    stall_mode = 0;
    keep_valid_after_end = 0;
    strict = 0;
    next_valid = 0;
    enabled = 1;
    accept_allowed = 0;
  endtask

  function automatic void seed(input int value);
    random_state = 32'h9E37_79B9 ^ (value * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
  endfunction

  // Break the valid and ready rule on request, to show that the bench catches it.
  // With drop the source withdraws an offer that was not taken, with data it
  // changes the data of a held offer.
  initial begin
    string broken;
    if ($value$plusargs("bad_source=%s", broken)) begin
      if (broken == "drop")
        rule_break = BREAK_DROP;
      else if (broken == "data")
        rule_break = BREAK_DATA;
      else
        fail($sformatf("unknown +bad_source=%s, expected drop or data", broken));
      $display("sample source breaks the valid and ready rule (%s)", broken);
    end
  end

  always @(posedge clk) begin
    bit taken;
    bit owed_before;
    bit valid_request;
    cycle++;
    taken = smp_valid && smp_ready;
    owed_before = owed();

    // Check smp_ready against the pass and the stall requests
    if (!rst_n) begin
      if (smp_ready)
        fail("smp_ready high at a clk edge while rst_n was low");
      request_history = '0;
      valid_history = '0;
      ready_before = 0;
    end else begin
      if (smp_ready && !owed_before)
        fail("smp_ready high while no pass owes samples");
      valid_request = !smp_valid && owed_before;
      if (request_history[1] && smp_ready && ready_before)
        fail($sformatf("smp_ready still high two cycles after %s fell",
                       valid_history[1] ? "smp_valid" : "res_ready"));
      if (owed_before && transfers > 0 && !abort_pending && request_history == 0 && !smp_ready)
        fail("smp_ready low while samples are owed and nothing stalled for three cycles");
      request_history = {request_history[1:0], valid_request || !res_ready};
      valid_history = {valid_history[1:0], valid_request};
      ready_before = smp_ready;
    end

    // Count the transfer
    if (taken) begin
      if (!rst_n)
        fail("sample transfer while rst_n was low");
      if (!accept_allowed)
        fail($sformatf("sample transfer outside a pass (data 0x%08h)", smp_data));
      if (transfers >= total)
        fail($sformatf("sample transfer beyond the %0d groups of the pass", total));
      if (transfers == 0)
        first_transfer_cycle = cycle;
      last_transfer_cycle = cycle;
      transfers++;
    end

    // Choose the next offer
    if (!enabled) begin
      next_valid = 0;
    end else if (smp_valid && !taken) begin
      // Hold valid and data until the transfer
      if (rule_break == BREAK_DROP && owed_before)
        next_valid = 0;
      else if (rule_break == BREAK_DATA && owed_before)
        next_data = ~next_data;
    end else if (transfers >= total) begin
      next_valid = keep_valid_after_end;
      next_data = 32'h5A5A_A5A5;
    end else if (transfers >= supply) begin
      // Run dry until the bench gives more groups
      next_valid = 0;
    end else begin
      free_cycles++;
      if (gap_left > 0) begin
        gap_left--;
        dropped_cycles++;
        next_valid = 0;
      end else if (stall_mode && (next_random() % 1024) < 110) begin
        // Start a gap, half of them single cycles and the rest 2 to 10 cycles
        if (next_random() % 2 == 0)
          gap_left = 0;
        else
          gap_left = 1 + next_random() % 9;
        dropped_cycles++;
        next_valid = 0;
      end else begin
        if (samples[transfers][32] && strict)
          fail($sformatf("sample group %0d is missing from the case file", transfers));
        next_valid = 1;
        next_data = samples[transfers][31:0];
      end
    end
  end

  // Drive half a cycle after the decision, away from the edges that the
  // design's gated clocks see
  always @(negedge clk) begin
    smp_valid <= next_valid;
    smp_data <= next_data;
  end

endmodule
