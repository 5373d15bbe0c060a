E2: the first release run, stopped on the die size
===================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` started in a fresh
clone of commit 8799e5d with an empty build folder. The tile came out
identical to run T9b (the placed, clock tree and global route databases
compare equal byte for byte) and its whole sign-off run passed::

    SIGNOFF PASS srf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  tile utilization 57.9% of the core (planned 50%, allowed 45% to 58%)
    PASS  hold buffers 4006, 292.0 um2 of 4116.1 um2 of cell area, 7.10% (limit under 8%), srf_tile cells

The lock check is not applicable in a clone outside the project's folder,
which holds no copy of the locked limits beside it.

The top's synthesis gave ``srf_ring_stage`` 455 cells where S8's had 443,
with no change to its RTL: ABC mapped it again after the fabric reset's
change. PD_AON, which the floorplan then sized from its synthesized area at
25%, grew by two sites and moved the tile row one M5 pitch east::

    Section: PD_AON strip 7.884 um wide for 164.6 um2 (625 port buffers) at 25%, well gap 1.080 um
    Section: core 824.634 x 83.970 um, die 826.794 x 86.130 um, tiles at x = 24.432, y = 1.152
    FAIL  die 826.794 x 86.130 um at (0.000, 0.000) (plan 826.740 x 86.130 at the origin)
    FAIL  u_tile_0 at (24.432, 1.152) um (plan (24.336, 1.152))

The die, 71,212 um2, lies over the specification's 71,210 um2, so the
top's sign-off would have failed its goals. Run S11b, on the same flow
inputs, had the same die; it was judged only by timing and skew, which do
not see the outline. The CI dry run on commit 9257721 showed the same
floorplan check failures. E2 was stopped in the top's detailed routing, and
commit 19c4663 gives PD_AON the frozen outline's 7.776 um with a 30% fill
limit (25.2% now). The release run was started again as E3.
