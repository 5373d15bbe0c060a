# DarbyCreek-SRF: stream register fabric section

The stream register fabric section moves 32 streams of 32 data bits and a
valid bit across one row of functional slices of a tensor streaming inference
processor: 16 streams run east and 16 west, each one hop per 1.0 ns cycle with
no flow control, and at every hop the slice above can read two streams and
overwrite one. It is built in ASAP7 as eight copies of one hardened tile
(`srf_tile`, four hops each) in a row inside the top level `srf_section`, with
a switched domain (`VDD_SW`) and an always-on strip (`VDD_AON`) for the ring
stage, the power-up sequencer and the output clamps.

![Routed section](runs/srf_section_routed.png)

The routed section (run E5), with the supply straps above M4 hidden: the
`PD_AON` strip and the west strip on the left, the eight tiles, the east
strip on the right and the north strip along the top.

## Release 1.2

Release 1.2 is built by run E5: `make signoff SIGNOFF_CORES=8
SIGNOFF_RECORD=--record` once, from a clean clone of commit 1bc1eb9 with an
empty build folder (record runs/e5_release.rst). The commits after 1bc1eb9
change only documents and records, so the flow inputs
of this commit are those of E5. Both levels give SIGNOFF PASS in E5 and
with the release bars, but two project checks miss, both listed in
`signoff/pending`: boundary skew at the west strip (15.9 ps at SS against
10 ps) and one arc class of `make handoff-test` (a tap input's hold check
3.4 ps optimistic at SS against 2.5 ps). Release 1.2 is therefore not
signed off. Release 1.1 stays the signed-off release.

| change since 1.1 | commit | effect |
|---|---|---|
| the tile views' input checks are tables on the input transition, and each corner's view takes its own clock slew | ab5d0dd | the request checks within 3.4 ps of flat timing (were up to 22 ps optimistic at SS); the views stage takes about 21 minutes |
| the hand-off adds an early library for each corner, read with `-min`, and early views of the tile; the output tables are set on measured arrivals | bc1d6f1 | early delays within 2.2 ps of flat timing (were 37 to 122 ps above); `pwr_sw_enable` within 0.2 ps (was 4 to 8 ps optimistic) |
| `make handoff-test` holds 12 arc classes at SS, TT and FF within 5 ps of flat timing and 2.5 ps on the optimistic side | bc1d6f1 | fails on E3's views; on E5 one class misses at SS and TT (see below) |
| the top repairs hold against a margin for each class of path, derived in the plan from `make hold-classes` | 830c74f, c8e99f3 | top hold buffers 2,167 (E3 2,268), 1 left ahead of the request port buffers (E3 138) |
| the end strips' trims: west chain's last buffer at 0.40 of its route, east chain ending in a BUFx3 at 0.92 | e183253 | east strip within 6.9 ps; the west strip overshot to 15.9 ps at SS |
| a scripted ECO routes again the one net that E4 left on an end-of-line keep-out | 1bc1eb9 | the top's routing check passes |
| the top's synthesis reads only its own RTL and the tile's port list | 5de06e6, 917c9eb | a change inside the tile no longer reruns the top's synthesis |

## Release 1.1

Release 1.1 is commit 187e5cb, built by run E3 from the flow inputs of
commit 19c4663 (record runs/e3_release.rst). It gave SIGNOFF PASS at both
levels and passed every project check, and it is signed off. Checking out
187e5cb and running `make signoff` builds it again.

## Targets and results

Figures come from run E5 (tile and top of release 1.2) unless the last
column names another run; runs/index.rst lists every run with its record.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | tile: setup +46.1 ps, hold +15.3 ps at FF; top (tile views with OCV): setup +32.3 ps, hold +1.9 ps at FF | E5 |
| flat timing, both netlists with each tile's SPEF | met at SS and FF in both modes | met in `func` and `shift` at SS and FF; worst hold at FF +1.9 ps (a west strip scan input), worst setup at SS +34.7 ps | E5 |
| reset relay leg to `u_relay_east` | at least 60 ps at SS | +134.4 ps on the tile views, +132.7 ps in flat timing | E5 |
| bandwidth each way | 512 bits per cycle | 512 and 512 | bench workload |
| latency, edge to edge | at most 35 cycles, equal for every stream | 34 max, 34 min | bench workload |
| tile cells | about 26,000 | 32,682 placed and routed | E5 |
| tile utilization | 50% | 50.0% at the floorplan, 57.9% routed (cells and taps over the core, bound 58%) | E5 |
| tile outline | 1.2:1, die area 7,450 to 7,530 um2 | 94.824 x 79.380 um die (1.195, 7,527 um2) | E5 |
| top cells | about 10,000 | 6,935 synthesized, 15,186 placed and routed (port buffers and repair) | E5 |
| section outline | die area 70,500 to 71,210 um2 | 826.740 x 86.130 um die (71,207 um2) | E5 |
| channels between tiles | at most 10 um | 4.008 um | E5 |
| SLVT share | at most 32% of cells | 0% (RVT only) | E5 |
| hold buffers | under 8% of cell area | section 7.35% (tile 7.10%) | E5 |
| clock skew | hop registers within 15 ps of the mean | tile hop registers from 6.7 ps below to 7.7 ps above their mean at SS | E5 |
| clock skew across boundaries | neighbouring hop registers within 10 ps | every tile boundary and the east strip at SS and FF (widest pairs: tiles 0 and 1 9.2 ps, east strip 6.9 ps); the west strip misses, -6.2 to +15.9 ps at SS and -7.9 to +10.7 ps at FF (in `signoff/pending`) | E5 |
| section model against flat timing | every check and late and early delay within 5 ps, at most 2.5 ps optimistic | 11 of 12 arc classes at SS and TT, 12 of 12 at FF; tap input hold down to -3.4 ps at SS on one port (in `signoff/pending`); early delays +1.2 to +2.2 ps | E5 |
| static IR drop, tile share | 0.5% of each rail | 0.383% | E5 |
| static IR drop, top share | 1.9% of each rail | VDD_SW 1.70%, VSS 1.79%, VDD_AON 0.65% | E5 |
| power (workload, TT) | | tile 20.75 mW, section 177.9 mW | E5 |
| scan chains | every chain shifts intact | 8 chains of 4,968 to 4,971 flops and the 93-flop always-on chain, all intact, the always-on chain also with `PD_SW` unknown | E5 |
| four-state simulations | no control output unknown after reset; clamped outputs zero, ring intact, restart | reset, power-down, unrequested drop and shared rail pass on the RTL and on the routed netlists, with an access in the first cycle after each reset | E5 |

## Sign-off status

Both levels give SIGNOFF PASS in run E5, the tile with 26 checks passed and
the top with 28 (the lock check does not apply in a clone outside the
project's folder), and again with the release bars from a checkout of
1bc1eb9 inside it, the tile with 28 and the top with 30. runs/signoff.csv holds E5's figures. Of the
project's checks in the same run, flat timing, scan shift, the four-state
runs and the floorplan, chain and target checks pass, and boundary skew
fails at the west strip. `make handoff` on E5 builds every view, and
`make handoff-test` misses on one arc class. Both misses stand in
`signoff/pending` with their figures and causes, so the design is not
signed off at release 1.2. Release 1.1 (commit 187e5cb) was signed off by
run E3 on the same specification.

## Release 1.0

Release 1.0 is the commit that adds runs/r1_release.rst, built from the flow
inputs of commit 5235e35 (runs S8 and E1). It gave SIGNOFF PASS at both
levels but was released without being signed off: flat hold at FF on the
tap requests (-10.7 ps) and the end strips' clock skew (15.8 ps at the west
strip) still missed.

## RTL freeze

The RTL is frozen at commit 157634b. Later RTL changes need a reason from a
report, a review or a failing test. The one change since (eb537bf, the
registered reset release) has run S9's sign-off report as its reason. The
outlines derived from the tile's cell area at 50% utilization, as the limits
take them:

| level | die | core |
|---|---|---|
| `srf_tile` | 94.824 x 79.380 um | 92.664 x 77.220 um |
| `srf_section` | 826.740 x 86.130 um | 824.580 x 83.970 um |

## Status

Closed:
- specification (`doc/interface.rst`) with its verification notes on the two
  surviving mutants, plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`);
- RTL of the tile and the section, UPF, reference model and testbench
  (bench, coverage and mutants pass at both levels and run in CI);
- both levels through GDS and a passing whole sign-off run each, with the
  release bars as well, the top's grid with single-net bump pads within the
  top's 1.9% IR share;
- `make signoff` in one invocation from a clean checkout, exiting 0 (run E3,
  release 1.1); run E5 (release 1.2) gives SIGNOFF PASS at both levels;
- stages keyed to the content of their inputs, the thread count and the tool
  versions, each level's synthesis reading only its own RTL (the top the
  tile's port list);
- the top's hold repair margins by class of path, derived in the plan;
- tile views with input checks on the input transition, and a hand-off model
  with early arcs;
- hand-off views (`make handoff`), built and read back from run E5;
- scan shift simulation, four-state simulations on the routed netlists
  (reset, power-down, unrequested drop and shared rail), flat timing,
  boundary skew, floorplan and chain checks and the targets script.

Open (in `signoff/pending`):
- boundary skew at the west strip, 15.9 ps at SS in E5 against 10 ps, from
  the end strip trim of e183253 and one slow leaf net of the strip's tree;
- `make handoff-test`: the section model's hold check of `tap_wr_data[0]`
  reads 3.4 ps optimistic at SS and 3.0 ps at TT against 2.5 ps, because
  the tile view lumps that pin's long internal net into its capacitance.

Not yet done: the section model's input checks on the input transition (the
method check fails with the axis on), and a clean `make signoff` whose every
project check passes with the route ECO in place.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every level and alone signs off), OpenROAD-flow-scripts with
OpenROAD, Yosys and OpenSTA, Verilator, Icarus Verilog and KLayout, with the
ASAP7 kit that the flow ships.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants) at both levels, the stage key test, the four-state simulations on RTL, the tile through placement with its floorplan check and its bad inputs, the top through placement with its floorplan and chain checks and their bad inputs, and sign-off's early checks at both levels |
| `make signoff` | every level from its sources to GDS, each level's whole sign-off run (`SIGNOFF_RECORD=--record` renews runs/signoff.csv), then the project's own checks (about two and a half hours on 8 threads) |
| `make tile-views`, `make tile-signoff` | the tile through routing and its views, and its whole sign-off run |
| `make section-final`, `make section-signoff` | the top through routing, fill and GDS on the tile's views, and its whole sign-off run |
| `make flat-timing`, `make boundary-skew` | flat timing of both routed netlists at SS and FF in both modes, and clock skew across every tile boundary |
| `make scan-shift`, `make scan-shift-bad` | the scan shift simulation of the routed netlists, and its bad input |
| `make four-state`, `make sim-four-state-final` | the four-state simulations (reset, power-down, unrequested drop, shared rail) on the RTL with their bad inputs, and on the routed netlists |
| `make targets-tile`, `make targets-section` | utilization, channels, SLVT and hold buffer share of the routed levels |
| `make section-check-floorplan`, `make section-check-chains` | the top's floorplan and chain check |
| `make tile-image`, `make section-image` | layout pictures of the placed levels |
| `make handoff`, `make handoff-test` | the hand-off views (GDS, LEF, late and early Liberty at SS, TT and FF, the tile's early views, netlists, SPEF, SDC, UPF) in `build/handoff`, each read back, with the model's arcs against flat timing; and the refused bad views and the bound on every arc class |
| `make hold-classes`, `make hold-classes-test` | the top's hold at FF by class of path on the views, flat, and in the flow after the tree and at global route, with each class's view error, landing loss and margin; and the refused short flat table |
| `make ir-path` | the static drop of the worst west strip pin and of tile 0, shared out along its path, from the top's sign-off run |
| `make flat-timing-report FLAT_REPORT=PIN` | the worst flat path to one endpoint with both clock paths |
| `make flat-slacks`, `make flat-slack-compare FLAT_SLACK_BASE=TSV` | the worst path to every endpoint reached from outside its tile (setup at SS, hold at FF), and the setup falls of more than 20 ps against another build's table |
| `make view-report VIEW_REPORT=PIN` | the worst path to one endpoint on the tile views, as the top's sign-off times it |
| `make section-sources`, `make section-sources-check` | the top's sign-off power sources, written from or checked against the grid's listing |
| `make tile-redo-place`, `make section-redo-grt` | one stage again from the saved database before it, whatever its key |
| `make tile-stamp`, `make section-stamp` | take the results in a copied or older build folder as built from the present inputs |

`build/` holds every result and is never committed. Each stage of both levels
(the tile's synthesis to its views, the top's tile abstract and insertion
delay, synthesis to GDS) runs only when the key of its inputs has changed
since its last run: the settings of `config.mk` that it reads, the hooks and
SDC files that these name and source, the RTL, the tile views that the top
reads, the thread count (`TILE_CORES` or `SECTION_CORES`), the versions of
OpenROAD, of Yosys at synthesis and of KLayout at the final stage, a hash of
the ORFS makefiles and scripts, and the key of the stage before it. ORFS runs
the `openroad`, `yosys` and `klayout` found on PATH, or those given as
`OPENROAD_EXE`, `YOSYS_EXE` and `KLAYOUT_CMD`. `scripts/stage_key.py` writes
the keys into `build/srf_tile/stages` and `build/srf_section/stages`, and
`make -n` lists exactly the stages that would run. A new setting in a
`config.mk` goes into the list of the first stage that reads it, in
`flow/tile.mk` or `flow/section.mk`. Until it is listed, it keys the first
stage and every run prints a note. A hook that a listed setting names, and
every file that it sources, are found without a list. The sign-off runs and
the project's checks run every time and rebuild nothing whose key is
current. The test command for CI is `make ci`, which `.ci/run` calls after
installing what it needs.
