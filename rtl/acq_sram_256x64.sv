// Code memory wrapper

module acq_sram_256x64 (
  input  logic        clk,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        macro_ce;
  logic        macro_clk;
  logic [63:0] macro_rdata;
  logic        read_fresh;
  logic        save_clk;
  logic [63:0] read_saved;

  // Block accesses while held
  assign macro_ce = ce & ~hold;

  // Clock the macro only in its access cycles
  // The hold input already lets code writes through a stall, so this gate
  // opens for them under a stall too.
  acq_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // Save the word after its first cycle
  // The macro output is lost after a cycle without an access, so the copy
  // is taken at the edge after every access, held or not, and the flag
  // that enables it runs on the free clock.
  always_ff @(posedge clk) begin
    read_fresh <= macro_ce;
  end

  acq_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (read_fresh),
    .test_enable (scan_en),
    .gated_clk   (save_clk)
  );

  always_ff @(posedge save_clk) begin
    read_saved <= macro_rdata;
  end

  // Show the macro in the first cycle, then the copy
  assign rdata = read_fresh ? macro_rdata : read_saved;

endmodule
