// Always-on control strip on the ring clock.
module srf_aon
  import srf_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  input  logic                      ring_in_valid,
  input  logic                      ring_in_write,
  input  logic                      ring_in_done,
  input  logic [RING_HOPS_BITS-1:0] ring_in_hops,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [WIDTH-1:0]          ring_in_data,
  output logic                      ring_out_valid,
  output logic                      ring_out_write,
  output logic                      ring_out_done,
  output logic [RING_HOPS_BITS-1:0] ring_out_hops,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [WIDTH-1:0]          ring_out_data,

  output logic                      pwr_sw_enable,
  input  logic                      pwr_sw_good,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic                      scan_in_aon,
  output logic                      scan_out_aon,
  output logic                      fabric_scan_en,

  output logic [HOPS-1:0]           tap_mask,
  output logic                      mask_strobe,
  output logic                      sequencer_reset,

  input  logic [BUS_BITS-1:0]       wb_data_in,
  input  logic [LANES-1:0]          wb_valid_in,
  output logic [BUS_BITS-1:0]       wb_out_data,
  output logic [LANES-1:0]          wb_out_valid
);

  // SYNCHRONIZERS
  logic ring_rst_n_sync;
  logic power_good;

  srf_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_rst_n_sync)
  );

  srf_sync u_good_sync (
    .clk      (ring_clk),
    .async_in (pwr_sw_good),
    .sync_out (power_good)
  );

  // RING STAGE
  logic [STATUS_BITS-1:0] power_status;
  logic                   power_request;

  srf_ring_stage u_ring_stage (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_sync),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_hops   (ring_in_hops),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_hops  (ring_out_hops),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .power_status   (power_status),
    .tap_mask       (tap_mask),
    .power_request  (power_request)
  );

  // POWER SEQUENCER
  logic clamp_enable;

  srf_power_seq u_power_seq (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n_sync),
    .power_good      (power_good),
    .power_request   (power_request),
    .test_mode       (test_mode),
    .sequencer_reset (sequencer_reset),
    .clamp_enable    (clamp_enable),
    .pwr_sw_enable   (pwr_sw_enable),
    .power_status    (power_status)
  );

  // MASK STROBE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync)
      mask_strobe <= 1'b0;
    else
      mask_strobe <= ~mask_strobe;
  end

  // CLAMPS
  srf_clamp u_clamp (
    .clamp_enable (clamp_enable),
    .data_in      (wb_data_in),
    .valid_in     (wb_valid_in),
    .data_out     (wb_out_data),
    .valid_out    (wb_out_valid)
  );

  // TEST
  // The always-on chain is stitched after synthesis, so its output is tied low here.
  assign fabric_scan_en = scan_en;
  assign scan_out_aon = 1'b0;

endmodule
