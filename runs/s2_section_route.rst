S2: top routed on the tile's views
==================================

The top went from placement through scan stitching, its own clock trunk,
post-tree repair, routing, fill and GDS, reading the tile's released LEF,
GDS and Liberty views (from run T3). The scripts are those of commit
18a2995; the later stages were run step by step, so a clean end-to-end
``make`` of them has not been run.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other
   * - placement
     - -36.2 ps (ideal clocks)
     - +5.5 ps
     -
   * - clock tree and repair
     - +10.0 ps
     - +3.4 ps
     - 2,100 hold buffers
   * - global route
     - +1.6 ps
     - +5.0 ps
     - 0 overflow
   * - detailed route
     -
     -
     - 0 violations
   * - sign-off ``--only timing``
     - -57.7 ps, 3 endpoints
     - -14.7 ps, 315 endpoints
     - clock slew 47.7 ps, port skew 30.3 ps

Two causes stand out. After extraction the west half of the ``clk`` tree
arrives about 25 ps later than the east half, though both halves have the
same routed length and layers; the trunk runs beside the west branches on M4,
so coupling is the likely cause. That skew (+20.6 ps across tiles 3 and 4,
+28.5 ps from tile 7 to the east strip at SS) drives the hold misses at the
``tap_*`` inputs of tiles 0 to 3. Second, ``hop_enable`` and the fabric reset
cross 650 to 800 um from the west strip in one cycle, and extraction added
about 65 ps over the global-route estimate. Double spacing for the tree wires
is the next step; the east strip's reset taken straight across the section
is an RTL question.

Insertion delay from the ``clk`` port to the mean register arrival was 734 ps
at SS, 557 ps at TT and 451 ps at FF (``ring_clk`` 119 ps at SS). Hold
buffers are 11.4% of the top's own cell area and 3.8% of the whole section's.

Not run on this database: DRC, LVS, IR drop, equivalence, crossings,
gate-level simulation, power, the routing check and flat timing.
