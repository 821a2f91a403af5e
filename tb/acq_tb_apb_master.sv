// APB master for the testbench

`timescale 1ns/1ps

module acq_tb_apb_master
  import acq_tb_addresses_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel = 0,
  output logic        penable = 0,
  output logic        pwrite = 0,
  output logic [11:0] paddr = '0,
  output logic [31:0] pwdata = '0,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // One process runs every command. A module task is copied into each call
  // site, so the access itself is kept out of them.
  int          requested = 0;
  int          served = 0;
  int          kind = APB_ACCESS;
  bit          write = 0;
  logic [11:0] address = '0;
  logic [31:0] data = '0;
  logic [31:0] mask = '0;
  int          max_waits = 1000;
  bit          now = 0;
  string       what = "";
  logic [31:0] read_data = '0;
  logic        error = 0;
  int          last_waits = 0;
  realtime     last_edge_time = 0;
  realtime     last_setup_time = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // Queue a command and wait for it. APB_EXPECT compares the read data with
  // data under mask, APB_REFUSED expects pslverr, and what names the step in
  // messages.
  task automatic run(input int command, input bit command_write, input logic [11:0] command_address,
                     input logic [31:0] command_data = 32'h0, input logic [31:0] command_mask = 32'hFFFF_FFFF,
                     input int command_max_waits = 1000, input bit command_now = 0,
                     input string command_what = "");
    kind = command;
    write = command_write;
    address = command_address;
    data = command_data;
    mask = command_mask;
    max_waits = command_max_waits;
    now = command_now;
    what = command_what;
    requested++;
    wait (served == requested);
  endtask

  function automatic string direction();
    if (write)
      return "write";
    return "read";
  endfunction

  // Drive at falling edges and sample pready at rising edges, so that no
  // input moves at an edge that a gated clock inside the design also sees
  task automatic transfer();
    int waits;
    if (!now)
      @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    last_setup_time = $realtime;
    @(negedge pclk);
    penable = 1;
    waits = 0;

    // Start a read and return one nanosecond after the edge at which pready
    // rises, with the access still open, so a reset can land before the
    // edge that would complete it
    if (kind == APB_OPEN_READ) begin
      forever begin
        @(posedge pclk);
        #1;
        if (pready)
          return;
        waits++;
        if (waits > max_waits)
          fail($sformatf("APB read of %s never raised pready", register_name(address)));
      end
    end

    // Return before the first edge at which a write could complete
    if (kind == APB_OPEN_WRITE) begin
      #1;
      return;
    end

    forever begin
      @(posedge pclk);
      if (pready)
        break;
      waits++;
      if (waits > max_waits)
        fail($sformatf("APB %s of %s still waiting after %0d cycles%s",
                       direction(), register_name(address), max_waits, what));
    end
    read_data = prdata;
    error = pslverr;
    last_waits = waits;
    last_edge_time = $realtime;
    @(negedge pclk);
    psel = 0;
    penable = 0;
    if (waits == 0)
      fail($sformatf("APB %s of %s completed without a wait state", direction(), register_name(address)));
    if (!write && error && read_data !== 32'h0)
      fail($sformatf("APB read of %s with pslverr returned 0x%08h, not zero", register_name(address), read_data));
  endtask

  initial begin
    forever begin
      wait (requested != served);
      if (kind == APB_IDLE) begin
        psel = 0;
        penable = 0;
      end else begin
        transfer();
      end
      case (kind)
        APB_READ:
          if (error)
            fail($sformatf("read of %s returned pslverr%s", register_name(address), what));
        APB_WRITE:
          if (error)
            fail($sformatf("write of 0x%08h to %s returned pslverr%s", data, register_name(address), what));
        APB_EXPECT:
          if (error)
            fail($sformatf("read of %s returned pslverr%s", register_name(address), what));
          else if ((read_data & mask) !== (data & mask) && address == STATUS)
            fail($sformatf("STATUS 0x%02h%s, expected 0x%02h under mask 0x%02h (CORE_READY ABORTED START_ERROR DONE BUSY)",
                           read_data[4:0], what, data[4:0], mask[4:0]));
          else if ((read_data & mask) !== (data & mask))
            fail($sformatf("%s reads 0x%08h%s, expected 0x%08h under mask 0x%08h",
                           register_name(address), read_data, what, data, mask));
        APB_REFUSED:
          if (!error)
            fail($sformatf("%s completed without pslverr", what));
        default: ;
      endcase
      served++;
    end
  end

  // Check that pready stays low while presetn is low
  always @(posedge pclk)
    if (!presetn && pready)
      fail($sformatf("apb_pready high at a pclk edge while presetn was low (psel %0d, penable %0d)",
                     psel, penable));

endmodule
