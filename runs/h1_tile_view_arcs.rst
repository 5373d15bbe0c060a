H1: the tile views' output arcs against flat timing
===================================================

The section's model read the tap outputs 43.1 to 43.6 ps pessimistic at SS
and 21.0 to 21.3 ps at FF against flat timing (run S8, integration notes),
while its stream outputs agreed within 3.6 ps. H1 timed one tap output of
S8's databases at SS with all derates removed, once through the tile's view
(top netlist, tile view, top SPEF) and once flat (both netlists, each tile's
SPEF), in sessions of its own outside the flow.

Cause
-----

Path ``clk`` to ``u_tile_3/tap_rd0_data[0]``, its port buffer
``output3635`` and the port ``tap_rd0_data[384]``, rising, in ps:

.. list-table::
   :header-rows: 1

   * - point
     - view
     - flat
     - view less flat
   * - ``clk_leaf_3/Y`` (its load)
     - 464.88 (21.01 fF)
     - 458.35 (11.01 fF)
     - +6.5
   * - the tile's output buffer ``output1808``
     - inside the arc, 62.3 at 10.24 fF
     - 32.4 at 1.16 fF
     - +29.9
   * - ``output3635/A``
     - 826.68
     - 785.10
     - +41.6
   * - endpoint ``tap_rd0_data[384]``
     - 884.29
     - 842.78
     - +41.5

Clock insertion inside the tile (through the read tap's clock gate),
clock-to-output and the top-level part agree. The difference is the 10 fF
``set_load`` of ``sdc/srf_tile_func.sdc``. The views session timed the tile
with it in place (the mean-arrival reference and the worst-path report), and
``write_timing_model`` sets the port loads aside but keeps the parasitics
already reduced with them. Every clocked output arc therefore has its output
buffer driving 10.24 fF (+34 ps rise, +28 ps fall at SS; +15 and +14 at FF),
and every input pin's capacitance carries 10 fF more, which slowed the
section's clock leaf by 6.5 ps. The integration notes had put the excess
down to the top derating the arcs twice, which was wrong.

Fix and result
--------------

The views set no port load and read the SPEF again after the constraints
(commit 4b8d2d6). Slow and fast views rewritten from S8's tile database
with the fix, view less flat in ps (endpoint for tap outputs, the
neighbour's input pin for stream outputs)::

                                SS old -> new      FF old -> new
    clock leaf arrival          +6.5  ->  +1.1     +3.2  ->  +1.0
    tap outputs (7 pins)       +41.4  ->  +0.5    +20.5  ->  +2.4
                               +42.0  ->  +1.0    +20.7  ->  +2.7
    stream outputs (4 pins)    +74.7  ->  +0.5    +34.5  ->  +1.9
                               +75.5  ->  +1.7    +34.8  ->  +2.5

Setup and hold checks, transition and clock tree tables of the views are
unchanged (508 checks equal). The typical view was not rewritten here. With
the fix, the tile's clocked outputs also read about 30 ps earlier on the
early side, so the top's hold at tile outputs is no longer read optimistic.
The section model's own arcs against flat timing are in the release record.
