S1: top placement
=================

The top was synthesized with ``srf_tile`` as a black box and placed on an
abstract written from the placed tile (run T1). The tiles are fixed at a pitch
of 100.368 um from x = 24.384 um, so the channels are 4.032 um, and every
stream pin of one tile faces the matching pin of its neighbour at the same y.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, tiles excluded
     - 6,912 (2,326 flops, 988.1 um2)
   * - placed cells, tiles excluded
     - 14,881 (5,938 port buffers, end caps, taps and repair buffers)
   * - die
     - 838.890 x 87.210 um
   * - strip utilization after placement
     - ``PD_AON`` 26.5%, west 40.6%, east 43.7%, north 10.3%
   * - setup at SS, ``func``
     - +136.6 ps, TNS 0
   * - hold, ``func``
     - +5.4 ps
   * - global-route estimate
     - 0 overflow

The flow's own report::

    PD_AON: 2296 cells on VDD_AON inside the fence, every other cell on VDD_SW
    Tiles: 8 in R0, fixed, channels of 4.032 um

The worst setup path is ``fabric_rst_n`` from the west strip to the north
strip register above tile 7, about 790 um through 8 buffers, which the clock
tree will move.

Three traps cost runs here. ``add_global_connection -region`` left the fence's
cells on ``VDD_SW``, so supplies are assigned by instance name. The placers
ignore a region unless its cells are in a ``dbGroup``, and ``check_placement``
stayed clean while switched cells sat in the fence; our own location check
found it. ``remove_buffers`` in timing-driven placement deleted the port
buffers, so they are held with ``dont_touch`` until global placement ends.

Not checked: paths through the tiles (no tile Liberty yet), the clock trees,
routing, DRC, LVS and IR drop. The first grid connects every shape of
``VDD_SW``, ``VDD_AON`` and ``VSS`` (``check_power_grid``), but its drop is
not measured.
