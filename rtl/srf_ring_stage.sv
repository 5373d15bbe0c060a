// Register ring stage with the section's control registers.
module srf_ring_stage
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

  input  logic [STATUS_BITS-1:0]    power_status,
  output logic [HOPS-1:0]           tap_mask,
  output logic                      power_request
);

  // PACKET DECODE
  logic pending;
  logic access;
  logic passing;
  logic write_tap_mask;
  logic write_power_ctrl;

  assign pending = ring_in_valid & ~ring_in_done;
  assign access = pending & (ring_in_hops == '0);
  assign passing = pending & (ring_in_hops != '0);
  assign write_tap_mask = access & ring_in_write & (ring_in_addr == ADDR_TAP_MASK);
  assign write_power_ctrl = access & ring_in_write & (ring_in_addr == ADDR_POWER_CTRL);

  // READ DATA
  logic [WIDTH-1:0] read_data;

  always_comb begin
    case (ring_in_addr)
      ADDR_ID:           read_data = ID_VALUE;
      ADDR_TAP_MASK:     read_data = WIDTH'(tap_mask);
      ADDR_POWER_CTRL:   read_data = WIDTH'(power_request);
      ADDR_POWER_STATUS: read_data = WIDTH'(power_status);
      default:           read_data = '0;
    endcase
  end

  // STAGE REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_done <= 1'b0;
      ring_out_hops <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_done <= ring_in_done | access;
      ring_out_addr <= ring_in_addr;

      if (passing)
        ring_out_hops <= ring_in_hops - 1'b1;
      else
        ring_out_hops <= ring_in_hops;

      if (access & ~ring_in_write)
        ring_out_data <= read_data;
      else
        ring_out_data <= ring_in_data;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tap_mask <= '1;
      power_request <= 1'b1;
    end else begin
      if (write_tap_mask)
        tap_mask <= ring_in_data[HOPS-1:0];
      if (write_power_ctrl)
        power_request <= ring_in_data[0];
    end
  end

endmodule
