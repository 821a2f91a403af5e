// 256x128 memory wrapper

module acq_sram_256x128 #(
  parameter int BITS = 128
) (
  input  logic            clk,
  input  logic            hold,
  input  logic            scan_en,
  input  logic            ce,
  input  logic            we,
  input  logic [7:0]      addr,
  input  logic [BITS-1:0] wdata,
  output logic [BITS-1:0] rdata
);

  logic            access;
  logic            macro_clk;
  logic            fetched;
  logic            capture_clk;
  logic [127:0]    macro_wdata;
  logic [127:0]    macro_rdata;
  logic [BITS-1:0] captured;

  // Gate the access with the stall
  assign access = ce & ~hold;

  // Tie the unused top bits to zero
  assign macro_wdata = 128'(wdata);

  // Clock the macro only in its access cycles
  acq_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (access)
  );

  // The macro output turns unknown after one idle cycle, so it is copied at
  // the edge after every access, held or not. The flag runs on the free
  // clock for that reason.
  always_ff @(posedge clk) begin
    fetched <= access;
  end

  acq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fetched),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= macro_rdata[BITS-1:0];
  end

  // Show the macro in the first cycle, then the copy
  assign rdata = fetched ? macro_rdata[BITS-1:0] : captured;

endmodule
