// Macro output after an idle edge
`timescale 1ns/1ps

module acq_macro_idle (
  input logic clk,
  input logic macro_clk
);

  realtime macro_edge = -1.0;
  realtime free_edge;
  bit      clocked = 1'b0;
  longint  clocked_edges = 0;
  longint  spoiled_edges = 0;

  always @(posedge macro_clk) begin
    macro_edge = $realtime;
  end

  // Make the output unknown at the first free edge that the gate does not pass
  // The macro model did this itself while it ran on the free clock, and the
  // wrappers rely on it to show a read after the access cycle. The value is
  // written 1 ps after the edge, so that flops clocked at the edge still take
  // the word. It stays unknown until the next clocked edge writes rd_out.
  always @(posedge clk) begin
    free_edge = $realtime;
    #0.001;
    if (macro_edge == free_edge) begin
      clocked = 1'b1;
      clocked_edges++;
    end else if (clocked) begin
      clocked = 1'b0;
      spoiled_edges++;
      force u_macro.rd_out = 'x;
      release u_macro.rd_out;
    end
  end

  final begin
    $display("macro idle: %m: %0d clocked edges, output made unknown at %0d idle edges after them",
             clocked_edges, spoiled_edges);
  end

endmodule

bind acq_sram_256x128 acq_macro_idle u_macro_idle (
  .clk       (clk),
  .macro_clk (u_macro.clk)
);

bind acq_sram_256x64 acq_macro_idle u_macro_idle (
  .clk       (clk),
  .macro_clk (u_macro.clk)
);
