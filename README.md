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

The routed section (run S8), with the supply straps above M4 hidden: the
`PD_AON` strip and the west strip on the left, the eight tiles, the east
strip on the right and the north strip along the top.

## Targets and results

Figures come from the runs named in the last column; runs/index.rst lists
every run with its record. T6 and S8 are the tile and the top built from the
flow inputs of commit 5235e35 (record runs/s8_make_signoff.rst). Run E1 built
them again with the same figures in one `make signoff` invocation from a
clean checkout of commit b7c13a8 (record runs/e1_make_signoff.rst), and the
flow inputs of this commit are still those of 5235e35.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | tile: setup +53.2 ps, hold +14.3 ps at FF; top (tile views with OCV): setup +31.2 ps, hold +0.0 ps at FF | T6, S8 |
| flat timing, both netlists with each tile's SPEF | met at SS and FF in both modes | met in `func` at SS and in `shift`; hold at FF -6.5 to -10.7 ps on the tap requests into the tiles (missed) | S8, E1 |
| bandwidth each way | 512 bits per cycle | 512 and 512 | bench workload |
| latency, edge to edge | at most 35 cycles, equal for every stream | 34 max, 34 min | bench workload |
| tile cells | about 26,000 | 32,437 placed and routed | T6 |
| tile utilization | 50% | 50.0% at the floorplan, 57.7% routed (cells and taps over the core) | T6 |
| tile outline | 1.2:1, die area 7,450 to 7,530 um2 | 94.824 x 79.380 um die (1.195, 7,527 um2) | T6 |
| top cells | about 10,000 | 6,930 synthesized, 15,236 placed and routed (port buffers and repair) | S8 |
| section outline | die area 70,500 to 71,210 um2 | 826.740 x 86.130 um die (71,207 um2) | S8 |
| channels between tiles | at most 10 um | 4.008 um | S8 |
| SLVT share | at most 32% of cells | 0% (RVT only) | T6, S8 |
| hold buffers | under 8% of cell area | section 6.97% (tile 6.69%) | T6, S8 |
| clock skew | hop registers within 15 ps of the mean | tile hop registers from 5.6 ps below to 6.1 ps above their mean at SS | T6 |
| clock skew across boundaries | neighbouring hop registers within 10 ps | every tile boundary (widest pair 9.1 ps at SS); west strip widest pair 15.8 ps, east strip 10.8 ps at SS (missed) | S8 |
| static IR drop, tile share | 0.5% of each rail | 0.381% | T6 |
| static IR drop, top share | 1.9% of each rail | VDD_SW 1.77%, VSS 1.79%, VDD_AON 0.65% | S8 |
| power (workload, TT) | | tile 20.66 mW, section 179.9 mW | T6, S8 |
| scan chains | every chain shifts intact | 8 chains of 4,968 to 4,970 flops and the 93-flop always-on chain, all intact, the always-on chain also with `PD_SW` unknown | S8 |
| four-state simulations | no control output unknown after reset; clamped outputs zero, ring intact, restart | reset, power-down, unrequested drop and shared rail pass on the RTL and on the routed netlists, with an access in the first cycle after each reset | S8 |

## Sign-off status

Both levels give SIGNOFF PASS in runs S8 and E1: the tile with 27 checks
passed and the top with 29, every check that applies, both recorded in
runs/signoff.csv. The design is not signed off, because two of the
project's own checks still miss (`signoff/pending`):
- flat timing misses hold at FF by 6.5 to 10.7 ps on the tap requests into
  the tiles, where sign-off on the tile's views reads 0.0 ps. The flat
  analysis references the input to a register in another tile, early
  (tile 1 for the worst path), against the capture behind the request clock
  gate in the target tile, late, and gives no credit for the trunk and
  branches the two clock paths share;
- the end strips' clock skew: the west strip's registers spread over 14 ps
  and sit 6.4 ps after tile 0's, so the widest pair there is 15.8 ps; at the
  east strip it is 10.8 ps at SS.

`make signoff` ran once, end to end, from a clean checkout (run E1,
183.5 minutes): both levels SIGNOFF PASS, scan shift, the four-state runs and
the floorplan, chain and target checks pass, and it exits 1 on the two
misses above.

A fourth attempt at the flat hold misses had the tile's flow keep 20 ps more
hold margin at its tap data and stream inputs (commit e9a3c39). With that
tile in S8's top, flat timing passed in both modes at SS and FF (run T7,
worst hold +3.6 ps). The whole flow on that commit (run S9) then broke two
other bars: the tile's routed utilization reached 58.0%, over the target
check's bound, and the rebuilt top missed setup by 3.7 ps at sign-off (flat
timing: -15.3 ps at SS) on the reset relay path into `u_relay_east`, while
flat hold at FF passed; boundary skew also widened (tiles 0 and 1 to
11.0 ps). The margin was taken out again
(runs/s9_make_signoff.rst).

## Release 1.0

Release 1.0 is the commit that adds runs/r1_release.rst. Its flow inputs are
those of commit 5235e35, from which run S8 built both levels, and sign-off
with its release bars passes at both levels on that build (tile 28 checks,
top 30). It is released from this database, not signed off: flat hold at FF
on the tap requests and the end strips' clock skew still miss after three
recorded attempts each. The hand-off views are built from it by
`make handoff` and listed in the integration notes.

## RTL freeze

The RTL is frozen at commit 157634b. Later RTL changes need a reason from a
report, a review or a failing test. The outlines derived from the tile's cell
area at 50% utilization, as the limits take them:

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
- both levels through GDS and a passing whole sign-off run each, the top's
  grid with single-net bump pads within the top's 1.9% IR share;
- `make signoff` in one invocation from a clean checkout (run E1);
- stages keyed to the content of their inputs;
- hand-off views (`make handoff`), built and read back from run S8;
- scan shift simulation, four-state simulations on the routed netlists
  (reset, power-down, unrequested drop and shared rail), flat timing,
  boundary skew, floorplan and chain checks and the targets script.

Open:
- flat hold at FF on the tap requests and the end strips' clock skew (above);
- the tile's synthesis reads every file of `rtl/files.f`, so a change to the
  top's RTL still reruns the whole tile.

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
| `make handoff`, `make handoff-test` | the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, UPF) in `build/handoff`, each read back, with the model's arcs against flat timing; and the refused truncated LEF |
| `make ir-path` | the static drop of the worst west strip pin and of tile 0, shared out along its path, from the top's sign-off run |
| `make flat-timing-report FLAT_REPORT=PIN` | the worst flat path to one endpoint with both clock paths |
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
