include = "signoff/srf_tile.limits.toml"
design = "designs/srf_tile.json"

[files]
synth = "build/srf_tile/results/asap7/srf_tile/base/1_2_yosys.v"
odb = "build/srf_tile/results/asap7/srf_tile/base/6_final.odb"
gds = "build/srf_tile/results/asap7/srf_tile/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/srf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/srf_tile_shift.sdc"]

# STREAM PINS
# Inputs come from a neighbour's hop register across a channel; outputs must
# leave 80 ps for the channel, skew and the top's OCV before that budget.
[[timing.port]]
name = ["eb_in_*", "wb_in_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["eb_out_*", "wb_out_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

# NORTH PINS
# The section's 450 ps plus or less the port buffer in the north strip
[[timing.port]]
name = ["tap_rd0_en", "tap_rd1_en", "tap_wr_en", "tap_rd0_stream", "tap_rd1_stream", "tap_wr_stream", "tap_wr_data"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["tap_rd0_data", "tap_rd0_valid", "tap_rd1_data", "tap_rd1_valid"]
modes = ["func"]
output_ns = [0.0, 0.50]

# NORTH STRIP REGISTERS
[[timing.port]]
name = ["rst_n", "hop_enable"]
modes = ["func"]
input_ns = [0.0, 0.40]

# SCAN
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# EVERY PIN
[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in_e*", "scan_in_w*", "scan_out_e*", "scan_out_w*"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and the chains stitched after global placement"
