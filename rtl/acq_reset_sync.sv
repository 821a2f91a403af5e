// Reset synchronizer

module acq_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_mode,
  output logic reset
);

  logic reset_stage1;
  logic reset_stage2;

  // Assert at once, release two edges after the raw reset rises
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= 1'b1;
    end else begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= reset_stage1;
    end
  end

  // Hand the reset pin straight through in scan, so the tester controls it
  assign reset = scan_mode ? ~rst_n_raw : reset_stage2;

endmodule
