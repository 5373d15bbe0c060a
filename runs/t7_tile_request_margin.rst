T7: the tile with hold margin at its tap data and stream inputs
===============================================================

The fourth attempt at flat hold at FF on the tap requests (the first three
are runs S6, S7 and S8). Commit e9a3c39 changes only the tile's flow
constraints (``sdc/srf_tile_flow.sdc``); sign-off and the views keep the
functional budget.

Cause
-----

In run S8, flat timing at FF missed hold by 6.5 to 10.7 ps on 220
endpoints, all of them tap requests into registers behind the request clock
gates::

    worst   endpoints within 15 ps   start -> end (every tile, every hop)
    -10.7   1002   tap_wr_data[]    -> gen_hop[].u_hop/wr_data_q[]
     -6.6    160   tap_rd0_stream[] -> gen_hop[].u_hop/rd0_stream_q[]
     -6.4    160   tap_rd1_stream[] -> gen_hop[].u_hop/rd1_stream_q[]
     -4.3    160   tap_wr_stream[]  -> gen_hop[].u_hop/wr_stream_q[]
     +2.6     32   tap_rd1_en[]     -> gen_hop[].u_hop/rd1_en_q
     +2.9     28   tap_wr_en[]      -> gen_hop[].u_hop/wr_en_q
     +3.2     32   tap_rd0_en[]     -> gen_hop[].u_hop/rd0_en_q

The worst path, ``tap_wr_data[86]`` into tile 0's
``gen_hop[2].u_hop/wr_data_q[22]``, had +14.3 ps in the tile alone (T6, same
netlist and SPEF, tile SDC) and -10.7 ps in the section. In the section the
port's reference register is a register of tile 1 (early arrival 351.0 ps),
and the capture register in tile 0 sits behind the request gate (late
arrival 401.1 ps). The two clock paths share the trunk, root and two branch
levels, 229.9 ps early and 263.6 ps late, and an input delay's reference
path gets no common path credit. In the tile alone the same two paths differ
only inside the tile.

The endpoint table came from a one-off copy of ``scripts/flat_timing.tcl``
that listed every endpoint within 15 ps, and the tile-alone figure from a
one-off ``sta`` session on T6's netlist and sign-off SPEF at FF with
``sdc/srf_tile_func.sdc``; neither script is in the repository.

The section's flow already repairs these inputs against an input 30 ps
earlier than the budget, but its hold repair put no buffer at these tile pins:
from the top, the path is the port, its buffer and the tile pin. In S8's
clock tree stage the repair's worst endpoint was
``u_tile_0/tap_wr_data[86]`` at -31.5 ps (against the flow's margin) from
iteration 1,070 to the end (RSZ-0064), with 2,206 buffers elsewhere. A rerun
of that repair on S8's clock tree database with its debug output on named the
port buffer's output as the place to insert, and inserted nothing there.
Sign-off on the tile's views then read 0.0 ps there.

Change
------

The tile's flow repairs ``tap_wr_data``, ``tap_rd*_stream`` and
``tap_wr_stream`` against an input 20 ps earlier than the functional budget,
so the margin lies inside the tile, for all eight copies. The enables stay
out: a first try with every request input put two hold buffers ahead of the
request clock gate's enable (``tap_rd1_en[0]``), and the tile's setup after
the clock tree fell from +61.1 to +33.4 ps on that gate. That run was stopped
after its clock tree stage.

T7 ran the tile at 4 threads from its clock tree stage on, and was judged in
run S8's top (S8's netlist and sign-off SPEF with T7's netlist and sign-off
SPEF in every tile).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T6 (in S8)
     - T7 (in S8's top)
   * - tile setup at SS, hold at FF (sign-off, ``--only timing``)
     - +53.2 / +14.3 ps
     - +46.2 / +16.2 ps
   * - tile cells, hold buffers (share of cell area)
     - 32,437, 6.69%
     - 32,754, 7.21%
   * - flat hold at FF, ``tap_wr_data[86]`` to tile 0 ``wr_data_q[22]``
     - -10.7 ps
     - +20.8 ps
   * - flat ``func`` at FF, worst hold
     - -10.7 ps (FAIL)
     - +3.6 ps at tile 0 ``gen_hop[2].u_hop/wr_en_q`` (PASS)
   * - flat ``func`` at SS, worst setup, tap ports into tile 0
     - +38.9 ps
     - +34.0 ps
   * - flat ``shift`` at SS and FF
     - PASS
     - PASS (hold at FF +4.3 ps)

::

    Flat timing, func at slow: PASS, 0 of 62 checks failed, run time 320 s (reading 267 s)
    Flat timing, func at fast: PASS, 0 of 62 checks failed, run time 343 s (reading 282 s)
    Flat timing, shift at slow: PASS, 0 of 62 checks failed, run time 286 s (reading 251 s)
    Flat timing, shift at fast: PASS, 0 of 62 checks failed, run time 298 s (reading 248 s)

The worst flat hold is now on the enables, which the change leaves alone
(+3.6 ps, against +2.6 ps at the worst enable in S8). The top was not rebuilt here: the whole
flow on this commit is run S9.
