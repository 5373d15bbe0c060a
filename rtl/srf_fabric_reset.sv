// Fabric reset and tap mask shadow in the west strip.
module srf_fabric_reset
  import srf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            sequencer_reset,
  input  logic            mask_strobe,
  input  logic [HOPS-1:0] tap_mask,
  input  logic            scan_en,
  output logic            fabric_rst_n_next,
  output logic [HOPS-1:0] mask_shadow
);

  // RESET SYNCHRONIZERS
  logic rst_n_sync;
  logic sequencer_reset_sync;
  logic source_reset;

  srf_sync u_rst_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  srf_sync u_sequencer_reset_sync (
    .clk      (clk),
    .async_in (sequencer_reset),
    .sync_out (sequencer_reset_sync)
  );

  assign source_reset = ~rst_n_sync | sequencer_reset_sync;

  // MASK STROBE SYNCHRONIZER
  logic strobe_sync;
  logic strobe_seen;
  logic mask_load;

  srf_sync u_strobe_sync (
    .clk      (clk),
    .async_in (mask_strobe),
    .sync_out (strobe_sync)
  );

  always_ff @(posedge clk) begin
    strobe_seen <= strobe_sync;
  end

  assign mask_load = strobe_sync ^ strobe_seen;

  // MASK SHADOW
  // TAP_MASK changes only at a ring edge, which also flips the strobe. The
  // shadow loads at the third clk edge after it and the ring period is ten clk
  // cycles, so the held value is stable whenever it is sampled.
  logic            shadow_enable;
  logic            shadow_clk;
  logic            mask_loaded;

  assign shadow_enable = mask_load | source_reset;

  srf_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (source_reset)
      mask_shadow <= '0;
    else
      mask_shadow <= tap_mask;
  end

  logic            mask_loaded_next;

  always_comb begin
    if (source_reset)
      mask_loaded_next = 1'b0;
    else if (mask_load)
      mask_loaded_next = 1'b1;
    else
      mask_loaded_next = mask_loaded;
  end

  always_ff @(posedge clk) begin
    mask_loaded <= mask_loaded_next;
  end

  // RESET HOLD
  // The release condition is registered from the next state of the counter and the mask flag, so the
  // count's compare stays out of the one-cycle path to the relay copies. The fabric reset still
  // asserts in the cycle of the source reset and releases in the same cycle as before.
  logic [HOLD_BITS-1:0] hold_count;
  logic [HOLD_BITS-1:0] hold_count_next;
  logic                 hold_pending;
  logic                 fabric_reset;

  always_comb begin
    if (source_reset)
      hold_count_next = RESET_HOLD_CYCLES;
    else if (hold_count != '0)
      hold_count_next = hold_count - 1'b1;
    else
      hold_count_next = hold_count;
  end

  always_ff @(posedge clk) begin
    hold_count   <= hold_count_next;
    hold_pending <= (hold_count_next != '0) | ~mask_loaded_next;
  end

  assign fabric_reset = source_reset | hold_pending;

  // OUTPUTS
  // The output registers are the relay copies, one for each tile and end strip, which the floorplan
  // places part of the way to their loads. A single register here would drive 800 um in one cycle.
  // The shadow leaves as its own port, so that its registers keep the name that the constraints use.
  assign fabric_rst_n_next = ~fabric_reset;

endmodule
