// Bhola-ACQ top-level testbench

`timescale 1ns/1ps

module bhola_acq_tb;

  import acq_tb_addresses_pkg::*;

  localparam int MAX_GROUPS = 81840;

  // Modes of res_ready, as in the result sink
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCH = 3;
  localparam int READY_TAKE_ONE = 4;
  localparam int READY_TOGGLE = 5;
  localparam int READY_WINDOW = 6;
  localparam int READY_PULSE = 7;
  localparam int READY_TAKE_SOME = 8;

  // Clocks and resets
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  real  period_ns = 0.941;
  real  slow_period_ns = 0.0;
  bit   clocks_running = 0;

  // Ports
  logic        smp_valid;
  logic        smp_ready;
  logic [31:0] smp_data;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [7:0]  scan_out;
  logic        scan_mode = 0;

  // Case data, with a top bit in the file copies that marks an entry the file did not fill
  logic [32:0] cfg_file [0:15];
  logic [64:0] code_file [0:255];
  logic [64:0] expected_file [0:4];
  logic [31:0] cfg [0:15];
  logic [63:0] code [0:255];
  logic [63:0] expected [0:3];
  string       case_name = "";
  string       case_dir = "tests/cases";
  string       test_name = "";
  int          seed = 1;
  int          lanes = 0;
  int          passes_since_reset = 0;
  int          combine_cycles = 0;
  int          expected_over_count = 0;
  int          over_count = 0;
  bit          pass_count_known = 1;
  bit          bench_ready = 0;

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
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  acq_tb_apb_master u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  acq_tb_sample_source #(.MAX_GROUPS(MAX_GROUPS)) u_source (
    .clk(clk),
    .rst_n(rst_n),
    .smp_ready(smp_ready),
    .res_ready(res_ready),
    .smp_valid(smp_valid),
    .smp_data(smp_data)
  );

  acq_tb_result_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  // Core clock at +period_ns, split into whole picoseconds, or at
  // slow_period_ns while a run sets it
  initial begin
    int period_ps;
    wait (clocks_running);
    forever begin
      period_ps = $rtoi((slow_period_ns > 0.0 ? slow_period_ns : period_ns) * 1000.0 + 0.5);
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1;
      #((period_ps / 2) / 1000.0);
      clk = 0;
    end
  end

  // APB clock at 10 ns, offset from the core clock
  initial begin
    wait (clocks_running);
    #1.3;
    forever begin
      #5;
      pclk = ~pclk;
    end
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%10.3f us] %s", $realtime / 1000.0, message);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles)
      @(posedge pclk);
  endtask

  // Register access

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    u_apb.run(APB_READ, 0, address);
    data = u_apb.read_data;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int max_waits = 1000);
    u_apb.run(APB_WRITE, 1, address, data, 32'hFFFF_FFFF, max_waits);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    u_apb.run(APB_EXPECT, 0, address, value, mask);
  endtask

  // Expect an access to complete with pslverr within max_waits wait states
  task automatic refused(input bit write, input logic [11:0] address, input logic [31:0] data,
                         input string what, input int max_waits = 1000);
    u_apb.run(APB_REFUSED, write, address, data, 32'hFFFF_FFFF, max_waits, 0, what);
  endtask

  task automatic expect_status(input logic [4:0] value, input logic [4:0] mask, input string when);
    u_apb.run(APB_EXPECT, 0, STATUS, {27'h0, value}, {27'h0, mask}, 1000, 0, {" ", when});
  endtask

  task automatic expect_irq(input logic level, input string when);
    wait_pclk(3);
    if (irq !== level)
      fail($sformatf("irq is %0d %s, expected %0d", irq, when, level));
  endtask

  task automatic wait_core_ready(input string when);
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      reg_read(STATUS, data);
      if (data[CORE_READY])
        return;
    end
    fail($sformatf("CORE_READY still 0 %s", when));
  endtask

  task automatic expect_reset_values(input bit busy);
    logic [11:0] address [0:15];
    logic [31:0] value [0:15];
    address = '{CONTROL, IRQ_STATUS, IRQ_ENABLE, PRIMARY_LENGTH, SECONDARY_LENGTH, SECONDARY_BASE, EPOCHS,
                CODE_PHASE, CARRIER_STEP, CARRIER_PHASE, FFT_SHIFT, THRESHOLD, PASS_TAG, CODE_ADDR,
                CODE_DATA_LO, CODE_DATA_HI};
    value = '{0, 0, 0, 1023, 1, 160, 16, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    expect_status({1'b1, 3'b000, busy}, 5'b11111, "after a reset");
    for (int i = 0; i < 16; i++)
      reg_expect(address[i], value[i]);
    reg_expect(OVER_COUNT, 0);
    if (irq !== 0)
      fail("irq high after a reset");
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  // Resets

  task automatic reset_all(input bit ready_low = 0);
    logic [31:0] data;
    rst_n = 0;
    presetn = 0;
    u_source.disarm();
    u_sink.allowed = 0;
    if (ready_low)
      u_sink.hold_low();
    else
      u_sink.set_mode(READY_HIGH);
    wait_pclk(8);
    #3.1;
    presetn = 1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    passes_since_reset = 0;
    wait_core_ready("after the first reset");
    reg_read(ID, data);
    if (data[31:16] !== 16'h4143 || data[15:8] !== 8'h02)
      fail($sformatf("ID reads 0x%08h, expected 0x4143_02xx", data));
    lanes = int'(data[7:0]);
    if (lanes < 12 || lanes > 24 || lanes == 19 || lanes == 23 || lanes == 24)
      fail($sformatf("ID gives LANES = %0d, outside the supported set", lanes));
    note($sformatf("out of reset, ID 0x%08h, LANES %0d", data, lanes));
  endtask

  // Assert rst_n between clk edges and check the handshake outputs at once
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 0;
    passes_since_reset = 0;
    u_source.offer_only(cfg[12]);
    #0.02;
    if (smp_ready !== 0)
      fail("smp_ready still high 20 ps after rst_n fell");
    if (res_valid !== 0)
      fail("res_valid still high 20 ps after rst_n fell");
    note("rst_n asserted between clk edges, smp_ready and res_valid low at once");
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    note("rst_n released");
  endtask

  // Cases

  function automatic int combine_cycles_for(input int epochs, input int secondary_length);
    int detector_width;
    int word_cycles;
    int rounds;
    detector_width = (lanes + 3) / 4;
    word_cycles = (4 * lanes + detector_width - 1) / detector_width;
    if (epochs > word_cycles)
      word_cycles = epochs;
    rounds = (secondary_length + lanes - 1) / lanes;
    return 128 * word_cycles * rounds;
  endfunction

  task automatic check_file(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open case file %s", path));
    $fclose(file);
  endtask

  task automatic load_case(input string name);
    string base;
    int groups;
    base = {case_dir, "/", name};
    check_file({base, ".cfg.hex"});
    check_file({base, ".code.hex"});
    check_file({base, ".exp.hex"});
    check_file({base, ".smp.hex"});
    for (int i = 0; i < 16; i++)
      cfg_file[i] = {1'b1, 32'h0};
    for (int i = 0; i < 256; i++)
      code_file[i] = {1'b1, 64'h0};
    for (int i = 0; i < 5; i++)
      expected_file[i] = {1'b1, 64'h0};
    $readmemh({base, ".cfg.hex"}, cfg_file);
    $readmemh({base, ".code.hex"}, code_file);
    $readmemh({base, ".exp.hex"}, expected_file);
    for (int i = 0; i < 16; i++) begin
      if (cfg_file[i][32])
        fail($sformatf("%s.cfg.hex has no line %0d", name, i));
      cfg[i] = cfg_file[i][31:0];
    end
    for (int i = 0; i < 256; i++) begin
      if (code_file[i][64])
        fail($sformatf("%s.code.hex has no word %0d", name, i));
      code[i] = code_file[i][63:0];
    end
    for (int i = 0; i < 4; i++) begin
      if (expected_file[i][64])
        fail($sformatf("%s.exp.hex has no report %0d", name, i));
      expected[i] = expected_file[i][63:0];
    end
    if (expected_file[4][64])
      fail($sformatf("%s.exp.hex has no OVER_COUNT line", name));
    if (expected_file[4][63:20] != 0)
      fail($sformatf("%s.exp.hex gives OVER_COUNT 0x%0h, wider than 20 bits", name, expected_file[4][63:0]));
    expected_over_count = int'(expected_file[4][19:0]);
    u_source.load({base, ".smp.hex"}, groups);

    // Check the case against the design and the specification
    if (cfg[12] != cfg[3] * cfg[0] / 2)
      fail($sformatf("%s: %0d sample groups stated, E x N/2 is %0d", name, cfg[12], cfg[3] * cfg[0] / 2));
    if (groups != cfg[12])
      fail($sformatf("%s.smp.hex holds %0d groups, expected %0d", name, groups, cfg[12]));
    if (cfg[13] != 256)
      fail($sformatf("%s: %0d code words stated, expected 256", name, cfg[13]));
    if (cfg[10] != lanes)
      fail($sformatf("%s expects LANES = %0d, the design has %0d", name, cfg[10], lanes));
    if (cfg[11] != combine_cycles_for(cfg[3], cfg[1]))
      fail($sformatf("%s states COMBINE_CYCLES %0d, the specification gives %0d",
                     name, cfg[11], combine_cycles_for(cfg[3], cfg[1])));
    for (int i = 0; i < 4; i++)
      if (expected[i][63:48] != 0)
        fail($sformatf("%s.exp.hex report %0d has a nonzero PASS field", name, i));
    case_name = name;
    note($sformatf("case %s loaded: N=%0d S=%0d B=%0d E=%0d H=%0d K=%0d T=%0d tag=%0d, %0d groups, OVER_COUNT %0d",
                   name, cfg[0], cfg[1], cfg[2], cfg[3], cfg[4], cfg[7], cfg[8], cfg[9], cfg[12],
                   expected_over_count));
  endtask

  task automatic load_code();
    reg_write(CODE_ADDR, 0);
    for (int word = 0; word < 256; word++) begin
      reg_write(CODE_DATA_LO, code[word][31:0]);
      reg_write(CODE_DATA_HI, code[word][63:32], 200);
      if (word == 0)
        reg_expect(CODE_ADDR, 1);
    end
    reg_expect(CODE_ADDR, 0);
    note($sformatf("code image of %s loaded, 256 words", case_name));
  endtask

  task automatic configure(input logic [31:0] irq_enable = 1);
    logic [11:0] address [0:9];
    address = '{PRIMARY_LENGTH, SECONDARY_LENGTH, SECONDARY_BASE, EPOCHS, CODE_PHASE,
                CARRIER_STEP, CARRIER_PHASE, FFT_SHIFT, THRESHOLD, PASS_TAG};
    for (int i = 0; i < 10; i++)
      reg_write(address[i], cfg[i][31:0]);
    for (int i = 0; i < 10; i++)
      reg_expect(address[i], cfg[i][31:0]);
    reg_write(IRQ_ENABLE, irq_enable);
  endtask

  // Passes

  task automatic start_pass(input bit stalls = 0, input bit valid_after_end = 0,
                            input int ready_mode = READY_HIGH);
    u_source.arm(cfg[12], stalls, valid_after_end);
    u_sink.expect_pass();
    u_sink.set_mode(ready_mode);
    reg_write(CONTROL, 1, 200);
    passes_since_reset++;
    note($sformatf("pass %0d started: case %s", passes_since_reset - 1, case_name));
    expect_status(5'b00001, 5'b01111, "after an accepted start");
    if (!stalls && ready_mode == READY_HIGH)
      for (int i = 0; u_source.transfers == 0; i++) begin
        if (i > 200)
          fail("no sample taken within 200 cycles of an accepted start");
        @(posedge clk);
      end
  endtask

  task automatic wait_samples();
    longint limit;
    limit = 4 * longint'(cfg[12]) + 20000;
    for (longint i = 0; u_source.transfers < cfg[12]; i++) begin
      if (i > limit)
        fail($sformatf("only %0d of %0d sample groups taken after %0d cycles",
                       u_source.transfers, cfg[12], limit));
      @(posedge clk);
    end
    note($sformatf("all %0d sample groups taken", cfg[12]));
  endtask

  // Poll STATUS until DONE. BUSY and DONE must change together, and only
  // after the fourth report.
  task automatic wait_done();
    logic [31:0] data;
    realtime deadline;
    deadline = $realtime + (4.0 * cfg[11] + 40000.0) * period_ns + 20000.0;
    forever begin
      reg_read(STATUS, data);
      if (data[BUSY] && data[DONE])
        fail("STATUS shows BUSY and DONE together");
      if (!data[BUSY] && !data[DONE])
        fail($sformatf("STATUS shows neither BUSY nor DONE during a pass, %0d reports taken", u_sink.count));
      if (data[DONE]) begin
        if (u_sink.count != 4)
          fail($sformatf("DONE set with only %0d reports taken", u_sink.count));
        break;
      end
      if ($realtime > deadline)
        fail($sformatf("pass not done in time, %0d reports taken", u_sink.count));
    end
    note("DONE");
  endtask

  function automatic string fields(input logic [63:0] report);
    return $sformatf("MAG %0d PHASE %0d BIN %0d DOPPLER %0d RANK %0d FOUND %0d LAST %0d TAG %0d PASS %0d",
                     report[15:0], report[26:16], report[31:27], report[35:32], report[37:36],
                     report[38], report[39], report[47:40], report[63:48]);
  endfunction

  // Compare one report with the expected one, the tag given apart
  function automatic bit report_matches(input int rank, input logic [63:0] report, input logic [7:0] tag);
    logic [63:0] want;
    want = expected[rank];
    want[47:40] = tag;
    want[63:48] = 16'(passes_since_reset - 1);
    if (report === want)
      return 1;
    $display("  rank %0d received 0x%016h: %s", rank, report, fields(report));
    $display("  rank %0d expected 0x%016h: %s", rank, want, fields(want));
    return 0;
  endfunction

  task automatic compare_reports(input logic [7:0] tag);
    bit good;
    good = 1;
    for (int rank = 0; rank < 4; rank++)
      if (!report_matches(rank, u_sink.reports[rank], tag))
        good = 0;
    if (!good)
      fail($sformatf("reports of case %s differ from the expected ones", case_name));
    note($sformatf("four reports of %s match, PASS field %0d", case_name, passes_since_reset - 1));
  endtask

  // Compare OVER_COUNT with the case's figure after a DONE
  task automatic check_over_count(input string when);
    u_apb.run(APB_EXPECT, 0, OVER_COUNT, expected_over_count, 32'hFFFF_FFFF, 1000, 0, {" ", when});
    over_count = expected_over_count;
  endtask

  // Check that OVER_COUNT still holds the figure of the last DONE
  task automatic expect_over_count_kept(input string when);
    u_apb.run(APB_EXPECT, 0, OVER_COUNT, over_count, 32'hFFFF_FFFF, 1000, 0, {" ", when});
  endtask

  // Follow presetn, which clears OVER_COUNT
  always @(negedge presetn)
    over_count = 0;

  // Finish a started pass: samples, reports, DONE, interrupt and counters
  task automatic finish_pass(input int ready_mode_after_samples = -1, input bit start_error = 0,
                             input bit print_figure = 0);
    logic [31:0] enable;
    logic [31:0] pending;
    wait_samples();
    if (ready_mode_after_samples >= 0)
      u_sink.set_mode(ready_mode_after_samples);
    wait_done();
    compare_reports(cfg[9][7:0]);
    u_sink.allowed = 0;
    expect_status({1'b1, 1'b0, start_error, 1'b1, 1'b0}, 5'b11111, "after DONE");

    // Check the DONE event and clear it
    reg_read(IRQ_ENABLE, enable);
    if (enable[0])
      expect_irq(1, "after DONE with the DONE event enabled");
    reg_expect(IRQ_STATUS, 32'h1, 32'h1);
    reg_write(IRQ_STATUS, 32'h1);
    reg_read(IRQ_STATUS, pending);
    if (pending[0])
      fail("IRQ_STATUS DONE bit still set after writing 1 to it");
    expect_irq(|(pending[1:0] & enable[1:0]), "after the DONE event was cleared");

    reg_read(COMBINE_CYCLES, combine_cycles);
    if (print_figure)
      $display("FIGURE combine_cycles %0d", combine_cycles);
    if (combine_cycles != cfg[11])
      fail($sformatf("COMBINE_CYCLES reads %0d, expected %0d", combine_cycles, cfg[11]));
    if (pass_count_known)
      reg_expect(PASS_COUNT, passes_since_reset);
    check_over_count("after DONE");
    note($sformatf("pass done, COMBINE_CYCLES %0d, OVER_COUNT %0d", combine_cycles, over_count));

    // Give a fifth report the time to show
    wait_clk(200);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    load_code();
    configure();
    start_pass();
    finish_pass();
  endtask

  // Runs

  task automatic test_workload();
    longint span;
    load_case("workload");
    load_code();
    configure();
    start_pass(0, 1, READY_HIGH);
    finish_pass(-1, 0, 1);
    span = u_source.last_transfer_cycle - u_source.first_transfer_cycle + 1;
    note($sformatf("correlation phase: %0d groups in %0d cycles", cfg[12], span));
    if (span != longint'(cfg[12]))
      fail($sformatf("%0d groups took %0d cycles with valid and ready high", cfg[12], span));
    note($sformatf("last group to first report: %0d cycles",
                   u_sink.first_report_cycle - u_source.last_transfer_cycle));
  endtask

  task automatic test_stalls();
    u_source.seed(seed);
    u_sink.seed(seed);
    load_case("workload");
    load_code();
    configure();

    // Drop both at random while samples stream, then toggle res_ready so
    // that every report is offered across a change of res_ready
    note("pass with random drops of smp_valid and res_ready, then res_ready low one cycle in three");
    u_sink.measure = 1;
    u_sink.measured_cycles = 0;
    u_sink.low_cycles = 0;
    start_pass(1, 1, READY_RANDOM);
    finish_pass(READY_TOGGLE);
    note($sformatf("smp_valid dropped in %0d of %0d cycles (%0d%%), res_ready low in %0d of %0d (%0d%%)",
                   u_source.dropped_cycles, u_source.free_cycles,
                   100 * u_source.dropped_cycles / u_source.free_cycles,
                   u_sink.low_cycles, u_sink.measured_cycles,
                   100 * u_sink.low_cycles / u_sink.measured_cycles));
    if (u_source.dropped_cycles * 100 < u_source.free_cycles * 20 ||
        u_sink.low_cycles * 100 < u_sink.measured_cycles * 20)
      fail("injected stall duty below 20%");

    // Alternate long stretches of res_ready high with random drops, then
    // hold it high while the reports leave back to back
    note("pass with res_ready in long stretches, then held high for the reports");
    u_sink.measured_cycles = 0;
    u_sink.low_cycles = 0;
    start_pass(1, 0, READY_STRETCH);
    finish_pass(READY_HIGH);
    note($sformatf("smp_valid dropped in %0d of %0d cycles, res_ready low in %0d of %0d",
                   u_source.dropped_cycles, u_source.free_cycles,
                   u_sink.low_cycles, u_sink.measured_cycles));
    u_sink.measure = 0;
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] address_before;
    logic        error;
    logic [11:0] config_address [0:9];
    config_address = '{PRIMARY_LENGTH, SECONDARY_LENGTH, SECONDARY_BASE, EPOCHS, CODE_PHASE,
                       CARRIER_STEP, CARRIER_PHASE, FFT_SHIFT, THRESHOLD, PASS_TAG};
    load_case("short_epochs");
    load_code();
    configure();

    // Reset while samples stream
    start_pass();
    while (u_source.transfers < cfg[12] / 2)
      @(posedge clk);
    @(posedge clk);
    if (!smp_ready)
      fail("smp_ready low in mid-traffic before the reset");
    u_sink.allowed = 0;
    assert_core_reset();

    // Check APB while the core is in reset
    wait_pclk(4);
    expect_status(5'b00000, 5'b10001, "during rst_n");
    refused(1, CONTROL, 32'h1, "START during rst_n", 4);
    expect_over_count_kept("after START was refused during rst_n");
    note("START during rst_n refused at once");
    reg_read(CODE_ADDR, address_before);
    reg_write(CODE_DATA_LO, 32'hFFFF_FFFF);
    refused(1, CODE_DATA_HI, 32'hFFFF_FFFF, "code write during rst_n", 4);
    reg_expect(CODE_ADDR, address_before);
    note("code write during rst_n refused at once, CODE_ADDR unchanged");
    for (int i = 0; i < 10; i++)
      reg_expect(config_address[i], cfg[i][31:0]);
    wait_pclk(10);
    expect_status(5'b00000, 5'b10001, "late in rst_n");
    release_core_reset();

    // Start in the first cycle after the reset, which may be refused until CORE_READY
    u_source.arm(cfg[12], 0, 0);
    u_sink.expect_pass();
    u_sink.set_mode(READY_HIGH);
    u_apb.run(APB_ACCESS, 1, CONTROL, 32'h1, 32'hFFFF_FFFF, 200, 1);
    data = u_apb.read_data;
    error = u_apb.error;
    if (error) begin
      note("START in the first pclk cycle after rst_n refused, polling CORE_READY");
      expect_over_count_kept("after START was refused before CORE_READY");
      wait_core_ready("after rst_n rose");
      reg_write(CONTROL, 1, 200);
    end else begin
      note("START in the first pclk cycle after rst_n accepted");
    end
    passes_since_reset++;
    note("pass started after rst_n, without reloading the code or the configuration");
    finish_pass();

    // Reset while a report is offered and res_ready is low
    start_pass(0, 0, READY_TAKE_ONE);
    for (int i = 0; !(u_sink.count == 1 && res_valid && !res_ready); i++) begin
      if (i > 4 * cfg[11] + 40000)
        fail("no second report offered while res_ready was low");
      @(posedge clk);
    end
    wait_clk(5);
    if (!res_valid)
      fail("res_valid low before the reset while a report was offered");
    u_sink.allowed = 0;
    assert_core_reset();
    u_sink.set_mode(READY_HIGH);
    wait_pclk(4);
    expect_status(5'b00000, 5'b10001, "during rst_n in the report phase");
    wait_pclk(10);
    release_core_reset();
    u_apb.run(APB_ACCESS, 0, STATUS, 32'h0, 32'hFFFF_FFFF, 200, 1);
    data = u_apb.read_data;
    error = u_apb.error;
    if (error)
      fail("read of STATUS in the first pclk cycle after rst_n returned pslverr");
    note($sformatf("STATUS read in the first pclk cycle after rst_n: 0x%02h", data[4:0]));
    wait_core_ready("after rst_n rose");
    wait_clk(3000);
    expect_status(5'b10000, 5'b11111, "after rst_n ended a pass");
    reg_expect(PASS_COUNT, 0);
    expect_over_count_kept("after rst_n ended a pass");
    note("pass ended by rst_n sent no further report, no DONE");

    // Run a whole pass again
    start_pass();
    finish_pass();

    // Pulse rst_n inside one cycle while the engine is stalled
    start_pass();
    while (u_source.transfers < cfg[12] / 3)
      @(posedge clk);
    u_sink.set_mode(READY_LOW);
    wait_clk(10);
    u_sink.allowed = 0;
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 0;
    passes_since_reset = 0;
    u_source.offer_only(cfg[12]);
    #(period_ns * 0.3);
    rst_n = 1;
    note("rst_n pulsed for 0.3 of a cycle while res_ready was low");
    u_sink.set_mode(READY_HIGH);
    wait_core_ready("after the short rst_n pulse");
    wait_clk(3000);
    expect_status(5'b10000, 5'b11111, "after a short rst_n pulse ended a pass");
    reg_expect(PASS_COUNT, 0);
    expect_over_count_kept("after a short rst_n pulse ended a pass");
    note("short rst_n pulse ended the pass, no report, no DONE");

    // Run a whole pass after the short pulse
    start_pass();
    finish_pass();

    test_slow_core();

    // Hold rst_n low for the minimum pulse at five phases
    test_core_reset_pulses();

    // Pulse rst_n while a START, a code write or an ABORT is under way
    test_commands_across_core_reset();
  endtask

  // Slow the core clock to 64 ns, below the APB clock
  // The crossings and the core reset must work at any clock ratio. A command
  // then waits several pclk cycles for its answer, and the synchronized core
  // reset ends long after the pclk copy of rst_n, so CORE_READY shows when
  // the clk logic leaves its reset.
  task automatic test_slow_core();
    logic [31:0] status;
    realtime     edge_four;
    realtime     sampled;
    int          reads;
    slow_period_ns = 64.0;
    wait_clk(2);
    note("core clock slowed to 64 ns");

    // Write a word, start, refuse a second start and abort
    reg_write(CODE_ADDR, 0);
    reg_write(CODE_DATA_LO, code[0][31:0]);
    reg_write(CODE_DATA_HI, code[0][63:32], 300);
    reg_expect(CODE_ADDR, 1);
    u_source.arm(cfg[12], 0, 0);
    u_sink.expect_pass();
    reg_write(CONTROL, 32'h1, 300);
    passes_since_reset++;
    expect_status(5'b10001, 5'b11111, "after a START with the core clock at 64 ns");
    refused(1, CONTROL, 32'h1, "START while BUSY with the core clock at 64 ns", 300);
    expect_over_count_kept("after START was refused with the core clock at 64 ns");
    u_source.abort_pending = 1;
    reg_write(CONTROL, 32'h2, 300);
    u_source.refuse();
    u_sink.allowed = 0;
    expect_status(5'b11100, 5'b11111, "after an ABORT with the core clock at 64 ns");
    expect_over_count_kept("after an ABORT with the core clock at 64 ns");
    reg_expect(PASS_COUNT, passes_since_reset);
    reg_write(IRQ_STATUS, 32'h3);
    note("code write, START, refused START and ABORT answered with the core clock at 64 ns");

    // Pulse rst_n across three clk edges, release it mid-cycle and poll STATUS
    @(posedge clk);
    #(slow_period_ns / 2.0);
    rst_n = 0;
    passes_since_reset = 0;
    wait_clk(3);
    #(slow_period_ns / 2.0);
    rst_n = 1;
    edge_four = last_clk_edge + 4.0 * slow_period_ns;
    reads = 0;
    do begin
      reg_read(STATUS, status);
      reads++;
      sampled = u_apb.last_setup_time + 10.0;
      if (status[CORE_READY] && sampled < edge_four)
        fail($sformatf("CORE_READY 1 in a read sampled %0.1f ns before the fourth clk edge after rst_n rose",
                       edge_four - sampled));
      if (!status[CORE_READY] && sampled > edge_four + 30.0)
        fail($sformatf("CORE_READY 0 in a read sampled %0.1f ns after the fourth clk edge after rst_n rose",
                       sampled - edge_four));
    end while (!status[CORE_READY]);
    note($sformatf("CORE_READY 1 in read %0d, sampled %0.1f ns after the fourth clk edge after rst_n rose",
                   reads, sampled - edge_four));

    // Start at once, abort, and run a whole pass at the usual clock
    u_source.arm(cfg[12], 0, 0);
    u_sink.expect_pass();
    reg_write(CONTROL, 32'h1, 300);
    passes_since_reset++;
    u_source.abort_pending = 1;
    reg_write(CONTROL, 32'h2, 300);
    u_source.refuse();
    u_sink.allowed = 0;
    expect_status(5'b11000, 5'b11111, "after a START and ABORT just after CORE_READY with the core clock at 64 ns");
    expect_over_count_kept("after a START and ABORT with the core clock at 64 ns");
    slow_period_ns = 0.0;
    wait_clk(2);
    note("core clock back at its period");
    start_pass();
    finish_pass();
  endtask

  // Minimum reset pulse
  // Each reset must stay low for three cycles of its clock. +reset_cycles=N
  // sets the pulse of the cases below, to show what a shorter one does.
  int reset_cycles = 3;

  // Pulse rst_n for reset_cycles clk cycles while samples stream, falling and
  // rising at phase of the period after a clk edge. The pass ends without
  // DONE, the APB registers keep their values and a whole pass follows.
  task automatic core_reset_pulse(input real phase);
    logic [11:0] config_address [0:9];
    string       when;
    config_address = '{PRIMARY_LENGTH, SECONDARY_LENGTH, SECONDARY_BASE, EPOCHS, CODE_PHASE,
                       CARRIER_STEP, CARRIER_PHASE, FFT_SHIFT, THRESHOLD, PASS_TAG};
    when = $sformatf("rst_n low %0d cycles at phase %0.2f", reset_cycles, phase);
    start_pass();
    while (u_source.transfers < cfg[12] / 4)
      @(posedge clk);

    // Drive the pulse
    @(posedge clk);
    #(phase * period_ns);
    if (smp_ready !== 1)
      fail($sformatf("smp_ready low in mid-traffic before the pulse (%s)", when));

    // Keep smp_valid high through the pulse and forbid any transfer. A gap
    // in smp_valid would stall the port and hide a pulse that is too short.
    rst_n = 0;
    passes_since_reset = 0;
    u_sink.allowed = 0;
    u_source.refuse();
    #(reset_cycles * period_ns);
    rst_n = 1;
    note($sformatf("%s: %0.3f ns, fell and rose %0.3f ns after a clk edge", when,
                   reset_cycles * period_ns, phase * period_ns));

    // Check the registers, then run a whole pass
    wait_core_ready($sformatf("after the pulse (%s)", when));
    check_cut_pass(when);
    for (int i = 0; i < 10; i++)
      reg_expect(config_address[i], cfg[i][31:0]);
    reg_expect(IRQ_ENABLE, 32'h1);
    reg_expect(COMBINE_CYCLES, cfg[11]);
    start_pass();
    finish_pass();
    note($sformatf("registers as before and a whole pass bit-exact after the pulse (%s)", when));
  endtask

  task automatic test_core_reset_pulses();
    real phases [0:4];
    phases = '{0.05, 0.25, 0.45, 0.65, 0.85};
    foreach (phases[k])
      core_reset_pulse(phases[k]);
  endtask

  // Commands across a short core reset
  // rst_n falls within the pclk cycle after a command's setup edge and rises
  // three to eleven clk cycles later. CORE_READY can still read 1 at the
  // first access edge, so the request may reach a clk side that has already
  // left its reset. The source offers groups throughout, so a pass that
  // starts takes them.

  // Write address with its setup edge at the next pclk edge and pulse rst_n
  // for cycles clk cycles from fall ns after that edge. The master holds the
  // access until apb_pready.
  task automatic access_across_core_reset(input logic [11:0] address, input logic [31:0] data,
                                          input real fall, input int cycles);
    realtime base;
    @(posedge pclk);
    base = $realtime;
    fork
      begin
        #1;
        u_apb.run(APB_ACCESS, 1, address, data, 32'hFFFF_FFFF, 300, 1);
      end
      begin
        #(10.0 + fall);
        rst_n = 0;
        passes_since_reset = 0;
        #(cycles * period_ns);
        rst_n = 1;
      end
    join
    if (u_apb.last_setup_time < base + 9.999 || u_apb.last_setup_time > base + 10.001)
      fail($sformatf("setup edge of the %s write at %0.3f ns, planned %0.3f ns", register_name(address),
                     u_apb.last_setup_time, base + 10.0));
  endtask

  // A START either ends with pslverr and no pass runs after the reset, or
  // completes and its pass runs. After a refusal a retry must run a whole pass.
  task automatic start_across_core_reset(input real fall, input int cycles, output bit accepted);
    logic [31:0] status;
    string       when;
    when = $sformatf("rst_n low %0d cycles from %0.1f ns after the setup edge", cycles, fall);
    u_source.arm(cfg[12], 0, 0);
    u_sink.allowed = 0;
    u_sink.set_mode(READY_HIGH);
    access_across_core_reset(CONTROL, 32'h1, fall, cycles);
    accepted = !u_apb.error;

    // Completed: its pass runs as configured
    if (accepted) begin
      passes_since_reset++;
      u_sink.expect_pass();
      note($sformatf("START with %s completed without pslverr, its pass runs", when));
      finish_pass();
      return;
    end

    // Refused: BUSY stays 0 and no group is taken once CORE_READY is back
    if (u_source.transfers != 0)
      fail($sformatf("START with %s ended with pslverr, but a pass took %0d groups", when, u_source.transfers));
    wait_core_ready($sformatf("after the START with %s", when));
    for (int i = 0; i < 8; i++) begin
      reg_read(STATUS, status);
      if (status[BUSY])
        fail($sformatf("STATUS 0x%02h after the START with %s ended with pslverr", status[4:0], when));
    end
    if (u_source.transfers != 0)
      fail($sformatf("START with %s ended with pslverr, but a pass took %0d groups after the reset", when,
                     u_source.transfers));
    reg_expect(IRQ_STATUS, 32'h0, 32'h1);
    reg_expect(PASS_COUNT, 0);
    expect_over_count_kept($sformatf("after the START with %s ended with pslverr", when));
    reg_write(IRQ_STATUS, 32'h3);
    u_source.refuse();
    note($sformatf("START with %s ended with pslverr, no pass ran after the reset", when));

    // Retry at once
    start_pass();
    finish_pass();
  endtask

  // A code write ends with pslverr and leaves CODE_ADDR. It writes the word
  // that word 0 already holds, so the memory is right whether it lands or not.
  task automatic code_write_across_core_reset(input real fall, input int cycles);
    string when;
    when = $sformatf("rst_n low %0d cycles from %0.1f ns after the setup edge", cycles, fall);
    u_source.offer_only(cfg[12]);
    u_sink.allowed = 0;
    reg_write(CODE_ADDR, 0);
    reg_write(CODE_DATA_LO, code[0][31:0]);
    access_across_core_reset(CODE_DATA_HI, code[0][63:32], fall, cycles);
    if (!u_apb.error)
      fail($sformatf("code write with %s completed without pslverr", when));
    wait_core_ready($sformatf("after the code write with %s", when));
    u_apb.run(APB_EXPECT, 0, CODE_ADDR, 32'h0, 32'hFFFF_FFFF, 1000, 0,
              $sformatf(" after the code write with %s", when));
    note($sformatf("code write with %s ended with pslverr, CODE_ADDR unchanged", when));
  endtask

  // An ABORT while idle completes and starts nothing
  task automatic abort_across_core_reset(input real fall, input int cycles);
    string when;
    when = $sformatf("rst_n low %0d cycles from %0.1f ns after the setup edge", cycles, fall);
    u_source.offer_only(cfg[12]);
    u_sink.allowed = 0;
    access_across_core_reset(CONTROL, 32'h2, fall, cycles);
    if (u_apb.error)
      fail($sformatf("ABORT while idle with %s returned pslverr", when));
    wait_core_ready($sformatf("after the ABORT with %s", when));
    wait_clk(300);
    expect_status(5'b10000, 5'b11001, $sformatf("after the ABORT while idle with %s", when));
    reg_expect(PASS_COUNT, 0);
    note($sformatf("ABORT while idle with %s completed, no pass started", when));
  endtask

  task automatic test_commands_across_core_reset();
    real falls [0:4];
    int  lengths [0:2];
    bit  accepted;
    int  accepted_count;
    int  refused_count;
    load_case("one_epoch");
    load_code_words();
    configure();
    falls = '{0.5, 2.5, 4.5, 6.5, 8.5};
    lengths = '{3, 6, 11};
    accepted_count = 0;
    refused_count = 0;
    foreach (lengths[i])
      foreach (falls[k]) begin
        start_across_core_reset(falls[k], lengths[i], accepted);
        if (accepted)
          accepted_count++;
        else
          refused_count++;
        code_write_across_core_reset(falls[k], lengths[i]);
        abort_across_core_reset(falls[k], lengths[i]);
      end
    note($sformatf("START across a short rst_n pulse: %0d ended with pslverr and ran no pass, %0d completed and ran it",
                   refused_count, accepted_count));
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic        error;
    load_case("short_epochs");
    load_code();
    configure(3);

    // Raise the ERROR event during the pass, so irq is high before the reset
    start_pass();
    refused(1, CONTROL, 32'h1, "START while BUSY");
    expect_irq(1, "after a refused start with the ERROR event enabled");
    expect_over_count_kept("after START was refused while BUSY");
    while (u_source.transfers < cfg[12] / 4)
      @(posedge clk);

    // Assert presetn while an access has pready high
    u_apb.run(APB_OPEN_READ, 0, STATUS);
    #2;
    if (!apb_pready)
      fail("apb_pready fell before the reset");
    presetn = 0;
    #0.02;
    if (apb_pready !== 0)
      fail("apb_pready still high 20 ps after presetn fell");
    note("presetn asserted between pclk edges with an access open, apb_pready low at once");
    wait_pclk(3);
    #1;
    u_apb.run(APB_IDLE, 0, 12'h0, 32'h0, 32'hFFFF_FFFF, 0, 1);
    if (irq !== 0)
      fail("irq still high three pclk cycles into presetn");
    wait_pclk(7);
    #3;

    // Access in the first cycle after the reset. PASS_COUNT counts from
    // rst_n but is also a register, so its value after presetn is left open.
    presetn = 1;
    pass_count_known = 0;
    u_apb.run(APB_ACCESS, 0, ID, 32'h0, 32'hFFFF_FFFF, 200, 1);
    data = u_apb.read_data;
    error = u_apb.error;
    if (error || data[31:16] !== 16'h4143 || data[7:0] !== 8'(lanes))
      fail($sformatf("ID read in the first pclk cycle after presetn gave 0x%08h, pslverr %0d", data, error));
    note($sformatf("ID read in the first pclk cycle after presetn: 0x%08h after %0d wait states",
                   data, u_apb.last_waits));

    // Check the reset values while the pass goes on
    expect_reset_values(1);
    if (u_source.transfers >= cfg[12])
      fail("the pass had no samples left after the register checks");
    note("registers back to their reset values, pass still running");

    // The pass sends its reports and a DONE event after the reset
    finish_pass();

    // Reset during a code write, then rewrite the same word and run again
    configure();
    reg_write(CODE_ADDR, 0);
    reg_write(CODE_DATA_LO, code[0][31:0]);
    u_apb.run(APB_OPEN_WRITE, 1, CODE_DATA_HI, code[0][63:32]);
    #3;
    presetn = 0;
    note("presetn asserted during a code write");
    wait_pclk(3);
    #1;
    u_apb.run(APB_IDLE, 0, 12'h0, 32'h0, 32'hFFFF_FFFF, 0, 1);
    wait_pclk(5);
    #3;
    presetn = 1;
    u_apb.run(APB_ACCESS, 0, CODE_ADDR, 32'h0, 32'hFFFF_FFFF, 200, 1);
    data = u_apb.read_data;
    error = u_apb.error;
    if (error || data !== 0)
      fail($sformatf("CODE_ADDR read in the first pclk cycle after presetn gave 0x%08h, pslverr %0d", data, error));
    configure();
    reg_write(CODE_ADDR, 0);
    reg_write(CODE_DATA_LO, code[0][31:0]);
    reg_write(CODE_DATA_HI, code[0][63:32], 200);
    note("code write after presetn completed");
    start_pass();
    finish_pass();

    test_reset_apb_pass_end();
    test_reset_apb_held_report();
    test_reset_apb_scan_mode();

    // Hold presetn low for the minimum pulse at five phases
    test_apb_reset_pulses();
  endtask

  // Hold presetn from the last sample group until after the fourth report,
  // so the pass's DONE event arrives during the reset and is lost
  task automatic test_reset_apb_pass_end();
    start_pass();
    wait_samples();
    wait_pclk(1);
    #3;
    presetn = 0;
    note("presetn asserted after the last sample group");
    for (int i = 0; u_sink.count < 4; i++) begin
      if (i > 4 * cfg[11] + 40000)
        fail($sformatf("only %0d reports sent while presetn was low", u_sink.count));
      @(posedge clk);
    end
    wait_clk(200);
    wait_pclk(1);
    #3;
    presetn = 1;
    note("presetn released after the fourth report");
    compare_reports(cfg[9][7:0]);
    u_sink.allowed = 0;

    // Check that no DONE or DONE event is left, then run a pass again
    wait_pclk(20);
    expect_status(5'b10000, 5'b11111, "after presetn held across the end of a pass");
    reg_expect(IRQ_STATUS, 32'h0);
    expect_over_count_kept("after a DONE event lost in presetn");
    if (irq !== 0)
      fail("irq high after a DONE event lost in presetn");
    note("DONE event lost in presetn, BUSY clear");
    configure();
    start_pass();
    expect_over_count_kept("after a START that followed a DONE event lost in presetn");
    finish_pass();
  endtask

  // Abort with a report held by res_ready low, then assert presetn while a
  // code write is open. Either outcome of the write leaves word 0 as it was.
  task automatic test_reset_apb_held_report();
    start_pass(0, 0, READY_TAKE_ONE);
    wait_samples();
    for (int i = 0; !(u_sink.count == 1 && res_valid && !res_ready); i++) begin
      if (i > 4 * cfg[11] + 40000)
        fail("no second report offered while res_ready was low");
      @(posedge clk);
    end
    wait_clk(10);
    reg_write(CONTROL, 32'h2, 300);
    expect_status(5'b11000, 5'b11111, "after ABORT with a report offered");
    expect_over_count_kept("after ABORT with a report offered");
    note("ABORT completed with a report offered and res_ready low");
    reg_write(CODE_ADDR, 0);
    reg_write(CODE_DATA_LO, code[0][31:0]);
    u_apb.run(APB_OPEN_WRITE, 1, CODE_DATA_HI, code[0][63:32]);
    wait_pclk(4);
    #3;
    presetn = 0;
    note("presetn asserted during a code write, the aborted pass's report still offered");
    wait_pclk(3);
    #1;
    u_apb.run(APB_IDLE, 0, 12'h0, 32'h0, 32'hFFFF_FFFF, 0, 1);
    wait_pclk(5);
    #3;
    presetn = 1;

    // Take the offered report, and no other
    u_sink.set_mode(READY_HIGH);
    for (int i = 0; u_sink.count < 2; i++) begin
      if (i > 100)
        fail("the offered report was not taken after presetn");
      @(posedge clk);
    end
    u_sink.allowed = 0;
    if (!report_matches(0, u_sink.reports[0], cfg[9][7:0]) ||
        !report_matches(1, u_sink.reports[1], cfg[9][7:0]))
      fail("reports before and at ABORT differ from the expected ones");
    wait_clk(3000);
    expect_status(5'b10000, 5'b11111, "after presetn during a code write");
    note("the offered report was taken and no other followed");

    // Rewrite word 0 and run the case, which needs both handshakes idle
    configure();
    reg_write(CODE_ADDR, 0);
    reg_write(CODE_DATA_LO, code[0][31:0]);
    reg_write(CODE_DATA_HI, code[0][63:32], 200);
    reg_expect(CODE_ADDR, 1);
    note("code write after presetn completed");
    start_pass();
    finish_pass();
  endtask

  // Release presetn with scan_mode high, which bypasses the reset
  // synchronizer, so an access in the next cycle takes no extra wait state.
  // Irq, raised by a refused start, falls at the first edge of the reset.
  task automatic test_reset_apb_scan_mode();
    logic [31:0] data;
    int          ordinary_waits;
    realtime     rise_time;
    reg_read(ID, data);
    ordinary_waits = u_apb.last_waits;
    reg_write(IRQ_ENABLE, 32'h2);
    reg_write(EPOCHS, 0);
    refused(1, CONTROL, 32'h1, "START with E = 0", 200);
    expect_irq(1, "after a refused start with the ERROR event enabled");
    expect_over_count_kept("after START with E = 0 was refused");
    scan_mode = 1;
    wait_pclk(2);
    #3;
    presetn = 0;
    note("presetn asserted with scan_mode high and irq 1");
    wait_pclk(4);
    #3;
    presetn = 1;
    u_apb.run(APB_ACCESS, 0, ID, 32'h0, 32'hFFFF_FFFF, 200, 1);
    if (u_apb.error || u_apb.read_data !== data)
      fail($sformatf("ID read after presetn with scan_mode high gave 0x%08h, pslverr %0d",
                     u_apb.read_data, u_apb.error));
    if (u_apb.last_waits != ordinary_waits)
      fail($sformatf("ID read in the first pclk cycle after presetn with scan_mode high took %0d wait states, an ordinary read %0d",
                     u_apb.last_waits, ordinary_waits));
    note($sformatf("ID read in the first pclk cycle after presetn with scan_mode high: %0d wait states, as an ordinary read",
                   u_apb.last_waits));

    // Pulse rst_n and read STATUS with its first access edge 37 ns after the rise
    wait_pclk(2);
    #3;
    rst_n = 0;
    passes_since_reset = 0;
    note("rst_n asserted with scan_mode high");
    wait_pclk(3);
    #3;
    rst_n = 1;
    rise_time = $realtime;
    wait_pclk(2);
    #1;
    u_apb.run(APB_ACCESS, 0, STATUS, 32'h0, 32'hFFFF_FFFF, 200, 1);
    if (u_apb.error || !u_apb.read_data[CORE_READY])
      fail($sformatf("STATUS 0x%02h in a read set up %0.1f ns after rst_n rose with scan_mode high, pslverr %0d",
                     u_apb.read_data[4:0], u_apb.last_setup_time - rise_time, u_apb.error));
    note($sformatf("STATUS read set up %0.1f ns after rst_n rose with scan_mode high: CORE_READY 1",
                   u_apb.last_setup_time - rise_time));
    wait_pclk(2);
    scan_mode = 0;
    expect_reset_values(0);
  endtask

  // Pulse presetn for reset_cycles pclk cycles while a pass streams, falling
  // and rising at phase of the period after a pclk edge. A read of PASS_TAG
  // is open across the fall and reaches its first access edge at the second
  // edge after it, the last edge before the register file is reset. The read
  // must complete only after the synchronized reset ends, with the reset value.
  task automatic apb_reset_pulse(input real phase);
    realtime base;
    realtime fall_time;
    realtime rise_time;
    int      taken_before;
    int      edge_count;
    string   when;
    when = $sformatf("presetn low %0d cycles at phase %0.2f", reset_cycles, phase);
    configure(1);
    if (cfg[9] == 0)
      fail("PASS_TAG of the case equals its reset value");
    start_pass();
    while (u_source.transfers < cfg[12] / 4)
      @(posedge clk);
    taken_before = u_source.transfers;

    // Open the read 0.2 ns after edge 0 and drive the pulse from the same edge
    @(posedge pclk);
    base = $realtime;
    fork
      begin
        #0.2;
        u_apb.run(APB_ACCESS, 0, PASS_TAG, 32'h0, 32'hFFFF_FFFF, 200, 1);
      end
      begin
        #(10.0 * phase);
        presetn = 0;
        fall_time = $realtime;
        pass_count_known = 0;
        #(10.0 * reset_cycles);
        presetn = 1;
        rise_time = $realtime;
      end
    join
    note($sformatf("%s: %0.1f ns, fell and rose %0.1f ns after a pclk edge", when, rise_time - fall_time,
                   fall_time - base));

    // Check the read against the end of the synchronized reset
    edge_count = int'((u_apb.last_edge_time - base) / 10.0) - reset_cycles;
    if (edge_count <= 4)
      fail($sformatf("read of PASS_TAG open across the pulse completed at pclk edge %0d after presetn rose, within the reset (%s)",
                     edge_count, when));
    if (u_apb.error || u_apb.read_data !== 32'h0)
      fail($sformatf("read of PASS_TAG open across the pulse gave 0x%08h, pslverr %0d, expected the reset value 0 (%s)",
                     u_apb.read_data, u_apb.error, when));
    note($sformatf("read of PASS_TAG open across the pulse completed at pclk edge %0d after presetn rose, reading 0",
                   edge_count));

    // Check the registers while the pass goes on, then its reports
    if (u_source.transfers <= taken_before)
      fail($sformatf("pass not streaming across the pulse (%s)", when));
    expect_reset_values(1);
    finish_pass();
    note($sformatf("reset values read and the running pass bit-exact after the pulse (%s)", when));
  endtask

  task automatic test_apb_reset_pulses();
    real phases [0:4];
    phases = '{0.05, 0.25, 0.45, 0.65, 0.85};
    foreach (phases[k])
      apb_reset_pulse(phases[k]);
    configure();
    start_pass();
    finish_pass();
  endtask

  task automatic refused_start(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] saved;
    reg_read(address, saved);
    reg_write(address, value);
    refused(1, CONTROL, 32'h1, $sformatf("START with %s", what), 200);
    expect_status(5'b10100, 5'b11111, $sformatf("after the start with %s", what));
    reg_expect(IRQ_STATUS, 32'h2);
    expect_over_count_kept($sformatf("after the start with %s", what));
    reg_write(IRQ_STATUS, 32'h2);
    reg_write(address, saved);
    note($sformatf("start with %s refused", what));
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [11:0] read_only [0:3];
    logic [11:0] unmapped [0:10];
    logic [11:0] unaligned [0:5];
    logic [11:0] rw_address [0:12];
    logic [31:0] rw_mask [0:12];

    // Reset values
    expect_reset_values(0);
    reg_expect(ID, {16'h4143, 8'h02, 8'(lanes)});
    reg_expect(COMBINE_CYCLES, 0);
    reg_expect(PASS_COUNT, 0);
    reg_expect(OVER_COUNT, 0);
    note("reset values checked, ID version 0x02");

    // Read-only registers ignore writes
    // The outcome of a write to a read-only register is not specified, only
    // that the register keeps its value
    reg_read(ID, data);
    read_only = '{ID, STATUS, COMBINE_CYCLES, PASS_COUNT};
    foreach (read_only[i])
      u_apb.run(APB_ACCESS, 1, read_only[i], 32'hFFFF_FFFF);
    reg_expect(ID, data);
    expect_status(5'b10000, 5'b11111, "after writes to read-only registers");
    reg_expect(COMBINE_CYCLES, 0);
    reg_expect(PASS_COUNT, 0);

    // Write OVER_COUNT, which must complete without pslverr and change nothing
    reg_write(OVER_COUNT, 32'hFFFF_FFFF);
    reg_expect(OVER_COUNT, 0);
    note("write to OVER_COUNT ignored without pslverr");

    // Unused bits read 0 and ignore writes
    rw_address = '{IRQ_ENABLE, PRIMARY_LENGTH, SECONDARY_LENGTH, SECONDARY_BASE, EPOCHS, CODE_PHASE,
                   CARRIER_STEP, CARRIER_PHASE, FFT_SHIFT, THRESHOLD, PASS_TAG, CODE_ADDR, CODE_DATA_LO};
    rw_mask = '{32'h3, 32'h3FFF, 32'h7FF, 32'hFF, 32'h1F, 32'h7FFF,
                32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hF, 32'hFFFF, 32'hFF, 32'hFF, 32'hFFFF_FFFF};
    foreach (rw_address[i]) begin
      reg_write(rw_address[i], 32'hFFFF_FFFF);
      reg_expect(rw_address[i], rw_mask[i]);
      reg_write(rw_address[i], 32'hA5A5_A5A5);
      reg_expect(rw_address[i], 32'hA5A5_A5A5 & rw_mask[i]);
      reg_write(rw_address[i], 32'h5A5A_5A5A);
      reg_expect(rw_address[i], 32'h5A5A_5A5A & rw_mask[i]);
      reg_write(rw_address[i], 32'h0);
      reg_expect(rw_address[i], 32'h0);
    end
    if (irq !== 0)
      fail("irq high with IRQ_STATUS clear");
    note("register widths checked");

    // Unmapped and unaligned addresses
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h048, 12'h04C, 12'h05C, 12'h06C, 12'h070,
                 12'h100, 12'h800, 12'hFFC};
    unaligned = '{12'h001, 12'h005, 12'h021, 12'h022, 12'h067, 12'h06A};
    reg_write(PRIMARY_LENGTH, 1023);
    foreach (unmapped[i]) begin
      refused(0, unmapped[i], 32'h0, $sformatf("read of unmapped 0x%03h", unmapped[i]));
      refused(1, unmapped[i], 32'hFFFF_FFFF, $sformatf("write of unmapped 0x%03h", unmapped[i]));
    end
    foreach (unaligned[i]) begin
      refused(0, unaligned[i], 32'h0, $sformatf("read of unaligned 0x%03h", unaligned[i]));
      refused(1, unaligned[i], 32'h0000_0401, $sformatf("write of unaligned 0x%03h", unaligned[i]));
    end
    reg_expect(PRIMARY_LENGTH, 1023);
    expect_status(5'b10000, 5'b11111, "after unaligned writes");
    reg_expect(PASS_COUNT, 0);
    note("unmapped and unaligned accesses refused");

    // Raise the ERROR event with a refused start and clear it by writing 1
    refused(1, CONTROL, 32'h1, "START with the reset configuration (odd N)", 200);
    expect_status(5'b10100, 5'b11111, "after a refused start");
    expect_over_count_kept("after a refused start");
    reg_expect(IRQ_STATUS, 32'h2);
    expect_irq(0, "with IRQ_ENABLE clear");
    reg_write(IRQ_ENABLE, 32'h2);
    expect_irq(1, "with the ERROR event enabled");
    reg_write(IRQ_ENABLE, 32'h1);
    expect_irq(0, "with only the DONE event enabled");
    reg_write(IRQ_ENABLE, 32'h2);
    reg_write(IRQ_STATUS, 32'h1);
    reg_expect(IRQ_STATUS, 32'h2);
    expect_irq(1, "after clearing the DONE bit alone");
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h2);
    reg_write(IRQ_STATUS, 32'h2);
    reg_expect(IRQ_STATUS, 32'h0);
    expect_irq(0, "after clearing the ERROR bit");
    reg_write(IRQ_ENABLE, 32'h0);
    note("ERROR event, IRQ_STATUS and irq checked");

    // Starts out of range are refused, with samples on offer
    load_case("min_length");
    load_code();
    configure(0);
    u_source.offer_only(cfg[12]);
    refused_start(PRIMARY_LENGTH, 1022, "N = 1022");
    refused_start(PRIMARY_LENGTH, 10232, "N = 10232");
    refused_start(PRIMARY_LENGTH, 1025, "odd N = 1025");
    refused_start(SECONDARY_LENGTH, 0, "S = 0");
    refused_start(SECONDARY_LENGTH, 1801, "S = 1801");
    refused_start(EPOCHS, 0, "E = 0");
    refused_start(EPOCHS, 17, "E = 17");
    refused_start(CODE_PHASE, 2 * cfg[0], "H = 2N");
    reg_expect(PASS_COUNT, 0);

    // Abort while idle has no effect
    reg_write(CONTROL, 32'h2, 200);
    expect_status(5'b10100, 5'b11111, "after ABORT while idle");

    // Write CONTROL with neither START nor ABORT, which does nothing
    reg_write(CONTROL, 32'h0);
    reg_write(CONTROL, 32'hFFFF_FFFC);
    expect_status(5'b10100, 5'b11111, "after CONTROL writes without START or ABORT");
    reg_expect(IRQ_STATUS, 32'h0);
    reg_expect(PASS_COUNT, 0);
    note("CONTROL writes without START or ABORT had no effect");
    reg_write(IRQ_STATUS, 32'h3);

    // Start at the upper limits, refuse requests while BUSY, then abort with both bits set
    reg_write(PRIMARY_LENGTH, 10230);
    reg_write(SECONDARY_LENGTH, 1800);
    reg_write(EPOCHS, 16);
    reg_write(CODE_PHASE, 2 * 10230 - 1);
    u_source.arm(16 * 10230 / 2, 0, 1);
    u_source.strict = 0;
    u_sink.expect_pass();
    u_sink.set_mode(READY_HIGH);
    reg_write(CONTROL, 32'h1, 200);
    passes_since_reset++;
    note("start accepted at N = 10230, S = 1800, E = 16, H = 2N-1");
    expect_status(5'b10001, 5'b11111, "after the start at the upper limits");
    refused(1, CONTROL, 32'h1, "START while BUSY", 200);
    expect_status(5'b10101, 5'b11111, "after START while BUSY");
    expect_over_count_kept("after START while BUSY");
    reg_read(CODE_ADDR, data);
    reg_write(CODE_DATA_LO, 32'hFFFF_FFFF);
    refused(1, CODE_DATA_HI, 32'hFFFF_FFFF, "code write while BUSY", 200);
    reg_expect(CODE_ADDR, data);
    note("START and code write while BUSY refused");
    while (u_source.transfers < 200)
      @(posedge clk);
    u_source.abort_pending = 1;
    reg_write(CONTROL, 32'h3, 300);
    u_source.refuse();
    note($sformatf("ABORT (both bits) completed after %0d groups", u_source.transfers));
    expect_status(5'b11100, 5'b11111, "after ABORT");
    reg_expect(IRQ_STATUS, 32'h0, 32'h1);
    reg_expect(PASS_COUNT, 1);
    expect_over_count_kept("after ABORT at the upper limits");
    wait_clk(3000);
    if (u_sink.count != 0)
      fail("an aborted pass sent a report");
    u_sink.allowed = 0;
    u_source.disarm();
    reg_write(IRQ_STATUS, 32'h3);

    // Full pass at N = 1024, with configuration writes while BUSY
    configure(1);
    start_pass();
    refused(1, CONTROL, 32'h1, "START while BUSY", 200);
    expect_over_count_kept("after START while BUSY");
    reg_write(CONTROL, 32'h0);
    reg_write(CONTROL, 32'hFFFF_FFFC);
    expect_status(5'b10101, 5'b11111, "after CONTROL writes without START or ABORT while BUSY");
    reg_write(PASS_TAG, cfg[9] ^ 32'hFF);
    reg_write(PRIMARY_LENGTH, 2048);
    reg_write(EPOCHS, 1);
    reg_write(SECONDARY_LENGTH, 7);
    reg_write(FFT_SHIFT, cfg[7] ^ 32'hF);
    reg_write(THRESHOLD, cfg[8] ^ 32'hFFFF);
    finish_pass(-1, 1);
    reg_write(IRQ_STATUS, 32'h3);

    // Abort while a report is offered and res_ready is low
    reg_write(PRIMARY_LENGTH, cfg[0]);
    reg_write(EPOCHS, cfg[3]);
    reg_write(SECONDARY_LENGTH, cfg[1]);
    reg_write(FFT_SHIFT, cfg[7]);
    reg_write(THRESHOLD, cfg[8]);
    start_pass(0, 0, READY_TAKE_ONE);
    wait_samples();
    for (int i = 0; !(u_sink.count == 1 && res_valid && !res_ready); i++) begin
      if (i > 4 * cfg[11] + 40000)
        fail("no second report offered while res_ready was low");
      @(posedge clk);
    end
    wait_clk(10);
    reg_write(CONTROL, 32'h2, 300);
    if (!res_valid)
      fail("the offered report was withdrawn by ABORT");
    expect_status(5'b11000, 5'b11111, "after ABORT with a report offered");
    note("ABORT completed with a report offered and res_ready low");
    u_sink.set_mode(READY_HIGH);
    for (int i = 0; u_sink.count < 2; i++) begin
      if (i > 100)
        fail("the offered report was not taken after ABORT");
      @(posedge clk);
    end
    u_sink.allowed = 0;
    if (!report_matches(0, u_sink.reports[0], cfg[9][7:0] ^ 8'hFF) ||
        !report_matches(1, u_sink.reports[1], cfg[9][7:0] ^ 8'hFF))
      fail("reports before and at ABORT differ from the expected ones (PASS_TAG written while BUSY)");
    wait_clk(3000);
    reg_expect(IRQ_STATUS, 32'h0, 32'h1);
    reg_expect(PASS_COUNT, 3);
    expect_over_count_kept("after ABORT with a report offered");
    note("the offered report was taken and no other followed");

    // Run the case again, the code unchanged since the refused write
    reg_write(PASS_TAG, cfg[9]);
    start_pass();
    finish_pass();

    // Write OVER_COUNT while it holds a count
    reg_write(OVER_COUNT, 32'h0);
    expect_over_count_kept("after a write of 0 to it");
    reg_write(OVER_COUNT, ~over_count);
    expect_over_count_kept("after a write of its inverse to it");
    note($sformatf("writes to OVER_COUNT ignored, it holds %0d", over_count));

    // Abort at the take of report 1 and of report 2
    test_abort_meets_take();
  endtask

  // ABORT at the takes of the reports
  // The first report is held with res_ready low, and res_ready rises for good
  // at clk edge R, delay edges after the ABORT's first access edge, so the
  // reports are taken at R, R+1 and on. An offered report stays offered and
  // the others are dropped, so the count taken shows the take that the ABORT
  // met: two at the take of report 1 (R+1), three at report 2 (R+2). One
  // means the ABORT came at R or before, four at R+3 or after.
  task automatic abort_meets_take(input int delay, output int taken);
    realtime     base;
    longint      first_edge;
    logic [31:0] status;
    string       when;

    // Hold the first report
    start_pass();
    for (int i = 0; res_valid !== 1'b1; i++) begin
      if (i > 4 * cfg[11] + 40000)
        fail("first report never offered");
      @(posedge clk);
      #0.1;
    end
    u_sink.drop_at_fall();
    if (u_sink.count != 0)
      fail("first report taken before res_ready fell");
    wait_clk(20);

    // Write ABORT and raise res_ready at R
    @(posedge pclk);
    base = $realtime;
    fork
      begin
        #1;
        u_apb.run(APB_ACCESS, 1, CONTROL, 32'h2, 32'hFFFF_FFFF, 300, 1);
      end
      begin
        #20.001;
        first_edge = u_sink.cycle + delay;
        u_sink.window_start = u_sink.cycle;
        u_sink.window_end = first_edge - 1;
        u_sink.set_mode(READY_WINDOW);
      end
    join
    when = $sformatf("res_ready high from clk edge %0d after the ABORT's first access edge", delay);
    if (u_apb.last_setup_time < base + 9.999 || u_apb.last_setup_time > base + 10.001)
      fail($sformatf("setup edge of the ABORT at %0.3f ns, planned %0.3f ns", u_apb.last_setup_time, base + 10.0));
    if (u_apb.error)
      fail($sformatf("ABORT with a report offered returned pslverr (%s)", when));
    while (u_sink.cycle < first_edge + 20)
      @(posedge clk);

    // Check the reports taken, at consecutive edges from R
    taken = u_sink.count;
    if (taken == 0)
      fail($sformatf("offered report not taken (%s)", when));
    for (int i = 0; i < taken; i++) begin
      if (u_sink.report_cycles[i] != first_edge + i)
        fail($sformatf("report %0d taken at clk cycle %0d, expected %0d (%s)", i, u_sink.report_cycles[i],
                       first_edge + i, when));
      if (!report_matches(i, u_sink.reports[i], cfg[9][7:0]))
        fail($sformatf("report %0d differs from the expected one (%s)", i, when));
    end

    // Check STATUS: aborted, or with all four taken either outcome
    for (int i = 0; i < 100; i++) begin
      reg_read(STATUS, status);
      if (!status[BUSY])
        break;
    end
    if (status[BUSY])
      fail($sformatf("BUSY still 1 after the ABORT (%s)", when));
    wait_clk(300);
    if (u_sink.count != taken)
      fail($sformatf("report taken after the ABORT had completed (%s)", when));
    if (taken < 4) begin
      expect_status(5'b11000, 5'b11111, $sformatf("after ABORT with %0d reports taken (%s)", taken, when));
      reg_expect(IRQ_STATUS, 32'h0, 32'h1);
      expect_over_count_kept($sformatf("after ABORT with %0d reports taken", taken));
    end else begin
      reg_read(STATUS, status);
      if (status[DONE] == status[ABORTED])
        fail($sformatf("STATUS 0x%02h after ABORT at the end of a pass, expected DONE or ABORTED (%s)",
                       status[4:0], when));
      if (status[DONE])
        check_over_count($sformatf("after DONE of a pass that met an ABORT (%s)", when));
      else
        expect_over_count_kept($sformatf("after ABORT at the end of a pass (%s)", when));
    end
    reg_expect(PASS_COUNT, passes_since_reset);
    reg_write(IRQ_STATUS, 32'h3);
    u_sink.allowed = 0;
    u_sink.set_mode(READY_HIGH);
    note($sformatf("ABORT with %s: %0d of the four reports taken", when, taken));
  endtask

  // Move R by two edges until the ABORT meets the take of report 1 or 2,
  // then by one for the other. At the first delay the ABORT reaches the
  // result port one edge after R.
  task automatic test_abort_meets_take();
    int delay;
    int taken;
    bit first_met;
    bit second_met;
    delay = 16;
    first_met = 0;
    second_met = 0;
    for (int tries = 0; !(first_met && second_met); tries++) begin
      if (tries == 10)
        fail("ABORT did not meet the takes of both report 1 and report 2 in 10 passes");
      abort_meets_take(delay, taken);
      case (taken)
        1: delay -= 2;
        2: begin
          first_met = 1;
          note("ABORT reached the result port at the edge that took report 1");
          delay -= 1;
        end
        3: begin
          second_met = 1;
          note("ABORT reached the result port at the edge that took report 2");
          delay += 1;
        end
        default: delay += 2;
      endcase
    end
  endtask

  task automatic test_doppler();
    run_case("doppler_inside");
    if (!u_sink.reports[0][38])
      fail("doppler_inside: rank 0 holds no candidate");
    note($sformatf("doppler_inside best cell: %s", fields(u_sink.reports[0])));
    run_case("doppler_quarter");
  endtask

  task automatic test_tie();
    bit tied;
    run_case("tie");
    tied = 0;
    for (int i = 0; i < 4; i++)
      for (int j = i + 1; j < 4; j++) begin
        logic [63:0] first;
        logic [63:0] second;
        first = u_sink.reports[i];
        second = u_sink.reports[j];
        if (first[38] && second[38] && first[15:0] == second[15:0] && first[35:27] == second[35:27]) begin
          if (first[26:16] > second[26:16])
            fail($sformatf("tied phases %0d and %0d reported later one first", first[26:16], second[26:16]));
          if (first[26:16] < second[26:16]) begin
            tied = 1;
            note($sformatf("tie: phases %0d (rank %0d) and %0d (rank %0d), magnitude %0d",
                           first[26:16], i, second[26:16], j, first[15:0]));
          end
        end
      end
    if (!tied)
      fail("tie: no two reports of one cell with equal magnitude and different phases");
    check_offer_before_ready();
  endtask

  // Offer the first report without waiting for res_ready
  // A pass measures the cycles from its first sample to its first offered
  // report. An equal pass then holds res_ready low from just before that
  // point, late enough that the stall can't hold the detector back, and the
  // report must still be offered while res_ready is low.
  task automatic check_offer_before_ready();
    longint base;
    longint offset;
    start_pass();
    base = u_sink.cycle;
    finish_pass();
    offset = u_sink.first_offer_cycle - base;
    note($sformatf("first report offered %0d cycles after the first sample", offset));
    start_pass();
    base = u_sink.cycle;
    u_sink.window_start = base + offset - 2;
    u_sink.window_end = base + offset + 20;
    u_sink.set_mode(READY_WINDOW);
    finish_pass();
    if (!u_sink.offered_in_window)
      fail("first report not offered while res_ready was low");
    note("first report offered while res_ready was low");
    u_sink.set_mode(READY_HIGH);
  endtask

  // Count the cells over the threshold
  // count_cell and count_above share their samples and code, with THRESHOLD
  // at the median magnitude and one above it. The figures of all cases
  // together set every bit of OVER_COUNT.
  task automatic test_over_count();
    int cell_threshold;
    int cell_count;

    // Count every cell of 1,800 hypotheses, the largest count of a pass
    load_case("count_all");
    load_code_words();
    configure();
    start_pass();
    finish_pass();
    if (over_count != 32 * 16 * 1800)
      fail($sformatf("count_all gives OVER_COUNT %0d, not the 921,600 cells of a pass with S = 1,800", over_count));

    // Move THRESHOLD from the median magnitude to one above it
    load_case("count_cell");
    load_code_words();
    configure();
    start_pass();
    finish_pass();
    cell_threshold = cfg[8];
    cell_count = over_count;
    load_case("count_above");
    if (cfg[8] != cell_threshold + 1)
      fail($sformatf("count_above has THRESHOLD %0d, not one above the %0d of count_cell", cfg[8], cell_threshold));
    load_code_words();
    configure();
    start_pass();
    finish_pass();
    if (over_count >= cell_count)
      fail($sformatf("OVER_COUNT %0d at THRESHOLD %0d, not below the %0d at THRESHOLD %0d",
                     over_count, cfg[8], cell_count, cell_threshold));
    note($sformatf("THRESHOLD %0d counts %0d cells and %0d counts %0d, so %0d cells have magnitude %0d",
                   cell_threshold, cell_count, cfg[8], over_count, cell_count - over_count, cell_threshold));

    // Raise DONE while the core is in reset, with another count in OVER_COUNT
    // rst_n falls 100 ps after the edge that takes the fourth report, so the
    // DONE event reaches the registers after CORE_READY has fallen.
    load_case("count_cell");
    load_code_words();
    configure();
    cut_last_report(0.1, "OVER_COUNT from a pass ended under rst_n");

    // Abort in the combine phase, with part of a count in the detector
    load_case("count_abort");
    load_code_words();
    configure();
    start_pass();
    wait_samples();
    wait_clk(cfg[11] / 2);
    reg_write(CONTROL, 32'h2, 300);
    expect_status(5'b11000, 5'b11111, "after ABORT in the combine phase");
    if (u_sink.count != 0)
      fail($sformatf("%0d reports sent before ABORT in the combine phase", u_sink.count));
    u_sink.allowed = 0;
    reg_expect(IRQ_STATUS, 32'h0, 32'h1);
    expect_over_count_kept("after ABORT in the combine phase");
    note($sformatf("ABORT in the combine phase left OVER_COUNT at %0d", over_count));

    // Run the whole pass, which must count from zero again
    start_pass();
    finish_pass();
  endtask

  // Time and clk cycle for messages
  function automatic string stamp();
    return $sformatf("at %0.3f ns, clk cycle %0d", $realtime, u_sink.cycle);
  endfunction

  // Load only the code words that the case uses
  // The primary code fills words 0 up, the secondary code words B up, so the
  // other words keep whatever they held. With spoil_first word 0 is written
  // inverted, for a later write to mend.
  task automatic load_code_words(input bit spoil_first = 0);
    int next_address;
    int primary_words;
    int secondary_words;
    int word;
    primary_words = (cfg[0] + 63) / 64;
    secondary_words = (cfg[1] + 63) / 64;
    reg_write(CODE_ADDR, 0);
    for (int i = 0; i < primary_words + secondary_words; i++) begin
      word = i < primary_words ? i : (cfg[2] + i - primary_words) % 256;
      if (i > 0 && word != next_address)
        reg_write(CODE_ADDR, word);
      if (i == 0 && spoil_first) begin
        reg_write(CODE_DATA_LO, ~code[0][31:0]);
        reg_write(CODE_DATA_HI, ~code[0][63:32], 200);
      end else begin
        reg_write(CODE_DATA_LO, code[word][31:0]);
        reg_write(CODE_DATA_HI, code[word][63:32], 200);
      end
      next_address = (word + 1) % 256;
    end
    reg_expect(CODE_ADDR, next_address);
    note($sformatf("code of %s loaded, %0d primary and %0d secondary words", case_name,
                   primary_words, secondary_words));
  endtask

  // Sample source rule, smp_ready bound and dry spells

  realtime     last_clk_edge = 0;
  int          held_stream = -1;
  int          offer_stream = -1;
  logic [31:0] held_data = '0;
  int          ready_wait = 0;
  longint      dry_low_cycles = 0;
  longint      dry_ready_cycles = 0;

  function automatic bit samples_owed();
    return rst_n && u_source.accept_allowed && u_source.transfers < u_source.total;
  endfunction

  // Check that the bench's source keeps an offer that was not taken, valid and
  // data unchanged, until the transfer. A new stream (arm, refuse, disarm or a
  // reset) may withdraw an offer raised before it.
  always @(posedge clk) begin
    if (held_stream == u_source.stream && rst_n) begin
      if (smp_valid !== 1'b1)
        fail($sformatf("sample source dropped smp_valid before the transfer (group %0d), %s",
                       u_source.transfers, stamp()));
      if (smp_data !== held_data)
        fail($sformatf("sample source changed smp_data from 0x%08h to 0x%08h before the transfer (group %0d), %s",
                       held_data, smp_data, u_source.transfers, stamp()));
    end
    if (smp_valid !== 1'b1)
      offer_stream = u_source.stream;
    held_stream = (smp_valid === 1'b1 && smp_ready !== 1'b1 && samples_owed() && offer_stream == u_source.stream) ?
                  u_source.stream : -1;
    held_data = smp_data;
  end

  always @(posedge clk)
    last_clk_edge = $realtime;

  // Bound the cycles that smp_ready stays 0 while a group is offered, res_ready
  // is 1 and the pass owes samples
  always @(posedge clk) begin
    if (samples_owed() && u_source.transfers > 0 && !u_source.abort_pending &&
        smp_valid === 1'b1 && res_ready === 1'b1 && smp_ready !== 1'b1) begin
      ready_wait++;
      if (ready_wait > 3)
        fail($sformatf("smp_ready 0 for %0d edges with smp_valid and res_ready 1 and %0d groups owed, %s",
                       ready_wait, u_source.total - u_source.transfers, stamp()));
    end else begin
      ready_wait = 0;
    end
    if (samples_owed() && u_source.transfers > 0 && smp_valid === 1'b0) begin
      if (res_ready === 1'b0)
        dry_low_cycles++;
      else if (smp_ready !== 1'b1)
        dry_ready_cycles++;
    end
  end

  // Stall against control

  // Write with a bound on the wait states and report them
  task automatic bounded_write(input logic [11:0] address, input logic [31:0] data, input string what);
    reg_write(address, data, 300);
    note($sformatf("%s completed after %0d wait states, res_ready %0d", what, u_apb.last_waits, res_ready));
  endtask

  // Finish a pass whose sink holds res_ready at 0 once the last report is in.
  // DONE, the DONE event and irq must follow while res_ready stays 0.
  task automatic finish_held_pass(input string what);
    realtime delay;
    wait_samples();
    wait_done();
    delay = $realtime - u_sink.last_report_time;
    if (res_ready !== 0)
      fail($sformatf("res_ready is 1 when DONE is read (%s), %s", what, stamp()));
    if (delay > 3000.0)
      fail($sformatf("DONE read %0.1f ns after the last report (%s), bound 300 pclk cycles", delay, what));
    expect_irq(1, $sformatf("after DONE with res_ready 0 (%s)", what));
    expect_status(5'b10010, 5'b11111, $sformatf("after DONE with res_ready 0 (%s)", what));
    reg_expect(IRQ_STATUS, 32'h1);
    compare_reports(cfg[9][7:0]);
    reg_expect(COMBINE_CYCLES, cfg[11]);
    reg_expect(PASS_COUNT, passes_since_reset);
    check_over_count($sformatf("after DONE with res_ready 0 (%s)", what));
    reg_write(IRQ_STATUS, 32'h1);
    expect_irq(0, "after the DONE event was cleared");
    if (res_ready !== 0)
      fail($sformatf("res_ready rose before the checks after DONE ended (%s)", what));
    note($sformatf("%s: DONE read %0.1f ns after the last report, irq 1, res_ready 0 throughout", what, delay));
    wait_clk(200);
    u_sink.allowed = 0;
  endtask

  task automatic test_stall_control();
    bit watching;
    load_case("short_epochs");

    // Watch that res_ready stays 0 until the pulses begin
    watching = 1;
    fork
      while (watching) begin
        @(posedge clk);
        if (watching && res_ready !== 0)
          fail($sformatf("res_ready rose before the sink was armed, %s", stamp()));
      end
    join_none

    // Load the code, word 0 wrong on purpose, and the configuration
    load_code_words(1);
    configure(1);
    note("code and configuration loaded with res_ready 0 since reset");

    // Start while stalled, then abort
    u_source.arm(cfg[12], 0, 0);
    u_sink.expect_pass();
    bounded_write(CONTROL, 32'h1, "START");
    passes_since_reset++;
    expect_status(5'b10001, 5'b11111, "after START with res_ready 0");
    wait_clk(300);
    if (u_source.transfers != 0)
      fail($sformatf("%0d groups taken while res_ready was 0", u_source.transfers));
    bounded_write(CONTROL, 32'h2, "ABORT");
    u_source.refuse();
    expect_status(5'b11000, 5'b11111, "after ABORT with res_ready 0");
    expect_over_count_kept("after ABORT with res_ready 0");
    reg_expect(IRQ_STATUS, 32'h0);
    u_sink.allowed = 0;

    // Mend word 0 and start again, still stalled
    reg_write(CODE_ADDR, 0);
    reg_write(CODE_DATA_LO, code[0][31:0]);
    bounded_write(CODE_DATA_HI, code[0][63:32], "code write after ABORT");
    reg_expect(CODE_ADDR, 1);
    u_source.arm(cfg[12], 0, 0);
    u_sink.expect_pass();
    bounded_write(CONTROL, 32'h1, "START after ABORT");
    passes_since_reset++;
    expect_status(5'b10001, 5'b11111, "after the second START with res_ready 0");
    wait_clk(300);
    if (u_source.transfers != 0)
      fail($sformatf("%0d groups taken while res_ready was 0", u_source.transfers));
    note("no group taken while res_ready was 0");

    // Run the pass on single-cycle pulses of res_ready
    watching = 0;
    u_sink.seed(seed);
    u_sink.pulses = 0;
    u_sink.take_limit = 4;
    u_sink.set_mode(READY_PULSE);
    note("res_ready pulsed for single cycles, 2 to 9 cycles apart");
    finish_held_pass("pulses");
    note($sformatf("%0d pulses of res_ready in the pass", u_sink.pulses));

    // Take the last report and drop res_ready at once
    start_pass(0, 0, READY_TAKE_SOME);
    finish_held_pass("res_ready dropped after the last report");
    u_sink.set_mode(READY_HIGH);
  endtask

  // Resets between edges
  // An RTL simulation resets every flop of a domain at the same edge, so
  // these runs show what the ports and STATUS give, not the timing of the
  // reset net.

  // Release presetn just before a pclk edge and read ID in the first cycle.
  // The logic is reset up to the fourth edge, so at least three wait states.
  task automatic release_apb_reset(input int ordinary_waits, input string when);
    logic [31:0] data;
    int          waits;
    @(posedge pclk);
    #9.7;
    presetn = 1;
    u_apb.run(APB_ACCESS, 0, ID, 32'h0, 32'hFFFF_FFFF, 200, 1);
    data = u_apb.read_data;
    waits = u_apb.last_waits;
    if (u_apb.error || data[31:16] !== 16'h4143 || data[7:0] !== 8'(lanes))
      fail($sformatf("ID read in the first pclk cycle after presetn (%s) gave 0x%08h, pslverr %0d",
                     when, data, u_apb.error));
    if (waits < 3)
      fail($sformatf("ID read in the first pclk cycle after presetn (%s) completed after %0d wait states, within the reset",
                     when, waits));
    if (waits > ordinary_waits + 4)
      fail($sformatf("ID read in the first pclk cycle after presetn (%s) took %0d wait states, an ordinary read %0d",
                     when, waits, ordinary_waits));
    note($sformatf("presetn released 0.3 ns before an edge (%s), first read after %0d wait states, an ordinary read %0d",
                   when, waits, ordinary_waits));
  endtask

  // Open a START and assert presetn 0.3 ns before edge offset of it, counted
  // from the first edge with penable (-1 is the setup edge), then release it.
  // The command goes out 1 ns after an edge, so the setup edge is 19 ns on.
  task automatic cut_start(input int offset, input int ordinary_waits, input string when);
    pass_count_known = 0;
    @(posedge pclk);
    fork
      begin
        #(29.7 + 10.0 * offset);
        presetn = 0;
        #0.02;
        if (apb_pready !== 0)
          fail($sformatf("apb_pready high 20 ps after presetn fell (%s)", when));
      end
    join_none
    #11;
    u_apb.run(APB_OPEN_WRITE, 1, CONTROL, 32'h1);
    wait (presetn === 0);
    note($sformatf("presetn asserted 0.3 ns before edge %0d of a START (%s)", offset, when));
    wait_pclk(3);
    #1;
    u_apb.run(APB_IDLE, 0, 12'h0, 32'h0, 32'hFFFF_FFFF, 0, 1);
    wait_pclk(5);
    release_apb_reset(ordinary_waits, when);
  endtask

  // Idle engine: the cut START runs the pass as configured, or none
  task automatic cut_start_idle(input int offset, input int ordinary_waits);
    logic [31:0] status;
    configure(1);
    u_source.arm(cfg[12], 0, 0);
    u_sink.expect_pass();
    u_sink.set_mode(READY_HIGH);
    cut_start(offset, ordinary_waits, "engine idle");
    wait_pclk(100);
    reg_read(STATUS, status);
    if (u_source.transfers == 0) begin
      if (status[BUSY] || status[DONE])
        fail($sformatf("STATUS 0x%02h with no group taken after a START cut by presetn", status[4:0]));
      u_source.refuse();
      u_sink.allowed = 0;
      note($sformatf("START cut at edge %0d ran no pass, STATUS 0x%02h", offset, status[4:0]));
      configure(1);
      start_pass();
      finish_pass();
    end else begin
      if (!status[BUSY])
        fail($sformatf("STATUS 0x%02h while the pass of a START cut by presetn takes samples", status[4:0]));
      passes_since_reset++;
      note($sformatf("START cut at edge %0d ran its pass, %0d groups taken so far", offset,
                     u_source.transfers));
      finish_pass();
    end
  endtask

  // Busy engine: presetn with irq high and a read offered, then cut STARTs.
  // The running pass keeps streaming and reports as configured.
  task automatic cut_start_busy(input int ordinary_waits);
    int taken_before;
    configure(3);
    start_pass();
    refused(1, CONTROL, 32'h1, "START while BUSY");
    expect_irq(1, "after a refused start with the ERROR event enabled");
    expect_over_count_kept("after START was refused while BUSY");
    while (u_source.transfers < cfg[12] / 5)
      @(posedge clk);

    // Check pready at once and irq from the third edge
    u_apb.run(APB_OPEN_READ, 0, STATUS);
    #8.7;
    taken_before = u_source.transfers;
    presetn = 0;
    pass_count_known = 0;
    #0.02;
    if (apb_pready !== 0)
      fail("apb_pready high 20 ps after presetn fell with a read offered");
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge pclk);
      #1;
      if (edge_count < 3 && irq !== 1)
        fail($sformatf("irq fell at pclk edge %0d after presetn, before the third", edge_count));
      if (edge_count == 3 && irq !== 0)
        fail("irq still 1 after the third pclk edge after presetn");
    end
    note("presetn asserted 0.3 ns before a read completed: apb_pready 0 at once, irq 0 from the third edge");
    u_apb.run(APB_IDLE, 0, 12'h0, 32'h0, 32'hFFFF_FFFF, 0, 1);
    wait_pclk(5);
    release_apb_reset(ordinary_waits, "read offered");
    expect_reset_values(1);
    if (u_source.transfers <= taken_before || u_source.transfers >= cfg[12])
      fail($sformatf("pass not streaming across presetn: %0d groups before, %0d after", taken_before,
                     u_source.transfers));

    // Cut STARTs while streaming and while combining
    while (u_source.transfers < cfg[12] / 2)
      @(posedge clk);
    taken_before = u_source.transfers;
    cut_start(0, ordinary_waits, "pass streaming");
    if (u_source.transfers <= taken_before)
      fail("pass stopped streaming after a START cut by presetn");
    wait_samples();
    cut_start(1, ordinary_waits, "pass combining");

    // Finish: the cut STARTs may have set START_ERROR
    wait_done();
    compare_reports(cfg[9][7:0]);
    u_sink.allowed = 0;
    expect_status(5'b10010, 5'b11011, "after DONE of the pass that ran across presetn");
    reg_expect(IRQ_STATUS, 32'h1, 32'h1);
    reg_write(IRQ_STATUS, 32'h3);
    reg_expect(COMBINE_CYCLES, cfg[11]);
    check_over_count("after DONE of the pass that ran across presetn");
    note("the pass ran on across three presetn pulses and reported as configured");
    wait_clk(200);
  endtask

  // Read STATUS with the setup edge at the first pclk edge from earliest on
  task automatic read_status_from(input realtime earliest, output logic [31:0] status);
    do
      @(posedge pclk);
    while ($realtime + 10.0 < earliest);
    #1;
    u_apb.run(APB_ACCESS, 0, STATUS, 32'h0, 32'hFFFF_FFFF, 200, 1);
    status = u_apb.read_data;
    if (u_apb.error)
      fail("read of STATUS returned pslverr");
  endtask

  // Hold rst_n low for some pclk cycles and release it just before a clk
  // edge, reading STATUS. CORE_READY reads 0 from three pclk cycles after the
  // fall until the synchronized reset ends (fourth clk edge after the rise),
  // and 1 from three pclk cycles after that. DONE may rise during the reset
  // only when the fourth report was taken before it.
  task automatic watch_core_reset(input realtime fall_time, input int hold_cycles, input string when,
                                  input bit done_allowed = 0);
    logic [31:0] status;
    realtime     rise_time;
    realtime     ready_time;
    int          low_reads;
    realtime     first_low;

    // Read from three pclk cycles after the fall until shortly before the rise
    low_reads = 0;
    read_status_from(fall_time + 30.0, status);
    first_low = u_apb.last_setup_time - fall_time;
    do begin
      low_reads++;
      if (status[CORE_READY] || status[BUSY] || (status[DONE] && !done_allowed))
        fail($sformatf("STATUS 0x%02h in a read begun %0.3f ns after rst_n fell (%s)",
                       status[4:0], u_apb.last_setup_time - fall_time, when));
      if ($realtime > fall_time + 10.0 * hold_cycles - 80.0)
        break;
      reg_read(STATUS, status);
    end while (1);

    // Release rst_n 0.2 ns before a clk edge and count four edges
    while ($realtime < fall_time + 10.0 * hold_cycles)
      @(posedge clk);
    #(period_ns - 0.2);
    rst_n = 1;
    rise_time = $realtime;
    repeat (4)
      @(posedge clk);
    ready_time = $realtime;

    // Read from three pclk cycles after the synchronized reset ended
    read_status_from(ready_time + 30.0, status);
    if (!status[CORE_READY])
      fail($sformatf("CORE_READY 0 in a read begun %0.3f ns after the synchronized reset ended (%s)",
                     u_apb.last_setup_time - ready_time, when));
    note($sformatf("rst_n low %0.1f ns (%s): CORE_READY 0 in %0d reads from %0.1f ns after the fall, 1 in a read begun %0.1f ns after the synchronized reset ended",
                   rise_time - fall_time, when, low_reads, first_low, u_apb.last_setup_time - ready_time));
  endtask

  // Assert rst_n 0.2 ns before the next clk edge
  task automatic core_reset_before_edge(output realtime fall_time, output bit valid_before);
    bit ready_before;
    #0.05;
    #(last_clk_edge + period_ns - 0.3 - $realtime);
    ready_before = smp_ready;
    valid_before = res_valid;
    #0.1;
    rst_n = 0;
    fall_time = $realtime;
    passes_since_reset = 0;
    u_sink.allowed = 0;
    u_source.offer_only(cfg[12]);
    #0.02;
    if (smp_ready !== 0 || res_valid !== 0)
      fail($sformatf("20 ps after rst_n fell smp_ready is %0d (was %0d) and res_valid %0d (was %0d)",
                     smp_ready, ready_before, res_valid, valid_before));
  endtask

  // Check what a pass cut by rst_n leaves. DONE, the DONE event and irq
  // (DONE enabled) are raised exactly when the fourth report was taken.
  task automatic check_cut_pass(input string when);
    logic [31:0] status;
    logic [31:0] pending;
    bit          done_expected;
    done_expected = u_sink.count == 4;
    u_sink.set_mode(READY_HIGH);
    wait_clk(1000);
    reg_read(STATUS, status);
    reg_read(IRQ_STATUS, pending);
    if (status[BUSY] || status[ABORTED] || !status[CORE_READY])
      fail($sformatf("STATUS 0x%02h after rst_n cut a pass (%s)", status[4:0], when));
    if (status[DONE] != done_expected || pending[0] != done_expected || irq !== done_expected)
      fail($sformatf("DONE %0d, DONE event %0d and irq %0d after rst_n cut a pass with %0d reports taken, expected %0d (%s)",
                     status[DONE], pending[0], irq, u_sink.count, done_expected, when));
    if (done_expected) begin
      reg_expect(COMBINE_CYCLES, cfg[11]);
      check_over_count($sformatf("after DONE of a pass cut by rst_n (%s)", when));
    end else begin
      expect_over_count_kept($sformatf("after rst_n cut a pass (%s)", when));
    end
    reg_expect(PASS_COUNT, 0);
    pass_count_known = 1;
    reg_write(IRQ_STATUS, 32'h3);
    note($sformatf("rst_n cut the pass with %0d reports taken (%s): no report after, DONE %0d", u_sink.count,
                   when, status[DONE]));
  endtask

  // Hold the fourth report with res_ready low, let res_ready rise so that
  // edge E takes it, and assert rst_n at offset ns from E. The report is
  // taken and DONE raised exactly when rst_n falls after E. A whole pass
  // follows the reset.
  task automatic cut_last_report(input real offset, input string when);
    realtime edge_time;
    realtime fall_time;
    bit      taken;
    taken = offset > 0.0;
    u_sink.take_limit = 3;
    start_pass(0, 0, READY_TAKE_SOME);
    wait_samples();
    for (int i = 0; !(u_sink.count == 3 && res_valid); i++) begin
      if (i > 4 * cfg[11] + 40000)
        fail("fourth report never offered");
      @(posedge clk);
    end
    wait_clk(5);

    // Raise res_ready at the next falling edge but one, ahead of edge E
    #0.1;
    u_sink.set_mode(READY_HIGH);
    edge_time = last_clk_edge + 2.0 * period_ns;
    #(edge_time + offset - $realtime);
    rst_n = 0;
    fall_time = $realtime;
    u_sink.allowed = taken;
    u_source.offer_only(cfg[12]);
    #0.02;
    if (smp_ready !== 0 || res_valid !== 0)
      fail($sformatf("20 ps after rst_n fell smp_ready is %0d and res_valid %0d (%s)", smp_ready, res_valid, when));

    // Check the transfer at E and the reports taken
    if ($realtime < edge_time + 0.05)
      #(edge_time + 0.05 - $realtime);
    u_sink.allowed = 0;
    if (u_sink.count != (taken ? 4 : 3))
      fail($sformatf("%0d reports taken by edge E with rst_n falling %0.3f ns from it, expected %0d (%s)",
                     u_sink.count, fall_time - edge_time, taken ? 4 : 3, when));
    if (taken && (u_sink.last_report_time < edge_time - 0.001 || u_sink.last_report_time > edge_time + 0.001))
      fail($sformatf("last report taken at %0.3f ns, not at edge E %0.3f ns (%s)", u_sink.last_report_time, edge_time, when));
    for (int rank = 0; rank < u_sink.count; rank++)
      if (!report_matches(rank, u_sink.reports[rank], cfg[9][7:0]))
        fail($sformatf("report %0d before rst_n differs from the expected one (%s)", rank, when));
    passes_since_reset = 0;
    note($sformatf("rst_n asserted %0.3f ns from edge E (%s): %0d reports taken", fall_time - edge_time, when,
                   u_sink.count));

    // Check DONE, the DONE event and irq, then run a whole pass
    watch_core_reset(fall_time, 15, when, taken);
    check_cut_pass(when);
    u_sink.take_limit = 4;
    start_pass();
    finish_pass();
  endtask

  task automatic test_reset_edge();
    int      ordinary_waits;
    longint  first;
    longint  reference [0:3];
    longint  target;
    int      expected_count;
    realtime fall_time;
    bit      valid_before;
    int      offsets [0:3];
    bit      done_allowed;

    // presetn at the edges of a START, with every setting away from its reset value
    load_case("threshold");
    load_code_words();
    reg_read(ID, ordinary_waits);
    ordinary_waits = u_apb.last_waits;
    for (int offset = -2; offset <= 2; offset++)
      cut_start_idle(offset, ordinary_waits);
    cut_start_busy(ordinary_waits);

    // rst_n in mid-traffic, then a reference pass for the report cycles
    load_case("one_epoch");
    load_code_words();
    configure(1);
    start_pass();
    while (u_source.transfers < cfg[12] / 2)
      @(posedge clk);
    @(posedge clk);
    core_reset_before_edge(fall_time, valid_before);
    note("rst_n asserted 0.2 ns before a clk edge in mid-traffic, smp_ready 0 at once");
    watch_core_reset(fall_time, 15, "mid-traffic");
    check_cut_pass("mid-traffic");
    start_pass();
    first = u_source.first_transfer_cycle;
    finish_pass();
    for (int i = 0; i < 4; i++)
      reference[i] = u_sink.report_cycles[i] - first;
    note($sformatf("reports taken %0d, %0d, %0d and %0d cycles after the first group",
                   reference[0], reference[1], reference[2], reference[3]));

    // Assert rst_n around the edge that takes the held last report
    cut_last_report(-(period_ns + 0.1), "a cycle before");
    cut_last_report(-0.1, "100 ps before");
    cut_last_report(0.1, "100 ps after");
    cut_last_report(period_ns + 0.1, "a cycle after");
    cut_last_report(10.0 * period_ns + 0.1, "ten cycles after");

    // Assert rst_n near the last report of a streaming pass, edges counted from the reference
    offsets = '{1, 0, -1, -3};
    foreach (offsets[k]) begin
      start_pass();
      first = u_source.first_transfer_cycle;
      target = first + reference[3] - offsets[k];
      expected_count = 0;
      for (int i = 0; i < 4; i++)
        if (first + reference[i] < target)
          expected_count++;
      forever begin
        @(posedge clk);
        #0.1;
        if (u_sink.cycle >= target - 1)
          break;
      end
      core_reset_before_edge(fall_time, valid_before);
      if (u_sink.count != expected_count)
        fail($sformatf("%0d reports taken before clk cycle %0d, the reference pass gives %0d",
                       u_sink.count, target, expected_count));
      note($sformatf("rst_n asserted 0.2 ns before clk cycle %0d, the last report's edge %0d", target, -offsets[k]));
      done_allowed = expected_count == 4;
      watch_core_reset(fall_time, 12, $sformatf("last report's edge %0d", -offsets[k]), done_allowed);
      check_cut_pass($sformatf("last report's edge %0d", -offsets[k]));
    end

    // Show that a whole pass still runs
    start_pass();
    finish_pass();

    // Write START around the edge that takes the last report
    test_start_meets_end();
  endtask

  // START at the end of a pass

  realtime irq_rise_time = 0;
  bit      irq_high = 0;

  // Note the pclk edge at which irq rises, sampled half a cycle later
  always @(negedge pclk) begin
    if (irq === 1'b1 && !irq_high)
      irq_rise_time = $realtime - 5.0;
    irq_high = irq === 1'b1;
  end

  // Hold the fourth report with res_ready low, then write START with its
  // first access edge A at offset ns from the clk edge E that takes the
  // report. The START is either refused as START while BUSY and the pass ends
  // with DONE, or it waits for the pass's DONE event and starts a whole pass.
  // A START taken at or after E can't reach the clk side before E, so it must
  // start the pass. One taken 30 ns or more before E must be refused, which
  // leaves the crossing a pclk cycle and a few clk cycles. Either outcome
  // passes in between.
  task automatic start_meets_end(input real offset, output bit accepted);
    realtime base;
    realtime planned;
    realtime target;
    realtime edge_time;
    realtime access_time;
    realtime done_time;
    real     measured;
    int      delay_cycles;
    int      waits;
    logic    error;
    string   when;

    // Run a pass up to its held fourth report
    u_sink.take_limit = 3;
    start_pass(0, 0, READY_TAKE_SOME);
    wait_samples();
    for (int i = 0; !(u_sink.count == 3 && res_valid); i++) begin
      if (i > 4 * cfg[11] + 40000)
        fail("fourth report never offered");
      @(posedge clk);
    end
    wait_clk(5);
    if (irq !== 0)
      fail("irq high before the end of the pass");

    // Offer the samples of a next pass, which only an accepted START may take
    u_source.arm(cfg[12], 0, 0);

    // Write START with A on a pclk edge, and raise res_ready for E at A - offset
    @(posedge pclk);
    base = $realtime;
    delay_cycles = offset > 17.0 ? int'($ceil((offset - 17.0) / 10.0)) : 0;
    planned = base + 10.0 * (delay_cycles + 2);
    target = planned - offset;
    fork
      begin
        #(10.0 * delay_cycles + 1.0);
        u_apb.run(APB_ACCESS, 1, CONTROL, 32'h1, 32'hFFFF_FFFF, 300, 1);
      end
      begin
        do
          @(posedge clk);
        while ($realtime + 2.0 * period_ns < target - 0.001);
        edge_time = $realtime + 2.0 * period_ns;
        #0.1;
        u_sink.set_mode(READY_HIGH);
        #(edge_time + 0.05 - $realtime);
        u_sink.allowed = 0;
      end
    join
    error = u_apb.error;
    waits = u_apb.last_waits;
    done_time = u_apb.last_edge_time;
    access_time = u_apb.last_setup_time + 10.0;
    measured = access_time - edge_time;
    when = $sformatf("START %0.3f ns from edge E", measured);
    if (access_time < planned - 0.001 || access_time > planned + 0.001)
      fail($sformatf("START first access edge at %0.3f ns, planned %0.3f ns", access_time, planned));

    // Check the ending pass: four reports, the last one at E
    if (u_sink.count != 4)
      fail($sformatf("%0d reports taken by edge E (%s)", u_sink.count, when));
    if (u_sink.last_report_time < edge_time - 0.001 || u_sink.last_report_time > edge_time + 0.001)
      fail($sformatf("last report taken at %0.3f ns, not at edge E %0.3f ns (%s)", u_sink.last_report_time,
                     edge_time, when));
    compare_reports(cfg[9][7:0]);
    u_sink.take_limit = 4;
    accepted = !error;
    if (accepted)
      note($sformatf("%s: accepted after %0d wait states", when, waits));
    else
      note($sformatf("%s: refused with pslverr after %0d wait states", when, waits));
    if (measured <= -30.0 && accepted)
      fail($sformatf("START accepted although it was taken %0.3f ns before edge E", -measured));
    if (measured >= 0.0 && !accepted)
      fail($sformatf("START refused although it was taken %0.3f ns after edge E", measured));

    // Refused: the pass ends with DONE, START_ERROR and both events, and no pass follows
    if (!accepted) begin
      u_source.refuse();
      wait_done();
      expect_status(5'b10110, 5'b11111, $sformatf("after DONE with the START refused (%s)", when));
      reg_expect(IRQ_STATUS, 32'h3);
      expect_irq(1, $sformatf("after DONE with the START refused (%s)", when));
      reg_expect(COMBINE_CYCLES, cfg[11]);
      reg_expect(PASS_COUNT, passes_since_reset);
      reg_write(IRQ_STATUS, 32'h3);
      expect_irq(0, "after both events were cleared");
      wait_clk(200);
      u_source.disarm();
      note($sformatf("START refused (%s): the pass ended with DONE, START_ERROR set, no pass started", when));
      return;
    end

    // Accepted: the DONE event of the ending pass came first, then the new pass
    if (irq_rise_time < edge_time || irq_rise_time > done_time)
      fail($sformatf("irq rose at %0.3f ns, not between edge E %0.3f ns and the end of the START at %0.3f ns (%s)",
                     irq_rise_time, edge_time, done_time, when));
    passes_since_reset++;
    expect_status(5'b10001, 5'b11111, $sformatf("after the START was accepted (%s)", when));
    reg_expect(IRQ_STATUS, 32'h1);
    if (irq !== 1)
      fail($sformatf("irq fell after the START was accepted (%s)", when));
    reg_expect(COMBINE_CYCLES, cfg[11]);

    // PASS_COUNT counts starts, so it already holds the new pass
    reg_expect(PASS_COUNT, passes_since_reset);
    reg_write(IRQ_STATUS, 32'h1);
    expect_irq(0, "after the DONE event of the ending pass was cleared");
    note($sformatf("START accepted (%s): irq rose %0.1f ns before the write completed, pass %0d started",
                   when, done_time - irq_rise_time, passes_since_reset - 1));
    u_sink.expect_pass();
    finish_pass();
  endtask

  task automatic test_start_meets_end();
    real offsets [0:12];
    bit  accepted;
    int  accepted_count;
    int  refused_count;
    offsets = '{-60.0, -30.0, -20.0, -16.0, -15.0, -14.0, -13.0, -12.0, -11.0, -10.0, -5.0, 1.0, 30.0};
    accepted_count = 0;
    refused_count = 0;
    foreach (offsets[k]) begin
      start_meets_end(offsets[k], accepted);
      if (accepted)
        accepted_count++;
      else
        refused_count++;
    end
    if (accepted_count == 0 || refused_count == 0)
      fail($sformatf("START at the end of a pass: %0d accepted and %0d refused, both outcomes expected",
                     accepted_count, refused_count));
    note($sformatf("START at the end of a pass: %0d accepted, %0d refused", accepted_count, refused_count));
  endtask

  // Sample source rule

  // Drop res_ready about extra groups before the source runs dry after group
  // dry_at, then bring back res_ready and data in the order given: 0
  // res_ready first, 1 data first, 2 dry where it stands before res_ready falls
  task automatic dry_spell(input int dry_at, input int extra, input int order);
    int base;
    do begin
      @(posedge clk);
      #0.1;
    end while (u_source.transfers < dry_at - extra);
    base = u_source.transfers;
    if (order == 2) begin
      u_source.supply = base;
      wait_clk(10);
    end else begin
      u_source.supply = dry_at;
    end
    u_sink.set_mode(READY_LOW);
    wait_clk(20);
    note($sformatf("res_ready 0 at group %0d, %0d more taken, smp_valid %0d, smp_ready %0d",
                   base, u_source.transfers - base, smp_valid, smp_ready));
    if (smp_ready !== 0)
      fail($sformatf("smp_ready 1 twenty cycles after res_ready fell, %s", stamp()));
    if (order == 1) begin
      u_source.supply = u_source.total;
      wait_clk(20);
      u_sink.set_mode(READY_HIGH);
    end else begin
      u_sink.set_mode(READY_HIGH);
      wait_clk(20);
      if (smp_valid === 0 && smp_ready !== 0)
        fail($sformatf("smp_ready 1 while the source is dry and samples are owed, %s", stamp()));
      u_source.supply = u_source.total;
    end
    base = u_source.transfers;
    wait_clk(10);
    if (u_source.transfers == base && base < u_source.total)
      fail($sformatf("no group taken within 10 cycles of data and res_ready back, %s", stamp()));
  endtask

  task automatic test_source_rule();
    int total;
    load_case("short_epochs");
    load_code_words();
    configure();
    total = cfg[12];
    dry_low_cycles = 0;
    dry_ready_cycles = 0;
    start_pass();
    dry_spell(101, 1, 0);
    dry_spell(302, 2, 0);
    dry_spell(512, 3, 0);
    dry_spell(804, 4, 0);
    dry_spell(1102, 2, 1);
    dry_spell(1400, 0, 2);
    dry_spell(1700, 8, 0);
    dry_spell(total - 1, 3, 0);
    note($sformatf("source dry for %0d cycles with res_ready 0 and %0d with res_ready 1 and smp_ready 0",
                   dry_low_cycles, dry_ready_cycles));
    if (dry_low_cycles == 0 || dry_ready_cycles == 0)
      fail("the source never ran dry in both states");
    finish_pass();
  endtask

  // Watchdog, scaled with the clock period
  task automatic watchdog(input real microseconds);
    fork
      begin
        #(microseconds * 1000.0 * period_ns / 0.941);
        fail($sformatf("watchdog: %s not finished after %0.0f us", test_name, microseconds * period_ns / 0.941));
      end
    join_none
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns given, clk runs at %0.3f ns", period_ns);
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("cases=%s", case_dir));
    $display("test %s, seed %0d, clk %0.3f ns, pclk 10 ns, cases in %s", test_name, seed, period_ns, case_dir);
    clocks_running = 1;

    case (test_name)
      "workload": watchdog(300);
      "stalls": watchdog(800);
      "reset_core": watchdog(500);
      "reset_apb": watchdog(500);
      "apb": watchdog(800);
      "lengths": watchdog(800);
      "doppler": watchdog(600);
      "detector": watchdog(900);
      "stall_control": watchdog(300);
      "reset_edge": watchdog(400);
      "source_rule": watchdog(200);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    reset_all(test_name == "stall_control");
    bench_ready = 1;
  end

  task automatic finish_run();
    note($sformatf("test %s finished", test_name));
    $display("BENCH PASS");
    $finish;
  endtask

  // Each run has its own process, which keeps every generated function small
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "apb") begin
      test_apb();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "lengths") begin
      run_case("short_epochs");
      run_case("one_epoch");
      run_case("long_code");
      run_case("odd_segments");
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "doppler") begin
      test_doppler();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "detector") begin
      test_tie();
      run_case("saturate");
      run_case("threshold");
      run_case("high_shift");
      test_over_count();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "stall_control") begin
      test_stall_control();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_edge") begin
      test_reset_edge();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "source_rule") begin
      test_source_rule();
      finish_run();
    end
  end

  // Check that apb_pready stays low while presetn is low
  always @(posedge pclk)
    if (!presetn && apb_pready)
      fail($sformatf("apb_pready high at a pclk edge while presetn was low (psel %0d, penable %0d)",
                          apb_psel, apb_penable));

  // Check that rst_n gates smp_ready and res_valid at once in mission mode
  // The check waits 1 ps after each event, so that the gates settle first.
  // The sample source and the result sink check both at every clk edge too.
  always @(negedge rst_n or posedge smp_ready or posedge res_valid)
  begin : reset_gates_handshakes
    #0.001;
    if (!scan_mode && rst_n === 1'b0 && (smp_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("reset_gates_handshakes: smp_ready %0d and res_valid %0d while rst_n is low, %s",
                     smp_ready, res_valid, stamp()));
  end

  // Check at the ports that scan_mode bypasses both reset synchronizers
  // With scan_mode high the pclk logic is reset at the first edge with presetn
  // low, so irq falls there, and a read set up at the first edge after presetn
  // rises takes no extra wait state. The synchronized core reset ends as rst_n
  // rises, so a read sampled more than three pclk cycles later shows
  // CORE_READY. A read is taken as sampled at the edge after its setup edge.
  int      scan_fewest_waits = 1000;
  int      scan_waits = 0;
  bit      scan_after_preset = 0;
  bit      scan_before_low = 0;
  bit      scan_accessing = 0;
  realtime scan_access_edge = 0;
  realtime scan_mode_rise = 0;
  realtime core_reset_rise = 0;

  // Note the rises at the clk edges, within a cycle
  // A block waiting on posedge rst_n missed the later rises in the simulator,
  // so the pins are sampled instead.
  bit scan_mode_high = 0;
  bit core_reset_high = 0;

  always @(posedge clk) begin
    if (scan_mode === 1'b1 && !scan_mode_high)
      scan_mode_rise = $realtime;
    if (rst_n === 1'b1 && !core_reset_high)
      core_reset_rise = $realtime;
    scan_mode_high = scan_mode === 1'b1;
    core_reset_high = rst_n === 1'b1;
  end

  always @(posedge pclk)
  begin : scan_reset_bypass_irq
    #0.001;
    if (scan_mode && !presetn && irq !== 1'b0)
      fail($sformatf("scan_reset_bypass: irq 1 after a pclk edge with presetn low and scan_mode high, %s", stamp()));
  end

  always @(posedge pclk)
  begin : scan_reset_bypass

    // Note the setup edge and the first access edge of each access
    if (apb_psel && !apb_penable) begin
      scan_after_preset = scan_mode && presetn && scan_before_low && !apb_pwrite;
      scan_accessing = 0;
      scan_waits = 0;
    end
    if (apb_psel && apb_penable && !scan_accessing) begin
      scan_accessing = 1;
      scan_access_edge = $realtime;
    end

    // Check the access as it completes
    if (apb_psel && apb_penable && presetn && apb_pready !== 1'b1)
      scan_waits++;
    if (apb_psel && apb_penable && presetn && apb_pready === 1'b1) begin
      if (scan_after_preset && scan_waits > scan_fewest_waits)
        fail($sformatf("scan_reset_bypass: read set up at the first pclk edge after presetn rose with scan_mode high took %0d wait states, the fewest seen %0d, %s",
                       scan_waits, scan_fewest_waits, stamp()));
      if (!apb_pwrite && scan_waits < scan_fewest_waits)
        scan_fewest_waits = scan_waits;
      if (scan_mode && scan_mode_rise < core_reset_rise && rst_n && !apb_pwrite && apb_paddr == STATUS &&
          scan_access_edge > core_reset_rise + 30.0 && apb_prdata[CORE_READY] !== 1'b1)
        fail($sformatf("scan_reset_bypass: CORE_READY 0 in a read sampled %0.1f ns after rst_n rose with scan_mode high, %s",
                       scan_access_edge - core_reset_rise, stamp()));
      scan_after_preset = 0;
      scan_accessing = 0;
    end
    scan_before_low = scan_mode && !presetn;
  end

endmodule
