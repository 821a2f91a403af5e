// Result sink for the testbench

`timescale 1ns/1ps

module acq_tb_result_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  output logic        res_ready = 1
);

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCH = 3;
  localparam int READY_TAKE_ONE = 4;
  localparam int READY_TOGGLE = 5;
  localparam int READY_WINDOW = 6;
  localparam int READY_PULSE = 7;
  localparam int READY_TAKE_SOME = 8;

  logic [63:0] reports [0:3];
  longint      report_cycles [0:3];
  int          count = 0;
  bit          allowed = 0;
  int          mode = READY_HIGH;
  int unsigned random_state = 32'h8765_4321;
  int          gap_left = 0;
  int          stretch_left = 0;
  bit          stretch_random = 0;
  bit          held = 0;
  logic [63:0] held_data = '0;
  bit          reset_seen = 0;
  longint      cycle = 0;
  longint      first_report_cycle = 0;
  longint      last_report_cycle = 0;
  longint      measured_cycles = 0;
  longint      low_cycles = 0;
  bit          measure = 0;
  logic        next_ready = 1;
  longint      first_offer_cycle = 0;
  longint      window_start = 0;
  longint      window_end = 0;
  bit          offered_in_window = 0;
  int          take_limit = 4;
  realtime     last_report_time = 0;
  longint      pulses = 0;
  logic [63:0] offered_data = '0;
  bit          offered_seen = 0;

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

  function automatic void seed(input int value);
    random_state = 32'h7F4A_7C15 ^ (value * 32'hC2B2_AE35);
    if (random_state == 0)
      random_state = 1;
  endfunction

  // Expect the reports of a new pass
  function automatic void expect_pass();
    count = 0;
    allowed = 1;
    first_offer_cycle = 0;
    offered_in_window = 0;
    for (int i = 0; i < 4; i++)
      reports[i] = '0;
  endfunction

  function automatic void set_mode(input int new_mode);
    mode = new_mode;
    gap_left = 0;
    stretch_left = 0;
  endfunction

  // Drop res_ready now rather than at the next falling edge
  function automatic void hold_low();
    mode = READY_LOW;
    next_ready = 0;
    res_ready = 0;
  endfunction

  // Drop res_ready at the next falling edge, whatever the last rising edge decided
  function automatic void drop_at_fall();
    mode = READY_LOW;
    next_ready = 0;
  endfunction

  // Draw a gap for 30% low duty, half single cycles and half 2 to 10 cycles
  function automatic bit random_low();
    if (gap_left > 0) begin
      gap_left--;
      return 1;
    end
    if ((next_random() % 1024) < 110) begin
      if (next_random() % 2 == 0)
        gap_left = 0;
      else
        gap_left = 1 + next_random() % 9;
      return 1;
    end
    return 0;
  endfunction

  always @(negedge rst_n)
    reset_seen = 1;

  always @(posedge clk) begin
    bit taken;
    bit low;
    cycle++;

    // Check that an offered report holds while res_ready is low
    if (held && !reset_seen && rst_n) begin
      if (!res_valid)
        fail($sformatf("res_valid fell while res_ready was low (report 0x%016h)", held_data));
      if (res_data !== held_data)
        fail($sformatf("res_data changed from 0x%016h to 0x%016h while res_ready was low",
                       held_data, res_data));
    end

    // Check that res_data keeps the last offered report while res_valid is 0
    // A core reset restarts the check, because rst_n hides at once a report
    // that entered the register at the edge before it fell.
    if (!reset_seen && rst_n) begin
      if (res_valid === 1'b1) begin
        offered_data = res_data;
        offered_seen = 1;
      end else if (offered_seen && res_data !== offered_data) begin
        fail($sformatf("res_data changed from 0x%016h to 0x%016h while res_valid was 0, %0d reports taken",
                       offered_data, res_data, count));
      end
    end else if (offered_seen) begin
      offered_data = res_data;
    end
    reset_seen = 0;

    // Note the first offer of a pass, and an offer while the window holds res_ready low
    if (allowed && res_valid && first_offer_cycle == 0)
      first_offer_cycle = cycle;
    if (mode == READY_WINDOW && res_valid && !res_ready && cycle > window_start && cycle <= window_end)
      offered_in_window = 1;

    // Take a report
    if (!rst_n && res_valid)
      fail("res_valid high at a clk edge while rst_n was low");
    taken = res_valid && res_ready;
    if (taken) begin
      if (!rst_n)
        fail("report taken while rst_n was low");
      if (!allowed)
        fail($sformatf("report 0x%016h offered outside a pass", res_data));
      if (count >= 4)
        fail($sformatf("fifth report 0x%016h in one pass", res_data));
      if (count == 0)
        first_report_cycle = cycle;
      reports[count] = res_data;
      report_cycles[count] = cycle;
      last_report_time = $realtime;
      $display("[%10.3f us] report %0d received: 0x%016h", $realtime / 1000.0, count, res_data);
      count++;
      last_report_cycle = cycle;
    end
    held = res_valid && !res_ready && rst_n;
    held_data = res_data;

    // Measure the low duty
    if (measure) begin
      measured_cycles++;
      if (!res_ready)
        low_cycles++;
    end

    // Drive res_ready for the next cycle, never looking at res_valid
    case (mode)
      READY_HIGH:
        next_ready = 1;
      READY_LOW:
        next_ready = 0;
      READY_TAKE_ONE:
        if (taken) begin
          next_ready = 0;
          mode = READY_LOW;
        end else begin
          next_ready = 1;
        end
      READY_RANDOM:
        next_ready = !random_low();
      READY_WINDOW:
        next_ready = !(cycle >= window_start && cycle < window_end);
      READY_TAKE_SOME:
        next_ready = count < take_limit;
      READY_PULSE: begin
        // Raise single-cycle pulses 2 to 9 cycles apart until take_limit reports are in
        if (count >= take_limit) begin
          next_ready = 0;
        end else if (gap_left > 0) begin
          gap_left--;
          next_ready = 0;
        end else begin
          gap_left = 1 + next_random() % 8;
          next_ready = 1;
          pulses++;
        end
      end
      READY_TOGGLE: begin
        // Low one cycle in three, so every report meets an edge of res_ready
        stretch_left = (stretch_left + 1) % 3;
        next_ready = stretch_left != 0;
      end
      READY_STRETCH: begin
        // Alternate long stretches held high with stretches of random drops
        if (stretch_left == 0) begin
          stretch_random = !stretch_random;
          stretch_left = 300 + next_random() % 1700;
        end
        stretch_left--;
        low = stretch_random ? random_low() : 0;
        next_ready = !low;
      end
      default:
        next_ready = 1;
    endcase
  end

  // Drive half a cycle after the decision
  always @(negedge clk)
    res_ready <= next_ready;

endmodule
