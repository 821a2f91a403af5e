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

  // Registers and STATUS bits
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] CODE_ADDR = 12'h050;
  localparam logic [11:0] CODE_DATA_LO = 12'h054;
  localparam logic [11:0] CODE_DATA_HI = 12'h058;
  localparam logic [11:0] SETTINGS [10] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h030,
                                            12'h034, 12'h038, 12'h03C, 12'h040, 12'h044};
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 3;
  localparam int CORE_READY = 4;

  // Case of the passes
  string       case_name = "one_epoch";
  string       case_dir = "tests/cases";
  logic [31:0] cfg [16];
  logic [63:0] code [256];
  logic [31:0] samples [];
  logic [63:0] expected [5];
  int          groups;
  int          passes_since_reset = 0;

  // Sample source and result sink state
  bit          offering = 1'b0;
  bit          pass_owes = 1'b0;
  int          group_index = 0;
  int          transfers = 0;
  int          stray_transfers = 0;
  int          reports_taken = 0;
  int          stray_reports = 0;
  bit          expect_reports = 1'b0;
  logic [63:0] reports [4];
  bit          ready_level = 1'b0;
  bit          watching = 1'b0;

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

  // Core clock at +period_ns, split into whole picoseconds
  real period_ns = 0.941;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("xcheck: no +period_ns given, clk runs at %0.3f ns", period_ns);
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = ~clk;
      #((period_ps / 2) / 1000.0);
      clk = ~clk;
    end
  end

  always #5 pclk = ~pclk;

  task automatic fail(input string message);
    $display("XCHECK FAIL %s at %0.3f us", message, $realtime / 1000.0);
    failures++;
  endtask

  // Count every sample transfer and take every report at the rising edge
  // A transfer while no pass owes samples is counted apart, because the
  // engine takes none outside a pass.
  always @(posedge clk) begin
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      if (pass_owes && transfers < groups) begin
        transfers++;
        group_index++;
      end else begin
        stray_transfers++;
      end
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (expect_reports && reports_taken < 4)
        reports[reports_taken++] = res_data;
      else
        stray_reports++;
    end
  end

  // Drive the ports at the falling edge, after the stall checker has read them
  always @(negedge clk) begin
    smp_valid <= offering;
    smp_data <= offering && groups > 0 ? samples[group_index % groups] : 32'hx;
    res_ready <= ready_level;
  end

  // Check the control outputs at every clk cycle of the passes
  always @(negedge clk) begin
    if (watching && failures <= 10)
      check_known("clk cycle of the passes");
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Access one register and check that it completes without error
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'hx;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 1000);
    read_data = apb_prdata;
    if (waits >= 1000)
      fail($sformatf("APB access to 0x%03h not completed after 1000 pclk cycles", address));
    else if (apb_pslverr !== 1'b0)
      fail($sformatf("APB access to 0x%03h completed with pslverr %b", address, apb_pslverr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= 12'hx;
    apb_pwdata <= 32'hx;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic expect_status(input logic [4:0] value, input logic [4:0] mask, input string when);
    logic [31:0] data;
    apb_access(1'b0, STATUS, 32'h0, data);
    if ((data[4:0] & mask) !== (value & mask))
      fail($sformatf("STATUS %05b %s, expected %05b under mask %05b", data[4:0], when, value, mask));
  endtask

  // Read the case, then write its settings and the code words that it uses
  task automatic load_case();
    int primary_words;
    int secondary_words;
    int word;
    void'($value$plusargs("cases=%s", case_dir));
    $readmemh({case_dir, "/", case_name, ".cfg.hex"}, cfg);
    $readmemh({case_dir, "/", case_name, ".code.hex"}, code);
    $readmemh({case_dir, "/", case_name, ".exp.hex"}, expected);
    if ($isunknown(cfg[12]) || cfg[12] == 0 || $isunknown(expected[3])) begin
      fail($sformatf("case %s not read from %s", case_name, case_dir));
      return;
    end
    groups = cfg[12];
    samples = new[groups];
    $readmemh({case_dir, "/", case_name, ".smp.hex"}, samples);
    if ($isunknown(samples[groups - 1]))
      fail($sformatf("%s.smp.hex holds fewer than %0d groups", case_name, groups));
    $display("xcheck: case %s, %0d groups", case_name, groups);

    for (int i = 0; i < 10; i++)
      write_register(SETTINGS[i], cfg[i]);
    write_register(IRQ_ENABLE, 32'h1);
    primary_words = (cfg[0] + 63) / 64;
    secondary_words = (cfg[1] + 63) / 64;
    write_register(CODE_ADDR, 0);
    for (int i = 0; i < primary_words + secondary_words; i++) begin
      word = i < primary_words ? i : (cfg[2] + i - primary_words) % 256;
      if (i == primary_words)
        write_register(CODE_ADDR, word);
      write_register(CODE_DATA_LO, code[word][31:0]);
      write_register(CODE_DATA_HI, code[word][63:32]);
    end
    $display("xcheck: settings and %0d code words written", primary_words + secondary_words);
  endtask

  // Start a pass, with the source armed for its groups
  task automatic start_pass();
    transfers = 0;
    group_index = 0;
    reports_taken = 0;
    pass_owes = 1'b1;
    expect_reports = 1'b1;
    offering = 1'b1;
    write_register(CONTROL, 32'h1);
    passes_since_reset++;
    expect_status(5'b10001, 5'b11011, "after an accepted start");
  endtask

  // Run a whole pass with the source offering groups beyond its end
  task automatic whole_pass(input string when);
    logic [31:0] data;
    logic [63:0] want;
    int          cycles;
    ready_level = 1'b1;
    start_pass();
    cycles = 0;
    do begin
      wait_clk(100);
      cycles += 100;
      apb_access(1'b0, STATUS, 32'h0, data);
    end while (data[DONE] !== 1'b1 && cycles < 40000);
    if (data[DONE] !== 1'b1 || data[BUSY] !== 1'b0)
      fail($sformatf("pass %s not done after %0d cycles, STATUS %05b", when, cycles, data[4:0]));
    offering = 1'b0;
    pass_owes = 1'b0;
    expect_reports = 1'b0;
    if (transfers != groups)
      fail($sformatf("pass %s took %0d groups, the case has %0d", when, transfers, groups));
    if (reports_taken != 4)
      fail($sformatf("pass %s gave %0d reports", when, reports_taken));
    for (int rank = 0; rank < reports_taken; rank++) begin
      want = expected[rank];
      want[63:48] = 16'(passes_since_reset - 1);
      if (reports[rank] !== want)
        fail($sformatf("pass %s report %0d is %016h, expected %016h", when, rank, reports[rank], want));
    end
    write_register(IRQ_STATUS, 32'h3);
    $display("xcheck: pass %s done, %0d groups, 4 reports checked", when, transfers);
  endtask

  // Offer groups with no pass running, and require none taken
  task automatic offer_idle(input int cycles, input string when);
    int earlier;
    earlier = stray_transfers;
    offering = 1'b1;
    wait_clk(cycles);
    offering = 1'b0;
    wait_clk(2);
    if (stray_transfers != earlier)
      fail($sformatf("%0d groups taken with no pass running %s", stray_transfers - earlier, when));
  endtask

  // Abort a pass in mid-correlation, under a stall or outside one
  task automatic abort_pass(input bit stalled, input string when);
    ready_level = 1'b1;
    start_pass();
    wait (transfers >= groups / 3);
    if (stalled) begin
      ready_level = 1'b0;
      wait_clk(20);
    end
    write_register(CONTROL, 32'h2);
    pass_owes = 1'b0;
    expect_reports = 1'b0;
    expect_status(5'b11000, 5'b11011, {"after ABORT ", when});
    wait_clk(50);
    ready_level = 1'b1;
    offer_idle(200, {"after ABORT ", when});
    $display("xcheck: pass aborted %s after %0d of %0d groups", when, transfers, groups);
  endtask

  // Reset the core in mid-correlation under a stall, and keep the stall
  // through the end of the reset, so that every stall copy stays at 1
  task automatic reset_pass();
    logic [31:0] data;
    int          polls;
    ready_level = 1'b1;
    start_pass();
    wait (transfers >= groups / 3);
    ready_level = 1'b0;
    wait_clk(20);
    @(negedge clk);
    rst_n = 1'b0;
    pass_owes = 1'b0;
    expect_reports = 1'b0;
    wait_clk(10);
    @(negedge clk);
    rst_n = 1'b1;
    passes_since_reset = 0;
    offering = 1'b1;
    wait_clk(50);
    ready_level = 1'b1;
    polls = 0;
    do begin
      apb_access(1'b0, STATUS, 32'h0, data);
      polls++;
    end while (data[CORE_READY] !== 1'b1 && polls < 20);
    if (data[CORE_READY] !== 1'b1)
      fail("CORE_READY not back after the core reset");
    offer_idle(200, "after the core reset");
    $display("xcheck: core reset under a stall after %0d of %0d groups", transfers, groups);
  endtask

  // Run the passes around an abort or a core reset, each followed by a whole pass
  task automatic run_passes();
    watching = 1'b1;
    load_case();
    if (failures != 0)
      return;
    whole_pass("after the power-up reset");
    abort_pass(1'b0, "outside a stall");
    whole_pass("after an abort outside a stall");
    abort_pass(1'b1, "under a stall");
    whole_pass("after an abort under a stall");
    reset_pass();
    whole_pass("after a core reset under a stall");
    watching = 1'b0;
    if (stray_reports != 0)
      fail($sformatf("%0d reports taken outside the passes", stray_reports));
  endtask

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
    // Print the period once the clock has read its plusarg
    #0;
    $display("xcheck: clk %0.3f ns, pclk 10 ns", period_ns);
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

    // Run passes on request, with the reports and every control output checked
    if ($test$plusargs("passes"))
      run_passes();

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #($test$plusargs("passes") ? 400000 : 20000);
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
