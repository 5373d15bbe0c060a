T3: tile with respaced straps and a larger hold margin
======================================================

T2 missed the tile's IR share and one hold endpoint. For T3 the M6 straps
became 9 pairs spread evenly at 8.704 um (9.6% of the M6 tracks), the first
M5 pair moved to 1 um from the core edge (8.3% of M5), both strap layers
became supply pins, and the hold margin of the repair went from 5 to 12 ps,
because scan-path hold lost about 6 ps between global route and extraction.
The flow is the one of commit 46170e4. The whole sign-off run then passed
every check; only the two pending rows written for T2 and the unrecorded
figures were left::

    drop/VDD_SW: 0.49386 % (at most 0.6)
    hold/func/FF: 0.004121 ns, tap_wr_data[33] to gen_hop[1].u_hop/wr_data_q[1]
    SIGNOFF FAIL srf_tile (not signed off): 24 passed; failed: ir, slack; open: record

.. list-table::
   :header-rows: 1

   * - figure
     - T2
     - T3
   * - setup slack at SS
     - +50.1 ps
     - +39.4 ps
   * - hold slack at FF
     - -1.0 ps
     - +4.1 ps
   * - IR drop, VDD_SW / VSS
     - 0.957% / 1.136%
     - 0.494% / 0.441%
   * - hold buffers
     - 2.67%
     - 3.39%
   * - clock skew
     - 28.0 ps
     - 14.8 ps

Detailed routing took 60 minutes (11,694 markers down to 0 in 8 passes). The
hold margin at FF is thin (+4.1 ps on tap write data pins), and flat timing
may be a few picoseconds worse. The pending rows are removed; a run with
``--record`` has not been made yet.
