// Over-threshold count, added to the 1.0 netlist

module over_count_delta (
  // Gated clocks of the 1.0 tree
  input  logic        detector_clk,
  input  logic        payload_clk,
  input  logic        counts_clk,

  // Core side, read from 1.0 registers and nets
  input  logic        reset,
  input  logic        pass_start_n,
  input  logic        new_step_n,
  input  logic [3:0]  new_found_n,

  // APB side, read from 1.0 registers, ports and nets
  input  logic        preset,
  input  logic [1:0]  done_state_n,
  input  logic        done_request_sync_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic        pready_n,
  input  logic [1:0]  apb_state_n,
  input  logic [19:0] prdata_next_base,
  input  logic        pslverr_next_base,

  // New data of the 1.0 read registers
  output logic [19:0] prdata_next,
  output logic        pslverr_next
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_OVER_COUNT = 12'h068;
  localparam logic [1:0] APB_IDLE = 2'd0;
  localparam logic [1:0] DONE_PENDING = 2'd2;

  logic [2:0]  found_count;
  logic [2:0]  found_count_q;
  logic [3:0]  count_low_q;
  logic        count_carry_q;
  logic [15:0] count_high_q;
  logic [19:0] payload_q;
  logic [19:0] over_count_read_q;
  logic        done_event;
  logic        access;
  logic        read_id;
  logic        read_over_count;
  logic        access_over_count;

  // Count the cells over the threshold
  always_comb begin
    found_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      found_count = found_count + {2'd0, ~new_found_n[i]};
    end
  end

  always_ff @(posedge detector_clk) begin
    if (reset || ~pass_start_n) begin
      found_count_q <= '0;
      count_low_q <= '0;
      count_carry_q <= 1'b0;
      count_high_q <= '0;
    end else begin
      found_count_q <= ~new_step_n ? found_count : 3'd0;
      {count_carry_q, count_low_q} <= {1'b0, count_low_q} + {2'd0, found_count_q};
      count_high_q <= count_high_q + {15'd0, count_carry_q};
    end
  end

  // Carry the count with the done event
  always_ff @(posedge payload_clk) begin
    payload_q <= {count_high_q, count_low_q};
  end

  // Take the count with the done event
  assign done_event = (~done_state_n == DONE_PENDING) & ~done_request_sync_n;

  always_ff @(posedge counts_clk) begin
    if (preset) begin
      over_count_read_q <= '0;
    end else if (done_event) begin
      over_count_read_q <= payload_q;
    end
  end

  // Read OVER_COUNT and the new ID version
  assign access = apb_psel & apb_penable & pready_n & (~apb_state_n == APB_IDLE);
  assign read_id = access & ~apb_pwrite & (apb_paddr == ADDRESS_ID) & ~preset;
  assign read_over_count = access & ~apb_pwrite & (apb_paddr == ADDRESS_OVER_COUNT) & ~preset;
  assign access_over_count = access & (apb_paddr == ADDRESS_OVER_COUNT);

  always_comb begin
    prdata_next = prdata_next_base | (over_count_read_q & {20{read_over_count}});
    prdata_next[8] = (prdata_next_base[8] & ~read_id) | (over_count_read_q[8] & read_over_count);
    prdata_next[9] = prdata_next_base[9] | read_id | (over_count_read_q[9] & read_over_count);
  end

  assign pslverr_next = pslverr_next_base & ~access_over_count;

endmodule
