E1: make signoff in one invocation on run S8's flow inputs
=========================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` ran once, end to end,
in a fresh clone of commit b7c13a8 (flow inputs of 5235e35, those of runs T6
and S8) with an empty build folder. It went from the tile's synthesis to the
last four-state simulation without a stop, in 183.5 minutes (``real
183m31.011s``), on a machine shared with run T7 and a CI dry run. It exits 1,
because two of the project's own checks miss, as in S8.

Every figure equals run S8's, so the records of runs/signoff.csv were left
as they were: the flow repeats exactly at a fixed thread count.

::

    SIGNOFF PASS srf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srf_section: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  hold buffers 3761, 274.2 um2 of 4098.2 um2 of cell area, 6.69% (limit under 8%), srf_tile cells
    PASS  hold buffers 32284, 2417.5 um2 of 34678.1 um2 of cell area, 6.97% (limit under 8%), section: top cells and 8 copies of the tile from 6_final.odb
    Flat timing, func at slow: PASS, 0 of 62 checks failed, run time 304 s (reading 253 s)
    FAIL  group clk                        setup    +270.6 ps at u_tile_5/gen_hop[1].u_hop/u_request_gate.u_icg/ENA, hold      -10.7 ps at u_tile_0/gen_hop[2].u_hop/wr_data_q[22]$_DFF_P_/D
    Flat timing, func at fast: FAIL, 9 of 62 checks failed, run time 337 s (reading 286 s)
    Flat timing, shift at slow: PASS, 0 of 62 checks failed, run time 361 s (reading 301 s)
    Flat timing, shift at fast: PASS, 0 of 62 checks failed, run time 357 s (reading 297 s)
    FAIL  u_edge_west | u_tile_0      1568    647.5 ( 1056)    641.1 ( 1056)    +6.4    -3.2,  +15.8
    FAIL  u_tile_7 | u_edge_east      1568    640.0 ( 1056)    645.5 ( 1056)    -5.6   -10.8,   +2.5
    Flat skew, func at slow: FAIL, 2 of 12 checks failed, run time 336 s (reading 292 s)
    FAIL  u_edge_west | u_tile_0      1568    388.0 ( 1056)    381.5 ( 1056)    +6.6    -2.1,  +15.7
    Flat skew, func at fast: FAIL, 1 of 12 checks failed, run time 404 s (reading 352 s)
    SCAN-SHIFT MAIN PASS after 10068 shift edges (100686.0 ns)
    SCAN-SHIFT AON PASS after 10068 shift edges (100744.3 ns)
    FOUR-STATE RESET PASS at clk edge 500 (499.6 ns)
    FOUR-STATE POWER-DOWN PASS at clk edge 1353 (1352.6 ns)
    FOUR-STATE POWER-LAG PASS at clk edge 1515 (1514.6 ns)
    FOUR-STATE SHARED-RAIL PASS at clk edge 1343 (1342.6 ns)

The floorplan, chain and target checks passed at both levels. Sign-off's
figures: tile setup +53.2 ps, hold +14.3 ps, IR drop 0.381%, 20.66 mW; top
setup +31.2 ps, hold +0.0 ps, IR drop 1.79% (worst rail), 179.9 mW.

End strips' clock skew, by leaf
-------------------------------

On S8's database (E1's is the same), each boundary pair of the skew check
was grouped by the strip leaf buffer that clocks the strip's register: west
register's arrival less the east register's, midway between early and late,
as the check takes it. The pairs and arrivals came from a one-off copy of
``scripts/flat_timing.tcl`` that also wrote each pair's clock leaf buffers;
that copy is not in the repository.

.. list-table::
   :header-rows: 1

   * - strip
     - leaves
     - leaf means at SS
     - leaf means at FF
     - widest span within one leaf
   * - west
     - 36
     - +1.5 to +11.3 ps
     - +2.8 to +10.7 ps
     - 13.8 ps (leaf 15: -1.8 to +12.0 at SS)
   * - east
     - 36
     - -7.5 to -2.1 ps
     - -5.4 to +0.6 ps
     - 10.8 ps (leaf 30: -9.9 to +0.9 at SS)

Each west leaf sits about as many ps late at FF as at SS (leaf 33: +11.3 and
+10.4 ps), while a change of cell size moves SS about twice as far as FF (on
S7's database the west chain's last buffer as a BUFx10 in place of a BUFx12f
came 7.5 ps later at SS and 3 at FF). So no trim of the chain centres both
corners, and a trim of each leaf by cell size would still leave the latest
leaves near 10 ps at FF. The offsets that are equal at both corners point at
wire rather than cells; that was not tried here.
