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

The routed section (run E3), with the supply straps above M4 hidden: the
`PD_AON` strip and the west strip on the left, the eight tiles, the east
strip on the right and the north strip along the top.

## Release 1.1

Release 1.1 is built by run E3: `make signoff SIGNOFF_CORES=8
SIGNOFF_RECORD=--record` once, from a clean clone of commit 19c4663 with an
empty build folder, which exited 0 (record runs/e3_release.rst). The
commits after 19c4663 change only documents and records, so the flow
inputs of this commit are those of E3. Both levels give SIGNOFF PASS in E3 and with the release bars, every
project check passes, and `signoff/pending` is empty: the design is signed
off.

| change since 1.0 | commit | effect |
|---|---|---|
| the tile's flow repairs the tap data and stream selects with a 16 ps hold margin, derived in the plan | 38a9c0c | flat hold at FF passes; worst request path +3.4 ps (an enable), worst data path +14.4 ps |
| the fabric reset's release condition is registered from the next state | eb537bf | the leg to `u_relay_east` at SS from +19.6 to +162.8 ps in flat timing |
| the relay legs are repaired against 60 ps more setup uncertainty in the top's flow | ee0a900 | the legs keep over 60 ps at SS |
| the end strips' delay chains are held on their route and their trees built by hand | 2abcd0c | every boundary within 10 ps at SS and FF (west strip from 15.8 to 10.0 ps) |
| the tile views set no port load and read their SPEF after the constraints | 4b8d2d6 | the section model's tap outputs agree with flat timing within 2.3 ps (were 21 to 44 ps pessimistic) |
| the top's flow keeps no extra hold margin on the requests | 8799e5d | the top keeps 2,268 hold buffers (S8 2,193; 3,608 with the margin in run S11) |
| PD_AON keeps the frozen outline's width | 19c4663 | the die stays at 826.740 x 86.130 um |
| stage keys hold the thread count and the tool versions; the tile's synthesis reads only its own RTL | c32bf21 | a top-only RTL change reruns only the top |
| flat slack tables, their comparison between builds, a path report on the views | f89f39e, 9257721 | |

## Targets and results

Figures come from run E3 (tile and top of release 1.1) unless the last
column names another run; runs/index.rst lists every run with its record.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | tile: setup +46.1 ps, hold +15.3 ps at FF; top (tile views with OCV): setup +37.7 ps, hold +1.8 ps at FF | E3 |
| flat timing, both netlists with each tile's SPEF | met at SS and FF in both modes | met in `func` and `shift` at SS and FF; worst hold at FF +2.5 ps, worst setup at SS +35.4 ps | E3 |
| reset relay leg to `u_relay_east` | at least 60 ps at SS | +164.5 ps on the tile views, +162.8 ps in flat timing | E3 |
| bandwidth each way | 512 bits per cycle | 512 and 512 | bench workload |
| latency, edge to edge | at most 35 cycles, equal for every stream | 34 max, 34 min | bench workload |
| tile cells | about 26,000 | 32,682 placed and routed | E3 |
| tile utilization | 50% | 50.0% at the floorplan, 57.9% routed (cells and taps over the core, bound 58%) | E3 |
| tile outline | 1.2:1, die area 7,450 to 7,530 um2 | 94.824 x 79.380 um die (1.195, 7,527 um2) | E3 |
| top cells | about 10,000 | 6,935 synthesized, 15,304 placed and routed (port buffers and repair) | E3 |
| section outline | die area 70,500 to 71,210 um2 | 826.740 x 86.130 um die (71,207 um2) | E3 |
| channels between tiles | at most 10 um | 4.008 um | E3 |
| SLVT share | at most 32% of cells | 0% (RVT only) | E3 |
| hold buffers | under 8% of cell area | section 7.37% (tile 7.10%) | E3 |
| clock skew | hop registers within 15 ps of the mean | tile hop registers from 6.7 ps below to 7.7 ps above their mean at SS | E3 |
| clock skew across boundaries | neighbouring hop registers within 10 ps | every boundary at SS and FF; widest pairs: west strip 10.0 ps at SS, tiles 0 and 1 9.5 ps, east strip 7.7 ps | E3 |
| static IR drop, tile share | 0.5% of each rail | 0.383% | E3 |
| static IR drop, top share | 1.9% of each rail | VDD_SW 1.69%, VSS 1.79%, VDD_AON 0.66% | E3 |
| power (workload, TT) | | tile 20.75 mW, section 177.9 mW | E3 |
| scan chains | every chain shifts intact | 8 chains of 4,968 to 4,971 flops and the 93-flop always-on chain, all intact, the always-on chain also with `PD_SW` unknown | E3 |
| four-state simulations | no control output unknown after reset; clamped outputs zero, ring intact, restart | reset, power-down, unrequested drop and shared rail pass on the RTL and on the routed netlists, with an access in the first cycle after each reset | E3 |

## Sign-off status

Both levels give SIGNOFF PASS in run E3, the tile with 26 checks passed and
the top with 28 (the lock check does not apply in a clone outside the
project's folder), and again with the release bars from a checkout of
19c4663 inside it, the tile with 28 and the top with 30. runs/signoff.csv holds E3's
figures. Every project check passes in the same run: flat timing in both
modes at SS and FF, boundary skew at every boundary at SS and FF, scan shift
through all nine chains, the four-state runs on the routed netlists, and the
floorplan, chain and target checks. `signoff/pending` is empty, and the
design is signed off.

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
- `make signoff` in one invocation from a clean checkout, exiting 0 (run E3);
- stages keyed to the content of their inputs, the thread count and the tool
  versions, the tile's synthesis reading only its own RTL;
- hand-off views (`make handoff`), built and read back from run E3;
- scan shift simulation, four-state simulations on the routed netlists
  (reset, power-down, unrequested drop and shared rail), flat timing,
  boundary skew, floorplan and chain checks and the targets script.

Open:
- none of the project's own checks; the weak points are listed in the
  release record (the west strip's widest pair exactly at the 10 ps limit
  at SS, and the section model's tap input setup checks up to 21.9 ps
  optimistic at SS).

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
