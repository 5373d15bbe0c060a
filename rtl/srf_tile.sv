// Hardened fabric tile holding a row of hops.
module srf_tile
  import srf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [HOPS_PER_TILE-1:0]             hop_enable,

  input  logic [BUS_BITS-1:0]                  eb_in_data,
  input  logic [LANES-1:0]                     eb_in_valid,
  output logic [BUS_BITS-1:0]                  eb_out_data,
  output logic [LANES-1:0]                     eb_out_valid,
  input  logic [BUS_BITS-1:0]                  wb_in_data,
  input  logic [LANES-1:0]                     wb_in_valid,
  output logic [BUS_BITS-1:0]                  wb_out_data,
  output logic [LANES-1:0]                     wb_out_valid,

  input  logic [HOPS_PER_TILE-1:0]             tap_rd0_en,
  input  logic [STREAM_BITS*HOPS_PER_TILE-1:0] tap_rd0_stream,
  input  logic [HOPS_PER_TILE-1:0]             tap_rd1_en,
  input  logic [STREAM_BITS*HOPS_PER_TILE-1:0] tap_rd1_stream,
  input  logic [HOPS_PER_TILE-1:0]             tap_wr_en,
  input  logic [STREAM_BITS*HOPS_PER_TILE-1:0] tap_wr_stream,
  input  logic [WIDTH*HOPS_PER_TILE-1:0]       tap_wr_data,
  output logic [WIDTH*HOPS_PER_TILE-1:0]       tap_rd0_data,
  output logic [HOPS_PER_TILE-1:0]             tap_rd0_valid,
  output logic [WIDTH*HOPS_PER_TILE-1:0]       tap_rd1_data,
  output logic [HOPS_PER_TILE-1:0]             tap_rd1_valid,

  input  logic                                 scan_en_in,
  output logic                                 scan_en_out,
  input  logic [SCAN_CHAINS-1:0]               scan_in_e,
  output logic [SCAN_CHAINS-1:0]               scan_out_e,
  input  logic [SCAN_CHAINS-1:0]               scan_in_w,
  output logic [SCAN_CHAINS-1:0]               scan_out_w
);

  // HOP CHAIN
  logic [BUS_BITS-1:0] east_data [HOPS_PER_TILE+1];
  logic [LANES-1:0]    east_valid [HOPS_PER_TILE+1];
  logic [BUS_BITS-1:0] west_data [HOPS_PER_TILE+1];
  logic [LANES-1:0]    west_valid [HOPS_PER_TILE+1];

  assign east_data[0] = eb_in_data;
  assign east_valid[0] = eb_in_valid;
  assign eb_out_data = east_data[HOPS_PER_TILE];
  assign eb_out_valid = east_valid[HOPS_PER_TILE];

  assign west_data[HOPS_PER_TILE] = wb_in_data;
  assign west_valid[HOPS_PER_TILE] = wb_in_valid;
  assign wb_out_data = west_data[0];
  assign wb_out_valid = west_valid[0];

  // HOPS
  for (genvar hop = 0; hop < HOPS_PER_TILE; hop++) begin : gen_hop
    srf_hop u_hop (
      .clk            (clk),
      .rst_n          (rst_n),
      .hop_enable     (hop_enable[hop]),
      .scan_en        (scan_en_in),
      .east_in_data   (east_data[hop]),
      .east_in_valid  (east_valid[hop]),
      .west_in_data   (west_data[hop+1]),
      .west_in_valid  (west_valid[hop+1]),
      .east_out_data  (east_data[hop+1]),
      .east_out_valid (east_valid[hop+1]),
      .west_out_data  (west_data[hop]),
      .west_out_valid (west_valid[hop]),
      .rd0_en         (tap_rd0_en[hop]),
      .rd0_stream     (tap_rd0_stream[STREAM_BITS*hop +: STREAM_BITS]),
      .rd1_en         (tap_rd1_en[hop]),
      .rd1_stream     (tap_rd1_stream[STREAM_BITS*hop +: STREAM_BITS]),
      .wr_en          (tap_wr_en[hop]),
      .wr_stream      (tap_wr_stream[STREAM_BITS*hop +: STREAM_BITS]),
      .wr_data        (tap_wr_data[WIDTH*hop +: WIDTH]),
      .rd0_data       (tap_rd0_data[WIDTH*hop +: WIDTH]),
      .rd0_valid      (tap_rd0_valid[hop]),
      .rd1_data       (tap_rd1_data[WIDTH*hop +: WIDTH]),
      .rd1_valid      (tap_rd1_valid[hop])
    );
  end

  // SCAN
  // The chains are stitched after synthesis, so the segment outputs are tied low here.
  assign scan_en_out = scan_en_in;
  assign scan_out_e = '0;
  assign scan_out_w = '0;

endmodule
