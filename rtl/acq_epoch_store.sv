// Epoch store, eight banks

module acq_epoch_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        pass_start,
  input  logic        pass_abort,
  input  logic [4:0]  cfg_epochs,
  input  logic        store_wr_valid,
  input  logic [3:0]  store_wr_epoch,
  input  logic [6:0]  store_wr_word,
  input  logic [95:0] store_wr_data,
  input  logic        st_rd_req,
  input  logic [3:0]  st_rd_epoch,
  input  logic [6:0]  st_rd_word,
  output logic [95:0] st_rd_data,
  output logic        store_done
);

  logic         control_clk;
  logic         read_clk;
  logic         clear;
  logic         control_active;
  logic [3:0]   last_epoch;

  logic [3:0]   pair_write;
  logic [3:0]   pair_odd;
  logic [7:0]   pair_addr [4];
  logic [95:0]  pair_data [4];
  logic         write_last;

  logic         read_pending;
  logic [2:0]   read_bank;

  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [63:0]  bank_addr;
  logic [767:0] bank_wdata;
  logic [767:0] bank_rdata;

  assign clear = reset | pass_start | pass_abort;

  // Keep the control clock while a write or a read is under way
  // pair_write holds the gate open for the edge that clears the bank write.
  // read_bank is loaded only at these edges, which is enough because it is
  // read only while read_pending, and the two are loaded together.
  assign control_active = store_wr_valid | (pair_write != 4'd0) | st_rd_req | read_pending;

  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((~hold & control_active) | clear),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Take the epoch count of the pass
  always_ff @(posedge control_clk) begin
    if (pass_start) begin
      last_epoch <= 4'(cfg_epochs - 5'd1);
    end
  end

  // Follow writes and reads, and mark the pass complete
  // The flag rises with the edge that writes the last word of the last
  // epoch.
  always_ff @(posedge control_clk) begin
    if (clear) begin
      pair_write   <= 4'd0;
      write_last   <= 1'b0;
      read_pending <= 1'b0;
      store_done   <= 1'b0;
    end
    else begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_write[pair] <= store_wr_valid && store_wr_epoch[3:2] == 2'(pair);
      end
      write_last   <= store_wr_valid && store_wr_epoch == last_epoch && store_wr_word == 7'd127;
      read_pending <= st_rd_req;
      read_bank    <= st_rd_epoch[3:1];
      if (write_last) begin
        store_done <= 1'b1;
      end
    end
  end

  // Register each write beside its bank pair
  generate
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      logic        pair_clk;
      logic        odd_q;
      logic [7:0]  addr_q;
      logic [95:0] data_q;

      acq_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (~hold & store_wr_valid & (store_wr_epoch[3:2] == 2'(pair))),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        odd_q  <= store_wr_epoch[1];
        addr_q <= {store_wr_epoch[0], store_wr_word};
        data_q <= store_wr_data;
      end

      assign pair_odd[pair]  = odd_q;
      assign pair_addr[pair] = addr_q;
      assign pair_data[pair] = data_q;
    end
  endgenerate

  // Drive the banks, writes first
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_we[bank]               = pair_write[bank/2] && pair_odd[bank/2] == 1'(bank % 2);
      bank_ce[bank]               = bank_we[bank] || (st_rd_req && st_rd_epoch[3:1] == 3'(bank));
      bank_addr[8*bank +: 8]      = bank_we[bank] ? pair_addr[bank/2] : {st_rd_epoch[0], st_rd_word};
      bank_wdata[96*bank +: 96]   = pair_data[bank/2];
    end
  end

  acq_sram_256x128 #(.BITS(96)) u_epoch_bank [7:0] (
    .clk     (clk),
    .hold    (hold),
    .scan_en (scan_en),
    .ce      (bank_ce),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata)
  );

  // Select the bank read two cycles after the request
  acq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (~hold & read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    st_rd_data <= bank_rdata[96*read_bank +: 96];
  end

endmodule
