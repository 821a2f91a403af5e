// Result port

module acq_result_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        pass_abort,
  input  logic [7:0]  cfg_pass_tag,
  input  logic [15:0] pass_number,
  input  logic        best_ready,
  input  logic [3:0]  best_found,
  input  logic [63:0] best_magnitude,
  input  logic [43:0] best_phase,
  input  logic [19:0] best_code_bin,
  input  logic [15:0] best_doppler,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        reports_done
);

  logic        output_clk;
  logic        start_event;
  logic        abort_event;
  logic        out_valid;
  logic        out_final;
  logic [2:0]  rank;
  logic        offer;
  logic        load;
  logic        report_load;
  logic        found;
  logic [35:0] cell_fields;
  logic [63:0] report;
  logic        taken;
  logic        final_taken;

  // Take the start once, at an edge that is not held
  assign start_event = pass_start & ~hold;

  // Take the abort at once, held or not
  // The port control runs on the free clock, so a report taken while hold
  // still lags res_ready must not pull the next rank in after an abort.
  assign abort_event = pass_abort;

  // Format the report of the next rank
  assign offer = best_ready & ~rank[2] & ~start_event & ~abort_event;
  assign found = best_found[rank[1:0]];
  assign cell_fields = {best_doppler[4*rank[1:0] +: 4], best_code_bin[5*rank[1:0] +: 5], best_phase[11*rank[1:0] +: 11], best_magnitude[16*rank[1:0] +: 16]};
  assign report = {pass_number, cfg_pass_tag, rank[1:0] == 2'd3, found, rank[1:0], cell_fields & {36{found}}};

  // Count a report as taken only when the sink sees the transfer
  // res_valid already carries rst_n, so a report offered at the edge where
  // rst_n falls stays in the register and raises no done event.
  assign res_valid = out_valid & rst_n;
  assign taken = res_valid & res_ready;

  // Load the output register when it is empty or being taken
  // The load does not wait on hold, because hold follows res_ready two
  // cycles late and a report taken in that time would be offered again.
  assign load = taken | ~out_valid;

  // Clock the output register only when a report enters it
  // res_data keeps the last report while res_valid is low, so a take with no
  // next report, after the fourth or at an abort, leaves it. The start term
  // of offer is left out, because start_event reads hold and this register
  // must not wait on the stall. A start comes only with rank at 4.
  assign report_load = load & best_ready & ~rank[2] & ~abort_event;

  acq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (report_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= report;
  end

  // Port control runs on the free clock for the same reason
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_final <= 1'b0;
      rank <= 3'd4;
    end else begin
      if (load) begin
        out_valid <= offer;
      end
      if (abort_event) begin
        out_final <= 1'b0;
      end else if (load) begin
        out_final <= offer & (rank[1:0] == 2'd3);
      end
      if (start_event) begin
        rank <= 3'd0;
      end else if (abort_event) begin
        rank <= 3'd4;
      end else if (load && offer) begin
        rank <= rank + 3'd1;
      end
    end
  end

  // Pulse reports_done once the last report is taken
  // The sequencer runs on the free clock, so the pulse does not wait for the
  // stall to end. A sink may take the last report and drop res_ready at once.
  assign final_taken = taken & out_final;

  always_ff @(posedge clk) begin
    if (reset) begin
      reports_done <= 1'b0;
    end else begin
      reports_done <= final_taken;
    end
  end

endmodule
