E7: release 1.3 built again on a replaced machine
==================================================

The machine that built E6 was replaced, and its build folders went with it.
E7 is ``make signoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``, run once
from a clean clone of commit fe64219 with an empty build folder, on the new
machine (``signoff 1.6d``, OpenROAD 26Q2, OpenSTA 3.1.0). Commit fe64219 has
the flow inputs of commit 3ce4447, from which E6 was built (the commits
between them change only documents and records).

E7 took 172.6 minutes (``real 172m33.238s``; E6 166.6) and exited 0. Both
levels gave SIGNOFF PASS and every project check passed::

    SIGNOFF PASS srf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srf_section: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  tile utilization 57.9% of the core (planned 50%, allowed 45% to 58%)
    PASS  hold buffers 34230, 2559.0 um2 of 34799.9 um2 of cell area, 7.35% (limit under 8%), section: top cells and 8 copies of the tile from 6_final.odb
    PASS  u_edge_west | u_tile_0      1568    639.8 ( 1056)    638.3 ( 1056)    +1.5    -7.4,   +7.6
    PASS  u_tile_7 | u_edge_east      1568    636.6 ( 1056)    636.6 ( 1056)    -0.1    -6.1,   +7.6
    Flat timing, func at slow: PASS, 0 of 62 checks failed, run time 199 s (reading 161 s)
    Flat timing, func at fast: PASS, 0 of 62 checks failed, run time 204 s (reading 161 s)
    Flat timing, shift at slow: PASS, 0 of 62 checks failed, run time 194 s (reading 160 s)
    Flat timing, shift at fast: PASS, 0 of 62 checks failed, run time 211 s (reading 172 s)
    Flat skew, func at slow: PASS, 0 of 12 checks failed, run time 215 s (reading 185 s)
    PASS  u_edge_west | u_tile_0      1568    379.9 ( 1056)    379.3 ( 1056)    +0.6    -7.3,   +7.9
    PASS  u_tile_7 | u_edge_east      1568    376.7 ( 1056)    376.2 ( 1056)    +0.5    -5.4,   +7.0
    Flat skew, func at fast: PASS, 0 of 12 checks failed, run time 217 s (reading 183 s)
    SCAN-SHIFT MAIN PASS after 10070 shift edges (100706.0 ns)
    SCAN-SHIFT AON PASS after 10070 shift edges (100764.3 ns)
    FOUR-STATE RESET PASS at clk edge 500 (499.6 ns)
    FOUR-STATE POWER-DOWN PASS at clk edge 1353 (1352.6 ns)
    FOUR-STATE POWER-LAG PASS at clk edge 1515 (1514.6 ns)
    FOUR-STATE SHARED-RAIL PASS at clk edge 1343 (1342.6 ns)

``SIGNOFF_RECORD=--record`` rewrote runs/signoff.csv in the clone, and the
file came out equal to E6's line for line: every figure that sign-off
records for both levels (setup and hold slack, power, areas, wire length,
cell and endpoint counts, bench figures) repeats. The trim
stage read the same skew before its change as in E6 (west strip -10.4 to
+4.6 ps at SS), made the same choice (the BUFx5 ``clk_delay_west_0`` moved
to 41.98, 81.67 um, predicted 7.8 ps), added no delay cell, routed the same
three nets again after the same DRT-1231 retry, and read the same skew after
its route (west strip 7.9 ps, east strip 7.6 ps). It took 26.3 minutes (E6
31.8). Boundary skew, flat timing, scan shift and the four-state runs give
E6's figures to the tenth of a ps and the same clock edges. Sign-off's
static IR drop reads as in E6: tile 0.383%, top ``VDD_SW`` 1.68%, ``VSS``
1.79% and ``VDD_AON`` 0.65% (``report.json`` of each level).

E6's databases were lost with its machine, so E7's could not be compared
with them byte for byte. For later comparisons, the SHA-256 of E7's final
databases and netlists::

    3fb909c4becf23919e8f046b1a78edc989f63a52d9b72dc42dcc9f1e2a0234f4  srf_tile/6_final.odb
    bea9428ea1dc342116cb5c2194234365aa89c111b09bfabeeb082c456e5e494f  srf_tile/6_final.v
    efea601afa40116c0a89e3e6acb1606b27b6da84b91f109036046c904fe179fe  srf_section/6_final.odb
    0b612a1ec2ab4e2c741028f4e04fd1746bf402cf22318b13d0075a8e089c182a  srf_section/6_final.v

The top's insertion stage measures the tile's clock insertion with the slow
and the fast corner loaded in one session. Measured again on E7's tile with
one corner a session, it gave the same figures (mean 206.2 ps at SS and
115.5 ps at FF over 4,688 registers, west edge 206.9 and 116.4 ps, east edge
206.0 and 115.4 ps). The tile's views are already written with one corner a
session.

Release bars and hand-off
-------------------------

From the project's folder at commit fe64219, with ``build`` linked to E7's
build folder (``make -n signoff`` there ran no stage)::

    signoff run signoff/srf_tile.toml --release -j 4 --out build/signoff/release-tile
    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/srf_section.toml --release -j 6 --out build/signoff/release-section
    SIGNOFF PASS srf_section: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make -j3 handoff`` built every view from E7's databases in 28.0 minutes
(E6 26.2), and ``make handoff-test`` refused its five bad inputs and passed
12 of 12 arc classes at SS, TT and FF, at ideal edges and at 1 ps of input
transition, with the same figures as E6 (tap input setup -1.9 to +1.4 ps
and hold -0.2 to +2.8 ps at SS at ideal edges; at 1 ps -2.3 to +1.0 and
+0.1 to +3.1 ps).

``make hold-classes`` was not run on E7: its inputs are the final databases
and sign-off's reports, whose figures in sign-off, flat timing and boundary
skew repeat E6's, so the margins stand as measured on E6 in its record.
