E3: release 1.1, make signoff from a clean checkout
===================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` ran once, end to
end, in a fresh clone of commit 19c4663 with an empty build folder, on a
machine shared with the release sign-off runs and the hand-off build. It
took 155.0 minutes (``real 155m1.501s``) and exited 0. Later commits
change only documents and records, so the release commit has E3's flow
inputs. The lock check is not applicable in a clone outside the project's
folder; the release runs below were made from a checkout of 19c4663 inside
it, on E3's build folder, and pass it.

The tile came out identical to runs T9b and E2 (placed, clock tree and global
route databases equal byte for byte), and the top's final netlist equals that
of run S12, which built the top on E2's tile at the same commit and thread
count, so S12's slack tables and hand-off comparison stand for E3's.

::

    SIGNOFF PASS srf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srf_section: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  tile utilization 57.9% of the core (planned 50%, allowed 45% to 58%)
    PASS  hold buffers 4006, 292.0 um2 of 4116.1 um2 of cell area, 7.10% (limit under 8%), srf_tile cells
    PASS  hold buffers 34317, 2567.9 um2 of 34825.2 um2 of cell area, 7.37% (limit under 8%), section: top cells and 8 copies of the tile from 6_final.odb
    PASS  channels between 8 tiles 4.008 to 4.008 um (limit 10.0 um)
    PASS  group clk                        setup     +35.4 ps at u_tile_5/gen_hop[1].u_hop/u_request_gate.u_icg/ENA, hold      +28.5 ps at u_relay_west/data_out$_DFF_P_/SI
    Flat timing, func at slow: PASS, 0 of 62 checks failed, run time 207 s (reading 169 s)
    PASS  group clk                        setup    +271.6 ps at u_tile_1/gen_hop[1].u_hop/u_request_gate.u_icg/ENA, hold       +2.5 ps at u_relay_west/data_out$_DFF_P_/SI
    Flat timing, func at fast: PASS, 0 of 62 checks failed, run time 198 s (reading 162 s)
    PASS  group clk                        setup   +5485.3 ps at u_tile_5/gen_hop[1].u_hop/u_request_gate.u_icg/ENA, hold      +42.3 ps at gen_relay[0].u_relay/data_out[1]$_DFF_P_/SI
    Flat timing, shift at slow: PASS, 0 of 62 checks failed, run time 204 s (reading 175 s)
    PASS  group clk                        setup   +5721.2 ps at u_tile_1/gen_hop[1].u_hop/u_request_gate.u_icg/ENA, hold       +4.0 ps at u_tile_0/gen_hop[2].u_hop/wr_en_q$_SDFF_PN0_/D
    Flat timing, shift at fast: PASS, 0 of 62 checks failed, run time 176 s (reading 150 s)
    PASS  u_edge_west | u_tile_0      1568    641.6 ( 1056)    641.4 ( 1056)    +0.2   -10.0,   +7.4
    PASS  u_tile_7 | u_edge_east      1568    639.1 ( 1056)    641.8 ( 1056)    -2.7    -7.7,   +5.2
    Flat skew, func at slow: PASS, 0 of 12 checks failed, run time 219 s (reading 187 s)
    PASS  u_edge_west | u_tile_0      1568    380.8 ( 1056)    381.3 ( 1056)    -0.5    -8.9,   +5.8
    PASS  u_tile_7 | u_edge_east      1568    378.4 ( 1056)    379.5 ( 1056)    -1.1    -5.5,   +5.7
    Flat skew, func at fast: PASS, 0 of 12 checks failed, run time 211 s (reading 179 s)
    SCAN-SHIFT MAIN PASS after 10070 shift edges (100706.0 ns)
    SCAN-SHIFT AON PASS after 10070 shift edges (100764.3 ns)
    FOUR-STATE RESET PASS at clk edge 500 (499.6 ns)
    FOUR-STATE POWER-DOWN PASS at clk edge 1353 (1352.6 ns)
    FOUR-STATE POWER-LAG PASS at clk edge 1515 (1514.6 ns)
    FOUR-STATE SHARED-RAIL PASS at clk edge 1343 (1342.6 ns)

Sign-off's figures: tile setup +46.1 ps, hold +15.3 ps, IR drop 0.383%,
20.75 mW; top setup +37.7 ps, hold +1.8 ps at FF, IR drop VDD_SW 1.69%,
VSS 1.79%, VDD_AON 0.66%, 177.9 mW. ``SIGNOFF_RECORD=--record`` renewed both
levels' rows of runs/signoff.csv.

Release runs
------------

From a checkout of commit 19c4663 inside the project's folder, on E3's build
folder and with E3's runs/signoff.csv (record check 20 of 20 at the tile and
22 of 22 at the top)::

    signoff run signoff/srf_tile.toml --release -j 4 --out build/signoff/release-tile
    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/srf_section.toml --release -j 8 --out build/signoff/release-section
    SIGNOFF PASS srf_section: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` built every view from E3's databases and read each back;
the section model's arcs against flat timing are in the integration notes
(tap outputs within 2.3 ps at every corner).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (S8, E1)
     - release 1.1 (E3)
   * - flat hold at FF, worst
     - -10.7 ps (FAIL), ``tap_wr_data`` into ``wr_data_q``
     - +2.5 ps, a relay copy's scan input; requests +3.4 ps (enables), +14.4 ps (data)
   * - flat setup at SS, worst
     - +19.6 ps, the relay leg to ``u_relay_east``
     - +35.4 ps, ``tap_wr_en`` into a request gate's enable
   * - relay leg to ``u_relay_east`` at SS, views / flat
     - +31.2 (sign-off's worst path) / +19.6 ps
     - +164.5 / +162.8 ps
   * - west strip pairs at SS / FF
     - -3.2..+15.8 / -2.1..+15.7 ps (FAIL)
     - -10.0..+7.4 / -8.9..+5.8 ps
   * - east strip pairs at SS / FF
     - -10.8..+2.5 / -7.9..+4.3 ps (FAIL)
     - -7.7..+5.2 / -5.5..+5.7 ps
   * - widest tile boundary pair at SS / FF
     - 9.1 / 8.3 ps
     - 9.5 / 9.1 ps
   * - sign-off setup at SS, hold at FF (top)
     - +31.2 / +0.0 ps
     - +37.7 / +1.8 ps
   * - sign-off setup at SS, hold at FF (tile)
     - +53.2 / +14.3 ps
     - +46.1 / +15.3 ps
   * - tile utilization, hold buffers
     - 57.7%, 6.69%
     - 57.9%, 7.10%
   * - top hold buffers (count, area), section share
     - 2,193, 223.8 um2, 6.97%
     - 2,268, 231.5 um2, 7.37%
   * - hold buffers at west and east strip registers
     - 570 and 544
     - 536 and 527 (138 more ahead of the request port buffers)
   * - section model's tap outputs against flat timing at SS
     - +43.1 to +43.6 ps
     - +0.1 to +0.7 ps

The strip counts come from a one-off OpenROAD script, not in the repository,
that follows each hold buffer's output to the register or port buffer it
drives. The top's hold repair still pads the crossings from tiles 0 and 7 into
the strips against its own 12 ps margin on the tile views, where flat timing
leaves those crossings well over their hold.

The west strip's widest pair sits exactly at the limit at SS
(``u_edge_west | u_tile_0``, -10.0 ps) and passes, because the check allows
10 ps. A later change to the tile's tree or the strip's chain will move it.

Top paths whose setup fell
--------------------------

``make flat-slack-compare`` against S8's table (10,217 endpoints matched by
name, 16 new), grouped by the port or instance at each end; every endpoint
that fell by more than 20 ps keeps at least 71.3 ps::

    lowest count  largest  group (from -> to)
     71.3    20    147.9  port tap_rd0_stream -> u_tile_0
     75.2    20    139.5  port tap_rd1_stream -> u_tile_0
     78.4    20    138.6  port tap_wr_stream -> u_tile_0
     79.8   120    141.1  port tap_wr_data -> u_tile_0
     ... the same groups for every tile, 102.4 to 175.8 ps left ...
    163.1     7    682.1  port scan_in -> u_edge_west
    186.6    16    172.7  u_aon -> port wb_out_valid
    187.5   512    204.7  u_aon -> port wb_out_data
    266.9     1     29.7  u_tile_0 -> port tap_rd1_data
    ... one tap output of every tile, 28 to 35 ps ...
    288.9     2    142.2  gen_relay[7].u_relay -> gen_north[7].u_north

Causes, as read from the paths:

- The tap request inputs lost up to 148 ps at SS to the hold buffers of the
  tile's request margin (four BUFx2 inside the tile on the worst path) and to
  one HB4xp67 (114 ps at SS) that the top's hold repair put ahead of the port
  buffer. That is the price of the flat hold fix; the worst keeps 71.3 ps.
- The scan-in paths into the west strip changed their first flop with the
  chain order, which the new ``hold_pending`` flop moved.
- The clamp paths from ``u_aon`` to the westbound outputs and the relay to
  north strip legs moved with the placement of their buffers.
- The tap outputs lost about 30 ps in the rebuilt tile (T9b); their paths
  were not traced, and they keep 266.9 ps.

ECO stage
---------

No violation was left after routing: sign-off, flat timing and boundary skew
pass on E3's routed databases, so no ECO stage was added.
