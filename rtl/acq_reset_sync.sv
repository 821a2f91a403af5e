// Reset synchronizer

module acq_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic scan_mode,
  output logic reset
);

  logic reset_stage1;
  logic reset_stage2;
  logic reset_stage3;
  logic reset_stage4;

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

  // Delay the reset by two plain flops
  // The synchronous resets then see the assertion at a clock edge as well as
  // the release, so one register can't leave the reset an edge before another.
  always_ff @(posedge clk) begin
    reset_stage3 <= reset_stage2;
    reset_stage4 <= reset_stage3;
  end

  // Hand the reset pin straight through in scan, so the tester controls it
  assign reset = scan_mode ? ~rst_n_raw : reset_stage4;

endmodule
