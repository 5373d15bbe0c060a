S14: the end strips' trees grouped by location, and the trim on the routed layout
==================================================================================

S14 is a development build of the top on a copy of E5's build folder, so the
tile, the top's synthesis, floorplan and placement are E5's. Only the clock
tree stage and the stages after it ran again, with the strip trees of commit
b603144 (leaves cut across the longer side of their group's box, a wide leaf
split into two half-drive leaves, the trunk's spacing rule on the strip trees'
upper nets) and the new trim stage. The final stage and the sign-off run were
not run on S14, and its hold margins were not measured.

The slow leaf of E4 and E5
--------------------------

``clk_west_leaf_34`` drives 30 registers in the west strip's top corner,
where the strip widens beside the fabric reset. Its registers spread over
21.1 um in x and 6.5 um in y. Strip leaf nets are routed on M2 and M3 (the
quarter and half nets on M4 and M5). From the kept databases and the flow's
SPEF of both runs:

.. list-table::
   :header-rows: 1

   * - ``clk_west_leaf_34_net``
     - S13
     - E5
   * - driver place, sinks
     - 20.736, 75.060 um, 30
     - the same
   * - M2, M3, M4 wire
     - 29.6, 19.5, 1.3 um
     - 34.0, 17.2, 0.2 um
   * - vias V1, V2, V3
     - 31, 70, 2
     - 31, 72, 2
   * - wire capacitance (coupling)
     - 8.1 fF (2.6 fF)
     - 8.7 fF (3.1 fF)
   * - largest coupling to another net
     - 0.10 fF
     - 0.26 fF
   * - resistance to ``east_valid[13]``
     - 993 ohm
     - 1,708 ohm
   * - wire-only Elmore delay, worst sink
     - 2.7 ps (fabric reset)
     - 4.8 ps (``east_valid[13]``)
   * - timed delay, leaf output to latest register (SS)
     - 8.4 ps
     - 14.5 ps

The net's neighbours add under 0.3 fF each, so coupling is not the cause.
In E5 the router reached the group of ``east_valid[13]``, ``[14]`` and
``east_data[319]`` by a longer path on M2, with 70% more resistance than in
S13, in the same place with the same sinks. A leaf that spans 21 um on the
lower metals takes whatever path the router finds among its neighbours'
wires, and small changes elsewhere (E5's trims moved two clock buffers, and
hold buffers moved with them) were enough to change it. The fix is not to
have such a leaf.

Clock tree
----------

With the new grouping the widest west leaf spans 14.0 x 12.2 um before the
split (E5: 21.1 x 6.5 um). That one leaf (over 1.5 times the median box) is
driven as two leaves of 15 registers by BUFx6f, so the west strip has 37
leaves and the east strip 36. After routing, in flat timing of the flow's
extraction at FF, the west strip's registers lie from -3.3 to +3.7 ps about
their mean (east strip: -2.6 to +3.6 ps), the leaf outputs from -4.2 to
+0.1 ps, and no leaf takes more than 5.7 ps from its output to its latest
register. The two half leaves read 0.8 and 2.2 ps.

Trim
----

The stage ran twice on S14's routed database. With the whole cell list it had
read the layout and chosen after 12.8 minutes. A run with only BUFx5 on the
list (a shortcut while testing) made the same choice and finished in 28.2
minutes, 20 of them in the incremental route. Both gave these lines:

::

    Trim: before, slow: FAIL  u_edge_west | u_tile_0      1568    636.6 ( 1056)    638.1 ( 1056)    -1.5   -10.4,   +4.6
    Trim: before, fast: PASS  u_edge_west | u_tile_0      1568    377.7 ( 1056)    379.2 ( 1056)    -1.5    -9.1,   +5.9
    Trim: u_edge_west | u_tile_0: clk_delay_west_0 from BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_R at 41.98 81.67 um, widest pair 10.4 ps to 7.8 ps
    Trim: u_tile_7 | u_edge_east kept, widest pair 7.6 ps within the 8 ps aim
    [ERROR DRT-1231] Pin u_edge_west/wb_out_data\[105\]$_SDFF_PN0_/SE does not have access point
    Trim: no access point at u_edge_west/wb_out_data\[105\]$_SDFF_PN0_/SE, so scan_en_west_leaf_0_4_net is routed again too
    [INFO DRT-0199]   Number of violations = 0.
    Trim: u_edge_west | u_tile_0 after the stage: widest pair 8.2 ps, SS -8.2..+6.9, FF -7.5..+7.7, clk_delay_west_0 is BUFx5_ASAP7_75t_R
    Trim: u_tile_7 | u_edge_east after the stage: widest pair 7.6 ps, SS -6.1..+7.6, FF -5.4..+7.0, clk_delay_east_1 is BUFx3_ASAP7_75t_R

No size of the chain's last buffer alone got closer than 10.4 ps (BUFx3
gave 10.5 ps, a 6 ps step), so the place decided: the BUFx5 moved along its
route towards the leaf, which puts more wire behind it and the strip later.
The placement estimates predicted 7.8 ps and the reroute gave 8.2 ps. No
endpoint needed a hold cell.

.. list-table:: Boundary skew at the end strips, flat timing of the flow's extraction, ps
   :header-rows: 1

   * - boundary
     - E5 (sign-off SPEF)
     - S14 before trim
     - S14 after trim
   * - west strip, SS
     - -6.2 .. +15.9 (22.1)
     - -10.4 .. +4.6 (15.0)
     - -8.2 .. +6.9 (15.1)
   * - west strip, FF
     - -7.9 .. +10.7 (18.6)
     - -9.1 .. +5.9 (15.0)
     - -7.5 .. +7.7 (15.2)
   * - east strip, SS
     - -6.5 .. +6.9 (13.4)
     - -6.1 .. +7.6 (13.7)
     - -6.1 .. +7.6 (13.7)
   * - east strip, FF
     - -4.6 .. +6.8 (11.4)
     - -5.2 .. +7.0 (12.2)
     - -5.4 .. +7.0 (12.4)

The west strip's spread of pairs came down from 22.1 to 15.1 ps at SS,
within 2 ps of the east strip's (13.7 ps), and from 18.6 to 15.2 ps at FF,
2.8 ps over the east strip's 12.4 ps. The strips themselves differ less: at
FF the west strip's registers spread over 7.0 ps and the east strip's over
6.2 ps, while tile 0's registers in the west pairs spread over 10.9 ps and
tile 7's in the east pairs over 10.6 ps. The rest of the difference comes
from which registers pair: the west strip's earliest registers
(``wb_out_data``) capture from tile 0's latest (``hop_valid``).

Problems met on the way
-----------------------

- The extractor reorders the wires of the database that it reads. With the
  extraction in the trim's own session, the incremental detailed route that
  followed found over a thousand nets broken (``checkConnectivity break``)
  and crashed. Extraction now runs in a session of its own on a saved copy.
- The incremental detailed route stopped once with DRT-1231 on a pin of a
  net that the trim had not touched. The stage now routes that net again as
  well and retries, as seen above; the route then took 3 iterations from
  3,120 markers to 0.
- A first version read the SPEF again in the trim's session after the route
  to list the leaf wires and stopped there (STA-0341); the leaf listing now
  comes from the flat sessions.
