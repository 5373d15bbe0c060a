M1: the top's hold by class of path on E3's layout
==================================================

``make hold-classes`` (commit c8e99f3) times every hold endpoint of the top
at FF in ``func`` four ways: on the tile views as sign-off reads them, flat
with both netlists and each level's SPEF, and with the flow's own estimates
on the databases after the clock tree (placement parasitics, clock wires on
M5 as the tree hook sets them) and at global route, all four with sign-off's
constraints. Each endpoint goes into one class by the launch and capture of
its worst path on the views. M1 ran it on E3's databases twice, with E3's
tile views and with release 1.2's (commit ab5d0dd), each in about 3.5
minutes.

The views session reproduces sign-off. On E3's views it gave the same
18,107 endpoints as the top's sign-off run at FF, none more than 0.0005 ps
apart, worst +1.766 ps at ``u_tile_0/tap_wr_en[2]`` (sign-off +1.766). The
flow sessions reproduce the flow's own reports: +0.8267 ps at global route
against the flow's +0.8, and +1.6 ps after the tree against +0.1 (the flow
read its constraints against the registers' arrivals before legalization).
A missing SPEF, a flat table short of one endpoint
(``make hold-classes-test``) and an endpoint in no class each stop it.

Results
-------

Error is views less flat, loss is flow less sign-off, the worst over the
endpoints within 25 ps of failing at sign-off (every endpoint where the class
has none). In ps:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - sign-off worst (E3 views)
     - flat worst
     - error, E3 views
     - error, new views
     - loss, new views
     - hold buffers in E3
   * - requests
     - 1,600
     - +1.8
     - +3.4
     - -1.6
     - +2.6
     - 4.2
     - 138
   * - stream inputs
     - 1,056
     - +25.2
     - +22.8
     - +2.3
     - +2.3
     - 0.1
     - 2,048
   * - scan and ring inputs
     - 77
     - +14.4
     - +14.4
     - 0.0
     - 0.0
     - 1.7
     - 16
   * - the strips' own paths
     - 2,382
     - +10.9
     - +10.9
     - 0.0
     - 0.0
     - 4.9
     - 33 (with the relays)
   * - relay copies
     - 82
     - +2.5
     - +2.5
     - 0.0
     - 0.0
     - 9.8
     -
   * - tile 7 to the east strip
     - 537
     - +24.3
     - +13.2
     - +11.2
     - +10.5
     - 0.0
     - 1
   * - tile 0 to the west strip
     - 528
     - +56.4
     - +41.9
     - +16.8
     - +15.4
     - 0.2
     - 0
   * - tile to tile
     - 7,497
     - +52.9
     - +47.5
     - +10.4
     - +14.5
     - 2.2
     - 0
   * - tiles to the north registers
     - 6
     - +29.4
     - +19.5
     - +9.9
     - +8.5
     - 9.5
     - 0
   * - strips to tiles
     - 1,119
     - +44.0
     - +51.6
     - -4.7 to -3.3
     - +0.2 to +1.1
     - 14.8 to 43.8
     - 0
   * - outputs
     - 3,223
     - +56.5
     - +53.0
     - +11.1
     - +9.4
     - 6.4
     - 0

The plan (Timing budgets) turns these into the margins of commit 830c74f.

- The new views read the requests 4.2 ps kinder than E3's, because their
  hold checks no longer carry the ideal edge's pessimism, so a margin taken
  from E3's views (error -1.6 ps, counted as 0) would have been 2.6 ps too
  small.
- The views are optimistic wherever a tile launches (10 to 17 ps), since a
  tile view's clocked output arc holds the late arrival alone.
- 2,048 of E3's 2,268 top hold buffers sit on the stream inputs, ahead of
  the strips' input registers, which miss hold by up to 75 ps before repair
  because the port budget's minimum of 0 counts from the mean register
  arrival. The crossings from tiles 0 and 7 have none and one. Releases 1.0
  and 1.1 counted the buffers by the register that each one drives and put
  them on the crossings, which was wrong.

Not measured: shift mode (the flow repairs the scan paths with ``scan_en``
free in ``func`` constraints, and flat timing covers ``shift``).
