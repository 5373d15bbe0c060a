// Cycle-level reference model of the stream register fabric section, with known-value tracking.
`timescale 1ns/1ps

module srf_model #(
  parameter int HOPS_PER_TILE = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [511:0]                  eb_in_data,
  input  logic [15:0]                   eb_in_valid,
  input  logic [511:0]                  wb_in_data,
  input  logic [15:0]                   wb_in_valid,
  input  logic [8*HOPS_PER_TILE-1:0]    tap_rd0_en,
  input  logic [8*HOPS_PER_TILE-1:0]    tap_rd1_en,
  input  logic [8*HOPS_PER_TILE-1:0]    tap_wr_en,
  input  logic [40*HOPS_PER_TILE-1:0]   tap_rd0_stream,
  input  logic [40*HOPS_PER_TILE-1:0]   tap_rd1_stream,
  input  logic [40*HOPS_PER_TILE-1:0]   tap_wr_stream,
  input  logic [256*HOPS_PER_TILE-1:0]  tap_wr_data,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          ring_in_valid,
  input  logic                          ring_in_write,
  input  logic                          ring_in_done,
  input  logic [5:0]                    ring_in_hops,
  input  logic [3:0]                    ring_in_addr,
  input  logic [31:0]                   ring_in_data,
  input  logic                          pwr_sw_good,
  input  logic                          test_mode,
  input  logic                          rail_on,             // VDD_SW in regulation

  output logic [511:0]                  eb_out_data,
  output logic [15:0]                   eb_out_valid,
  output logic [15:0]                   eb_out_known,
  output logic [511:0]                  wb_out_data,
  output logic [15:0]                   wb_out_valid,
  output logic [15:0]                   wb_out_known,
  output logic [256*HOPS_PER_TILE-1:0]  tap_rd0_data,
  output logic [256*HOPS_PER_TILE-1:0]  tap_rd1_data,
  output logic [8*HOPS_PER_TILE-1:0]    tap_rd0_valid,
  output logic [8*HOPS_PER_TILE-1:0]    tap_rd1_valid,
  output logic [8*HOPS_PER_TILE-1:0]    tap_rd0_data_known,
  output logic [8*HOPS_PER_TILE-1:0]    tap_rd1_data_known,
  output logic [8*HOPS_PER_TILE-1:0]    tap_rd0_valid_known,
  output logic [8*HOPS_PER_TILE-1:0]    tap_rd1_valid_known,
  output logic                          ring_out_valid,
  output logic                          ring_out_write,
  output logic                          ring_out_done,
  output logic [5:0]                    ring_out_hops,
  output logic [3:0]                    ring_out_addr,
  output logic [31:0]                   ring_out_data,
  output logic                          ring_out_known,
  output logic                          ring_out_data_known,
  output logic                          pwr_sw_enable,
  output logic                          pwr_sw_enable_known,

  output logic                          fabric_reset,        // reset applied at the last clk edge
  output logic                          fabric_reset_known,
  output logic [2:0]                    sequencer_state,
  output logic [4:0]                    sequencer_count,
  output logic                          sequencer_known,
  output logic                          clamps_applied,
  output logic [31:0]                   tap_mask,
  output logic [8*HOPS_PER_TILE-1:0]    ignored_masked,      // requests dropped at the last clk edge
  output logic [8*HOPS_PER_TILE-1:0]    ignored_in_reset
);

  localparam int HOPS    = 8 * HOPS_PER_TILE;
  localparam int LANES   = 16;
  localparam int STREAMS = 32;

  localparam logic [31:0] ID_VALUE = {16'h5352, 8'h01, 8'(HOPS_PER_TILE)};

  localparam logic [2:0] RESET      = 3'd0;
  localparam logic [2:0] ON         = 3'd1;
  localparam logic [2:0] DOWN       = 3'd2;
  localparam logic [2:0] OFF_WAIT   = 3'd3;
  localparam logic [2:0] OFF        = 3'd4;
  localparam logic [2:0] UP_WAIT    = 3'd5;
  localparam logic [2:0] UP_RESET   = 3'd6;
  localparam logic [2:0] UP_RELEASE = 3'd7;

  localparam int GOOD_EDGES  = 16;
  localparam int RESET_EDGES = 8;

  // A low sample at clk edge e-4 to e-36 holds the fabric in reset at edge e.
  localparam int RESET_DELAY = 4;
  localparam int RESET_SPAN  = 36;

  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic        valid_known;
    logic        data_known;
  } word_t;

  localparam word_t UNKNOWN_WORD = '0;
  localparam word_t EMPTY_WORD   = '{valid: 1'b0, data: 32'd0, valid_known: 1'b1, data_known: 1'b1};

  // RING DOMAIN STATE

  logic [1:0]  ring_reset_sync;
  logic [1:0]  ring_reset_sync_known;
  logic [1:0]  good_sync;
  logic [1:0]  good_sync_known;
  logic [2:0]  state;
  logic [4:0]  count;
  logic        state_known;
  logic        clamp_reg;
  logic        clamp_known;
  logic        sequencer_reset_reg;
  logic        enable_reg;
  logic        outputs_known;
  logic [31:0] mask_reg;
  logic        mask_known;
  logic        power_request;
  logic        power_request_known;
  logic        strobe;
  logic [44:0] stage;
  logic        stage_known;
  logic        stage_data_known;

  // CLK DOMAIN STATE

  word_t       hop [HOPS][STREAMS];
  word_t       west_in [LANES];
  word_t       east_in [LANES];
  word_t       east_out [LANES];
  word_t       west_out [LANES];
  word_t       operand [2][HOPS];

  logic        read_enable [2][HOPS];
  logic [4:0]  read_stream [2][HOPS];
  logic        write_enable [HOPS];
  logic [4:0]  write_stream [HOPS];
  logic [31:0] write_data [HOPS];
  logic        request_known [HOPS];

  logic [2:0]      strobe_sync;
  logic [2:0]      strobe_sync_known;
  logic [HOPS-1:0] mask_shadow;
  logic [HOPS-1:0] mask_west;
  logic [HOPS-1:0] mask_north;
  logic            shadow_known;
  logic            west_known;
  logic            north_known;

  logic [RESET_SPAN:0] reset_low;
  logic [RESET_SPAN:0] reset_low_known;
  int                  powered_edges;
  logic                in_reset;
  logic                in_reset_known;

  initial begin
    ring_reset_sync_known = '0;
    good_sync_known = '0;
    state_known = 1'b0;
    clamp_known = 1'b0;
    outputs_known = 1'b0;
    mask_known = 1'b0;
    power_request_known = 1'b0;
    strobe = 1'b0;
    stage_known = 1'b0;
    stage_data_known = 1'b0;
    for (int g = 0; g < HOPS; g++) begin
      for (int s = 0; s < STREAMS; s++)
        hop[g][s] = UNKNOWN_WORD;
      operand[0][g] = UNKNOWN_WORD;
      operand[1][g] = UNKNOWN_WORD;
      request_known[g] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      west_in[l] = UNKNOWN_WORD;
      east_in[l] = UNKNOWN_WORD;
      east_out[l] = UNKNOWN_WORD;
      west_out[l] = UNKNOWN_WORD;
    end
    strobe_sync_known = '0;
    shadow_known = 1'b0;
    west_known = 1'b0;
    north_known = 1'b0;
    reset_low = '0;
    reset_low_known = '0;
    powered_edges = 0;
    in_reset = 1'b0;
    in_reset_known = 1'b0;
    ignored_masked = '0;
    ignored_in_reset = '0;
  end

  // SEQUENCER OUTPUTS AFTER TEST MODE

  logic sequencer_reset;
  logic sequencer_reset_known;
  logic clamp;
  logic clamp_applied_known;

  assign sequencer_reset       = sequencer_reset_reg & ~test_mode;
  assign sequencer_reset_known = outputs_known | test_mode;
  assign clamp                 = clamp_reg & ~test_mode;
  assign clamp_applied_known   = clamp_known | test_mode;
  assign pwr_sw_enable         = enable_reg | test_mode;
  assign pwr_sw_enable_known   = outputs_known | test_mode;

  function automatic logic [2:0] sequencer_outputs(input logic [2:0] code);
    // {PD_SW reset, clamps, pwr_sw_enable}
    case (code)
      RESET:      return 3'b111;
      ON:         return 3'b001;
      DOWN:       return 3'b101;
      OFF_WAIT:   return 3'b110;
      OFF:        return 3'b110;
      UP_WAIT:    return 3'b111;
      UP_RESET:   return 3'b111;
      default:    return 3'b101;
    endcase
  endfunction

  // RING EDGE

  always @(posedge ring_clk) begin : ring_edge
    logic        ring_reset;
    logic        ring_reset_known;
    logic        good;
    logic        good_known;
    logic [2:0]  outputs;
    logic [2:0]  next_state;
    logic [4:0]  next_count;
    logic [31:0] read_value;
    logic        read_known;
    logic [44:0] packet;
    logic        packet_data_known;

    ring_reset       = ~ring_reset_sync[1];
    ring_reset_known = ring_reset_sync_known[1];
    good             = good_sync[1];
    good_known       = good_sync_known[1];
    outputs          = sequencer_outputs(state);

    // register read before the edge
    read_value = 32'd0;
    read_known = 1'b1;
    case (ring_in_addr)
      4'd0: read_value = ID_VALUE;
      4'd1: begin
        read_value = mask_reg;
        read_known = mask_known;
      end
      4'd2: begin
        read_value = {31'd0, power_request};
        read_known = power_request_known;
      end
      4'd3: begin
        read_value = {25'd0, pwr_sw_enable, sequencer_reset, clamp, good, state};
        read_known = state_known && good_known && clamp_known && outputs_known && !test_mode;
      end
      default: ;
    endcase

    // next sequencer state
    next_state = state;
    next_count = count;
    case (state)
      RESET:
        next_state = UP_WAIT;
      ON:
        if (!good)
          next_state = UP_WAIT;
        else if (!power_request)
          next_state = DOWN;
      DOWN:
        next_state = OFF_WAIT;
      OFF_WAIT:
        if (power_request)
          next_state = UP_WAIT;
        else if (!good)
          next_state = OFF;
      OFF:
        if (power_request)
          next_state = UP_WAIT;
      UP_WAIT:
        if (!power_request)
          next_state = OFF_WAIT;
        else if (!good)
          next_count = 5'd0;
        else if (count == 5'(GOOD_EDGES - 1))
          next_state = UP_RESET;
        else
          next_count = count + 5'd1;
      UP_RESET:
        if (!good)
          next_state = UP_WAIT;
        else if (!power_request)
          next_state = OFF_WAIT;
        else if (count == 5'(RESET_EDGES - 1))
          next_state = UP_RELEASE;
        else
          next_count = count + 5'd1;
      default:
        if (!good)
          next_state = UP_WAIT;
        else
          next_state = ON;
    endcase
    if (next_state != state)
      next_count = 5'd0;

    // ring packet
    packet = {ring_in_valid, ring_in_write, ring_in_done, ring_in_hops, ring_in_addr, ring_in_data};
    packet_data_known = 1'b1;
    if (ring_in_valid && !ring_in_done) begin
      if (ring_in_hops != 6'd0) begin
        packet[41:36] = ring_in_hops - 6'd1;
      end else begin
        packet[42] = 1'b1;
        if (!ring_in_write) begin
          packet[31:0] = read_value;
          packet_data_known = read_known;
        end
      end
    end

    // synchronizers and clamp, which have no reset
    ring_reset_sync       = {ring_reset_sync[0], ring_rst_n};
    ring_reset_sync_known = {ring_reset_sync_known[0], 1'b1};
    good_sync             = {good_sync[0], pwr_sw_good};
    good_sync_known       = {good_sync_known[0], 1'b1};
    strobe                = ~strobe;
    clamp_reg             = outputs[1];
    clamp_known           = state_known;

    if (!ring_reset_known) begin
      stage_known = 1'b0;
      stage_data_known = 1'b0;
      mask_known = 1'b0;
      power_request_known = 1'b0;
      state_known = 1'b0;
      outputs_known = 1'b0;
    end else if (ring_reset) begin
      stage = '0;
      stage_known = 1'b1;
      stage_data_known = 1'b1;
      mask_reg = '1;
      mask_known = 1'b1;
      power_request = 1'b1;
      power_request_known = 1'b1;
      state = RESET;
      count = 5'd0;
      state_known = 1'b1;
      sequencer_reset_reg = 1'b1;
      enable_reg = 1'b1;
      outputs_known = 1'b1;
    end else begin
      stage = packet;
      stage_known = 1'b1;
      stage_data_known = packet_data_known;
      if (ring_in_valid && !ring_in_done && ring_in_hops == 6'd0 && ring_in_write) begin
        if (ring_in_addr == 4'd1) begin
          mask_reg = ring_in_data;
          mask_known = 1'b1;
        end
        if (ring_in_addr == 4'd2) begin
          power_request = ring_in_data[0];
          power_request_known = 1'b1;
        end
      end
      sequencer_reset_reg = outputs[2];
      enable_reg = outputs[0];
      outputs_known = state_known;
      state = next_state;
      count = next_count;
      state_known = state_known && good_known && power_request_known;
    end
  end

  assign {ring_out_valid, ring_out_write, ring_out_done, ring_out_hops, ring_out_addr, ring_out_data} = stage;
  assign ring_out_known      = stage_known;
  assign ring_out_data_known = stage_known && stage_data_known;
  assign sequencer_state     = state;
  assign sequencer_count     = count;
  assign sequencer_known     = state_known;
  assign clamps_applied      = clamp;
  assign tap_mask            = mask_reg;

  // CLK EDGE

  function automatic word_t upstream(input int g, input int s);
    if (s < LANES)
      return (g == 0) ? west_in[s] : hop[g-1][s];
    return (g == HOPS - 1) ? east_in[s-LANES] : hop[g+1][s];
  endfunction

  always @(posedge clk) begin : clk_edge
    word_t       hop_next [HOPS][STREAMS];
    word_t       operand_next [2][HOPS];
    word_t       word;
    logic        sample_low;
    logic        sample_known;
    logic        released;
    logic        writing;
    logic        load;
    logic [4:0]  stream;

    // reset window
    sample_low   = !rst_n || sequencer_reset;
    sample_known = !rst_n || sequencer_reset_known;
    powered_edges = rail_on ? ((powered_edges < 64) ? powered_edges + 1 : 64) : 0;
    reset_low       = {reset_low[RESET_SPAN-1:0], sample_low};
    reset_low_known = {reset_low_known[RESET_SPAN-1:0], sample_known};
    in_reset = 1'b0;
    released = powered_edges > RESET_SPAN;
    for (int k = RESET_DELAY; k <= RESET_SPAN; k++) begin
      if (k < powered_edges && reset_low_known[k] && reset_low[k])
        in_reset = 1'b1;
      if (!reset_low_known[k] || reset_low[k])
        released = 1'b0;
    end
    in_reset_known = in_reset || released;

    // operands
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < HOPS; g++) begin
        word = operand[p][g];
        if (!request_known[g]) begin
          word = UNKNOWN_WORD;
        end else if (read_enable[p][g]) begin
          word = hop[g][read_stream[p][g]];
          if (!in_reset_known || in_reset)
            word.data_known = 1'b0;
        end else begin
          word.valid = 1'b0;
          word.valid_known = 1'b1;
        end
        if (!in_reset_known) begin
          word.valid_known = 1'b0;
        end else if (in_reset) begin
          word.valid = 1'b0;
          word.valid_known = 1'b1;
        end
        operand_next[p][g] = word;
      end
    end

    // hop registers
    for (int g = 0; g < HOPS; g++) begin
      for (int s = 0; s < STREAMS; s++) begin
        writing = write_enable[g] && write_stream[g] == 5'(s);
        if (writing)
          word = '{valid: 1'b1, data: write_data[g], valid_known: 1'b1, data_known: 1'b1};
        else
          word = upstream(g, s);
        if (!request_known[g])
          word = UNKNOWN_WORD;
        if (!in_reset_known) begin
          word.valid_known = 1'b0;
          if (writing)
            word.data_known = 1'b0;
        end else if (in_reset) begin
          word.valid = 1'b0;
          word.valid_known = 1'b1;
          if (writing)
            word.data_known = 1'b0;
        end
        hop_next[g][s] = word;
      end
    end

    // edge output registers
    for (int l = 0; l < LANES; l++) begin
      word = hop[HOPS-1][l];
      east_out[l] = word.valid ? word : EMPTY_WORD;
      east_out[l].valid_known = word.valid_known;
      east_out[l].data_known = word.valid_known && (!word.valid || word.data_known);
      word = hop[0][LANES+l];
      west_out[l] = word.valid ? word : EMPTY_WORD;
      west_out[l].valid_known = word.valid_known;
      west_out[l].data_known = word.valid_known && (!word.valid || word.data_known);
      if (!in_reset_known) begin
        east_out[l] = UNKNOWN_WORD;
        west_out[l] = UNKNOWN_WORD;
      end else if (in_reset) begin
        east_out[l] = EMPTY_WORD;
        west_out[l] = EMPTY_WORD;
      end
    end

    // edge input registers
    for (int l = 0; l < LANES; l++) begin
      west_in[l] = '{valid: eb_in_valid[l] && !in_reset, data: eb_in_data[32*l +: 32],
                     valid_known: in_reset_known, data_known: 1'b1};
      east_in[l] = '{valid: wb_in_valid[l] && !in_reset, data: wb_in_data[32*l +: 32],
                     valid_known: in_reset_known, data_known: 1'b1};
    end

    // request registers
    for (int g = 0; g < HOPS; g++) begin
      ignored_masked[g] = (tap_rd0_en[g] || tap_rd1_en[g] || tap_wr_en[g]) && !mask_north[g] && north_known && !in_reset
                          && in_reset_known;
      ignored_in_reset[g] = (tap_rd0_en[g] || tap_rd1_en[g] || tap_wr_en[g]) && in_reset;
      read_enable[0][g] = tap_rd0_en[g] && mask_north[g] && !in_reset;
      read_enable[1][g] = tap_rd1_en[g] && mask_north[g] && !in_reset;
      write_enable[g] = tap_wr_en[g] && mask_north[g] && !in_reset;
      read_stream[0][g] = tap_rd0_stream[5*g +: 5];
      read_stream[1][g] = tap_rd1_stream[5*g +: 5];
      write_stream[g] = tap_wr_stream[5*g +: 5];
      write_data[g] = tap_wr_data[32*g +: 32];
      request_known[g] = in_reset_known && (in_reset || north_known);
    end

    // tap mask crossing
    load = strobe_sync[1] != strobe_sync[2];
    mask_north = mask_west;
    north_known = west_known;
    mask_west = mask_shadow;
    west_known = shadow_known;
    if (load)
      mask_shadow = mask_reg;
    shadow_known = strobe_sync_known[1] && strobe_sync_known[2] && (load ? mask_known : shadow_known);
    strobe_sync = {strobe_sync[1:0], strobe};
    strobe_sync_known = {strobe_sync_known[1:0], 1'b1};

    hop = hop_next;
    operand = operand_next;

    // switched rail down
    if (!rail_on) begin
      for (int g = 0; g < HOPS; g++) begin
        for (int s = 0; s < STREAMS; s++)
          hop[g][s] = UNKNOWN_WORD;
        operand[0][g] = UNKNOWN_WORD;
        operand[1][g] = UNKNOWN_WORD;
        request_known[g] = 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        west_in[l] = UNKNOWN_WORD;
        east_in[l] = UNKNOWN_WORD;
        east_out[l] = UNKNOWN_WORD;
        west_out[l] = UNKNOWN_WORD;
      end
      strobe_sync_known = '0;
      shadow_known = 1'b0;
      west_known = 1'b0;
      north_known = 1'b0;
      in_reset_known = 1'b0;
    end
  end

  // OUTPUTS

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      eb_out_valid[l] = east_out[l].valid;
      eb_out_data[32*l +: 32] = east_out[l].data;
      eb_out_known[l] = rail_on && east_out[l].valid_known && east_out[l].data_known;
      if (clamp_applied_known && clamp) begin
        wb_out_valid[l] = 1'b0;
        wb_out_data[32*l +: 32] = 32'd0;
        wb_out_known[l] = 1'b1;
      end else begin
        wb_out_valid[l] = west_out[l].valid;
        wb_out_data[32*l +: 32] = west_out[l].data;
        wb_out_known[l] = rail_on && clamp_applied_known && west_out[l].valid_known && west_out[l].data_known;
      end
    end
    for (int g = 0; g < HOPS; g++) begin
      tap_rd0_valid[g] = operand[0][g].valid;
      tap_rd0_data[32*g +: 32] = operand[0][g].data;
      tap_rd0_valid_known[g] = rail_on && operand[0][g].valid_known;
      tap_rd0_data_known[g] = rail_on && operand[0][g].data_known;
      tap_rd1_valid[g] = operand[1][g].valid;
      tap_rd1_data[32*g +: 32] = operand[1][g].data;
      tap_rd1_valid_known[g] = rail_on && operand[1][g].valid_known;
      tap_rd1_data_known[g] = rail_on && operand[1][g].data_known;
    end
  end

  assign fabric_reset       = in_reset;
  assign fabric_reset_known = in_reset_known && rail_on;

endmodule
