// Stall checker binding

bind bhola_acq acq_stall_check u_stall_check (
  .clk            (clk),
  .smp_valid      (smp_valid),
  .res_ready      (res_ready),
  .res_valid      (res_valid),
  .res_last       (res_data[39]),
  .samples_owed   (`STALL_SAMPLES_OWED),
  .reset          (`STALL_RESET),
  .sources        (`STALL_SOURCES),
  .bypass         (`STALL_BYPASS),
  .copies         (`STALL_COPIES),
  .enables        (`STALL_ENABLES),
  .registers      (`STALL_REGISTERS),
  .connected_bits ($bits(`STALL_REGISTERS))
);
