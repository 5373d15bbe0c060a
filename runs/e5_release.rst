E4 and E5: release 1.2, make signoff from a clean checkout
==========================================================

Both runs are ``make signoff SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``, once
each, in a fresh clone with an empty build folder. E4 ran commit e183253,
with the new tile views, the top's synthesis sources, the hold margins by
class and the end strip trims. E5 ran commit 1bc1eb9, which adds the route
ECO and nothing else to the flow. The lock check is not applicable in a clone
outside the project's folder.

E4
--

E4 took 129.0 minutes and exited 2. The tile came out equal to E3's byte for
byte (placed, clock tree, global route, routed and final databases and the
netlist), and its views equal those of run S13.

::

    SIGNOFF PASS srf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL srf_section (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, faults, record
    rules/Lef58EolKeepOut/M4: 3 ... clk_west_quarter_2_net and u_edge_west/_0586_ at 15.415 51.744 um, ... 51.756 um, ... 51.768 um
    FAIL  u_edge_west | u_tile_0      1568    643.7 ( 1056)    638.8 ( 1056)    +4.9    -6.2,  +15.9
    Flat skew, func at slow: FAIL, 1 of 12 checks failed
    FAIL  u_edge_west | u_tile_0      1568    381.2 ( 1056)    379.6 ( 1056)    +1.6    -7.9,  +10.7
    Flat skew, func at fast: FAIL, 1 of 12 checks failed

Two things failed.

- The router left ``u_edge_west/_0586_`` jogging 0.117 um past the end of
  a west strip clock wire on M4 and reported 0 violations, while sign-off's
  routing check read three end-of-line keep-out markers there. Commit
  1bc1eb9 routes that net again after detailed routing with M4 blocked over
  the jog (``flow/srf_section/route_eco.tcl``, one entry of
  ``SECTION_ROUTE_ECO``). On a copy of E4's routed database the ECO took 22
  minutes (the router went through its repair iterations once more, from 37
  markers to 0), and sign-off's routing check then passed, 6 of 6 items.
- The west strip trim overshot. Moving the chain's last BUFx5 from 0.5 to
  0.40 of its route was to put the strip 1.9 ps later at SS by the clock
  estimates after the tree, which also kept the strip's spread. In flat
  timing the strip came 4.9 ps after tile 0 on the mean at SS (S13: +0.2)
  and its pairs spread over 22.1 ps (S13: 17.2), -6.2 to +15.9 ps at SS and
  -7.9 to +10.7 ps at FF. The BUFx5 now drives a longer wire to the strip's
  root buffer. In timing of the routed netlists with the flow's SPEF, the
  strip's leaf buffers came 0.7 to 3.7 ps later than in S13 at SS, the tree
  above the strip and tile 0 came 2.8 ps earlier, and the 31 registers of
  one leaf (``clk_west_leaf_34``, in the same place with the same sinks as
  in S13) took up to 14.5 ps from the leaf's output, against 8.4 ps in S13.
  That leaf holds the strip's latest registers, so the spread widened. Why
  its net routed slower was not traced, and the estimates after the tree
  did not show it. The east strip's trim
  (BUFx3 at 0.92) landed as
  estimated: -6.5 to +6.9 ps at SS, -4.6 to +6.8 ps at FF.

E5
--

E5 took 166.2 minutes (``real 166m10.064s``) and exited 2, on the boundary skew check alone. The tile's routed and final databases again equal E3's, and the
top's databases equal E4's up to global route. The ECO's second detailed
route started from one marker and ended at 0 in two iterations; the flow's
final report is E4's to the tenth of a ps.

::

    SIGNOFF PASS srf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srf_section: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  tile utilization 57.9% of the core (planned 50%, allowed 45% to 58%)
    PASS  hold buffers 34216, 2557.6 um2 of 34797.3 um2 of cell area, 7.35% (limit under 8%), section: top cells and 8 copies of the tile from 6_final.odb
    PASS  group clk   setup +34.7 ps at u_tile_1/gen_hop[3].u_hop/u_request_gate.u_icg/ENA, hold +31.9 ps (func at slow)
    PASS  group clk   setup +271.7 ps at u_tile_6/gen_hop[1].u_hop/u_request_gate.u_icg/ENA, hold +1.9 ps at u_edge_west/east_valid[3]$_SDFF_PN0_/SI (func at fast)
    Flat timing, func and shift at slow and fast: PASS, 0 of 62 checks failed
    FAIL  u_edge_west | u_tile_0      1568    643.7 ( 1056)    638.8 ( 1056)    +4.9    -6.2,  +15.9
    PASS  u_tile_0 | u_tile_1         1056    638.0 ( 1056)    635.9 ( 1056)    +2.1    -4.4,   +9.2
    PASS  u_tile_7 | u_edge_east      1568    636.5 ( 1056)    637.1 ( 1056)    -0.5    -6.5,   +6.9
    Flat skew, func at slow: FAIL, 1 of 12 checks failed
    FAIL  u_edge_west | u_tile_0      1568    381.2 ( 1056)    379.6 ( 1056)    +1.6    -7.9,  +10.7
    Flat skew, func at fast: FAIL, 1 of 12 checks failed
    SCAN-SHIFT MAIN PASS after 10070 shift edges (100706.0 ns)
    SCAN-SHIFT AON PASS after 10070 shift edges (100764.3 ns)
    FOUR-STATE RESET PASS at clk edge 500 (499.6 ns)
    FOUR-STATE POWER-DOWN PASS at clk edge 1353 (1352.6 ns)
    FOUR-STATE POWER-LAG PASS at clk edge 1515 (1514.6 ns)
    FOUR-STATE SHARED-RAIL PASS at clk edge 1343 (1342.6 ns)

Flat timing and boundary skew read the same worst figures as E4's.

Sign-off's figures: tile setup +46.1 ps, hold +15.3 ps, IR drop 0.383%,
20.75 mW; top setup +32.3 ps, hold +1.9 ps at FF (a west strip scan input),
IR drop ``VDD_SW`` 1.70%, ``VSS`` 1.79%, ``VDD_AON`` 0.65%, 177.9 mW.
``SIGNOFF_RECORD=--record`` renewed the top's rows of runs/signoff.csv (the
tile's were unchanged).

From a checkout of commit 1bc1eb9 inside the project's folder, on E5's build
folder and with E5's runs/signoff.csv::

    signoff run signoff/srf_tile.toml --release -j 4 --out build/signoff/release-tile
    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/srf_section.toml --release -j 6 --out build/signoff/release-section
    SIGNOFF PASS srf_section: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` built every view from E5's databases and read each back.
``make handoff-test`` refused each of its four bad views and then failed,
as listed in ``signoff/pending``::

    truncated LEF: refused as expected
    late library as the early one: refused as expected
    write_timing_model's library as the late one: refused as expected
    tile late view as the early one: refused as expected
    FAIL  slow: tap inputs, hold, 21 arcs, model less flat -3.4 to +0.8 ps (bound -2.5 to +5.0)
    FAIL  slow: 11 of 12 arc classes within the bound at 10 fF
    FAIL  typical: tap inputs, hold, 21 arcs, model less flat -3.0 to +0.9 ps (bound -2.5 to +5.0)
    FAIL  typical: 11 of 12 arc classes within the bound at 10 fF
    PASS  fast: 12 of 12 arc classes within the bound at 10 fF

The same test, run on E3's databases and views with the same scripts,
failed on the tap inputs at every corner (setup -21.9 to -4.8 ps and hold
+3.6 to +14.8 ps at SS), as it should. With E3's views the section's early
delays were already within the bound, because the hand-off builds its own
early views of the tile. The section's insertion delay for the hand-off SDC
is 640.6, 474.8 and 378.8 ps at SS, TT and FF (``clk``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (E3)
     - release 1.2 (E5)
   * - sign-off setup at SS, hold at FF (top)
     - +37.7 / +1.8 ps
     - +32.3 / +1.9 ps
   * - sign-off setup at SS, hold at FF (tile)
     - +46.1 / +15.3 ps
     - +46.1 / +15.3 ps (the same tile)
   * - flat hold at FF, ``func`` / ``shift``
     - +2.5 / +4.0 ps
     - +1.9 / +1.9 ps, a west strip scan input (``u_edge_west/east_valid[3]``)
   * - flat setup at SS, worst
     - +35.4 ps
     - +34.7 ps, ``tap_wr_en`` into a request gate's enable
   * - relay leg to ``u_relay_east`` at SS, views / flat
     - +164.5 / +162.8 ps
     - +134.4 / +132.7 ps
   * - west strip pairs at SS / FF
     - -10.0..+7.4 / -8.9..+5.8 ps
     - -6.2..+15.9 / -7.9..+10.7 ps (FAIL)
   * - east strip pairs at SS / FF
     - -7.7..+5.2 / -5.5..+5.7 ps
     - -6.5..+6.9 / -4.6..+6.8 ps
   * - widest tile boundary pair at SS / FF
     - 9.5 / 9.1 ps
     - 9.2 / 8.8 ps
   * - top hold buffers (count, area), section share
     - 2,268, 231.5 um2, 7.37%
     - 2,167, 221.2 um2, 7.35%
   * - on the stream inputs / ahead of the request port buffers / at other strip registers
     - 2,048 / 138 / 82
     - 2,048 / 1 / 118
   * - section model's tap input setup at SS against flat timing
     - -21.9 to -4.9 ps
     - -2.0 to +1.4 ps
   * - section model's early delays against flat timing
     - +16.4 to +121.6 ps
     - +1.2 to +2.2 ps
   * - static IR drop of the top (``VDD_SW``, ``VSS``, ``VDD_AON``)
     - 1.69%, 1.79%, 0.66%
     - 1.70%, 1.79%, 0.65%

The hold buffers are counted by the registers or pins that each one reaches
through buffers, on E4's final database. E5's databases equal E4's up to
global route, where every hold buffer is already placed, and its ECO only
routes one net again. The E3 record put 536 and 527 buffers on
the crossings from tiles 0 and 7; counted this way they sit ahead of the
strips' input registers on the stream inputs.

Hold margins by class on the release build
------------------------------------------

``make hold-classes`` on E4's layout with its sign-off report (the views
session equal to sign-off within 0.0005 ps at every endpoint):

.. list-table::
   :header-rows: 1

   * - class
     - sign-off worst
     - flat worst
     - view error
     - landing loss
     - margin the terms give
     - margin used
   * - requests
     - +6.8
     - +4.6
     - 3.1
     - 2.4
     - 9.5
     - 10.8
   * - stream inputs
     - +19.9
     - +17.1
     - 2.8
     - 1.6
     - 8.4
     - 6.4
   * - scan and ring inputs
     - +12.5
     - +12.5
     - 0.0
     - 4.7
     - 8.7
     - 5.7
   * - the strips' own paths
     - +1.9
     - +1.9
     - 0.0
     - 8.9
     - 12.9
     - 8.9
   * - relay copies
     - +18.5
     - +19.6
     - 0.0
     - 10.9
     - 14.9
     - 13.8
   * - tile 7 to the east strip
     - +28.6
     - +18.5
     - 15.2
     - 0.0
     - 19.2
     - 14.5

Every class kept positive hold at sign-off and in flat timing, so no margin
went back up. The strips' own paths lost 8.9 ps between the flow and
sign-off at their worst endpoint (``u_edge_west/east_valid[3]`` scan input,
+1.9 ps), twice M1's 4.9 ps, with the west strip's new clock; that class is
the next to watch.

Top paths whose setup fell
--------------------------

``make flat-slack-compare`` against E3's table (run S12, the same netlist as
E3), E4's layout; 10,224 endpoints matched. The request paths lost no more
than 20 ps anywhere. The groups of the reset relay legs and strip crossings
that fell further:

::

    lowest count  largest  group (from -> to)
     132.7     1     30.1  u_fabric_reset -> u_relay_east
     158.3     4     34.0  u_fabric_reset -> gen_relay[6].u_relay
     159.2     3     57.5  u_fabric_reset -> gen_relay[7].u_relay
     392.0     3     42.5  u_fabric_reset -> gen_relay[2].u_relay
     395.9    36     96.6  u_tile_0 -> u_edge_west
     427.3    43    193.1  u_tile_7 -> u_edge_east
     ... relay legs to gen_relay[0], [1], [3], [4], [5]: 20.4 to 63.2 ps, 392 to 583 ps left ...

The relay legs start at the fabric reset's synchronizer in the west strip,
whose clock comes later with the new west trim (698.2 ps at SS to the
launching register on the leg to ``u_relay_east``; E3's path was not
reported for comparison). The crossings
into the strips keep over 395 ps. Each leg keeps at least 132.7 ps, against
the 60 ps that the relay margin asks for.

Tap outputs between S8 and E3
-----------------------------

E3's tap outputs kept +266.9 ps of setup at SS in flat timing, 29.7 ps less
than S8's at the same endpoint. S8 was built on T6's tile and E3 on T9b's,
whose flow adds 16 ps of hold margin on the request inputs. T6's databases
were still in S8's build folder, so nothing was rebuilt. Both builds were
timed flat at SS with sign-off's SPEFs, which reproduce both slack tables.
The worst E3 path, ``u_tile_0`` ``gen_hop[3].u_hop/u_rd1_tap/data[31]`` to
``tap_rd1_data[127]``, in ps:

.. list-table::
   :header-rows: 1

   * - part of the path
     - S8 (T6's tile)
     - E3 (T9b's tile)
   * - clock, port to the tile's root buffer
     - 485.9
     - 485.4
   * - the tile's clock to the register
     - 211.2
     - 210.9
   * - register, CLK to QN (QN net)
     - 93.4 (2.0 fF)
     - 103.2 (3.1 fF)
   * - INVx1 ``_0824_`` (output net)
     - 25.3 (1.0 fF)
     - 34.4 (1.7 fF)
   * - BUFx2 ``output1970`` (tile pin net)
     - 33.8 (1.4 fF)
     - 41.0 (2.2 fF)
   * - register CLK to tile pin, with wires
     - 152.7
     - 179.9
   * - top port buffer
     - 59.9
     - 62.2
   * - slack
     - +296.6
     - +266.9

The loss is in the tile, after the register. The cells and their sizes are
the same in both tiles, no hold buffer sits on the path, and at placement
all three stand in the same place. The tiles part at the clock tree stage,
where T9b's repair inserted 4,899 hold buffers against T6's 4,647. Around
hop 3 in the tile's north-east corner it put 181 against 151, 21 of the 30
extra on the request inputs that T9b's margin targets. Legalization then
moved the inverter from (91.80, 76.41) to (92.93, 73.17) um and the output
buffer from (93.31, 78.03) to (89.75, 75.33) um, while the register (87.59,
76.41) and the pin (92.65, 79.26) stayed, so the path doubles back and its
length went from 9.2 to 20.8 um. Only hop 3's ``rd0_data[30]`` and
``rd1_data[31]`` in each tile lost that much (28.5 to 35.2 ps, 16 endpoints);
over all 2,112 tap outputs the mean change is -1.8 ps. Worst against worst
the loss is 18.9 ps, since S8's worst was another bit at +285.8 ps.

Not checked
-----------

- Shift mode in ``make hold-classes`` (flat timing covers ``shift``).
- The section model's input checks stay single values at an ideal edge:
  with the transition axis, the check of the method failed by 16.4 ps at SS
  on E3's top, which was not traced.
- The ECO reroutes the net that E4 left. A change upstream of detailed
  routing will move that net, and the entry must then be read again from
  sign-off's report.
