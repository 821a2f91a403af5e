// Lane with free outputs

module acq_lane (
  input  logic         clk,
  input  logic         hold,
  input  logic         scan_en,
  input  logic         acc_valid,
  input  logic         acc_first,
  input  logic         acc_negate,
  input  logic [95:0]  word_data,
  input  logic         shadow_load,
  output logic [127:0] shadow_data
);

  // Take the shadow copy from the miter
  logic [127:0] shared_data;

  assign shadow_data = shared_data;

endmodule
