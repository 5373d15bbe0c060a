E6: release 1.3
===============

E6 is ``make signoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``, run once
from a clean clone of commit 3ce4447 with an empty build folder. The commits
after 3ce4447 change only documents and records, so E6 was built from the
flow inputs of the closing commit. A first start on commit b603144 was
stopped after 25 minutes, in the tile's routing, when a trial of the trim
stage on E4's database showed that the delay cells it adds got no routes
(fixed in 3ce4447).

E6 took 166.6 minutes (``real 166m38.843s``) and exited 0. Both levels gave
SIGNOFF PASS and every project check passed.

::

    SIGNOFF PASS srf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srf_section: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  tile utilization 57.9% of the core (planned 50%, allowed 45% to 58%)
    PASS  hold buffers 34230, 2559.0 um2 of 34799.9 um2 of cell area, 7.35% (limit under 8%), section: top cells and 8 copies of the tile from 6_final.odb
    PASS  group clk                        setup     +36.0 ps at u_tile_2/gen_hop[1].u_hop/u_request_gate.u_icg/ENA, hold      +40.8 ps at u_edge_west/east_data[400]$_DFF_P_/SI
    PASS  group clk                        setup    +271.8 ps at u_tile_2/gen_hop[1].u_hop/u_request_gate.u_icg/ENA, hold       +4.7 ps at u_tile_0/gen_hop[2].u_hop/wr_en_q$_SDFF_PN0_/D
    Flat timing, func at slow: PASS, 0 of 62 checks failed, run time 157 s (reading 133 s)
    Flat timing, shift at fast: PASS, 0 of 62 checks failed, run time 139 s (reading 118 s)
    PASS  u_edge_west | u_tile_0      1568    639.8 ( 1056)    638.3 ( 1056)    +1.5    -7.4,   +7.6
    PASS  u_tile_0 | u_tile_1         1056    637.5 ( 1056)    635.4 ( 1056)    +2.0    -4.5,   +9.2
    PASS  u_tile_7 | u_edge_east      1568    636.6 ( 1056)    636.6 ( 1056)    -0.1    -6.1,   +7.6
    Flat skew, func at slow: PASS, 0 of 12 checks failed, run time 139 s (reading 120 s)
    PASS  u_edge_west | u_tile_0      1568    379.9 ( 1056)    379.3 ( 1056)    +0.6    -7.3,   +7.9
    PASS  u_tile_7 | u_edge_east      1568    376.7 ( 1056)    376.2 ( 1056)    +0.5    -5.4,   +7.0
    Flat skew, func at fast: PASS, 0 of 12 checks failed, run time 127 s (reading 110 s)
    SCAN-SHIFT MAIN PASS after 10070 shift edges (100706.0 ns)
    SCAN-SHIFT AON PASS after 10070 shift edges (100764.3 ns)
    FOUR-STATE RESET PASS at clk edge 500 (499.6 ns)
    FOUR-STATE POWER-DOWN PASS at clk edge 1353 (1352.6 ns)
    FOUR-STATE POWER-LAG PASS at clk edge 1515 (1514.6 ns)
    FOUR-STATE SHARED-RAIL PASS at clk edge 1343 (1342.6 ns)

Sign-off's figures: tile setup +46.1 ps, hold +15.3 ps, IR drop 0.383%,
20.75 mW (the same tile as E5); top setup +35.3 ps at SS (``tap_wr_en[9]``
into tile 2), hold +6.3 ps at FF (``tap_wr_en[2]`` into tile 0), IR drop
``VDD_SW`` 1.68%, ``VSS`` 1.79%, ``VDD_AON`` 0.65%, 177.9 mW.
``SIGNOFF_RECORD=--record`` renewed the top's rows of runs/signoff.csv.

From a checkout of commit 3ce4447 inside the project's folder, on E6's build
folder and with E6's runs/signoff.csv::

    signoff run signoff/srf_tile.toml --release -j 4 --out build/signoff/release-tile
    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/srf_section.toml --release -j 6 --out build/signoff/release-section
    SIGNOFF PASS srf_section: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's databases equal E5's byte for byte from synthesis to
``6_final.odb`` and ``6_final.v``; its GDS and SPEF differ only in their
date lines. The top's databases equal those of the development build S14 up
to global route, and its trim made S14's choice.

The trim stage
--------------

The stage read both end strips in flat timing of the flow's extraction,
with sign-off's routing check beside it, and found the west strip over its
aim at SS. Of the 100 cells and places that it weighed for the west chain's
last buffer, the BUFx5 kept as it was but moved 9.8 um back along its route
towards the strip's leaf (from 0.40 to 0.30 of the way from the leaf to the
strip's root) gave the narrowest widest pair in the placement estimates. No endpoint's hold fell below zero, so no delay cell went in.
The incremental route met DRT-1231 on a pin that the trim had not touched
and took that pin's net too, as in S14, and then went from 3,095 markers to
0 in four iterations. The whole stage took 31.8 minutes::

    Trim: before, slow: FAIL  u_edge_west | u_tile_0      1568    636.6 ( 1056)    638.1 ( 1056)    -1.5   -10.4,   +4.6
    Trim: before, fast: PASS  u_edge_west | u_tile_0      1568    377.7 ( 1056)    379.2 ( 1056)    -1.5    -9.1,   +5.9
    Trim: sign-off's routing check on the routed database: 0 rule violations
    Trim: u_edge_west | u_tile_0: clk_delay_west_0 from BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_R at 41.98 81.67 um, widest pair 10.4 ps to 7.8 ps
    Trim: u_tile_7 | u_edge_east kept, widest pair 7.6 ps within the 8 ps aim
    Trim: 1 cells changed or added, 0 for hold (9.9 min)
    Trim: no access point at u_edge_west/wb_out_data\[105\]$_SDFF_PN0_/SE, so scan_en_west_leaf_0_4_net is routed again too
    Trim: 3 nets routed again (28.8 min)
    Trim: u_edge_west | u_tile_0 after the stage: widest pair 7.9 ps, SS -7.4..+7.6, FF -7.3..+7.9, clk_delay_west_0 is BUFx5_ASAP7_75t_R
    Trim: u_tile_7 | u_edge_east after the stage: widest pair 7.6 ps, SS -6.1..+7.6, FF -5.4..+7.0, clk_delay_east_1 is BUFx3_ASAP7_75t_R
    Trim: done in 31.8 min

The estimate predicted 7.8 ps and the route gave 7.9 ps. No size alone came
within the aim: the cells' own delays step by 3 to 6 ps (BUFx3 at its place
10.5 ps, BUFx4f 12.8 ps), while a place along the route moves the strip
continuously (a BUFx2 at 0.8 of the way to the root read 8.5 ps).

The end strips' leaf wires after the trim, from the stage's last flat
reading (each leaf's output and latest register against the mean of its
strip's registers, and the wire between them, ps):

.. list-table::
   :header-rows: 1

   * - strip, corner
     - leaves
     - leaf outputs
     - latest registers
     - widest leaf wire
   * - west, SS
     - 37
     - -4.1 .. +2.4
     - -0.7 .. +4.3
     - 5.5 (leaf 33)
   * - west, FF
     - 37
     - -4.3 .. 0.0
     - -1.2 .. +3.7
     - 5.7 (leaf 33)
   * - east, SS
     - 36
     - -2.9 .. -0.6
     - -1.3 .. +3.5
     - 5.5 (leaf 13)
   * - east, FF
     - 36
     - -3.1 .. -0.6
     - -1.6 .. +3.6
     - 5.8 (leaf 13)

The two half leaves of the west strip's top corner (BUFx6f, 15 registers
each) take 0.7 and 1.9 ps of wire at SS. E5's ``clk_west_leaf_34`` took
14.5 ps. Each half leaf's output comes later than the full leaves' at SS
(+2.4 ps for the later one), since a BUFx6f driving half the load is a
little slower than a BUFx12f driving all of it there. The full listing is
in the stage's log (``5_2_trim.log``, lines ``Trim: after, ...``).

Boundary skew
-------------

``make boundary-skew`` on the final database with sign-off's extraction
read what the trim stage read after its route, to the tenth of a ps:

.. list-table:: Pairs across each boundary, ps (spread in brackets)
   :header-rows: 1

   * - boundary
     - E5, SS
     - E5, FF
     - E6, SS
     - E6, FF
   * - west strip and tile 0
     - -6.2 .. +15.9 (22.1)
     - -7.9 .. +10.7 (18.6)
     - -7.4 .. +7.6 (15.0)
     - -7.3 .. +7.9 (15.2)
   * - tile 7 and east strip
     - -6.5 .. +6.9 (13.4)
     - -4.6 .. +6.8 (11.4)
     - -6.1 .. +7.6 (13.7)
     - -5.4 .. +7.0 (12.4)
   * - tiles 0 and 1, the widest tile boundary
     - -4.4 .. +9.2
     - widest 8.8
     - -4.5 .. +9.2
     - -3.3 .. +8.7

Every boundary passes at both corners. The tile boundaries have no lever
while the tile is frozen, and they read as in E5 (the widest 9.2 ps at SS,
tiles 0 and 1). Both end strips are within the trim's 8 ps aim. The west
strip's spread of pairs came within 1.3 ps of the east strip's at SS but
stays 2.8 ps wider at FF. At FF the west strip's registers spread over 7.0
ps about their mean and the east strip's over 6.2 ps, while tile 0's
registers in the west pairs spread over 10.9 ps and tile 7's in the east
pairs over 10.6 ps, so most of the difference comes from which registers
pair: the west strip's earliest registers (``wb_out_data``) capture from
tile 0's latest (``hop_valid``).

The end-of-line keep-out
------------------------

ASAP7's M4 rule is ``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048
CORNERONLY``. The database holds the side extension as 24 nm, because the
LEF reader rounds every distance to the 1 nm grid, and the router's check
(``FlexGC_eol.cpp`` in OpenROAD) counts a corner only strictly inside the
box. On a copy of E4's routed database:

- The clock wire of ``clk_west_quarter_2_net`` ends at x = 15.395 um with a
  VIA45 pad, and ``u_edge_west/_0586_`` ends with a minimum-area patch on
  the next M4 track, 0.042 um past it. The patch corner lies 0.25 nm inside
  the LEF's box and on the edge of the router's.
- The clock net has no non-default rule there (release 1.2's rule covered
  only the trunk and tile tree nets), and nothing in the router's check
  exempts a clock net.
- A fresh detailed route of the unchanged database flagged three keep-out
  markers at this place in its first pass, so E4's in-run count of 0 did not
  cover its final geometry. Which step left the patch after the router's
  last check was not traced.
- With the side extension rounded up to 25 nm, the router flagged 2,611
  places that sign-off does not, including fixed pin rows at the die and
  tile edges, repaired none and stopped with DRT-1231. The rule cannot be
  given to the router as written.

So the route stage keeps the router's setup, and the trim stage takes the
nets and windows from sign-off's routing check run on the routed database
with its own folder (``-D database=...5_2_route.odb``), reads its report,
and fails when the report is missing, unreadable or disagrees with its
count (``make section-trim-test``). On a copy of E4's routed database the
stage read the three markers, routed ``u_edge_west/_0586_`` again with M4
blocked 0.1 um around each marker in its one incremental route, and
sign-off's routing check on the result passed 6 of 6 items. No net name or
coordinate is kept in ``config.mk``.

Hold margins on the rebuilt top
-------------------------------

``make hold-classes`` on E6's final database with its sign-off report. The
margin is each class's view error plus its landing loss plus the 4 ps guard
band, taken over the endpoints within 25 ps of failing at sign-off, or over
every endpoint where the class has none (ps):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - sign-off worst
     - flat worst
     - view error
     - landing loss
     - margin the rule gives
     - margin used in E6
   * - requests
     - 1,600
     - +6.3
     - +4.7
     - 2.5
     - 4.1
     - 10.6
     - 10.8
   * - stream inputs
     - 1,056
     - +28.4
     - +26.2
     - 2.2
     - 0.0
     - 6.2
     - 6.4
   * - ring and scan inputs
     - 80
     - +12.8
     - +12.8
     - 0.0
     - 4.5
     - 8.5
     - 5.7
   * - the strips' own paths
     - 2,403
     - +8.7
     - +8.7
     - 0.0
     - 6.3
     - 10.3
     - 8.9
   * - relay copies
     - 82
     - +18.8
     - +19.9
     - 0.0
     - 9.8
     - 13.8
     - 13.8
   * - tile 7 to the east strip
     - 523
     - +26.7
     - +17.0
     - 15.1 (every endpoint)
     - 0.0
     - 19.1
     - 14.5
   * - tile 0 to the west strip
     - 518
     - +51.7
     - +38.9
     - 15.4 (every endpoint)
     - 0.0
     - 19.4
     - 8.9 (the strip's registers)

The strips' own class lost 6.3 ps from global route to sign-off (E5: 8.9,
M1: 4.9), the trim's shift of the west strip included. Three classes now
ask for more than E6 used: the strips' own paths (10.3 against 8.9 ps), the
ring and scan inputs (8.5 against 5.7 ps) and tile 7 to the east strip,
whose view error stays at 15.1 ps (19.1 against 14.5 ps). Their worst
endpoints still pass sign-off and flat timing at FF (+8.7, +12.8 and
+17.0 ps in flat timing), so E6's hold holds, but their guard bands are
partly used. The margins were measured on the release build itself, so they
go into the flow constraints for the next build and not into E6; this is
open.

Hand-off
--------

``make handoff`` built every view from E6's databases in 26.2 minutes at
``-j3`` with one thread a session, and ``make handoff-test`` refused its
five bad inputs and passed::

    shielded tile pins: tap_wr_data[0] tap_wr_data[4] clk tap_wr_data[40] tap_wr_data[1] ... (20 pins)
    truncated LEF: refused as expected
    late library as the early one: refused as expected
    write_timing_model's library as the late one: refused as expected
    tile late view as the early one: refused as expected
    tile SPEF cut off halfway: refused as expected
    PASS  slow: 12 of 12 arc classes within the bound at 10 fF and ideal input edges
    PASS  slow: 12 of 12 arc classes within the bound at 10 fF and 1 ps input transition
    PASS  typical: 12 of 12 arc classes within the bound at 10 fF and ideal input edges
    PASS  typical: 12 of 12 arc classes within the bound at 10 fF and 1 ps input transition
    PASS  fast: 12 of 12 arc classes within the bound at 10 fF and ideal input edges
    PASS  fast: 12 of 12 arc classes within the bound at 10 fF and 1 ps input transition
    arcs: every class within the bound at every corner

.. list-table:: Tap arcs, model less flat timing, ps (ideal edges; at 1 ps of input transition in brackets)
   :header-rows: 1

   * - class
     - SS
     - TT
     - FF
   * - tap inputs, setup (76 ports)
     - -1.9 .. +1.4 (-2.3 .. +1.0)
     - -1.6 .. +1.9 (-1.9 .. +1.5)
     - -1.4 .. +1.8 (-1.7 .. +1.5)
   * - tap inputs, hold
     - -0.2 .. +2.8 (+0.1 .. +3.1)
     - +0.2 .. +2.7 (+0.5 .. +3.1)
     - +0.5 .. +3.1 (+0.8 .. +3.4)
   * - tap outputs, late delay
     - +0.6 .. +1.1
     - +0.8 .. +1.1
     - +0.8 .. +0.9
   * - tap outputs, early delay
     - +0.2 .. +0.6
     - +0.1 .. +0.2
     - 0.0 .. +0.1

The stream, ring and regulator classes agree within 0.1 ps at ideal edges
and within 0.4 ps at 1 ps. On E5's build
the same test, with the shielded ports added, failed on E5's hand-off views
(tap input hold -3.4 ps at SS at ``tap_wr_data[0]``, ``[384]`` and ``[896]``)
and passed with the new views, at 12 of 12 classes at every corner.

A trial of the trim on E4's layout
----------------------------------

The trim stage ran on a copy of E4's routed database (the layout before
release 1.2's route ECO) at 4 threads, with only BUFx5 on its cell list. It
read the three end-of-line markers from sign-off's routing check, moved the
west chain's BUFx5 down the strip (predicted 15.9 to 11.2 ps), and added
ten delay cells for hold at tap request pins of tiles 0 and 7, whose slack
against the flow's constraints fell from 0.0 to 0.5 ps to below zero because
the port budgets count from the mean register arrival, which the west
strip's shift moves. Its one incremental route took 25.8 minutes, from 62
markers to 0. Sign-off's routing check on the result passed 6 of 6 items, so
``u_edge_west/_0586_`` no longer breaks the keep-out. But the skew read after
the route had moved at both strips (west 11.9 ps, east from 6.9 to 9.9 ps),
because every clock arrival came 13.7 ps later at SS: the delay cells stand
in the north strip beside the tap port buffers, and the router rerouted the
``clk`` trunk there (``clk_trunk_3/Y`` from 161.5 to 175.2 ps). In S14 and E6
the trim added no delay cell. The stage's hold repair should reach only the
strips' own registers and the tile pins that the strips drive, the paths
that a strip's shift changes, and keep its delay cells out of the north
strip. This is open.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (E3)
     - release 1.2 (E5)
     - release 1.3 (E6)
   * - sign-off setup at SS, hold at FF (top)
     - +37.7 / +1.8 ps
     - +32.3 / +1.9 ps
     - +35.3 / +6.3 ps
   * - sign-off setup at SS, hold at FF (tile)
     - +46.1 / +15.3 ps
     - +46.1 / +15.3 ps
     - +46.1 / +15.3 ps (the same tile)
   * - flat hold at FF, ``func`` / ``shift``
     - +2.5 / +4.0 ps
     - +1.9 / +1.9 ps
     - +4.7 / +5.1 ps, a tap request register of tile 0
   * - flat setup at SS, worst
     - +35.4 ps
     - +34.7 ps
     - +36.0 ps
   * - relay leg to ``u_relay_east`` at SS, flat
     - +162.8 ps
     - +132.7 ps
     - +156.9 ps
   * - strips' own hold class at FF, sign-off / flat
     -
     - +1.9 / +1.9 ps
     - +8.7 / +8.7 ps
   * - crossings from tile 0 / tile 7 into the strips, flat hold at FF
     -
     -
     - +38.9 / +17.0 ps
   * - west strip pairs at SS / FF
     - -10.0..+7.4 / -8.9..+5.8 ps
     - -6.2..+15.9 / -7.9..+10.7 ps (FAIL)
     - -7.4..+7.6 / -7.3..+7.9 ps
   * - east strip pairs at SS / FF
     - -7.7..+5.2 / -5.5..+5.7 ps
     - -6.5..+6.9 / -4.6..+6.8 ps
     - -6.1..+7.6 / -5.4..+7.0 ps
   * - widest tile boundary pair at SS / FF
     - 9.5 / 9.1 ps
     - 9.2 / 8.8 ps
     - 9.2 / 8.7 ps
   * - widest strip leaf wire at SS
     -
     - 14.5 ps
     - 5.5 ps
   * - top hold buffers share of the section
     - 7.37%
     - 7.35%
     - 7.35%
   * - section model's tap input hold at SS against flat timing
     -
     - -3.4 to +0.8 ps (FAIL)
     - -0.2 to +2.8 ps
   * - static IR drop of the top (``VDD_SW``, ``VSS``, ``VDD_AON``)
     - 1.69%, 1.79%, 0.66%
     - 1.70%, 1.79%, 0.65%
     - 1.68%, 1.79%, 0.65%
   * - top's route to fill
     - detailed route
     - detailed route and a scripted ECO of one net (about 20 minutes)
     - detailed route and the trim stage (31.8 minutes)

The flat slacks of every endpoint against E4's (which E5 repeats) fall by
more than 20 ps only on a few relay legs and stream inputs, all with over
169 ps left. ``u_aon -> wb_out`` reads a 199 ps fall only because E4's table
holds a second start point for those outputs; the clamp path itself went from
193.5 to 188.9 ps.
