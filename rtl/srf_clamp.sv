// Always-on clamps on the westbound outputs.
module srf_clamp
  import srf_pkg::*;
(
  input  logic                clamp_enable,
  input  logic [BUS_BITS-1:0] data_in,
  input  logic [LANES-1:0]    valid_in,
  output logic [BUS_BITS-1:0] data_out,
  output logic [LANES-1:0]    valid_out
);

  logic pass;

  assign pass = ~clamp_enable;

  // DATA CLAMPS
  for (genvar index = 0; index < BUS_BITS; index++) begin : gen_data
    srf_clamp_cell u_cell (
      .data_in  (data_in[index]),
      .pass     (pass),
      .data_out (data_out[index])
    );
  end

  // VALID CLAMPS
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_valid
    srf_clamp_cell u_cell (
      .data_in  (valid_in[lane]),
      .pass     (pass),
      .data_out (valid_out[lane])
    );
  end

endmodule
