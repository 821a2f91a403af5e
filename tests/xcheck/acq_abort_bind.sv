// Unit abort checker binding

bind acq_carrier_nco acq_abort_check #(.UNIT("carrier NCO")) u_abort_check (
  .clk          (clk),
  .reset        (reset),
  .hold         (hold),
  .pass_start   (pass_start),
  .pass_abort   (pass_abort),
  .output_valid (wipe_valid),
  .running      (1'b0)
);

bind acq_front_end acq_abort_check #(.UNIT("front end")) u_abort_check (
  .clk          (clk),
  .reset        (reset),
  .hold         (hold_high),
  .pass_start   (pass_start),
  .pass_abort   (pass_abort),
  .output_valid (dump_valid),
  .running      (running_q)
);
