include = "signoff/srf_section.limits.toml"
design = "designs/srf_section.json"
patience = 4

[files]
synth = "build/srf_section/results/asap7/srf_section/base/1_2_yosys.v"
odb = "build/srf_section/results/asap7/srf_section/base/6_final.odb"
gds = "build/srf_section/results/asap7/srf_section/base/6_final.gds"

# HARDENED TILE
[[macro]]
name = "srf_tile"
lef = "build/srf_tile/views/srf_tile.lef"
gds = "build/srf_tile/views/srf_tile.gds"
lib = { slow = "build/srf_tile/views/srf_tile_slow.lib", typical = "build/srf_tile/views/srf_tile_typical.lib", fast = "build/srf_tile/views/srf_tile_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["sdc/srf_section_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/srf_section_shift.sdc"]

# ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, each taken through a two-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
reason = "the regulator's power-good is asynchronous to ring_clk"
