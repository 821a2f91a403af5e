// 256x128 single-port macro model

module fakeram_256x128
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   output reg [127:0] rd_out;
   input      [7:0]   addr_in;
   input              we_in;
   input      [127:0] wd_in;
   input              clk;
   input              ce_in;

   reg [127:0] mem [0:255];

   integer j;

   // A write replaces the word and reads the old one, as the macro does.
   // An unknown address or write enable spoils the whole array.
   always @(posedge clk) begin
      if (ce_in) begin
         if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
            for (j = 0; j < 256; j = j + 1)
               mem[j] <= {128{1'bx}};
            rd_out <= {128{1'bx}};
         end
         else begin
            if (we_in)
               mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
         end
      end
      else begin
         rd_out <= {128{1'bx}};
      end
   end

endmodule
