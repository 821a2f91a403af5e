// Magnitude, threshold and best-four detector

module acq_detector #(
  parameter int LANES = 16,
  localparam int GROUPS = (LANES + 3) / 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 hold,
  input  logic                 scan_en,
  input  logic                 pass_start,
  input  logic                 pass_abort,
  input  logic [15:0]          cfg_threshold,
  input  logic                 cell_step,
  input  logic                 cell_last,
  input  logic [GROUPS-1:0]    cell_valid,
  input  logic [16*GROUPS-1:0] cell_i,
  input  logic [16*GROUPS-1:0] cell_q,
  input  logic [10:0]          cell_base,
  input  logic [6:0]           cell_word,
  input  logic [6:0]           cell_index,
  output logic                 best_ready,
  output logic [3:0]           best_found,
  output logic [63:0]          best_magnitude,
  output logic [43:0]          best_phase,
  output logic [19:0]          best_code_bin,
  output logic [15:0]          best_doppler,
  output logic [19:0]          over_count
);

  logic stop;
  logic steps_active;
  logic count_active;
  logic control_active;
  logic control_clk;
  logic abs_clk;
  logic magnitude_clk;
  logic threshold_clk;
  logic sort_clk;
  logic list_clk;

  logic                     abs_step;
  logic                     abs_last;
  logic [GROUPS-1:0]        abs_valid;
  logic [GROUPS-1:0][15:0]  abs_max;
  logic [GROUPS-1:0][15:0]  abs_min;
  logic [10:0]              abs_base;
  logic [6:0]               abs_word;
  logic [6:0]               abs_index;
  logic [GROUPS-1:0][15:0]  cell_abs_i;
  logic [GROUPS-1:0][15:0]  cell_abs_q;
  logic [GROUPS-1:0]        cell_i_larger;

  logic                     mag_step;
  logic                     mag_last;
  logic [GROUPS-1:0]        mag_valid;
  logic [GROUPS-1:0][15:0]  mag_value;
  logic [10:0]              mag_base;
  logic [6:0]               mag_word;
  logic [6:0]               mag_index;
  logic [GROUPS-1:0][17:0]  three_min;
  logic [GROUPS-1:0]        mag_found;
  logic [GROUPS-1:0][GROUPS-1:0] mag_ahead;
  logic [GROUPS-1:0][6:0]   cell_number;

  logic                     new_step;
  logic                     new_last;
  logic [GROUPS-1:0]        new_found;
  logic [GROUPS-1:0][GROUPS-1:0] new_ahead;
  logic [GROUPS-1:0][15:0]  new_magnitude;
  logic [GROUPS-1:0][10:0]  new_phase;
  logic [GROUPS-1:0][3:0]   new_doppler;
  logic [4:0]               new_code_bin;
  logic [GROUPS-1:0][3:0]   new_rank;

  logic                     sorted_step;
  logic                     sorted_last;
  logic [3:0]               sorted_found;
  logic [3:0][15:0]         sorted_magnitude;
  logic [3:0][10:0]         sorted_phase;
  logic [3:0][3:0]          sorted_doppler;
  logic [4:0]               sorted_code_bin;
  logic [3:0]               order_found;
  logic [3:0][15:0]         order_magnitude;
  logic [3:0][10:0]         order_phase;
  logic [3:0][3:0]          order_doppler;

  logic [3:0]               list_found;
  logic [3:0][15:0]         list_magnitude;
  logic [3:0][10:0]         list_phase;
  logic [3:0][4:0]          list_code_bin;
  logic [3:0][3:0]          list_doppler;
  logic [3:0][16:0]         list_key;
  logic [3:0][16:0]         sorted_key;
  logic [3:0][3:0]          sorted_larger;
  logic [3:0][3:0]          take_list;
  logic [3:0][3:0]          take_sorted;
  logic [3:0]               merged_found;
  logic [3:0][15:0]         merged_magnitude;
  logic [3:0][10:0]         merged_phase;
  logic [3:0][4:0]          merged_code_bin;
  logic [3:0][3:0]          merged_doppler;

  logic [2:0]               found_count;
  logic [2:0]               found_count_q;
  logic [3:0]               count_low_q;
  logic                     count_carry_q;
  logic [15:0]              count_high_q;

  assign stop = reset | pass_abort;

  // Keep the control clock while cells pass and the count settles
  // An abort clears the steps but not found_count_q, so that register keeps
  // the gate open until its sum has reached the count.
  assign steps_active = cell_step | abs_step | mag_step | new_step | sorted_step;
  assign count_active = (found_count_q != 3'd0) | count_carry_q;
  assign control_active = steps_active | count_active | pass_start | pass_abort;

  // Clock gates
  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((~hold & control_active) | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  acq_clock_gate u_abs_gate (
    .clk         (clk),
    .enable      (~hold & cell_step),
    .test_enable (scan_en),
    .gated_clk   (abs_clk)
  );

  acq_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (~hold & abs_step),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  acq_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (~hold & mag_step),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  acq_clock_gate u_sort_gate (
    .clk         (clk),
    .enable      (~hold & new_step),
    .test_enable (scan_en),
    .gated_clk   (sort_clk)
  );

  acq_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (~hold & sorted_step),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // Pipeline flags
  always_ff @(posedge control_clk) begin
    if (stop) begin
      abs_step <= 1'b0;
      abs_last <= 1'b0;
      abs_valid <= '0;
      mag_step <= 1'b0;
      mag_last <= 1'b0;
      mag_valid <= '0;
      new_step <= 1'b0;
      new_last <= 1'b0;
      new_found <= '0;
      sorted_step <= 1'b0;
      sorted_last <= 1'b0;
      sorted_found <= '0;
    end else begin
      abs_step <= cell_step;
      abs_last <= cell_last;
      abs_valid <= cell_valid;
      mag_step <= abs_step;
      mag_last <= abs_last;
      mag_valid <= abs_valid;
      new_step <= mag_step;
      new_last <= mag_last;
      new_found <= mag_found;
      sorted_step <= new_step;
      sorted_last <= new_last;
      sorted_found <= order_found;
    end
  end

  // Take absolute values and order them
  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      cell_abs_i[i] = cell_i[16*i+15] ? -cell_i[16*i +: 16] : cell_i[16*i +: 16];
      cell_abs_q[i] = cell_q[16*i+15] ? -cell_q[16*i +: 16] : cell_q[16*i +: 16];
      cell_i_larger[i] = cell_abs_i[i] >= cell_abs_q[i];
    end
  end

  always_ff @(posedge abs_clk) begin
    for (int i = 0; i < GROUPS; i++) begin
      abs_max[i] <= cell_i_larger[i] ? cell_abs_i[i] : cell_abs_q[i];
      abs_min[i] <= cell_i_larger[i] ? cell_abs_q[i] : cell_abs_i[i];
    end
    abs_base <= cell_base;
    abs_word <= cell_word;
    abs_index <= cell_index;
  end

  // Add three eighths of the smaller part, rounded
  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      three_min[i] = {1'b0, abs_min[i], 1'b0} + {2'b00, abs_min[i]} + 18'd4;
    end
  end

  always_ff @(posedge magnitude_clk) begin
    for (int i = 0; i < GROUPS; i++) begin
      mag_value[i] <= abs_max[i] + {1'b0, three_min[i][17:3]};
    end
    mag_base <= abs_base;
    mag_word <= abs_word;
    mag_index <= abs_index;
  end

  // Apply the threshold and compare the new cells in pairs
  // Cell m is ahead of a later cell i when its key {found, magnitude} is at
  // least as large. Cells without a candidate all count as key zero.
  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      mag_found[i] = mag_valid[i] & (mag_value[i] >= cfg_threshold);
      cell_number[i] = mag_index + 7'(i);
    end
    for (int m = 0; m < GROUPS; m++) begin
      for (int i = 0; i < GROUPS; i++) begin
        mag_ahead[m][i] = mag_found[m] ? (~mag_found[i] | (mag_value[m] >= mag_value[i])) : ~mag_found[i];
      end
    end
  end

  always_ff @(posedge threshold_clk) begin
    for (int i = 0; i < GROUPS; i++) begin
      new_magnitude[i] <= mag_value[i] & {16{mag_found[i]}};
      new_phase[i] <= mag_base + {6'd0, cell_number[i][6:2]};
      new_doppler[i] <= {cell_number[i][0], cell_number[i][1], mag_word[0], mag_word[1]};
    end
    new_ahead <= mag_ahead;
    new_code_bin <= mag_word[6:2];
  end

  // Sort the new cells and keep the first four
  always_comb begin
    for (int i = 0; i < GROUPS; i++) begin
      new_rank[i] = 4'd0;
      for (int m = 0; m < GROUPS; m++) begin
        if (m < i) begin
          new_rank[i] = new_rank[i] + {3'd0, new_ahead[m][i]};
        end else if (m > i) begin
          new_rank[i] = new_rank[i] + {3'd0, ~new_ahead[i][m]};
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      order_found[s] = 1'b0;
      order_magnitude[s] = 16'd0;
      order_phase[s] = 11'd0;
      order_doppler[s] = 4'd0;
      for (int i = 0; i < GROUPS; i++) begin
        if (new_rank[i] == 4'(s)) begin
          order_found[s] = order_found[s] | new_found[i];
          order_magnitude[s] = order_magnitude[s] | new_magnitude[i];
          order_phase[s] = order_phase[s] | new_phase[i];
          order_doppler[s] = order_doppler[s] | new_doppler[i];
        end
      end
    end
  end

  always_ff @(posedge sort_clk) begin
    sorted_magnitude <= order_magnitude;
    sorted_phase <= order_phase;
    sorted_doppler <= order_doppler;
    sorted_code_bin <= new_code_bin;
  end

  // Merge the two sorted lists
  // Entry a of the list ends at slot a plus the number of sorted cells
  // larger than it, and sorted cell b at slot b plus the number of entries
  // at least as large, so the list wins ties. Both counts are thermometer
  // codes, so each slot is chosen by two comparisons without an adder. The
  // list key is masked by its found bit, so that magnitudes left over from
  // power-up or an earlier pass, unknown ones too, never reach a comparison.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      list_key[k] = {list_found[k], list_magnitude[k] & {16{list_found[k]}}};
      sorted_key[k] = {sorted_found[k], sorted_magnitude[k]};
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        sorted_larger[a][b] = sorted_key[b] > list_key[a];
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int a = 0; a < 4; a++) begin
        take_list[a][s] = 1'b0;
        take_sorted[a][s] = 1'b0;
        if (a == s) begin
          take_list[a][s] = ~sorted_larger[a][0];
          take_sorted[a][s] = sorted_larger[0][a];
        end else if (a < s) begin
          take_list[a][s] = sorted_larger[a][s-a-1] & ~sorted_larger[a][s-a];
          take_sorted[a][s] = ~sorted_larger[s-a-1][a] & sorted_larger[s-a][a];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      merged_found[s] = 1'b0;
      merged_magnitude[s] = 16'd0;
      merged_phase[s] = 11'd0;
      merged_code_bin[s] = 5'd0;
      merged_doppler[s] = 4'd0;
      for (int k = 0; k < 4; k++) begin
        if (take_list[k][s]) begin
          merged_found[s] = merged_found[s] | list_found[k];
          merged_magnitude[s] = merged_magnitude[s] | list_magnitude[k];
          merged_phase[s] = merged_phase[s] | list_phase[k];
          merged_code_bin[s] = merged_code_bin[s] | list_code_bin[k];
          merged_doppler[s] = merged_doppler[s] | list_doppler[k];
        end
        if (take_sorted[k][s]) begin
          merged_found[s] = merged_found[s] | sorted_found[k];
          merged_magnitude[s] = merged_magnitude[s] | sorted_magnitude[k];
          merged_phase[s] = merged_phase[s] | sorted_phase[k];
          merged_code_bin[s] = merged_code_bin[s] | sorted_code_bin;
          merged_doppler[s] = merged_doppler[s] | sorted_doppler[k];
        end
      end
    end
  end

  // Hold the best list and mark it final after the last step
  always_ff @(posedge control_clk) begin
    if (stop || pass_start) begin
      list_found <= '0;
      best_ready <= 1'b0;
    end else if (sorted_step) begin
      list_found <= merged_found;
      if (sorted_last) begin
        best_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge list_clk) begin
    list_magnitude <= merged_magnitude;
    list_phase <= merged_phase;
    list_code_bin <= merged_code_bin;
    list_doppler <= merged_doppler;
  end

  // Count the cells over the threshold
  // The found flags are summed into a register of their own, and the low
  // four bits of the count pass their carry to the high bits through a
  // register, so no path holds both the compare and a 20-bit add. The count
  // is complete two edges after the last cell, long before the done event
  // takes it.
  always_comb begin
    found_count = 3'd0;
    for (int i = 0; i < GROUPS; i++) begin
      found_count = found_count + {2'd0, new_found[i]};
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset || pass_start) begin
      found_count_q <= '0;
      count_low_q <= '0;
      count_carry_q <= 1'b0;
      count_high_q <= '0;
    end else begin
      found_count_q <= new_step ? found_count : 3'd0;
      {count_carry_q, count_low_q} <= {1'b0, count_low_q} + {2'd0, found_count_q};
      count_high_q <= count_high_q + {15'd0, count_carry_q};
    end
  end

  assign over_count = {count_high_q, count_low_q};
  assign best_found = list_found;
  assign best_magnitude = list_magnitude;
  assign best_phase = list_phase;
  assign best_code_bin = list_code_bin;
  assign best_doppler = list_doppler;

endmodule
