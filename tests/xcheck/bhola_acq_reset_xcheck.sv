// Reset check in four states
`timescale 1ns/1ps

module bhola_acq_reset_xcheck;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = 32'hx;
  logic res_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'hx;
  logic [31:0] apb_pwdata = 32'hx;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'hx;

  wire smp_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [7:0] scan_out;

  int failures = 0;

  bhola_acq dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.4705 clk = ~clk;
  always #5 pclk = ~pclk;

  // Flag any unknown control output
  task automatic check_known(input string when);
    if ($isunknown(smp_ready)) begin
      $display("XCHECK FAIL %s: smp_ready is %b", when, smp_ready);
      failures++;
    end
    if ($isunknown(res_valid)) begin
      $display("XCHECK FAIL %s: res_valid is %b", when, res_valid);
      failures++;
    end
    if ($isunknown(apb_pready)) begin
      $display("XCHECK FAIL %s: apb_pready is %b", when, apb_pready);
      failures++;
    end
    if ($isunknown(apb_pslverr)) begin
      $display("XCHECK FAIL %s: apb_pslverr is %b", when, apb_pslverr);
      failures++;
    end
    if ($isunknown(irq)) begin
      $display("XCHECK FAIL %s: irq is %b", when, irq);
      failures++;
    end
  endtask

  initial begin
    $display("xcheck: both resets asserted, data inputs unknown");

    // Check before the first edge only on request, where the synchronous
    // resets have not acted yet and the check must fail
    if ($test$plusargs("before_first_edge")) begin
      #1;
      check_known("before the first edge");
    end

    // Hold both resets for a few cycles of the slow clock
    #40;
    check_known("late in reset");
    rst_n = 1'b1;
    #3.3;
    presetn = 1'b1;
    $display("xcheck: resets released");

    // Run both clocks idle after the synchronizers release
    repeat (20) @(posedge pclk);
    check_known("idle after reset");
    repeat (200) begin
      @(negedge clk);
      check_known("idle clk cycle");
      if (failures > 10) break;
    end

    // Read the ID register once over APB
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= 12'h000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1 && failures == 0);
    if ($isunknown(apb_prdata)) begin
      $display("XCHECK FAIL ID read: apb_prdata is %h", apb_prdata);
      failures++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (4) @(posedge pclk);
    check_known("after APB read");

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown control outputs", failures);
    end
    $finish;
  end

  initial begin
    #20000;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
