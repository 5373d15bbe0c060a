// East strip stream registers at the edge to the next section.
module srf_edge_east
  import srf_pkg::*;
(
  input  logic                clk,
  input  logic                fabric_rst_n,

  input  logic [BUS_BITS-1:0] wb_in_data,
  input  logic [LANES-1:0]    wb_in_valid,
  output logic [BUS_BITS-1:0] west_data,
  output logic [LANES-1:0]    west_valid,

  input  logic [BUS_BITS-1:0] east_data,
  input  logic [LANES-1:0]    east_valid,
  output logic [BUS_BITS-1:0] eb_out_data,
  output logic [LANES-1:0]    eb_out_valid
);

  // STRIP RESET REGISTER
  logic strip_rst_n;

  always_ff @(posedge clk) begin
    strip_rst_n <= fabric_rst_n;
  end

  // WESTBOUND INPUT REGISTERS
  always_ff @(posedge clk) begin
    west_data <= wb_in_data;
  end

  always_ff @(posedge clk) begin
    if (!strip_rst_n)
      west_valid <= '0;
    else
      west_valid <= wb_in_valid;
  end

  // EASTBOUND OUTPUT REGISTERS
  logic [LANES-1:0][WIDTH-1:0] valid_mask;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_mask
    assign valid_mask[lane] = {WIDTH{east_valid[lane]}};
  end

  always_ff @(posedge clk) begin
    if (!strip_rst_n) begin
      eb_out_data <= '0;
      eb_out_valid <= '0;
    end else begin
      eb_out_data <= east_data & valid_mask;
      eb_out_valid <= east_valid;
    end
  end

endmodule
