// Stall registers

module acq_stall (
  input  logic       clk,
  input  logic       reset,
  input  logic       smp_valid,
  input  logic       samples_owed,
  input  logic       res_ready,
  output logic       stall_port,
  output logic [7:0] hold
);

  logic       smp_stall_port;
  logic       res_stall_port;
  logic [7:0] stall_q;

  // Register each stall request at its port
  always_ff @(posedge clk) begin
    if (reset) begin
      smp_stall_port <= 1'b0;
      res_stall_port <= 1'b0;
    end else begin
      smp_stall_port <= ~smp_valid & samples_owed;
      res_stall_port <= ~res_ready;
    end
  end

  assign stall_port = smp_stall_port | res_stall_port;

  // Copy the joined request once for each region
  // Synthesis keeps these copies by name, so each one can be placed in its region.
  always_ff @(posedge clk) begin
    if (reset) begin
      stall_q <= '0;
    end else begin
      stall_q <= {8{stall_port}};
    end
  end

  assign hold = stall_q;

endmodule
