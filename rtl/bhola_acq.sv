// Bhola-ACQ acquisition engine

module bhola_acq #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Sample port
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [31:0] smp_data,

  // Result port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int GROUPS = (LANES + 3) / 4;

  // Resets
  logic                 reset;
  logic                 preset;
  logic                 core_reset_pclk;
  logic                 core_down;

  // Stall
  logic                 stall_port;
  logic [7:0]           hold;

  // Register file and crossings
  logic [13:0]          setting_primary_length;
  logic [10:0]          setting_secondary_length;
  logic [7:0]           setting_secondary_base;
  logic [4:0]           setting_epochs;
  logic [14:0]          setting_code_phase;
  logic [31:0]          setting_carrier_step;
  logic [31:0]          setting_carrier_phase;
  logic [3:0]           setting_fft_shift;
  logic [15:0]          setting_threshold;
  logic [7:0]           setting_pass_tag;
  logic                 command_launch;
  logic                 command_cancel;
  logic [73:0]          command_payload;
  logic                 command_open;
  logic                 command_busy;
  logic                 command_done;
  logic                 command_outcome;
  logic                 command_request;
  logic [73:0]          command_fields;
  logic                 command_respond;
  logic                 command_result;
  logic                 done_launch;
  logic                 done_busy;
  logic                 done_acknowledged;
  logic                 done_request;
  logic [67:0]          done_payload;
  logic                 done_respond;

  // Pass control
  logic [13:0]          cfg_primary_length;
  logic [10:0]          cfg_secondary_length;
  logic [7:0]           cfg_secondary_base;
  logic [4:0]           cfg_epochs;
  logic [14:0]          cfg_code_phase;
  logic [31:0]          cfg_carrier_step;
  logic [31:0]          cfg_carrier_phase;
  logic [3:0]           cfg_fft_shift;
  logic [15:0]          cfg_threshold;
  logic [7:0]           cfg_pass_tag;
  logic [16:0]          pass_groups;
  logic                 pass_start;
  logic                 pass_abort;
  logic                 combine_start;
  logic [15:0]          pass_number;
  logic [15:0]          pass_count;
  logic                 pass_busy;
  logic                 store_done;
  logic                 reports_done;
  logic                 code_wr_req;
  logic [7:0]           code_wr_addr;
  logic [63:0]          code_wr_data;

  // Front end
  logic                 samples_owed;
  logic                 group_valid;
  logic [31:0]          group_data;
  logic                 wipe_valid;
  logic [19:0]          wipe_i;
  logic [19:0]          wipe_q;
  logic                 code_ready;
  logic                 sec_rd_req;
  logic [7:0]           sec_rd_addr;
  logic [63:0]          sec_rd_data;
  logic                 dump_valid;
  logic [3:0]           dump_epoch;
  logic [3:0]           dump_segment;
  logic                 dump_last;
  logic [511:0]         dump_i;
  logic [511:0]         dump_q;

  // Corner turn, FFT and epoch store
  logic                 point_valid;
  logic                 point_last;
  logic [63:0]          point_i;
  logic [63:0]          point_q;
  logic                 store_wr_valid;
  logic [3:0]           store_wr_epoch;
  logic [6:0]           store_wr_word;
  logic [95:0]          store_wr_data;
  logic                 st_rd_req;
  logic [3:0]           st_rd_epoch;
  logic [6:0]           st_rd_word;
  logic [95:0]          st_rd_data;

  // Combiner, detector and result port
  logic [31:0]          combine_cycles;
  logic                 cell_step;
  logic                 cell_last;
  logic [GROUPS-1:0]    cell_valid;
  logic [16*GROUPS-1:0] cell_i;
  logic [16*GROUPS-1:0] cell_q;
  logic [10:0]          cell_base;
  logic [6:0]           cell_word;
  logic [6:0]           cell_index;
  logic                 best_ready;
  logic [3:0]           best_found;
  logic [63:0]          best_magnitude;
  logic [43:0]          best_phase;
  logic [19:0]          best_code_bin;
  logic [15:0]          best_doppler;
  logic [19:0]          over_count;

  // Synchronize the resets
  acq_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  acq_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_n_raw (presetn),
    .scan_mode (scan_mode),
    .reset     (preset)
  );

  // Bring rst_n into the pclk domain as well, so CORE_READY falls within two pclk edges however short the pulse
  acq_reset_sync u_core_reset_pclk_sync (
    .clk       (pclk),
    .rst_n_raw (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset_pclk)
  );

  // Register the stall
  acq_stall u_stall (
    .clk          (clk),
    .reset        (reset),
    .smp_valid    (smp_valid),
    .samples_owed (samples_owed),
    .res_ready    (res_ready),
    .stall_port   (stall_port),
    .hold         (hold)
  );

  // Hold the registers on pclk
  acq_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .pclk             (pclk),
    .preset           (preset),
    .presetn          (presetn),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .core_reset       (reset),
    .core_reset_pclk  (core_reset_pclk),
    .core_down        (core_down),
    .pass_busy        (pass_busy),
    .pass_count       (pass_count),
    .primary_length   (setting_primary_length),
    .secondary_length (setting_secondary_length),
    .secondary_base   (setting_secondary_base),
    .epochs           (setting_epochs),
    .code_phase       (setting_code_phase),
    .carrier_step     (setting_carrier_step),
    .carrier_phase    (setting_carrier_phase),
    .fft_shift        (setting_fft_shift),
    .threshold        (setting_threshold),
    .pass_tag         (setting_pass_tag),
    .command_launch   (command_launch),
    .command_cancel   (command_cancel),
    .command_payload  (command_payload),
    .command_open     (command_open),
    .command_busy     (command_busy),
    .command_done     (command_done),
    .command_outcome  (command_outcome),
    .done_request     (done_request),
    .done_payload     (done_payload),
    .done_respond     (done_respond)
  );

  // Carry starts, aborts and code words to the clk side
  acq_cdc_handshake #(
    .WIDTH            (74),
    .HOLD_AFTER_RESET (1'b1)
  ) u_command_handshake (
    .scan_en      (scan_en),
    .src_clk      (pclk),
    .src_reset    (preset),
    .src_launch   (command_launch),
    .src_cancel   (command_cancel),
    .src_payload  (command_payload),
    .src_dst_down (core_down),
    .src_open     (command_open),
    .src_busy     (command_busy),
    .src_done     (command_done),
    .src_outcome  (command_outcome),
    .dst_clk      (clk),
    .dst_reset    (reset),
    .dst_request  (command_request),
    .dst_payload  (command_fields),
    .dst_respond  (command_respond),
    .dst_outcome  (command_result)
  );

  // Carry the done event and its counts back, through a core reset as well
  acq_cdc_handshake #(
    .WIDTH        (68),
    .OUTCOME      (1'b0),
    .HOLD_REQUEST (1'b1)
  ) u_done_handshake (
    .scan_en      (scan_en),
    .src_clk      (clk),
    .src_reset    (reset),
    .src_launch   (done_launch),
    .src_cancel   (1'b0),
    .src_payload  ({over_count, pass_count, combine_cycles}),
    .src_dst_down (1'b0),
    .src_open     (),
    .src_busy     (done_busy),
    .src_done     (done_acknowledged),
    .src_outcome  (),
    .dst_clk      (pclk),
    .dst_reset    (preset),
    .dst_request  (done_request),
    .dst_payload  (done_payload),
    .dst_respond  (done_respond),
    .dst_outcome  (1'b1)
  );

  // Sequence the pass
  // Every stall copy carries the same value. The sequencer takes the result
  // port's copy, because the result port takes a start only at an unheld edge.
  acq_sequencer u_sequencer (
    .clk                      (clk),
    .reset                    (reset),
    .hold                     (hold[7]),
    .scan_en                  (scan_en),
    .command_request          (command_request),
    .command_kind             (command_fields[1:0]),
    .command_code_addr        (command_fields[9:2]),
    .command_code_data        (command_fields[73:10]),
    .command_respond          (command_respond),
    .command_outcome          (command_result),
    .setting_primary_length   (setting_primary_length),
    .setting_secondary_length (setting_secondary_length),
    .setting_secondary_base   (setting_secondary_base),
    .setting_epochs           (setting_epochs),
    .setting_code_phase       (setting_code_phase),
    .setting_carrier_step     (setting_carrier_step),
    .setting_carrier_phase    (setting_carrier_phase),
    .setting_fft_shift        (setting_fft_shift),
    .setting_threshold        (setting_threshold),
    .setting_pass_tag         (setting_pass_tag),
    .cfg_primary_length       (cfg_primary_length),
    .cfg_secondary_length     (cfg_secondary_length),
    .cfg_secondary_base       (cfg_secondary_base),
    .cfg_epochs               (cfg_epochs),
    .cfg_code_phase           (cfg_code_phase),
    .cfg_carrier_step         (cfg_carrier_step),
    .cfg_carrier_phase        (cfg_carrier_phase),
    .cfg_fft_shift            (cfg_fft_shift),
    .cfg_threshold            (cfg_threshold),
    .cfg_pass_tag             (cfg_pass_tag),
    .pass_groups              (pass_groups),
    .pass_start               (pass_start),
    .pass_abort               (pass_abort),
    .combine_start            (combine_start),
    .pass_number              (pass_number),
    .pass_count               (pass_count),
    .pass_busy                (pass_busy),
    .store_done               (store_done),
    .reports_done             (reports_done),
    .code_wr_req              (code_wr_req),
    .code_wr_addr             (code_wr_addr),
    .code_wr_data             (code_wr_data),
    .done_launch              (done_launch),
    .done_busy                (done_busy),
    .done_acknowledged        (done_acknowledged)
  );

  // Take the samples and wipe off the carrier
  acq_sample_port u_sample_port (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .hold         (hold[0]),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .pass_abort   (pass_abort),
    .pass_groups  (pass_groups),
    .code_ready   (code_ready),
    .stall_port   (stall_port),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .samples_owed (samples_owed),
    .group_valid  (group_valid),
    .group_data   (group_data)
  );

  acq_carrier_nco u_carrier_nco (
    .clk               (clk),
    .reset             (reset),
    .hold              (hold[0]),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_abort        (pass_abort),
    .cfg_carrier_step  (cfg_carrier_step),
    .cfg_carrier_phase (cfg_carrier_phase),
    .group_valid       (group_valid),
    .group_data        (group_data),
    .wipe_valid        (wipe_valid),
    .wipe_i            (wipe_i),
    .wipe_q            (wipe_q)
  );

  // Correlate with the code replica
  acq_front_end u_front_end (
    .clk                (clk),
    .reset              (reset),
    .hold_low           (hold[1]),
    .hold_high          (hold[2]),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .pass_abort         (pass_abort),
    .cfg_primary_length (cfg_primary_length),
    .cfg_epochs         (cfg_epochs),
    .cfg_code_phase     (cfg_code_phase),
    .group_valid        (group_valid),
    .wipe_valid         (wipe_valid),
    .wipe_i             (wipe_i),
    .wipe_q             (wipe_q),
    .code_ready         (code_ready),
    .code_wr_req        (code_wr_req),
    .code_wr_addr       (code_wr_addr),
    .code_wr_data       (code_wr_data),
    .sec_rd_req         (sec_rd_req),
    .sec_rd_addr        (sec_rd_addr),
    .sec_rd_data        (sec_rd_data),
    .dump_valid         (dump_valid),
    .dump_epoch         (dump_epoch),
    .dump_segment       (dump_segment),
    .dump_last          (dump_last),
    .dump_i             (dump_i),
    .dump_q             (dump_q)
  );

  // Turn the dumps and transform them
  acq_corner_turn u_corner_turn (
    .clk          (clk),
    .reset        (reset),
    .hold         (hold[3]),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .pass_abort   (pass_abort),
    .dump_valid   (dump_valid),
    .dump_epoch   (dump_epoch),
    .dump_segment (dump_segment),
    .dump_last    (dump_last),
    .dump_i       (dump_i),
    .dump_q       (dump_q),
    .point_valid  (point_valid),
    .point_last   (point_last),
    .point_i      (point_i),
    .point_q      (point_q)
  );

  acq_fft u_fft (
    .clk            (clk),
    .reset          (reset),
    .hold           (hold[3]),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_abort     (pass_abort),
    .cfg_fft_shift  (cfg_fft_shift),
    .point_valid    (point_valid),
    .point_last     (point_last),
    .point_i        (point_i),
    .point_q        (point_q),
    .store_wr_valid (store_wr_valid),
    .store_wr_epoch (store_wr_epoch),
    .store_wr_word  (store_wr_word),
    .store_wr_data  (store_wr_data)
  );

  // Store the epochs
  acq_epoch_store u_epoch_store (
    .clk            (clk),
    .reset          (reset),
    .hold           (hold[4]),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_abort     (pass_abort),
    .cfg_epochs     (cfg_epochs),
    .store_wr_valid (store_wr_valid),
    .store_wr_epoch (store_wr_epoch),
    .store_wr_word  (store_wr_word),
    .store_wr_data  (store_wr_data),
    .st_rd_req      (st_rd_req),
    .st_rd_epoch    (st_rd_epoch),
    .st_rd_word     (st_rd_word),
    .st_rd_data     (st_rd_data),
    .store_done     (store_done)
  );

  // Combine the epochs
  acq_combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk                  (clk),
    .reset                (reset),
    .hold                 (hold[5]),
    .hold_lanes           (hold[6]),
    .scan_en              (scan_en),
    .pass_start           (pass_start),
    .pass_abort           (pass_abort),
    .combine_start        (combine_start),
    .cfg_secondary_length (cfg_secondary_length),
    .cfg_secondary_base   (cfg_secondary_base),
    .cfg_epochs           (cfg_epochs),
    .sec_rd_req           (sec_rd_req),
    .sec_rd_addr          (sec_rd_addr),
    .sec_rd_data          (sec_rd_data),
    .st_rd_req            (st_rd_req),
    .st_rd_epoch          (st_rd_epoch),
    .st_rd_word           (st_rd_word),
    .st_rd_data           (st_rd_data),
    .combine_cycles       (combine_cycles),
    .cell_step            (cell_step),
    .cell_last            (cell_last),
    .cell_valid           (cell_valid),
    .cell_i               (cell_i),
    .cell_q               (cell_q),
    .cell_base            (cell_base),
    .cell_word            (cell_word),
    .cell_index           (cell_index)
  );

  // Detect and report
  acq_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk            (clk),
    .reset          (reset),
    .hold           (hold[7]),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_abort     (pass_abort),
    .cfg_threshold  (cfg_threshold),
    .cell_step      (cell_step),
    .cell_last      (cell_last),
    .cell_valid     (cell_valid),
    .cell_i         (cell_i),
    .cell_q         (cell_q),
    .cell_base      (cell_base),
    .cell_word      (cell_word),
    .cell_index     (cell_index),
    .best_ready     (best_ready),
    .best_found     (best_found),
    .best_magnitude (best_magnitude),
    .best_phase     (best_phase),
    .best_code_bin  (best_code_bin),
    .best_doppler   (best_doppler),
    .over_count     (over_count)
  );

  acq_result_port u_result_port (
    .clk            (clk),
    .reset          (reset),
    .hold           (hold[7]),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .pass_start     (pass_start),
    .pass_abort     (pass_abort),
    .cfg_pass_tag   (cfg_pass_tag),
    .pass_number    (pass_number),
    .best_ready     (best_ready),
    .best_found     (best_found),
    .best_magnitude (best_magnitude),
    .best_phase     (best_phase),
    .best_code_bin  (best_code_bin),
    .best_doppler   (best_doppler),
    .res_ready      (res_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .reports_done   (reports_done)
  );

  // Tie the scan outputs until the chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
