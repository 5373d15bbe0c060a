S9: make signoff with the tile's request hold margin
====================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` ran once in a fresh
clone of commit e9a3c39 (the tile's flow repairs the tap data and stream
inputs against 20 ps more hold margin, run T7) with an empty build folder:
the tile (T8) to its views, the tile's sign-off beside the top's flow, the
top (S9) to GDS, the top's sign-off and the project's own checks, on a
machine shared with run E1 and a CI dry run. The tile came out the same as
T7 (32,754 cells, the same slacks), although T7 ran at 4 threads from its
clock tree stage.

Verdicts
--------

::

    SIGNOFF PASS srf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  slack        29 of 30 items passed, 44 s
            fail setup/func/SS: -0.003651 ns (at least 0), u_fabric_reset/hold_count[1]$_SDFFE_PP0P_/QN to u_relay_east/data_out$_DFF_P_/D; 1 of 14887 endpoints miss, by 0.003651 ns in all
    SIGNOFF FAIL srf_section (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  tile utilization 58.0% of the core (planned 50%, allowed 45% to 58%)
    PASS  hold buffers 4078, 297.3 um2 of 4121.3 um2 of cell area, 7.21% (limit under 8%), srf_tile cells
    PASS  hold buffers 34832, 2603.6 um2 of 34864.9 um2 of cell area, 7.47% (limit under 8%), section: top cells and 8 copies of the tile from 6_final.odb
    FAIL  group clk                        setup     -15.3 ps at u_relay_east/data_out$_DFF_P_/D, hold      +42.4 ps at u_edge_east/eb_out_data[129]$_SDFF_PN0_/SI
    Flat timing, func at slow: FAIL, 1 of 62 checks failed, run time 168 s (reading 142 s)
    Flat timing, func at fast: PASS, 0 of 62 checks failed, run time 177 s (reading 144 s)
    Flat timing, shift at slow: PASS, 0 of 62 checks failed, run time 166 s (reading 141 s)
    Flat timing, shift at fast: PASS, 0 of 62 checks failed, run time 161 s (reading 138 s)
    FAIL  u_edge_west | u_tile_0      1568    649.1 ( 1056)    641.3 ( 1056)    +7.8    -2.8,  +17.7
    FAIL  u_tile_0 | u_tile_1         1056    641.4 ( 1056)    638.6 ( 1056)    +2.8    -3.2,  +11.0
    FAIL  u_tile_7 | u_edge_east      1568    638.8 ( 1056)    644.0 ( 1056)    -5.2   -11.9,   +4.7
    Flat skew, func at slow: FAIL, 3 of 12 checks failed, run time 154 s (reading 132 s)
    FAIL  u_edge_west | u_tile_0      1568    389.2 ( 1056)    381.5 ( 1056)    +7.8    -0.5,  +16.5
    Flat skew, func at fast: FAIL, 1 of 12 checks failed, run time 173 s (reading 153 s)
    SCAN-SHIFT MAIN PASS after 10068 shift edges (100686.0 ns)
    SCAN-SHIFT AON PASS after 10068 shift edges (100744.3 ns)
    FOUR-STATE RESET PASS at clk edge 500 (499.6 ns)
    FOUR-STATE POWER-DOWN PASS at clk edge 1353 (1352.6 ns)
    FOUR-STATE POWER-LAG PASS at clk edge 1515 (1514.6 ns)
    FOUR-STATE SHARED-RAIL PASS at clk edge 1343 (1342.6 ns)

It ran through in one invocation in 148.9 minutes (``real 148m53.240s``) and
exits 1. The floorplan and chain checks passed at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - T6 / S8 (and E1)
     - T8 / S9
   * - tile setup at SS, hold at FF (sign-off)
     - +53.2 / +14.3 ps
     - +46.2 / +16.2 ps
   * - tile cells, hold buffers, routed utilization
     - 32,437, 6.69%, 57.7%
     - 32,754, 7.21%, 58.0% (over the target check's 58%)
   * - top setup at SS, hold at FF (sign-off)
     - +31.2 / +0.0 ps
     - -3.7 / +5.8 ps (SIGNOFF FAIL)
   * - flat timing, ``func`` at FF
     - hold -10.7 ps (FAIL)
     - PASS
   * - flat timing, ``func`` at SS
     - setup +19.6 ps at ``u_relay_east`` (PASS)
     - setup -15.3 ps at ``u_relay_east`` (FAIL)
   * - top IR drop, worst rail (limit 1.9%)
     - 1.79%
     - 1.82%
   * - power (workload, TT): tile, section
     - 20.66, 179.9 mW
     - 20.78, 180.8 mW
   * - hold buffers, section
     - 6.97%
     - 7.47%
   * - boundary skew, widest pair at SS: west strip, tiles, east strip
     - 15.8, 9.1, 10.8 ps
     - 17.7, 11.0 (tiles 0 and 1), 11.9 ps

The flow's own figures for the top show where the setup went: after the
clock tree +2.1 ps (S8) against -0.9 ps (S9), after global route -15.8
against -61.1 ps, and after extraction +31.2 against -3.7 ps. The path is the
same in both: the fabric reset's hold counter in the west strip, through its
half-adder chain and an AND3, then four buffers of 74 to 120 ps each at SS
along the north strip to the east relay. In sign-off's report at SS the
capture register's clock (a north strip register, early) arrives at 611.0 ps
and the launch register's (west strip, late) at 703.5 ps, with 34.2 ps of
common path credit.
The tile's new views changed the top's placement and repair, and this long
path came out 35 ps slower; nothing else in the top moved that far.

Outcome
-------

The margin met flat hold at FF in the rebuilt section too, but cost the
tile's utilization bound and, through a changed top, the top's setup.
Commit e27a985 takes it out again, so the flow inputs are once more those of
5235e35 (runs S8 and E1). A next attempt would keep a smaller margin (the
worst request path had +20.8 ps with this one, where about 12 ps meets the
check) and close the top's last setup path by a scripted ECO stage on the
routed database rather than by another full run.
