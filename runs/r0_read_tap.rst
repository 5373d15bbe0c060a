R0: read tap structure and hops per tile
========================================

The 32:1 operand selects are the deepest logic in the tile, so we tried two
ways of writing them before the flow existed, each synthesized at SS and
placed roughly at 50% utilization with ideal clocks.

.. list-table::
   :header-rows: 1

   * - read tap
     - mapped cells
     - area (um2)
     - worst register path
   * - indexed select on the registered 5-bit stream number
     - 26,046
     - 3,673
     - -460 ps before repair, +3.6 ps after
   * - select decoded to one line per stream, AND-OR tree
     - 18,085
     - 3,124
     - +226 ps

The indexed form left one select flop with a fan-out of 442 behind a chain of
seven buffers. The decoded form spreads the load over 32 decode lines and is
both smaller and faster, so the RTL keeps it.

The tile was then synthesized by the flow with ``srf_hop`` kept as a level of
hierarchy: 26,646 cells and 4,688 flops at four hops per tile (run T1).
Three hops would give about three quarters of that, near 20,000 cells, so four
hops come nearest the planned 26,000 and we keep ``HOPS_PER_TILE`` = 4. A flat
synthesis of the same RTL gave 24,075 cells, mostly fewer inverters on the
QN-only flop outputs at hop boundaries.
