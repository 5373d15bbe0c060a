include = "signoff/srf_section.limits.toml"
design = "designs/srf_section.json"
patience = 4

# The strip clock trim runs the routing check on its routed database with -D database=PATH.
[vars]
database = "build/srf_section/results/asap7/srf_section/base/6_final.odb"

[files]
synth = "build/srf_section/results/asap7/srf_section/base/1_2_yosys.v"
odb = "$database"
gds = "build/srf_section/results/asap7/srf_section/base/6_final.gds"

# HARDENED TILE
[[macro]]
name = "srf_tile"
lef = "build/srf_tile/views/srf_tile.lef"
gds = "build/srf_tile/views/srf_tile.gds"
lib = { slow = "build/srf_tile/views/srf_tile_slow.lib", typical = "build/srf_tile/views/srf_tile_typical.lib", fast = "build/srf_tile/views/srf_tile_fast.lib" }

# POWER
# The feed points are the grid step's own power.sources lines (flow/srf_section/pdn_join.tcl), one on
# each M9 strap under a bump's pad at the bump's y, pasted here after each change of the bump map.
[power]
mode = "func"
sources.VSS = [["M9", 6.368, 11.065], ["M9", 6.368, 18.065], ["M9", 6.368, 25.065], ["M9", 3.568, 11.065], ["M9", 3.568, 18.065], ["M9", 3.568, 25.065], ["M9", 61.668, 61.065], ["M9", 61.668, 68.065], ["M9", 61.668, 75.065], ["M9", 56.068, 61.065], ["M9", 56.068, 68.065], ["M9", 56.068, 75.065], ["M9", 50.468, 61.065], ["M9", 50.468, 68.065], ["M9", 50.468, 75.065], ["M9", 64.468, 61.065], ["M9", 64.468, 68.065], ["M9", 64.468, 75.065], ["M9", 58.868, 61.065], ["M9", 58.868, 68.065], ["M9", 58.868, 75.065], ["M9", 53.268, 61.065], ["M9", 53.268, 68.065], ["M9", 53.268, 75.065], ["M9", 47.668, 61.065], ["M9", 47.668, 68.065], ["M9", 47.668, 75.065], ["M9", 112.068, 11.065], ["M9", 112.068, 18.065], ["M9", 112.068, 25.065], ["M9", 106.468, 11.065], ["M9", 106.468, 18.065], ["M9", 106.468, 25.065], ["M9", 100.868, 11.065], ["M9", 100.868, 18.065], ["M9", 100.868, 25.065], ["M9", 95.268, 11.065], ["M9", 95.268, 18.065], ["M9", 95.268, 25.065], ["M9", 114.868, 11.065], ["M9", 114.868, 18.065], ["M9", 114.868, 25.065], ["M9", 109.268, 11.065], ["M9", 109.268, 18.065], ["M9", 109.268, 25.065], ["M9", 103.668, 11.065], ["M9", 103.668, 18.065], ["M9", 103.668, 25.065], ["M9", 98.068, 11.065], ["M9", 98.068, 18.065], ["M9", 98.068, 25.065], ["M9", 148.468, 61.065], ["M9", 148.468, 68.065], ["M9", 148.468, 75.065], ["M9", 154.068, 61.065], ["M9", 154.068, 68.065], ["M9", 154.068, 75.065], ["M9", 159.668, 61.065], ["M9", 159.668, 68.065], ["M9", 159.668, 75.065], ["M9", 145.668, 61.065], ["M9", 145.668, 68.065], ["M9", 145.668, 75.065], ["M9", 151.268, 61.065], ["M9", 151.268, 68.065], ["M9", 151.268, 75.065], ["M9", 156.868, 61.065], ["M9", 156.868, 68.065], ["M9", 156.868, 75.065], ["M9", 162.468, 61.065], ["M9", 162.468, 68.065], ["M9", 162.468, 75.065], ["M9", 198.868, 11.065], ["M9", 198.868, 18.065], ["M9", 198.868, 25.065], ["M9", 204.468, 11.065], ["M9", 204.468, 18.065], ["M9", 204.468, 25.065], ["M9", 210.068, 11.065], ["M9", 210.068, 18.065], ["M9", 210.068, 25.065], ["M9", 196.068, 11.065], ["M9", 196.068, 18.065], ["M9", 196.068, 25.065], ["M9", 201.668, 11.065], ["M9", 201.668, 18.065], ["M9", 201.668, 25.065], ["M9", 207.268, 11.065], ["M9", 207.268, 18.065], ["M9", 207.268, 25.065], ["M9", 212.868, 11.065], ["M9", 212.868, 18.065], ["M9", 212.868, 25.065], ["M9", 249.268, 61.065], ["M9", 249.268, 68.065], ["M9", 249.268, 75.065], ["M9", 254.868, 61.065], ["M9", 254.868, 68.065], ["M9", 254.868, 75.065], ["M9", 260.468, 61.065], ["M9", 260.468, 68.065], ["M9", 260.468, 75.065], ["M9", 246.468, 61.065], ["M9", 246.468, 68.065], ["M9", 246.468, 75.065], ["M9", 252.068, 61.065], ["M9", 252.068, 68.065], ["M9", 252.068, 75.065], ["M9", 257.668, 61.065], ["M9", 257.668, 68.065], ["M9", 257.668, 75.065], ["M9", 263.268, 61.065], ["M9", 263.268, 68.065], ["M9", 263.268, 75.065], ["M9", 299.668, 11.065], ["M9", 299.668, 18.065], ["M9", 299.668, 25.065], ["M9", 305.268, 11.065], ["M9", 305.268, 18.065], ["M9", 305.268, 25.065], ["M9", 310.868, 11.065], ["M9", 310.868, 18.065], ["M9", 310.868, 25.065], ["M9", 296.868, 11.065], ["M9", 296.868, 18.065], ["M9", 296.868, 25.065], ["M9", 302.468, 11.065], ["M9", 302.468, 18.065], ["M9", 302.468, 25.065], ["M9", 308.068, 11.065], ["M9", 308.068, 18.065], ["M9", 308.068, 25.065], ["M9", 313.668, 11.065], ["M9", 313.668, 18.065], ["M9", 313.668, 25.065], ["M9", 350.068, 61.065], ["M9", 350.068, 68.065], ["M9", 350.068, 75.065], ["M9", 355.668, 61.065], ["M9", 355.668, 68.065], ["M9", 355.668, 75.065], ["M9", 361.268, 61.065], ["M9", 361.268, 68.065], ["M9", 361.268, 75.065], ["M9", 347.268, 61.065], ["M9", 347.268, 68.065], ["M9", 347.268, 75.065], ["M9", 352.868, 61.065], ["M9", 352.868, 68.065], ["M9", 352.868, 75.065], ["M9", 358.468, 61.065], ["M9", 358.468, 68.065], ["M9", 358.468, 75.065], ["M9", 364.068, 61.065], ["M9", 364.068, 68.065], ["M9", 364.068, 75.065], ["M9", 400.468, 11.065], ["M9", 400.468, 18.065], ["M9", 400.468, 25.065], ["M9", 406.068, 11.065], ["M9", 406.068, 18.065], ["M9", 406.068, 25.065], ["M9", 411.668, 11.065], ["M9", 411.668, 18.065], ["M9", 411.668, 25.065], ["M9", 397.668, 11.065], ["M9", 397.668, 18.065], ["M9", 397.668, 25.065], ["M9", 403.268, 11.065], ["M9", 403.268, 18.065], ["M9", 403.268, 25.065], ["M9", 408.868, 11.065], ["M9", 408.868, 18.065], ["M9", 408.868, 25.065], ["M9", 414.468, 11.065], ["M9", 414.468, 18.065], ["M9", 414.468, 25.065], ["M9", 445.268, 61.065], ["M9", 445.268, 68.065], ["M9", 445.268, 75.065], ["M9", 450.868, 61.065], ["M9", 450.868, 68.065], ["M9", 450.868, 75.065], ["M9", 456.468, 61.065], ["M9", 456.468, 68.065], ["M9", 456.468, 75.065], ["M9", 462.068, 61.065], ["M9", 462.068, 68.065], ["M9", 462.068, 75.065], ["M9", 448.068, 61.065], ["M9", 448.068, 68.065], ["M9", 448.068, 75.065], ["M9", 453.668, 61.065], ["M9", 453.668, 68.065], ["M9", 453.668, 75.065], ["M9", 459.268, 61.065], ["M9", 459.268, 68.065], ["M9", 459.268, 75.065], ["M9", 464.868, 61.065], ["M9", 464.868, 68.065], ["M9", 464.868, 75.065], ["M9", 495.668, 11.065], ["M9", 495.668, 18.065], ["M9", 495.668, 25.065], ["M9", 501.268, 11.065], ["M9", 501.268, 18.065], ["M9", 501.268, 25.065], ["M9", 506.868, 11.065], ["M9", 506.868, 18.065], ["M9", 506.868, 25.065], ["M9", 512.468, 11.065], ["M9", 512.468, 18.065], ["M9", 512.468, 25.065], ["M9", 498.468, 11.065], ["M9", 498.468, 18.065], ["M9", 498.468, 25.065], ["M9", 504.068, 11.065], ["M9", 504.068, 18.065], ["M9", 504.068, 25.065], ["M9", 509.668, 11.065], ["M9", 509.668, 18.065], ["M9", 509.668, 25.065], ["M9", 546.068, 61.065], ["M9", 546.068, 68.065], ["M9", 546.068, 75.065], ["M9", 551.668, 61.065], ["M9", 551.668, 68.065], ["M9", 551.668, 75.065], ["M9", 557.268, 61.065], ["M9", 557.268, 68.065], ["M9", 557.268, 75.065], ["M9", 562.868, 61.065], ["M9", 562.868, 68.065], ["M9", 562.868, 75.065], ["M9", 548.868, 61.065], ["M9", 548.868, 68.065], ["M9", 548.868, 75.065], ["M9", 554.468, 61.065], ["M9", 554.468, 68.065], ["M9", 554.468, 75.065], ["M9", 560.068, 61.065], ["M9", 560.068, 68.065], ["M9", 560.068, 75.065], ["M9", 596.468, 11.065], ["M9", 596.468, 18.065], ["M9", 596.468, 25.065], ["M9", 602.068, 11.065], ["M9", 602.068, 18.065], ["M9", 602.068, 25.065], ["M9", 607.668, 11.065], ["M9", 607.668, 18.065], ["M9", 607.668, 25.065], ["M9", 613.268, 11.065], ["M9", 613.268, 18.065], ["M9", 613.268, 25.065], ["M9", 599.268, 11.065], ["M9", 599.268, 18.065], ["M9", 599.268, 25.065], ["M9", 604.868, 11.065], ["M9", 604.868, 18.065], ["M9", 604.868, 25.065], ["M9", 610.468, 11.065], ["M9", 610.468, 18.065], ["M9", 610.468, 25.065], ["M9", 646.868, 61.065], ["M9", 646.868, 68.065], ["M9", 646.868, 75.065], ["M9", 652.468, 61.065], ["M9", 652.468, 68.065], ["M9", 652.468, 75.065], ["M9", 658.068, 61.065], ["M9", 658.068, 68.065], ["M9", 658.068, 75.065], ["M9", 663.668, 61.065], ["M9", 663.668, 68.065], ["M9", 663.668, 75.065], ["M9", 649.668, 61.065], ["M9", 649.668, 68.065], ["M9", 649.668, 75.065], ["M9", 655.268, 61.065], ["M9", 655.268, 68.065], ["M9", 655.268, 75.065], ["M9", 660.868, 61.065], ["M9", 660.868, 68.065], ["M9", 660.868, 75.065], ["M9", 697.268, 11.065], ["M9", 697.268, 18.065], ["M9", 697.268, 25.065], ["M9", 702.868, 11.065], ["M9", 702.868, 18.065], ["M9", 702.868, 25.065], ["M9", 708.468, 11.065], ["M9", 708.468, 18.065], ["M9", 708.468, 25.065], ["M9", 714.068, 11.065], ["M9", 714.068, 18.065], ["M9", 714.068, 25.065], ["M9", 700.068, 11.065], ["M9", 700.068, 18.065], ["M9", 700.068, 25.065], ["M9", 705.668, 11.065], ["M9", 705.668, 18.065], ["M9", 705.668, 25.065], ["M9", 711.268, 11.065], ["M9", 711.268, 18.065], ["M9", 711.268, 25.065], ["M9", 747.668, 61.065], ["M9", 747.668, 68.065], ["M9", 747.668, 75.065], ["M9", 753.268, 61.065], ["M9", 753.268, 68.065], ["M9", 753.268, 75.065], ["M9", 758.868, 61.065], ["M9", 758.868, 68.065], ["M9", 758.868, 75.065], ["M9", 764.468, 61.065], ["M9", 764.468, 68.065], ["M9", 764.468, 75.065], ["M9", 750.468, 61.065], ["M9", 750.468, 68.065], ["M9", 750.468, 75.065], ["M9", 756.068, 61.065], ["M9", 756.068, 68.065], ["M9", 756.068, 75.065], ["M9", 761.668, 61.065], ["M9", 761.668, 68.065], ["M9", 761.668, 75.065], ["M9", 798.068, 11.065], ["M9", 798.068, 18.065], ["M9", 798.068, 25.065], ["M9", 803.668, 11.065], ["M9", 803.668, 18.065], ["M9", 803.668, 25.065], ["M9", 809.268, 11.065], ["M9", 809.268, 18.065], ["M9", 809.268, 25.065], ["M9", 814.868, 11.065], ["M9", 814.868, 18.065], ["M9", 814.868, 25.065], ["M9", 795.268, 11.065], ["M9", 795.268, 18.065], ["M9", 795.268, 25.065], ["M9", 800.868, 11.065], ["M9", 800.868, 18.065], ["M9", 800.868, 25.065], ["M9", 806.468, 11.065], ["M9", 806.468, 18.065], ["M9", 806.468, 25.065], ["M9", 812.068, 11.065], ["M9", 812.068, 18.065], ["M9", 812.068, 25.065]]
sources.VDD_AON = [["M9", 6.368, 61.065], ["M9", 6.368, 68.065], ["M9", 6.368, 75.065], ["M9", 3.568, 61.065], ["M9", 3.568, 68.065], ["M9", 3.568, 75.065], ["M9", 61.668, 11.065], ["M9", 61.668, 18.065], ["M9", 61.668, 25.065], ["M9", 56.068, 11.065], ["M9", 56.068, 18.065], ["M9", 56.068, 25.065], ["M9", 50.468, 11.065], ["M9", 50.468, 18.065], ["M9", 50.468, 25.065], ["M9", 64.468, 11.065], ["M9", 64.468, 18.065], ["M9", 64.468, 25.065], ["M9", 58.868, 11.065], ["M9", 58.868, 18.065], ["M9", 58.868, 25.065], ["M9", 53.268, 11.065], ["M9", 53.268, 18.065], ["M9", 53.268, 25.065], ["M9", 47.668, 11.065], ["M9", 47.668, 18.065], ["M9", 47.668, 25.065]]
sources.VDD_SW = [["M9", 112.068, 61.065], ["M9", 112.068, 68.065], ["M9", 112.068, 75.065], ["M9", 106.468, 61.065], ["M9", 106.468, 68.065], ["M9", 106.468, 75.065], ["M9", 100.868, 61.065], ["M9", 100.868, 68.065], ["M9", 100.868, 75.065], ["M9", 95.268, 61.065], ["M9", 95.268, 68.065], ["M9", 95.268, 75.065], ["M9", 114.868, 61.065], ["M9", 114.868, 68.065], ["M9", 114.868, 75.065], ["M9", 109.268, 61.065], ["M9", 109.268, 68.065], ["M9", 109.268, 75.065], ["M9", 103.668, 61.065], ["M9", 103.668, 68.065], ["M9", 103.668, 75.065], ["M9", 98.068, 61.065], ["M9", 98.068, 68.065], ["M9", 98.068, 75.065], ["M9", 148.468, 11.065], ["M9", 148.468, 18.065], ["M9", 148.468, 25.065], ["M9", 154.068, 11.065], ["M9", 154.068, 18.065], ["M9", 154.068, 25.065], ["M9", 159.668, 11.065], ["M9", 159.668, 18.065], ["M9", 159.668, 25.065], ["M9", 145.668, 11.065], ["M9", 145.668, 18.065], ["M9", 145.668, 25.065], ["M9", 151.268, 11.065], ["M9", 151.268, 18.065], ["M9", 151.268, 25.065], ["M9", 156.868, 11.065], ["M9", 156.868, 18.065], ["M9", 156.868, 25.065], ["M9", 162.468, 11.065], ["M9", 162.468, 18.065], ["M9", 162.468, 25.065], ["M9", 198.868, 61.065], ["M9", 198.868, 68.065], ["M9", 198.868, 75.065], ["M9", 204.468, 61.065], ["M9", 204.468, 68.065], ["M9", 204.468, 75.065], ["M9", 210.068, 61.065], ["M9", 210.068, 68.065], ["M9", 210.068, 75.065], ["M9", 196.068, 61.065], ["M9", 196.068, 68.065], ["M9", 196.068, 75.065], ["M9", 201.668, 61.065], ["M9", 201.668, 68.065], ["M9", 201.668, 75.065], ["M9", 207.268, 61.065], ["M9", 207.268, 68.065], ["M9", 207.268, 75.065], ["M9", 212.868, 61.065], ["M9", 212.868, 68.065], ["M9", 212.868, 75.065], ["M9", 249.268, 11.065], ["M9", 249.268, 18.065], ["M9", 249.268, 25.065], ["M9", 254.868, 11.065], ["M9", 254.868, 18.065], ["M9", 254.868, 25.065], ["M9", 260.468, 11.065], ["M9", 260.468, 18.065], ["M9", 260.468, 25.065], ["M9", 246.468, 11.065], ["M9", 246.468, 18.065], ["M9", 246.468, 25.065], ["M9", 252.068, 11.065], ["M9", 252.068, 18.065], ["M9", 252.068, 25.065], ["M9", 257.668, 11.065], ["M9", 257.668, 18.065], ["M9", 257.668, 25.065], ["M9", 263.268, 11.065], ["M9", 263.268, 18.065], ["M9", 263.268, 25.065], ["M9", 299.668, 61.065], ["M9", 299.668, 68.065], ["M9", 299.668, 75.065], ["M9", 305.268, 61.065], ["M9", 305.268, 68.065], ["M9", 305.268, 75.065], ["M9", 310.868, 61.065], ["M9", 310.868, 68.065], ["M9", 310.868, 75.065], ["M9", 296.868, 61.065], ["M9", 296.868, 68.065], ["M9", 296.868, 75.065], ["M9", 302.468, 61.065], ["M9", 302.468, 68.065], ["M9", 302.468, 75.065], ["M9", 308.068, 61.065], ["M9", 308.068, 68.065], ["M9", 308.068, 75.065], ["M9", 313.668, 61.065], ["M9", 313.668, 68.065], ["M9", 313.668, 75.065], ["M9", 350.068, 11.065], ["M9", 350.068, 18.065], ["M9", 350.068, 25.065], ["M9", 355.668, 11.065], ["M9", 355.668, 18.065], ["M9", 355.668, 25.065], ["M9", 361.268, 11.065], ["M9", 361.268, 18.065], ["M9", 361.268, 25.065], ["M9", 347.268, 11.065], ["M9", 347.268, 18.065], ["M9", 347.268, 25.065], ["M9", 352.868, 11.065], ["M9", 352.868, 18.065], ["M9", 352.868, 25.065], ["M9", 358.468, 11.065], ["M9", 358.468, 18.065], ["M9", 358.468, 25.065], ["M9", 364.068, 11.065], ["M9", 364.068, 18.065], ["M9", 364.068, 25.065], ["M9", 400.468, 61.065], ["M9", 400.468, 68.065], ["M9", 400.468, 75.065], ["M9", 406.068, 61.065], ["M9", 406.068, 68.065], ["M9", 406.068, 75.065], ["M9", 411.668, 61.065], ["M9", 411.668, 68.065], ["M9", 411.668, 75.065], ["M9", 397.668, 61.065], ["M9", 397.668, 68.065], ["M9", 397.668, 75.065], ["M9", 403.268, 61.065], ["M9", 403.268, 68.065], ["M9", 403.268, 75.065], ["M9", 408.868, 61.065], ["M9", 408.868, 68.065], ["M9", 408.868, 75.065], ["M9", 414.468, 61.065], ["M9", 414.468, 68.065], ["M9", 414.468, 75.065], ["M9", 445.268, 11.065], ["M9", 445.268, 18.065], ["M9", 445.268, 25.065], ["M9", 450.868, 11.065], ["M9", 450.868, 18.065], ["M9", 450.868, 25.065], ["M9", 456.468, 11.065], ["M9", 456.468, 18.065], ["M9", 456.468, 25.065], ["M9", 462.068, 11.065], ["M9", 462.068, 18.065], ["M9", 462.068, 25.065], ["M9", 448.068, 11.065], ["M9", 448.068, 18.065], ["M9", 448.068, 25.065], ["M9", 453.668, 11.065], ["M9", 453.668, 18.065], ["M9", 453.668, 25.065], ["M9", 459.268, 11.065], ["M9", 459.268, 18.065], ["M9", 459.268, 25.065], ["M9", 464.868, 11.065], ["M9", 464.868, 18.065], ["M9", 464.868, 25.065], ["M9", 495.668, 61.065], ["M9", 495.668, 68.065], ["M9", 495.668, 75.065], ["M9", 501.268, 61.065], ["M9", 501.268, 68.065], ["M9", 501.268, 75.065], ["M9", 506.868, 61.065], ["M9", 506.868, 68.065], ["M9", 506.868, 75.065], ["M9", 512.468, 61.065], ["M9", 512.468, 68.065], ["M9", 512.468, 75.065], ["M9", 498.468, 61.065], ["M9", 498.468, 68.065], ["M9", 498.468, 75.065], ["M9", 504.068, 61.065], ["M9", 504.068, 68.065], ["M9", 504.068, 75.065], ["M9", 509.668, 61.065], ["M9", 509.668, 68.065], ["M9", 509.668, 75.065], ["M9", 546.068, 11.065], ["M9", 546.068, 18.065], ["M9", 546.068, 25.065], ["M9", 551.668, 11.065], ["M9", 551.668, 18.065], ["M9", 551.668, 25.065], ["M9", 557.268, 11.065], ["M9", 557.268, 18.065], ["M9", 557.268, 25.065], ["M9", 562.868, 11.065], ["M9", 562.868, 18.065], ["M9", 562.868, 25.065], ["M9", 548.868, 11.065], ["M9", 548.868, 18.065], ["M9", 548.868, 25.065], ["M9", 554.468, 11.065], ["M9", 554.468, 18.065], ["M9", 554.468, 25.065], ["M9", 560.068, 11.065], ["M9", 560.068, 18.065], ["M9", 560.068, 25.065], ["M9", 596.468, 61.065], ["M9", 596.468, 68.065], ["M9", 596.468, 75.065], ["M9", 602.068, 61.065], ["M9", 602.068, 68.065], ["M9", 602.068, 75.065], ["M9", 607.668, 61.065], ["M9", 607.668, 68.065], ["M9", 607.668, 75.065], ["M9", 613.268, 61.065], ["M9", 613.268, 68.065], ["M9", 613.268, 75.065], ["M9", 599.268, 61.065], ["M9", 599.268, 68.065], ["M9", 599.268, 75.065], ["M9", 604.868, 61.065], ["M9", 604.868, 68.065], ["M9", 604.868, 75.065], ["M9", 610.468, 61.065], ["M9", 610.468, 68.065], ["M9", 610.468, 75.065], ["M9", 646.868, 11.065], ["M9", 646.868, 18.065], ["M9", 646.868, 25.065], ["M9", 652.468, 11.065], ["M9", 652.468, 18.065], ["M9", 652.468, 25.065], ["M9", 658.068, 11.065], ["M9", 658.068, 18.065], ["M9", 658.068, 25.065], ["M9", 663.668, 11.065], ["M9", 663.668, 18.065], ["M9", 663.668, 25.065], ["M9", 649.668, 11.065], ["M9", 649.668, 18.065], ["M9", 649.668, 25.065], ["M9", 655.268, 11.065], ["M9", 655.268, 18.065], ["M9", 655.268, 25.065], ["M9", 660.868, 11.065], ["M9", 660.868, 18.065], ["M9", 660.868, 25.065], ["M9", 697.268, 61.065], ["M9", 697.268, 68.065], ["M9", 697.268, 75.065], ["M9", 702.868, 61.065], ["M9", 702.868, 68.065], ["M9", 702.868, 75.065], ["M9", 708.468, 61.065], ["M9", 708.468, 68.065], ["M9", 708.468, 75.065], ["M9", 714.068, 61.065], ["M9", 714.068, 68.065], ["M9", 714.068, 75.065], ["M9", 700.068, 61.065], ["M9", 700.068, 68.065], ["M9", 700.068, 75.065], ["M9", 705.668, 61.065], ["M9", 705.668, 68.065], ["M9", 705.668, 75.065], ["M9", 711.268, 61.065], ["M9", 711.268, 68.065], ["M9", 711.268, 75.065], ["M9", 747.668, 11.065], ["M9", 747.668, 18.065], ["M9", 747.668, 25.065], ["M9", 753.268, 11.065], ["M9", 753.268, 18.065], ["M9", 753.268, 25.065], ["M9", 758.868, 11.065], ["M9", 758.868, 18.065], ["M9", 758.868, 25.065], ["M9", 764.468, 11.065], ["M9", 764.468, 18.065], ["M9", 764.468, 25.065], ["M9", 750.468, 11.065], ["M9", 750.468, 18.065], ["M9", 750.468, 25.065], ["M9", 756.068, 11.065], ["M9", 756.068, 18.065], ["M9", 756.068, 25.065], ["M9", 761.668, 11.065], ["M9", 761.668, 18.065], ["M9", 761.668, 25.065], ["M9", 798.068, 61.065], ["M9", 798.068, 68.065], ["M9", 798.068, 75.065], ["M9", 803.668, 61.065], ["M9", 803.668, 68.065], ["M9", 803.668, 75.065], ["M9", 809.268, 61.065], ["M9", 809.268, 68.065], ["M9", 809.268, 75.065], ["M9", 814.868, 61.065], ["M9", 814.868, 68.065], ["M9", 814.868, 75.065], ["M9", 795.268, 61.065], ["M9", 795.268, 68.065], ["M9", 795.268, 75.065], ["M9", 800.868, 61.065], ["M9", 800.868, 68.065], ["M9", 800.868, 75.065], ["M9", 806.468, 61.065], ["M9", 806.468, 68.065], ["M9", 806.468, 75.065], ["M9", 812.068, 61.065], ["M9", 812.068, 68.065], ["M9", 812.068, 75.065]]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_aon/mask_strobe"]
reason = "the strobe toggles at a ring_clk edge whenever TAP_MASK is written"

[[crossing]]
scheme = "qualified"
from = ["u_aon/u_ring_stage/tap_mask"]
reason = "TAP_MASK is held for a ring period after each write, and the shadow loads only on the synchronized strobe's edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon/u_power_seq/reset_q"]
reason = "the sequencer's fabric reset request is a ring_clk level, taken through a two-flop synchronizer in clk"

[[crossing]]
scheme = "other"
from = ["u_aon.u_power_seq.clamp_q"]
to = ["wb_out_data", "wb_out_valid"]
reason = "the clamp enable changes only while the fabric reset holds the west strip's output registers at zero, so the clamped outputs are zero on both sides of the change"

# SCAN
# Equivalence is functional. Every scan flop's SE is held low, which covers the strip flops whose
# enable comes out of a tile's scan_en_out, and so are the tiles' scan inputs, which the stitching
# rewires through strip flops and which reach only SI pins inside the tile.
[[inserted]]
hold = { scan_en = 0, "SDFH*/SE" = 0, "srf_tile/scan_in_e" = 0, "srf_tile/scan_in_w" = 0 }
ports = ["scan_in", "scan_out", "scan_in_aon", "scan_out_aon"]
stage = "layout"
reason = "flops are swapped for scan flops at the floorplan and the chains stitched after global placement, so the RTL ties scan_out low"
