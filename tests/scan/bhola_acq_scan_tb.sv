// Scan shift through every chain
`timescale 1ns/1ps

module bhola_acq_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam real PCLK_OFFSET = 2.5;
  localparam int SHIFT_CYCLES = 2 * MAX_LENGTH + 64;
  localparam int PROGRESS_EVERY = 500;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [7:0] scan_in = '0;

  wire smp_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [7:0] scan_out;

  // Hold every functional input still, resets released
  bhola_acq dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .smp_data(32'h0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at 100 MHz, pclk a quarter period behind
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PCLK_OFFSET);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // Bits captured by the first flop of each chain, in order
  bit sent [CHAINS][SHIFT_CYCLES + 16];
  int edges [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h04c1_1db7 : 32'h0);
  endfunction

  // Record the bit each rising edge takes in
  task automatic capture(int chain);
    sent[chain][edges[chain]] = scan_in[chain];
    edges[chain]++;
  endtask

  // Compare the chain output with the bit taken in exactly CHAIN_LENGTH edges earlier
  task automatic observe(int chain);
    int index;
    logic expected;
    index = edges[chain] - CHAIN_LENGTH[chain];
    if (index < 0) return;
    expected = sent[chain][index] ^ CHAIN_INVERTS[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      if (mismatches[chain] == 0) begin
        first_mismatch[chain] = edges[chain];
        $display("scan shift: chain %0d differs after edge %0d, scan_out %b, expected %b",
                 chain, edges[chain], scan_out[chain], expected);
      end
      mismatches[chain]++;
    end
  endtask

  // Drive the next pseudo-random bit
  task automatic drive(int chain);
    lfsr[chain] = lfsr_step(lfsr[chain]);
    scan_in[chain] = lfsr[chain][0];
  endtask

  always @(posedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHAIN_ON_PCLK[chain]) capture(chain);
    end
  end

  always @(posedge pclk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_PCLK[chain]) capture(chain);
    end
  end

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHAIN_ON_PCLK[chain]) begin
        observe(chain);
        drive(chain);
      end
    end
  end

  always @(negedge pclk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_PCLK[chain]) begin
        observe(chain);
        drive(chain);
      end
    end
  end

  initial begin
    int failures;

    // Seed each chain apart and set its first bit before the first edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
      edges[chain] = 0;
      checked[chain] = 0;
      mismatches[chain] = 0;
      drive(chain);
    end

    // Cut one chain halfway down, on request
    if ($test$plusargs("break_chain")) begin
      $display("scan shift: holding the scan input halfway down chain %0d at 0", BREAK_CHAIN);
      force `SCAN_BREAK_PIN = 1'b0;
    end

    $display("scan shift: scan_mode and scan_en at 1, %0d cycles on clk and pclk", SHIFT_CYCLES);
    for (int cycle = PROGRESS_EVERY; cycle <= SHIFT_CYCLES; cycle += PROGRESS_EVERY) begin
      repeat (PROGRESS_EVERY) @(posedge clk);
      $display("scan shift: %0d cycles shifted, %0d bits compared", cycle, checked.sum());
    end
    repeat (SHIFT_CYCLES % PROGRESS_EVERY + 1) @(posedge clk);
    #(PERIOD);

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] <= CHAIN_LENGTH[chain]) begin
        failures++;
        $display("scan shift: chain %0d FAIL, length %0d, %0d of %0d bits wrong",
                 chain, CHAIN_LENGTH[chain], mismatches[chain], checked[chain]);
      end else begin
        $display("scan shift: chain %0d ok, length %0d, %0d bits arrived %s after exactly %0d edges",
                 chain, CHAIN_LENGTH[chain], checked[chain], CHAIN_INVERTS[chain] ? "inverted" : "true",
                 CHAIN_LENGTH[chain]);
      end
    end

    if (failures != 0) begin
      $error("scan shift: FAIL, %0d of %0d chains wrong", failures, CHAINS);
    end else begin
      $display("scan shift: PASS, all %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
