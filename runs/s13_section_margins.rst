S13: the top rebuilt on the new tile views and hold margins
===========================================================

S13 rebuilt the top from synthesis at 8 threads on a copy of E3's build
folder, at commit 830c74f: the tile views with input checks on the
transition axis (ab5d0dd), the top's synthesis reading only its own RTL and
the tile's port list (5de06e6, 917c9eb), and the hold repair margins by
class of path (830c74f). The tile stayed E3's. The views stage took 26.5
minutes and the top 28.0 minutes to GDS. It was judged with
``make flat-timing boundary-skew hold-classes flat-slacks targets-section``
on the flow's own SPEF, without a sign-off run; the views session of
``make hold-classes`` reproduces sign-off's FF hold (run M1).

Hold
----

.. list-table::
   :header-rows: 1

   * - figure
     - E3
     - S13
   * - top hold at FF on the views (sign-off's analysis)
     - +1.8 ps (``u_tile_0/tap_wr_en[2]``)
     - +6.7 ps (same pin)
   * - flat hold at FF, ``func`` / ``shift``
     - +2.5 / +4.0 ps
     - +4.6 / +5.0 ps (request enable ``wr_en_q``)
   * - worst flat hold of the relay copies
     - +2.5 ps (``u_relay_west`` scan input)
     - +19.7 ps
   * - worst flat hold of the strips' own paths
     - +10.9 ps
     - +8.5 ps
   * - top hold buffers, count and area
     - 2,268, 231.5 um2
     - 2,167, 221.2 um2
   * - on the stream inputs, west and east strip
     - 1,024 and 1,024, 104.5 um2 each
     - 1,024 and 1,024, 104.5 um2 each
   * - ahead of the request port buffers
     - 138, 14.1 um2
     - 1, 0.1 um2
   * - at the other west and east strip registers
     - 51 and 31
     - 47 and 70
   * - section hold buffer share
     - 7.37%
     - 7.35%

Hold buffers are counted by the registers or pins that each one reaches
through buffers. The requests no longer take hold buffers in the top,
because the tile's views no longer time them pessimistically. The stream
inputs keep two buffers a bit: their lower margin (6.4 ps against 12) does
not save a whole buffer. The east strip's registers took 39 more, from its
14.5 ps margin on the scan paths.

Measured again on S13, the margins' terms came out within the 4 ps guard
band of M1's: requests 11.6 ps (used 10.8), strips' own 9.7 (8.9), relay
copies 14.1 (13.8), scan and ring inputs 8.6 (5.7). No class failed, so no
margin went back up.

Setup
-----

Flat setup at SS passes in both modes (worst +35.9 ps at a request gate
enable). Against E3's flat table (run S12, the same top netlist as E3),
every endpoint group that fell by more than 20 ps keeps at least 135 ps. The
leg to ``u_relay_east`` fell 24.0 ps to +138.8 ps. The stream inputs into
the west strip fell by up to 111 ps on three valid bits and keep +135 ps;
that fall was not traced.

Skew
----

Boundary skew failed at the west strip at SS: pairs from -10.5 to +6.7 ps
(-9.9 to +5.4 at FF). The east strip read -9.9 to +3.4 ps at SS and -6.6 to
+4.7 at FF, and the widest pair between tiles was 9.0 ps (tiles 0 and 1,
SS). From clock arrivals estimated after the tree on S13's placement with
the trims changed one at a time, commit e183253 moves the west chain's last
buffer from 0.5 to 0.40 of its route (+1.9 ps at SS, +1.2 at FF) and ends the
east chain in a BUFx3 at 0.92 (-3.2 and -2.2 ps), which should put the
widest pairs at about 8.7 ps at the west strip and 6.9 ps at the east.
