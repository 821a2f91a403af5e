// FFT twiddle unit check
`timescale 1ns/1ps

module acq_fft_twiddle_check;

  // Twiddle factor by power, in units of 2^-12
  localparam longint WR [8] = '{4096, 3784, 2896, 1567, 0, -1567, -2896, -3784};
  localparam longint WI [8] = '{0, -1567, -2896, -3784, -4096, -3784, -2896, -1567};

  logic clk = 1'b0;
  int   seed = 1;
  int   randoms = 40000;
  int   failures [2] = '{0, 0};
  bit   finished [2] = '{1'b0, 1'b0};

  always #0.4165 clk = ~clk;

  // Round to nearest, ties away from zero, by 12 bits
  function automatic longint round_12(input longint value);
    if (value >= 0) begin
      return (value + 2048) / 4096;
    end
    return -((-value + 2048) / 4096);
  endfunction

  // Find the carry into each 6-bit segment of x + y + carry_in
  function automatic logic [7:0] segment_carries(input logic [63:0] x, input logic [63:0] y, input logic carry_in,
                                                 input int segments);
    logic [63:0] low_sum;
    logic [7:0]  carries;
    carries = '0;
    carries[0] = carry_in;
    for (int segment = 1; segment < segments; segment++) begin
      low_sum = (x & ((64'd1 << (6 * segment)) - 1)) + (y & ((64'd1 << (6 * segment)) - 1)) + 64'(carry_in);
      carries[segment] = low_sum[6 * segment];
    end
    return carries;
  endfunction

  // Stage 1 twiddle (17 bits, all powers) and stage 2 twiddle (18 bits, even powers)
  for (genvar set = 0; set < 2; set++) begin : g_set
    localparam int STAGE = set + 1;
    localparam int BITS = set == 0 ? 17 : 18;
    localparam bit FULL = set == 0;
    localparam int SUM = BITS + 13;
    localparam int SEGMENTS = (SUM + 5) / 6;

    // Largest operand whose products stay within the output at every power
    localparam longint LIMIT = ((longint'(1) << (BITS - 1)) - 1) * 4096 / 5792;

    logic signed [BITS-1:0] in_re = '0;
    logic signed [BITS-1:0] in_im = '0;
    logic                   scale_odd = 1'b0;
    logic                   scale_even = 1'b0;
    logic [1:0]             select_a = 2'd1;
    logic [1:0]             select_b = 2'd0;
    logic                   negate_re = 1'b0;
    logic                   subtract_im = 1'b1;
    wire signed [BITS-1:0]  out_re;
    wire signed [BITS-1:0]  out_im;

    int     powers [$];
    longint values_re [$];
    longint values_im [$];
    string  kinds [$];
    int     directed;
    int     mismatches [4] = '{0, 0, 0, 0};
    int     carries_directed [2][SEGMENTS];
    int     carries_all [2][SEGMENTS];
    int     ties [2][2];

    acq_fft_twiddle #(.BITS(BITS), .FULL(FULL)) u_twiddle (
      .clk         (clk),
      .in_re       (in_re),
      .in_im       (in_im),
      .scale_odd   (scale_odd),
      .scale_even  (scale_even),
      .select_a    (select_a),
      .select_b    (select_b),
      .negate_re   (negate_re),
      .subtract_im (subtract_im),
      .out_re      (out_re),
      .out_im      (out_im)
    );

    function automatic bit power_occurs(input int power);
      return FULL || power % 2 == 0;
    endfunction

    function automatic longint random_value(input longint range);
      return longint'($urandom_range(32'(2 * range))) - range;
    endfunction

    function automatic void add_operation(input int power, input longint value_re, input longint value_im,
                                          input string kind);
      powers.push_back(power);
      values_re.push_back(value_re);
      values_im.push_back(value_im);
      kinds.push_back(kind);
    endfunction

    // Add operands of the given range whose exact part is a tie of the given sign
    function automatic void add_tie(input int power, input int part, input int sign, input longint range);
      longint a;
      longint b;
      longint exact;
      for (int attempt = 0; attempt < 1000000; attempt++) begin
        a = random_value(range);
        b = random_value(range);
        exact = part == 0 ? a * WR[power] - b * WI[power] : a * WI[power] + b * WR[power];
        if ((exact & 4095) == 2048 && (exact < 0) == (sign == 1)) begin
          add_operation(power, a, b, "tie");
          return;
        end
      end
      $display("FFT TWIDDLE FAIL stage %0d: no tie found for power %0d", STAGE, power);
      failures[set]++;
    endfunction

    // Set the controls of a power as the stage decodes them
    task automatic apply(input int power, input longint value_re, input longint value_im);
      in_re       <= BITS'(value_re);
      in_im       <= BITS'(value_im);
      scale_odd   <= power % 2 == 1;
      scale_even  <= power == 2 || power == 6;
      negate_re   <= power >= 5;
      subtract_im <= power <= 3;
      select_a    <= power == 4 ? 2'd0 : (power == 3 || power == 5 ? 2'd2 : 2'd1);
      select_b    <= power == 0 ? 2'd0 : (power == 1 || power == 7 ? 2'd2 : 2'd1);
    endtask

    task automatic mismatch(input int index, input int which, input longint got, input longint expected);
      string names [4] = '{"sum_re", "sum_im", "out_re", "out_im"};
      if (failures[set] < 10) begin
        $display("FFT TWIDDLE FAIL stage %0d %s of power %0d, operand %0d %0d (%s, operation %0d): %0d, expected %0d",
                 STAGE, names[which], powers[index], values_re[index], values_im[index], kinds[index], index, got,
                 expected);
      end
      mismatches[which]++;
      failures[set]++;
    endtask

    // Compare the full sums of operation index ahead of their register
    // The imaginary sum is formed negated in the RTL, so it is compared with
    // minus the exact imaginary part.
    task automatic check_sums(input int index);
      longint exact_re;
      longint exact_im;
      logic [7:0] carries_re;
      logic [7:0] carries_im;
      exact_re = values_re[index] * WR[powers[index]] - values_im[index] * WI[powers[index]];
      exact_im = values_re[index] * WI[powers[index]] + values_im[index] * WR[powers[index]];
      if ($isunknown(u_twiddle.sum_re) || longint'(u_twiddle.sum_re) != exact_re) begin
        mismatch(index, 0, longint'(u_twiddle.sum_re), exact_re);
      end
      if ($isunknown(u_twiddle.sum_im) || longint'(u_twiddle.sum_im) != -exact_im) begin
        mismatch(index, 1, longint'(u_twiddle.sum_im), -exact_im);
      end

      // Count the carries into each segment of the two adds
      carries_re = segment_carries(64'(SUM'(u_twiddle.term_re_b)),
                                   64'(SUM'(u_twiddle.term_re_a ^ {SUM{u_twiddle.negate_re_q}})),
                                   u_twiddle.negate_re_q, SEGMENTS);
      carries_im = segment_carries(64'(SUM'(u_twiddle.term_im_a)),
                                   64'(SUM'(u_twiddle.term_im_b ^ {SUM{u_twiddle.subtract_im_q}})),
                                   u_twiddle.subtract_im_q, SEGMENTS);
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        carries_all[0][segment] += carries_re[segment];
        carries_all[1][segment] += carries_im[segment];
        if (index < directed && kinds[index] == "carry") begin
          carries_directed[0][segment] += carries_re[segment];
          carries_directed[1][segment] += carries_im[segment];
        end
      end
    endtask

    // Compare the rounded outputs of operation index
    task automatic check_outputs(input int index);
      longint exact_re;
      longint exact_im;
      exact_re = values_re[index] * WR[powers[index]] - values_im[index] * WI[powers[index]];
      exact_im = values_re[index] * WI[powers[index]] + values_im[index] * WR[powers[index]];
      if ($isunknown(out_re) || longint'(out_re) != round_12(exact_re)) begin
        mismatch(index, 2, longint'(out_re), round_12(exact_re));
      end
      if ($isunknown(out_im) || longint'(out_im) != round_12(exact_im)) begin
        mismatch(index, 3, longint'(out_im), round_12(exact_im));
      end
      if ((exact_re & 4095) == 2048) begin
        ties[0][exact_re < 0]++;
      end
      if ((exact_im & 4095) == 2048) begin
        ties[1][exact_im < 0]++;
      end
    endtask

    initial begin
      longint edges [$];
      longint value;
      int     power;

      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("randoms=%d", randoms));
      void'($urandom(seed * 2 + set));

      // Pair edge values at every power, and operands that cancel
      // A zero operand under a negate carries into every segment.
      edges = '{0, 1, -1, 63, -64, 2047, -2048, 4096, -4096, LIMIT, -LIMIT};
      for (int trial = 0; trial < 2; trial++) begin
        edges.push_back(random_value(LIMIT));
      end
      for (power = 0; power < 8; power++) begin
        if (!power_occurs(power)) continue;
        foreach (edges[first]) begin
          foreach (edges[second]) begin
            add_operation(power, edges[first], edges[second], "carry");
          end
        end
        for (int trial = 0; trial < 8; trial++) begin
          value = random_value(LIMIT);
          add_operation(power, value, -value, "carry");
          add_operation(power, -value, value, "carry");
          add_operation(power, value, value, "carry");
          add_operation(power, 0, value, "carry");
          add_operation(power, value, 0, "carry");
        end
      end

      // Add exact ties of both signs in both parts, small and large
      // Powers 0 and 4 are exact and give no tie.
      for (power = 0; power < 8; power++) begin
        if (!power_occurs(power) || power % 4 == 0) continue;
        for (int part = 0; part < 2; part++) begin
          for (int sign = 0; sign < 2; sign++) begin
            for (int trial = 0; trial < 4; trial++) begin
              add_tie(power, part, sign, trial < 2 ? 1000 : LIMIT);
            end
          end
        end
      end
      directed = powers.size();

      // Add random operands at random powers
      for (int trial = 0; trial < randoms; trial++) begin
        do begin
          power = $urandom_range(7);
        end while (!power_occurs(power));
        add_operation(power, random_value(LIMIT), random_value(LIMIT), "random");
      end
      $display("fft twiddle: stage %0d (BITS %0d, FULL %0d), %0d directed and %0d random operations", STAGE, BITS,
               FULL, directed, randoms);

      // Apply one operation a cycle and compare each one as it passes
      // The sums of an operation are valid in the cycle after it is applied,
      // and the outputs two cycles later.
      for (int cycle = 0; cycle < powers.size() + 3; cycle++) begin
        @(negedge clk);
        if (cycle >= 1 && cycle - 1 < powers.size()) begin
          check_sums(cycle - 1);
        end
        if (cycle >= 3) begin
          check_outputs(cycle - 3);
          if ((cycle - 2) % 10000 == 0 || cycle - 3 == directed - 1) begin
            $display("fft twiddle: stage %0d, %0d of %0d operations compared, %0d mismatches", STAGE, cycle - 2,
                     powers.size(), failures[set]);
          end
        end
        if (cycle < powers.size()) begin
          apply(powers[cycle], values_re[cycle], values_im[cycle]);
        end
      end

      // Require a carry into every segment from the directed cases, and ties of both signs
      for (int part = 0; part < 2; part++) begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          if (carries_directed[part][segment] == 0) begin
            $display("FFT TWIDDLE FAIL stage %0d: no directed carry into segment %0d of %s", STAGE, segment,
                     part == 0 ? "sum_re" : "sum_im");
            failures[set]++;
          end
        end
        $write("fft twiddle: stage %0d %s carries into segments 0 to %0d, directed", STAGE,
               part == 0 ? "sum_re" : "sum_im", SEGMENTS - 1);
        for (int segment = 0; segment < SEGMENTS; segment++) $write(" %0d", carries_directed[part][segment]);
        $write(", all");
        for (int segment = 0; segment < SEGMENTS; segment++) $write(" %0d", carries_all[part][segment]);
        $display("");
        if (ties[part][0] == 0 || ties[part][1] == 0) begin
          $display("FFT TWIDDLE FAIL stage %0d: %s part misses a tie of one sign", STAGE,
                   part == 0 ? "real" : "imaginary");
          failures[set]++;
        end
        $display("fft twiddle: stage %0d %s part ties, %0d positive and %0d negative", STAGE,
                 part == 0 ? "real" : "imaginary", ties[part][0], ties[part][1]);
      end
      $display("fft twiddle: stage %0d mismatches, sum_re %0d, sum_im %0d, out_re %0d, out_im %0d", STAGE,
               mismatches[0], mismatches[1], mismatches[2], mismatches[3]);
      finished[set] = 1'b1;
    end
  end

  initial begin
    wait (finished[0] && finished[1]);
    if (failures[0] + failures[1] == 0) begin
      $display("FFT TWIDDLE PASS");
    end else begin
      $error("FFT TWIDDLE FAIL: %0d mismatches or gaps, stage 1 %0d, stage 2 %0d", failures[0] + failures[1],
             failures[0], failures[1]);
    end
    $finish;
  end

endmodule
