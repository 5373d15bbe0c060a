// North strip copy of the fabric reset and tap enables for one tile.
module srf_north_regs
  import srf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n_in,
  input  logic [HOPS_PER_TILE-1:0] hop_enable_in,
  output logic                     rst_n_out,
  output logic [HOPS_PER_TILE-1:0] hop_enable_out
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
    hop_enable_out <= hop_enable_in;
  end

endmodule
