// Power-up and power-down sequencer for the switched rail.
module srf_power_seq
  import srf_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   power_good,
  input  logic                   power_request,
  input  logic                   test_mode,
  output logic                   sequencer_reset,
  output logic                   clamp_enable,
  output logic                   pwr_sw_enable,
  output logic [STATUS_BITS-1:0] power_status
);

  // NEXT STATE
  power_state_t          state;
  power_state_t          state_next;
  logic [COUNT_BITS-1:0] edge_count;
  logic [COUNT_BITS-1:0] count_next;

  always_comb begin
    state_next = state;
    count_next = '0;
    case (state)
      SEQ_RESET: begin
        state_next = SEQ_UP_WAIT;
      end

      SEQ_ON: begin
        if (!power_good)
          state_next = SEQ_UP_WAIT;
        else if (!power_request)
          state_next = SEQ_DOWN;
      end

      SEQ_DOWN: begin
        state_next = SEQ_OFF_WAIT;
      end

      SEQ_OFF_WAIT: begin
        if (power_request)
          state_next = SEQ_UP_WAIT;
        else if (!power_good)
          state_next = SEQ_OFF;
      end

      SEQ_OFF: begin
        if (power_request)
          state_next = SEQ_UP_WAIT;
      end

      SEQ_UP_WAIT: begin
        if (!power_request)
          state_next = SEQ_OFF_WAIT;
        else if (power_good && edge_count == GOOD_EDGES_LAST)
          state_next = SEQ_UP_RESET;
        else if (power_good)
          count_next = edge_count + 1'b1;
      end

      SEQ_UP_RESET: begin
        if (!power_good)
          state_next = SEQ_UP_WAIT;
        else if (!power_request)
          state_next = SEQ_OFF_WAIT;
        else if (edge_count == RESET_EDGES_LAST)
          state_next = SEQ_UP_RELEASE;
        else
          count_next = edge_count + 1'b1;
      end

      SEQ_UP_RELEASE: begin
        if (!power_good)
          state_next = SEQ_UP_WAIT;
        else
          state_next = SEQ_ON;
      end
    endcase
  end

  // STATE REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= SEQ_RESET;
      edge_count <= '0;
    end else begin
      state <= state_next;
      edge_count <= count_next;
    end
  end

  // OUTPUT REGISTERS
  logic reset_q;
  logic clamp_q;
  logic enable_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_q <= 1'b1;
      enable_q <= 1'b1;
    end else begin
      reset_q <= (state != SEQ_ON);
      enable_q <= (state != SEQ_OFF_WAIT) && (state != SEQ_OFF);
    end
  end

  // The clamp enable has no reset of its own. A ring reset reaches it through
  // the RESET state one edge later, after the fabric reset is already asserted.
  always_ff @(posedge ring_clk) begin
    clamp_q <= (state != SEQ_ON) && (state != SEQ_DOWN) && (state != SEQ_UP_RELEASE);
  end

  // TEST MODE OVERRIDES
  assign sequencer_reset = reset_q & ~test_mode;
  assign clamp_enable = clamp_q & ~test_mode;
  assign pwr_sw_enable = enable_q | test_mode;

  // STATUS
  assign power_status = {pwr_sw_enable, sequencer_reset, clamp_enable, power_good, state};

endmodule
