Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and saw only the requirements and the plan. Each row is a fault they showed
with a concrete case, the fix now in the design, and the test or run that
covers it. Rows S1 to S3 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The always-on scan chain took its enable through a ``VDD_SW`` buffer
       and a clamp. After ``ring_rst_n`` the clamps are closed, the enable
       reads 0 and the chain captures instead of shifting. While it shifts,
       the sequencer's flops drive the shift pattern onto ``pwr_sw_enable``
       and switch the rail off under the main chains.
     - high
     - ``scan_en`` and ``test_mode`` are buffered in ``PD_AON``. With
       ``test_mode`` high the sequencer's outputs are forced after its
       registers to enable high, clamps open and reset inactive.
     - scan shift simulation of the always-on chain right after
       ``ring_rst_n`` with ``PD_SW`` forced unknown, asserting that
       ``pwr_sw_enable`` and the clamp enable never change (``make
       scan-shift``, run S8)
   * - R2
     - The tap enable gated only the request register's clock. A masked hop
       whose write enable was left high keeps writing its stale stream and
       data, and reads return stale operands with valid set. After power-up
       the stale selects are unknown.
     - high
     - Each of the three enables is ANDed with the hop's tap enable before
       its flop, so a masked hop neither reads nor writes.
     - bench run that clears one ``TAP_MASK`` bit through the ring while
       that hop is requested and checks the switch cycle
   * - R3
     - Operand valid bits sat behind the read-enable clock gate. Resets are
       synchronous, so after a reset ``tap_rd*_valid`` kept its old value
       (or stayed unknown after power-up) until the hop was read again.
     - high
     - Operand valid bits are ungated flops with reset. Only operand data is
       gated and holds.
     - bench run that resets right after reads at every hop; four-state reset
       simulation on the RTL and the synthesized netlists
   * - R4
     - The sequencer looked at ``pwr_sw_good`` only during power-up. With a
       lagging power-good a quick off-on request released the clamps onto a
       collapsing rail, and a drop that this section did not request left
       the clamps open for the whole outage.
     - high
     - Power-up waits for 16 consecutive ring cycles of synchronized
       power-good, and power-good falling while the rail is requested applies
       the clamps and the reset at once.
     - bench runs with a lagging regulator model, an off-on request inside
       the lag and an unrequested power-good drop; the four-state power-lag
       simulation
   * - R5
     - Clamps closed before the ``PD_SW`` reset and asynchronously to
       ``clk``. A power-down or ``ring_rst_n`` in mid-traffic could pull
       ``wb_out`` valid low at the port's setup edge and tear a word at the
       memory.
     - medium
     - The reset is asserted one ring cycle before the clamps close, also in
       the sequencer's reset state, and released one cycle after they open.
       The edge output registers reset data as well as valid.
     - bench runs that power down and pulse ``ring_rst_n`` at several
       ``ring_clk`` phases in the sustained workload
   * - R6
     - A single 0.40 ns tile input budget was earlier than the top can
       deliver. North requests arrive at 0.45 ns plus a port buffer, and the
       reset and ``hop_enable`` need more than 0.45 ns to cross 720 um to
       tile 7.
     - medium
     - North request pins get 0.50 ns. The reset and ``hop_enable`` are
       registered again in the north strip above each tile, with equal
       register depth for every tile.
     - flat SS timing from the ``tap_*`` ports and the north strip registers
       into every tile (``make flat-timing``, passes at SS in run S8)
   * - R7
     - A bump grid centred on the outline put both ``VDD_AON`` sites off the
       ``PD_AON`` strip and no ``VDD_SW`` site over the west strip or tile 0.
       The lateral M8 path from x = 122 um needed over 40% of M8 to hold the
       top's share of the drop.
     - high
     - The west column of bump sites lies over the ``PD_AON`` strip. The
       tile's share of the drop is 0.6% and the top's 1.8%.
     - sign-off IR drop at the top on the first full layout, at the worst
       ``VDD_SW`` node west of tile 1: 1.77% in run S8 against the top's
       1.9%
   * - R8
     - 16 um M9 bump pads break ASAP7's 2 um maximum width on M9 (and M8 has
       the same limit).
     - high
     - Each bump landing is a group of parallel M8 and M9 straps of 2 um or
       less, and the sign-off feed points lie on those straps.
     - sign-off DRC at the top, rule M9.W.5 (passes in run S8)
   * - R9
     - The west strip sat next to the clock port while the tiles were
       balanced to the far end, so its tree needed about 0.4 ns of buffers.
       Buffer and wire delay scale differently from SS to FF, so the west
       strip clocked 40 to 80 ps early at FF and hold failed on the 528 bits
       into tile 0.
     - medium
     - The trunk branches from the middle of the north strip, and both end
       strips are leaves of the same tree with the tile taps' wire length and
       buffer types.
     - cross-boundary skew script at SS and FF, and flat FF hold from the
       west strip into ``u_tile_0`` (``make boundary-skew`` and
       ``make flat-timing``; in run S8 the hold passes and the west strip's
       widest register pair is 15.8 ps, still open)
   * - R10
     - M9 straps alternated ``VSS`` and ``VDD_SW`` every 2.8 um over the
       whole core, so every pad sat over straps of both nets. The
       ``VDD_SW`` pad at (105, 68) um covered ``VSS`` straps at
       x = 100.456 and 106.056 um, and a bump there would short the
       supplies.
     - high
     - Every M9 strap under a column of pads is cut between the two bump
       rows and each half belongs to the net of the pad above it. Pads are
       20 um.
     - floorplan check in CI, item "bump pads hold only their own net on M9",
       which fails on a copy with one ``VSS`` strap under a ``VDD_SW`` pad
       and found 129 foreign straps on run S6's layout
   * - S1
     - Two sections share ``VDD_SW`` and the regulator keeps it on while
       either requests it. Section A is powered down and waits for
       power-good to fall, which never happens because section B still
       requests the rail. Power-up was entered only from the off state, so
       A stayed clamped until ``ring_rst_n``.
     - high
     - The requests combine as an OR at the regulator. ``POWER_CTRL`` = 1
       ends the wait for power-good to fall and enters power-up, which
       releases the clamps only after 16 ring cycles of steady power-good,
       longer than the regulator's turn-off delay.
     - bench run with a regulator model that keeps power-good high through a
       power-down, then a power-up without ``ring_rst_n``; the four-state
       shared-rail simulation
   * - S2
     - The port budgets named no reference edge and left out the clock trunk
       delay from the ``clk`` port to the registers, so a neighbour aligned
       to the ``clk`` port could change its data before our input registers
       capture it.
     - medium
     - Port delays count from the mean arrival of the clock at the section's
       registers. The insertion delay from the ``clk`` port is published for
       each corner once the clock tree is built, and the chip-level tree
       balances the section by it.
     - sign-off timing with port budgets against the mean arrival; the
       insertion delay in the integration notes and the hand-off SDC
       (run S8)
   * - S3
     - After a power cycle with ``TAP_MASK`` bit 5 cleared, the tiles left
       reset before the reloaded mask arrived. With a shadow reset to all
       ones a write at hop 5 in the first cycle overwrote a stream word.
     - high
     - The shadow resets to zero and reloads during a 32-cycle reset hold.
       The reset and the mask then pass the same number of registers to the
       tiles, so the first accepted request already sees the mask.
     - bench run with a masked hop requested in the first accepted cycle
       after a reset; the four-state power-down and shared-rail simulations

Release 1.1 review
------------------

The closure plan for release 1.1 (flat hold on the tap requests, the fabric
reset's relay leg, the end strips' skew and the tile views' output arcs) was
read against the landed design and its run records before the work, looking
for fixes that would not work or would break something else. Row V6 comes
from reading the reset change against the specification's Reset timing
table.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The tile's request hold margin was to be judged by flat timing
       alone, but the same tile rebuild moved the boundary between tiles 0
       and 1 from 9.1 to 11.0 ps (run S9).
     - high
     - Each margin was judged with flat timing and the skew mode at SS and
       FF in run S8's top. At 13 ps tiles 1 and 2 reached -10.5 ps, at
       16 ps every tile boundary stayed within 9.2 ps, so no hop stripe was
       rebalanced.
     - flat timing and boundary skew of T9a and T9b in S8's top (run T9),
       and of the release build
   * - V2
     - Registering ``fabric_rst_n_next`` in the west strip would move the
       clear of every valid bit from A+4 to A+5.
     - high
     - Only the release condition is registered, from the counter's and the
       mask flag's next state. The assertion stays combinational from the
       synchronizer outputs, so A+4 and E+36 both stay.
     - signoff's bench reset tests (each reset alone, in mid-traffic,
       during the hold, with an access in the first accepted cycle) and the
       model comparison; run S10
   * - V3
     - Moving ``u_relay_east``'s region alone would leave it on tile 4's
       north clock tap, which has no tree, so its clock net would span a
       tile pitch (run S5 missed the clock slew limit that way).
     - high
     - Not needed: with the release registered the leg had +65.3 ps in flat
       timing on S8's tile, and the flow now repairs the relay legs against
       60 ps more setup uncertainty. ``u_relay_east`` keeps its region and
       its tap.
     - the relay leg's setup at global route and in flat timing (run S10)
       and at sign-off in the release build
   * - V4
     - The section model's tap outputs read about 41 ps pessimistic at SS
       while its stream outputs agreed within 3.6 ps, so the excess was not
       a second derate.
     - medium
     - The tile views were written with the 10 fF port loads of the
       functional constraints folded into the reduced parasitics. They now
       set no port load and read the SPEF again after the constraints.
     - run H1 (view against flat timing, one tap output); ``make handoff``
       on the release build
   * - V5
     - About 12 ps of tile margin would leave about 1 ps on the worst request
       path if the tile's repair lands as in T6.
     - medium
     - The plan derives the margin with a 4 ps guard band: 16 ps.
     - flat timing at FF of T9b in S8's top (worst request data path
       +9.9 ps) and of the release build
   * - V6
     - The registered release must not change the cycle in which the
       fabric leaves reset, and ``hold_pending`` has no reset of its own, so
       it is unknown until the first source reset.
     - medium
     - ``hold_pending`` loads from the same next-state terms as the counter
       and the mask flag, so it equals their old combination from the first
       cycle after any source reset. Before that the counter is unknown too,
       and the fabric reset is asserted by the source reset itself.
     - signoff's bench as for V2; the four-state reset simulations on the
       RTL and on the routed netlists of the release build

Release 1.2 review
------------------

The plan for release 1.2 (a section model safe for setup and hold, the
top's hold margin by class of path, and the end strips' skew) was read
against release 1.1's flow, records and hand-off notes before the work,
looking for changes that would break another check and for targets that
the records cannot support.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The top's single 12 ps hold margin also pays for the loss between
       repair on estimated parasitics and sign-off's extraction. A margin of
       view error and guard band alone would leave the strips' own paths,
       which cross no view, with 4 ps: E3's worst flat hold (+2.5 ps at a
       relay copy's scan input) would land near -6.5 ps.
     - high
     - Each class's margin is its view error plus its landing loss plus a
       4 ps guard band (the plan, Timing budgets). The relay copies, which
       lose 9.8 ps on their long wires, are a class of their own.
     - ``make hold-classes`` on E3 (run M1); the top's sign-off hold and
       flat hold at FF in both modes on runs S13, E4 and E5
   * - W2
     - The figures behind "the views agree" were the section model's, at
       ports whose paths stay in the top, and late delays only. The top's
       own analysis read the request enables 2.3 ps kinder than flat timing
       at FF once the tap input pessimism was gone.
     - high
     - The view error is measured endpoint by endpoint at FF between the
       top's sign-off analysis and flat timing, with each tile pin against
       the worst flat path through it, per class and per end for the strip
       crossings.
     - run M1 (request view error +2.6 ps with the new views, -1.6 ps with
       E3's); the same measurement on S13 and E4
   * - W3
     - Each clocked output arc holds one table, the late arrival, so the
       model's early delays stood 37 to 122 ps above flat timing at SS,
       optimistic for hold in the receiving block. The tap input
       comparison sampled three ports, while the eight copies see
       different port buffer slews.
     - high
     - The hand-off gives an early library for each corner, read with
       ``-min``, with early arcs built through early tile views. The tile's
       input checks are tables on the input transition. The comparison
       covers every arc class, late and early, at SS, TT and FF, with one
       port of each request kind on tiles 0, 3 and 7.
     - ``make handoff-test``, which fails on E3's views; run E5 (open: the
       tap input hold class misses by 0.9 ps at SS on one port)
   * - W4
     - A 9.5 ps target at every boundary has no lever between tiles while
       the tile is frozen (tiles 0 and 1 already sat at 9.5 ps at SS and
       moved 0.5 to 0.7 ps between S11b and E3). At the west strip a pure
       shift centres the pairs at about 8.7 ps, while the strips moved 1.0
       to 1.9 ps between builds.
     - high
     - The bar stays 10 ps. The end strips' trims aim at the middle of each
       strip's SS and FF spreads, chosen on a build with the other changes
       (S13), and the record gives each boundary's headroom against the
       recorded movement.
     - boundary skew at SS and FF on runs S13, E4 and E5 (open: the west
       strip reads 15.9 ps at SS in E4 and E5)
   * - W5
     - Tracing the tap outputs' 30 ps loss from T4's tile had the wrong
       baseline: E3 was measured against S8, which was built on T6's tile,
       and no record kept T4's tap output paths.
     - medium
     - Traced between S8 (T6's tile, whose databases were still kept) and
       E3 (T9b's tile) from the slack tables and flat path reports. The loss
       comes from legalization moving one output inverter and buffer of
       hop 3 after T9b's extra hold buffers.
     - the release record (runs E4 and E5)

At release 1.2, W1, W2 and W5 are closed. W3 is open on one port: the tap
input hold checks of ``tap_wr_data[0]`` read 3.4 ps below flat timing at SS,
because the tile view lumps that pin's long internal net into one pin
capacitance. W4 is open: the west strip's trim overshot in E4 and E5.

Release 1.3 review
------------------

The plan for release 1.3 (the west strip's skew closed on the routed
layout, shielded tile pins in the hand-off model, and a route stage without
a hand-copied net) was read against release 1.2's flow, hand-off scripts and
records before the work, looking for a step that spoils another's input or a
bar that stops the build.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - A clock trim stage that fails when an end strip misses an 8 ps aim
       would stop the top's route at any result between 8 and 10 ps, E3's
       signed-off 10.0 ps included. With no final database every later
       check fails, and a miss could no longer go to the pending list.
     - high
     - The trim stage aims at 8 ps, logs what it read and changed, and
       fails only when it cannot read its inputs or leaves a net unrouted.
       The 10 ps bar is judged by ``make boundary-skew`` on the final
       database.
     - the trim stage's log and boundary skew at SS and FF in runs S14 and
       E6
   * - X2
     - The trim with its reroute, the hold repair and the end-of-line repair
       each change the routed west strip, in no stated order. A reroute
       after the end-of-line fix can leave a new marker beside a strip clock
       wire, and a change after the last skew reading leaves a layout that
       was never measured.
     - high
     - One stage (``flow/srf_section/strip_trim.tcl``) in a fixed order:
       read the skew, size and place the chain's last buffer, repair the
       hold that the change calls for, one incremental detailed route of
       every touched net, read the skew again. Both readings time only the
       crossings of tiles 0 and 7, and the stage logs its run time.
     - the trim stage's log in runs S14 and E6; the top's routing check in
       E6
   * - X3
     - The section model's hold checks were measured in a session that read
       only the tile's late view, and the early section library copied its
       checks from the late one. An effective capacitance in the early tile
       views would only have changed the early output arrivals.
     - high
     - The model's hold checks are measured with the tile's early view read
       with ``-min`` beside the late one, and written into the early section
       library, which ``make handoff-test`` reads for min paths.
     - ``make handoff-test`` at SS, TT and FF, failing on E5's views
   * - X4
     - The early tile views are built by ``make handoff`` from the top's own
       final netlist, which ``make signoff`` does not build. A top repair
       that read them would stop a release run in an empty build folder.
     - high
     - The top's hold repair and sign-off keep reading the tile's late
       views in this release, so no stage reads the hand-off's early views.
     - ``make -n signoff`` in an empty build folder; run E6
   * - X5
     - A buffer at a tile pin by rebuilding the tile would rerun its tree
       and hold repair, with routed utilization at 57.9% against 58% and
       tiles 0 and 1 at 9.2 ps against 10 ps.
     - high
     - The tile stays frozen. The shielded pins are handled in the tile's
       early views of the hand-off, and no pin buffer goes in.
     - the tile's stage keys and databases in run E6 against E5

At release 1.3 all five are closed. The trim stage aimed at 8 ps and
reached 7.9 ps at the west strip in E6, read the skew before and after its
one route, and logged its 31.8 minutes (X1, X2). ``make handoff-test``
fails on E5's views and passes on E6's at every corner (X3). No stage reads
the hand-off's early tile views, and the tile's databases in E6 equal E5's,
so the tile stayed frozen and took no pin buffer (X4, X5). A trial of the
trim on E4's layout found one weakness beyond these rows: its hold repair
also reaches the tap request pins of tiles 0 and 7, and the delay cells
that it put there in the north strip made the router reroute the ``clk``
trunk (run record "E6: release 1.3"). E6 needed no delay cell. W3 and W4 of the
release 1.2 review are closed by release 1.3.
