S11: the top with the new tile, the registered release and the strip trees
===========================================================================

S11 and S11b built the top from synthesis at 8 threads on run T9b's tile
(copied and stamped), with the registered release (eb537bf), the relay legs'
flow margin (ee0a900) and the end strips' held chains and hand-built trees
(2abcd0c). Both were judged with ``make boundary-skew flat-timing`` on the
flow's own SPEF. S11b, at commit 8799e5d, has the flow inputs of the first
release run (E2); it differs from S11 only in the top's flow constraints.
Both took the die that E2 then showed to be one site too wide (826.794 um),
so their figures are of that layout, not of release 1.1's.

The top's extra request margin
------------------------------

In S11 the top's flow still repaired the requests against an input 30 ps
earlier than the budget. With the corrected views its hold repair now reached
those inputs ahead of their port buffers: 3,599 hold buffers after the clock
tree stage against S8's 2,184, 1,473 of them on the request inputs, and the
top's hold buffer area rose from 222.9 to 367.3 um2. Since the tile now keeps
its own request margin, commit 8799e5d takes the top's margin out, and S11b
was built without it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - S8
     - S11
     - S11b
   * - flow's final report: setup at SS, hold at FF
     - +31.2 / -31.2 ps
     - +36.3 / -28.5 ps
     - +37.1 / +1.7 ps
   * - top hold buffers, area
     - 2,193, 223.8 um2
     - 3,608, 367.7 um2
     - 2,254, 230.0 um2
   * - flat timing, ``func`` and ``shift`` at SS and FF
     - hold at FF -10.7 ps (FAIL)
     - PASS
     - PASS, worst hold at FF +2.9 ps (a relay copy's scan input)
   * - west strip pairs at SS / FF
     - -3.2..+15.8 / -2.1..+15.7 ps (FAIL)
     - -9.0..+9.1 / -8.5..+7.8 ps
     - -9.0..+9.3 / -8.9..+8.0 ps
   * - east strip pairs at SS / FF
     - -10.8..+2.5 / -7.9..+4.3 ps (FAIL)
     - -9.6..+5.1 / -7.0..+5.7 ps
     - -9.0..+5.3 / -6.7..+5.7 ps
   * - widest tile boundary pair at SS / FF
     - 9.1 / 8.3 ps
     - 8.9 / 8.3 ps
     - 9.0 / 8.4 ps
   * - reset relay leg to ``u_relay_east`` at SS, on the views / flat
     - not reported / +19.6 ps
     - not measured
     - +148.8 ps / +147.1 ps

The strips now pass at both corners, as the placement estimates predicted
(west -8.9..+7.6 ps at SS, east -8.1..+6.1 ps), with about 1 ps to spare at
the west strip's widest pair. The tile boundaries kept their T9b figures
within 0.3 ps.

Hold buffers at the end strips, counted in S11b's final database by the
register that each one drives (S8 in brackets): 534 (570) at the west strip
and 530 (544) at the east strip, on the crossings from tiles 0 and 7, and
119 (0) ahead of the request port buffers. The strips still take hold
buffers on their crossings: the top's flow repairs them against its own
12 ps hold margin on the views, where flat timing leaves those crossings
+39.9 ps (tile 0 to west) and +13.8 ps (tile 7 to east) at FF.

The relay leg on the views comes from ``make view-report``, which reads the
top's worst sign-off setup path (``u_tile_3/tap_wr_en[1]``) at +36.6 ps
against sign-off's +40.5 ps. S11b's top sign-off timing alone
(``signoff run signoff/srf_section.toml --only timing``) passed: worst setup
+40.5 ps at SS, hold +1.8 ps at FF.
