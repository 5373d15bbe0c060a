T9: the tile with a derived request hold margin
===============================================

The fifth attempt at flat hold at FF on the tap requests. Runs T7 and S9 had
shown the cause (the section's reference register shares 230 to 264 ps of
clock path with the capture, with no common path credit) and that 20 ps of
margin inside the tile meets flat timing, but also that it took the tile's
routed utilization to 58.0% and moved the boundary between tiles 0 and 1 to
11.0 ps. The plan now derives the margin (Timing budgets): +14.3 ps in the
tile alone, less up to 26.4 ps of shared-path pessimism and a 4 ps guard
band, gives 16 ps.

Two tiles were built side by side from synthesis to views at 8 threads each,
T9a with 13 ps and T9b with 16 ps, both with the tile reading only its own
RTL and with the corrected views (commit 4b8d2d6). Each was judged in run
S8's top: S8's top netlist and sign-off SPEF, the T9 tile's netlist and SPEF
in every tile, ``make flat-timing boundary-skew flat-slacks``. T9b's inputs
are those of commit 38a9c0c; the tile SDC differs there only in its comment.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T6 (in S8)
     - T9a, 13 ps
     - T9b, 16 ps
   * - tile setup at SS, hold at FF (flow's final report)
     - +54.1 / +14.7 ps
     - +47.3 / +16.1 ps
     - +46.1 / +15.3 ps
   * - hold buffers, share of cell area
     - 3,761, 6.69%
     - 3,973, 7.04%
     - 4,006, 7.10%
   * - routed utilization (target check, bound 58%)
     - 57.7%
     - 57.9%
     - 57.9%
   * - flat ``func`` at FF, worst hold
     - -10.7 ps (FAIL)
     - +3.4 ps, enable (PASS)
     - +3.9 ps, enable (PASS)
   * - flat ``func`` at SS and ``shift`` at SS and FF
     - PASS
     - PASS
     - PASS
   * - widest tile boundary pair at SS / FF
     - 9.1 / 8.3 ps
     - -10.5 ps, tiles 1 and 2 (FAIL) / 9.3 ps
     - 9.2 / 8.7 ps

In T9b the worst path of each request group at FF, in S8's top (from
``build/flat_timing/slacks_fast.tsv``, endpoints within 15 ps counted)::

    worst  count  group           path
     +3.9     28  tap_wr_en       tap_wr_en[2] -> u_tile_0/gen_hop[2].u_hop/wr_en_q
     +3.9     32  tap_rd1_en      tap_rd1_en[2] -> u_tile_0/gen_hop[2].u_hop/rd1_en_q
     +4.6     32  tap_rd0_en      tap_rd0_en[2] -> u_tile_0/gen_hop[2].u_hop/rd0_en_q
     +9.9     68  tap_wr_data     tap_wr_data[64] -> u_tile_0/gen_hop[2].u_hop/wr_data_q[0]
    +12.8      5  tap_rd1_stream  tap_rd1_stream[2] -> u_tile_0/gen_hop[0].u_hop/rd1_stream_q[2]
    +13.5      6  tap_rd0_stream  tap_rd0_stream[15] -> u_tile_0/gen_hop[3].u_hop/rd0_stream_q[0]
    +13.7      5  tap_wr_stream   tap_wr_stream[13] -> u_tile_0/gen_hop[2].u_hop/wr_stream_q[3]

The worst data path came out 6 ps above the derivation's +3.9 ps, because the
repair's buffers come in steps. The enables carry no margin and stay the
worst paths, at +3.9 ps (S8: +2.6 ps).

T9b was taken: it meets flat timing with the derived guard band, keeps every
tile boundary within 10 ps and the utilization within its bound. T9a's
smaller margin gave no area back at one decimal and its tile tree put tiles
1 and 2 0.5 ps over the skew limit, so the first and last hop stripes were
left as they are.

The strips were not judged here: they belong to S8's top and still miss
(west +15.8 ps at SS).
