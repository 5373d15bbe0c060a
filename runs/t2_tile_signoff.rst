T2: tile routed and signed off in full
======================================

The tile went through scan stitching, the clock tree, routing, fill and GDS,
and ``signoff`` ran on it in full (``signoff run signoff/srf_tile.toml``,
about 20 minutes on 8 cores). The flow is the one of this record's commit,
except that the M5 and M6 straps were then at the earlier pitch (M5 5.376 um
from 2.6 um, M6 10.752 um from 5.3 um).

Flow steps added since T1:

- 16 scan segments of about 293 flops stitched by location after global
  placement, eight running east and eight west, with their inversion parity
  written to a chain table for the shift simulation;
- a clock tree from the north-centre ``clk`` pin, then the flow SDC read again
  with the tree built, setup and hold repair at SS and FF, and detailed
  placement;
- routing on M2 to M6, fill, the final report with extracted parasitics, and
  the LEF, GDS and Liberty views (one session for each corner).

The tool's own lines for the checks that did not pass::

    FAIL  equiv        ... 4688 of 4688 registers' next states differ from the synthesised netlist
    FAIL  rtl          ... 4688 of 4688 registers' next states differ from the RTL
    OPEN  ir           0 of 2 items passed
            fail drop/VDD_SW: 0.95686 % (at most 0.6), 6.7 mV at clkbuf_2_3__f_gen_hop[2].u_hop/rd0_clk (65.88, 78.57)
            fail drop/VSS: 1.136 % (at most 0.6), 7.95 mV at hold8544 (95.013, 78.3)
    OPEN  slack        28 of 30 items passed
            fail hold/func/FF: -0.000977 ns (at least 0), gen_hop[1].u_hop/wr_data_q[8]$_DFF_P_/QN to
                 gen_hop[1].u_hop/east_out_data[235]$_DFF_P_/SI; 1 of 9388 endpoints miss

Every other check passed, among them routing (no router marker), drc (no
marker beyond the stock ones), lvs, grid, antenna, placement, structure,
crossings, gatesim, power, clocks, electrical, sdc, constrained, exceptions,
coverage and mutants. The failures of equiv and rtl were the scan chains,
which the configuration did not yet declare. With ``[[inserted]]`` holding
``scan_en_in`` at 0 and naming the scan ports, both passed on the same
database (``--only equiv,rtl``).

.. list-table::
   :header-rows: 1

   * - figure
     - T2
   * - setup slack at SS, ``func``
     - +50.1 ps
   * - hold slack at FF
     - -1.0 ps on one endpoint
   * - clock insertion delay, SS / TT / FF
     - 238 / 165 / 125 ps
   * - clock skew
     - 28 ps
   * - clock slew at the registers, TT
     - 35.6 ps
   * - placed cells, cell area
     - 29,975, 3,989.7 um2
   * - hold buffers
     - 1,464, 2.67% of the cell area
   * - wire length
     - 217,899 um
   * - power on the workload, TT
     - 20.2 mW
   * - IR drop, VDD_SW / VSS
     - 0.957% / 1.136% (share 0.6%)
   * - mutants caught, all / control
     - 96.7% / 95%
   * - coverage, lines / branches
     - 100% / 100%

The drop peaks along the north edge of the core, where the first M6 strap
pair sat 5.3 um from the edge and the port buffers of the tap pins draw their
current. The straps were respaced for the next run (M6 pairs spread evenly
at 8.704 um, the first M5 pair 1 um from the core edge); that run has not
been signed off yet. The one hold miss is a scan input path inside one hop and
needs a small hold margin in the repair.
