H2: tile views with input checks on the input transition
========================================================

Each setup and hold check of the tile's views used to be one value,
measured from an ideal input edge. In the section the tile's inputs are
driven by the top's port buffers, the neighbouring tiles and the strips, at
5 to 273 ps of slew, and the request pins pass the hold buffers of the
tile's request margin first, so their delay depends strongly on that slew.
The section model's tap input setup checks came out up to 21.9 ps below flat
timing at SS, and the stream pins fed by the strips up to 35 ps.

Commit ab5d0dd measures every check with the derates in force at six input
transitions (4, 12, 30, 70, 150 and 300 ps on every input but the clock) and
writes it as a table on a ``constrained_pin_transition`` template. Each
corner's view takes its own clock slew at ``clk`` (20, 14 and 11.5 ps, the
middle of what the section's leaves give in E3). Nothing else in the views
changes: with every check group taken out, the old and new Liberty files are
equal byte for byte at each corner (checked on a first version with 20 ps at
every corner), and the LEF and chain table are unchanged.

Transitions at the tile pins in E3's section (func SDC, section SPEF), in ps:

.. list-table::
   :header-rows: 1

   * - inputs
     - SS
     - TT
     - FF
   * - request enables
     - 9.8 to 11.7
     - 6.3 to 7.6
     - 4.7 to 5.6
   * - stream selects
     - 13.0 to 22.1
     - 8.4 to 14.2
     - 6.3 to 10.2
   * - ``tap_wr_data``
     - 12.8 to 79.7
     - 8.3 to 50.2
     - 6.2 to 35.0
   * - streams
     - 15.8 to 113.8
     - 10.4 to 71.8
     - 7.7 to 50.1
   * - scan inputs
     - 16.4 to 273.0
     - 10.9 to 174.1
     - 8.0 to 122.8
   * - ``clk``
     - 18.3 to 22.1
     - 13.1 to 15.5
     - 10.7 to 12.4

Agreement
---------

The check of each section port of one request kind on tiles 0, 3 and 7
(eight ports a tile), computed as the section model computes it (data delay
from the port less the capture latency plus the check, worst endpoint),
once with E3's top netlist and SPEF on the tile views and once flat with
both netlists and SPEFs, 5% derates on both sides. For seven stream pins fed
by the strips, flat slack less view slack. View less flat, in ps, smallest
and largest of each group (negative is optimistic for setup and for hold):

.. list-table::
   :header-rows: 1

   * - group
     - check
     - SS before
     - SS after
     - TT after
     - FF before
     - FF after
   * - ``tap_wr_data``
     - setup
     - -22.2 to -7.3
     - -1.9 to +1.4
     - -1.6 to +1.9
     - -7.2 to -5.2
     - -1.3 to +1.8
   * - ``tap_wr_data``
     - hold
     - +4.1 to +15.1
     - -3.4 to 0.0
     - -3.0 to +0.5
     - +4.4 to +7.1
     - -2.5 to +0.7
   * - request enables
     - setup
     - -5.0 to -4.8
     - -1.9 to -1.7
     - -1.5 to -1.3
     - -4.5 to -4.4
     - -1.3 to -1.2
   * - request enables
     - hold
     - +3.6 to +3.8
     - +0.8 to +1.0
     - +0.8 to +1.0
     - +3.8 to +3.9
     - +0.8 to +0.9
   * - stream selects
     - setup
     - -7.9 to -6.8
     - -1.9 to -1.8
     - -1.5 to -1.3
     - -5.9 to -5.3
     - -1.3 to -1.2
   * - stream selects
     - hold
     - +4.6 to +6.2
     - -0.2 to 0.0
     - +0.2 to +0.4
     - +4.6 to +5.1
     - +0.5 to +0.7
   * - stream pins fed by the strips
     - setup
     - -35.1 to -12.5
     - -3.0 to -2.2
     - -2.0 to -1.5
     - -14.2 to -6.6
     - -1.8 to -1.3
   * - stream pins fed by the strips
     - hold
     - +6.0 to +25.6
     - -0.4 to +0.6
     - +0.1 to +1.0
     - +5.0 to +13.4
     - +0.3 to +0.8

Every check now lies within 3.4 ps of flat timing. With 20 ps of clock slew
at every corner, the setup checks of every request sat 2.9 to 3.5 ps low at
TT and FF and the hold checks as much high, so the views take each corner's
own clock slew. Three figures stay more than 2.5 ps optimistic: the hold
checks of the slowest ``tap_wr_data`` pins (hop 0 of each tile, about 80 ps
of slew at SS) at -3.4 ps at SS and -3.0 ps at TT, and the setup of the
strip-fed stream pins at -3.0 ps at SS. Both are pins with long top wires,
where the view starts the tile's internal wire from a ramp at the pin while
flat timing sees one net from the port buffer. This is a reading of the
figures, not a traced cause.

Stage time and keys
-------------------

Each transition costs one full input-check pass, about 230 to 280 s on two
threads, so the views stage took 26.5 minutes on 8 threads with the three
corners side by side (E3: about 8 minutes, one corner after another). The
method check still passes at every corner ("508 checks measured without
derates equal the model's within 0.000 ps").

``make -n signoff`` on a copy of E3's build folder, with the views change
and the top's new constraints, lists exactly the tile's views stage and the
top's stages from synthesis on; every tile stage up to ``final`` stays
current, so the tile's routed database is E3's.

Not checked: the tile-to-tile stream pins (their view side launches from a
neighbour's view), the scan, ``rst_n`` and ``hop_enable`` pins, and shift
mode.
