Integration notes
=================

The section is delivered as one hard block, ``srf_section``, with its GDS,
LEF abstract, Liberty views for SS, TT and FF, the final netlist, SPEF, the
SDC of each mode and the UPF. This note lists what the chip level must
provide around it. The port and register behaviour is in the interface
specification ("Interface of the stream register fabric section").

Placement in the row
--------------------

- The section sits with its west edge against the weight memory. The
  west-hemisphere copies are the same block mirrored about the y axis (``MY``),
  so that the edge facing the memory is again the ``PD_AON`` edge, now on
  their east side. The views, the timing and the constraints are the same for
  both orientations; only the chip's placement differs.
- Stream pins on the west and east edges are at fixed heights in 33 bit
  bands. The next section east must place its matching pins at the same y,
  so that the stream wires run straight across the gap. Under the mirror the
  two edges swap, and the pin order along each edge keeps its heights.
- Tap pins sit on the north edge above their hop, 32 hops at a pitch of one
  quarter tile (about 25 um). The slice above each hop connects there. Under
  the mirror hop 0 is at the east end.

Bump map
--------

Bumps sit on a 50 um grid in two rows, at y = 18.065 and 68.065 um, with
the west column over the ``PD_AON`` strip at x = 4.968 um. Each bump lands on
a 20 um square pad that holds only its own net on M9 (clipped at the die
edge in the west column). Under the mirror a site at x moves to
826.740 - x, so the mirrored copy's sites are at 21.772 um plus a multiple of
50 um and must be placed on the chip's bump grid at that phase.

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - y = 18.065 um
     - y = 68.065 um
   * - 0
     - 4.968
     - ``VSS``
     - ``VDD_AON``
   * - 1
     - 54.968
     - ``VDD_AON``
     - ``VSS``
   * - 2, 4, ... 16
     - 104.968 + 100 k
     - ``VSS``
     - ``VDD_SW``
   * - 3, 5, ... 15
     - 154.968 + 100 k
     - ``VDD_SW``
     - ``VSS``

Measured at the sustained workload's power in run E3 (section 177.9 mW at
TT, of which 8 x 20.75 mW in the tiles), the static drop from the bumps is
1.69% on ``VDD_SW``, 1.79% on ``VSS`` and 0.66% on ``VDD_AON``, against the
top's share of 1.9%; the tile adds at most 0.383%.

Clocks
------

- ``clk`` must be driven from the same chip-level tree point as the slices
  above and the neighbouring sections. Port delays are counted from the mean
  arrival of ``clk`` at the section's own registers, so the chip-level tree
  must advance the section's ``clk`` port by the section's insertion delay,
  given in the table below.
- ``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. The tap mask
  crossing and the fabric reset hold assume the ratio of the functional mode
  (a ``ring_clk`` period between 4 and 29 ``clk`` cycles).

Insertion delay from each clock port to the register nearest the mean
arrival at the section's own registers, as the hand-off SDC states it for the
routed section of run E3 (each corner in its own session, with the hand-off
SPEF). The tiles' registers are not in that mean, since the top's timing
reads them through their views; in flat timing of the same layout they
arrive within a few ps of it.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 642.0 ps
     - 476.3 ps
     - 380.2 ps
   * - ``ring_clk``
     - 117.9 ps
     - 84.6 ps
     - 66.1 ps

Port budgets count from that reference: 350 ps of the cycle for stream inputs
and outputs, 450 ps for the north request inputs, and 4 ns for the ring,
regulator and test ports, with a minimum delay of 0 on every input.

Power
-----

- Both rails are 0.7 V nominal. ``VDD_AON`` comes in on the two always-on
  bump sites at the west end and ``VDD_SW`` on the rest; every second site
  is ``VSS``.
- The regulator keeps ``VDD_SW`` on while any block on the rail requests it,
  so the sections' ``pwr_sw_enable`` outputs are combined as an OR.
- The regulator must drop ``pwr_sw_good`` within 12 ``ring_clk`` cycles of
  the rail leaving regulation.
- When the rail drops without a request, the clamps close only once the
  synchronized power-good has fallen, so ``wb_out`` is unknown for up to 14
  ring cycles. The memory must ignore ``wb_out`` while ``pwr_sw_good`` is
  low.

Resets
------

- ``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is synchronized
  inside, so the chip may assert and release them at any time.
- ``rst_n`` alone resets the fabric: every valid bit in the tiles and the end
  strips clears four ``clk`` edges after it is first sampled low, and words
  and requests are accepted from the 36th ``clk`` edge after it is sampled
  high. The ring, the sequencer and ``TAP_MASK`` keep their state. The
  compiler's schedule must start no earlier.
- ``ring_rst_n`` alone resets the ring stage and the sequencer, which enters
  ``RESET``: it resets the fabric as ``rst_n`` does, applies the clamps one
  ring cycle later, and powers the fabric up again through its sequence.
  ``TAP_MASK`` returns to all ones. The timing of each case is in the
  specification's section "Resets".

Test
----

- ``test_mode`` is held high for the whole scan test. It holds
  ``pwr_sw_enable`` high and the clamps open, so the always-on chain can
  shift without switching the rail.
- Eight main chains run from ``scan_in[i]`` to ``scan_out[i]`` on ``clk``,
  4,968 flops each (4,971 for chain 7), and one always-on chain of 93 flops
  from ``scan_in_aon`` to ``scan_out_aon`` on ``ring_clk``. Each main chain
  passes through two segments of every tile in order from west to east and
  back, and inverts an even number of times; the always-on chain inverts an
  odd number of times. The scan shift simulation of run E3 shifted every
  chain intact, the always-on chain also with ``PD_SW`` unknown.
- ``scan_en`` is shared by all chains. It is buffered in ``PD_AON`` for the
  always-on chain, and for the main chains it passes through the eight tiles
  in turn (``scan_en_in`` to ``scan_en_out``), whose end feeds the east strip
  and the north registers. The daisy chain takes longer than a functional
  ``clk`` cycle, so the shift clock runs at 10 ns (mode ``shift``), and
  ``scan_en`` is held by case analysis in both sign-off modes.

Hand-off views
--------------

``make handoff`` writes every view from the signed-off final databases of
both levels and the tile's released views into ``build/handoff/``, which is
never committed. Each view is written under a temporary name, read back, and
renamed only when the read-back passes, so the target stops on any view that
cannot be written or read. The inputs default to the build folder, and
``HANDOFF_SECTION_RESULTS``, ``HANDOFF_TILE_RESULTS`` and
``HANDOFF_TILE_VIEWS`` point the target at a kept copy of a complete run.
``make handoff-test`` cuts the LEF abstract off halfway, and its read-back
must refuse it.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written by
     - checked against
   * - GDS
     - ``srf_section.gds``
     - copy of the ``[files]`` GDS of the top's sign-off configuration
       (``6_final.gds`` of the flow's final stage, with the tile's layout
       merged)
     - KLayout: exactly one top cell ``srf_section``, ``srf_tile`` placed
       eight times; cell count and extent printed
   * - LEF
     - ``srf_section.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``; the
       supply pins are then replaced by the M9 straps under each bump pad,
       one port a pad, with the sites of the floorplan's bump map and the pad
       size of the flow configuration (``SECTION_BUMP_PAD``)
     - ``read_lef`` in a new OpenROAD session: outline against the database,
       every signal pin present on its database layer and on its interface
       edge, one port on each bump pad of each supply, obstructions covering
       the core on M1 to M7
   * - Liberty
     - ``srf_section_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` on ``6_final.odb`` with the tile's view and the
       hand-off SPEF of the same corner, one session a corner, constraints
       ``sdc/srf_section_views.sdc`` (functional mode without input drivers),
       then the OCV derates put into the arcs as described below
     - without derates, the checks of every tenth input measured again equal
       the model's; ``read_liberty`` in OpenSTA and the arcs of 15 stream,
       tap and ring ports against flat timing (table below)
   * - netlists
     - ``srf_tile.v``, ``srf_section.v``
     - copies of ``6_final.v`` of each level; the tile's netlist is read first
     - OpenSTA link of ``srf_section`` at SS: eight instances of the tile
       netlist's ``srf_tile``, every leaf cell bound to a Liberty cell
   * - SPEF
     - ``srf_section_{slow,typical,fast}.spef``, ``srf_tile_...``
     - ``extract_parasitics`` on each level's ``6_final.odb`` at each corner,
       with the platform's layer and via resistances and extraction rules;
       the flow itself writes a single ``6_final.spef``
     - ``read_spef`` on the database: every connected driver annotated
   * - SDC
     - ``srf_section_func.sdc``, ``srf_section_shift.sdc``
     - each mode's signed-off constraints under a comment block with the
       insertion delay and reference register of each clock at SS, TT and FF,
       measured on the routed section with the hand-off SPEF
     - ``read_sdc`` at SS with no warning, and the insertion delay measured
       again equal to the stated one within 0.1 ps
   * - UPF
     - ``srf_section.upf``
     - copy of ``upf/srf_section.upf``
     - ``read_upf`` on ``6_final.odb``: domains ``PD_SW`` and ``PD_AON`` with
       their elements, isolation ``clamp_wb`` on ``u_aon/clamp_enable``

ASAP7's extraction rules hold one process corner, so the three SPEF files of a
level are the same extraction, and they equal the flow's ``6_final.spef``.

``write_timing_model`` sets every timing derate aside while it builds a model,
so its arcs carry no OCV. The view script therefore measures every setup and
hold check again with the 5% derates of the functional constraints, as the
data delay from the port less the capture clock latency plus the register's
check, the largest over all endpoints, and writes those values into the
model. Clocked output tables are scaled by the ratio of the derated arrival to
the plain one at each output (1.05 at every output), and the clock tree path
arcs by the derates of their side. The model writes the supplies as plain
inputs, so they are turned into supply pins (``pg_pin``) at the corner's
nominal voltage. A reader that derates the section's clocked outputs again
counts the OCV on them twice, which is pessimistic.

The tile's views are written by the same procedure, from
``sdc/srf_tile_views.sdc``, which keeps the tile's 5% derates and sets no
uncertainty, no input driver and no port load. Only their setup and hold
checks are replaced. The top derates the tile's clocked output and
feedthrough arcs itself when it reads a view, so those arcs and the clock
tree path arcs stay as written and the OCV is counted once. The views session
reads the tile's SPEF again after its constraints, because parasitics reduced
while a port load was set keep that load in every arc that
``write_timing_model`` writes (run H1).

Note that each clocked output arc holds one table, the late arrival. Hold at
the chip level on the section's outputs (the other block's input) must
therefore be taken from the netlist and SPEF, not from the model.

On the databases of run E3, the model's arcs of the 15 measured ports came
out against flat timing of both routed netlists as below (model less flat, in
ps, smallest and largest of each group; ``make handoff``). Checks at ports
whose paths stay in the top level agree exactly, and the late delay of every
stream, ring and tap output within 2.3 ps. The tap input checks are the
exception: the model's setup checks lie 4.9 to 21.9 ps below flat timing's at
SS (optimistic) and its hold checks 3.8 to 14.8 ps above (pessimistic). Each
request input of the tile now passes the hold buffers of its request margin
first, and the tile's view times them from an ideal input edge, while in the
section the port buffer drives them with its own slew. The chip-level
timing of the request inputs should therefore keep 22 ps of setup margin at
SS, or take the netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - arcs
     - SS
     - TT
     - FF
   * - stream and ring checks (setup, hold)
     - 0.0
     - 0.0
     - 0.0
   * - stream and ring outputs, late delay
     - -1.6 to -0.4
     - -1.5 to -0.4
     - -1.5 to -0.4
   * - tap inputs, setup
     - -21.9 to -4.9
     - -12.4 to -5.1
     - -7.1 to -4.5
   * - tap inputs, hold
     - +3.8 to +14.8
     - +4.4 to +10.6
     - +3.9 to +6.9
   * - tap outputs, late delay
     - +0.1 to +0.7
     - +2.1 to +2.2
     - +2.1 to +2.3
   * - every output, early delay
     - +37.0 to +121.6
     - +25.0 to +88.3
     - +16.4 to +68.5
