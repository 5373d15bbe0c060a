// West strip stream registers at the memory edge.
module srf_edge_west
  import srf_pkg::*;
(
  input  logic                clk,
  input  logic                fabric_rst_n,

  input  logic [BUS_BITS-1:0] eb_in_data,
  input  logic [LANES-1:0]    eb_in_valid,
  output logic [BUS_BITS-1:0] east_data,
  output logic [LANES-1:0]    east_valid,

  input  logic [BUS_BITS-1:0] west_data,
  input  logic [LANES-1:0]    west_valid,
  output logic [BUS_BITS-1:0] wb_out_data,
  output logic [LANES-1:0]    wb_out_valid
);

  // STRIP RESET REGISTER
  logic strip_rst_n;

  always_ff @(posedge clk) begin
    strip_rst_n <= fabric_rst_n;
  end

  // EASTBOUND INPUT REGISTERS
  always_ff @(posedge clk) begin
    east_data <= eb_in_data;
  end

  always_ff @(posedge clk) begin
    if (!strip_rst_n)
      east_valid <= '0;
    else
      east_valid <= eb_in_valid;
  end

  // WESTBOUND OUTPUT REGISTERS
  logic [LANES-1:0][WIDTH-1:0] valid_mask;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_mask
    assign valid_mask[lane] = {WIDTH{west_valid[lane]}};
  end

  always_ff @(posedge clk) begin
    if (!strip_rst_n) begin
      wb_out_data <= '0;
      wb_out_valid <= '0;
    end else begin
      wb_out_data <= west_data & valid_mask;
      wb_out_valid <= west_valid;
    end
  end

endmodule
