# DarbyCreek-SRF: stream register fabric section

The stream register fabric section moves 32 streams of 32 data bits and a
valid bit across one row of functional slices of a tensor streaming inference
processor: 16 streams run east and 16 west, each one hop per 1.0 ns cycle with
no flow control, and at every hop the slice above can read two streams and
overwrite one. It is built in ASAP7 as eight copies of one hardened tile
(`srf_tile`, four hops each) in a row inside the top level `srf_section`, with
a switched domain (`VDD_SW`) and an always-on strip (`VDD_AON`) for the ring
stage, the power-up sequencer and the output clamps.

![Placed tile](runs/srf_tile_placed.png)

The placed tile (run T1): each colour is one hop's stripe, west to east.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | tile routed: setup +39.4 ps, hold +4.1 ps at FF | T3, 46170e4 |
| bandwidth each way | 512 bits per cycle | 512 and 512 | bench workload, 9c60c12 |
| latency, edge to edge | at most 35 cycles, equal for every stream | 34 max, 34 min | bench workload, 9c60c12 |
| tile cells | about 26,000 | 26,646 synthesized, 29,975 placed and routed | T2, 9c60c12 |
| tile utilization | 50% | 50.1% at the floorplan, 54.5% routed (cells and taps over the core) | T2, 9c60c12 |
| tile outline | 1.2:1 | 96.336 x 80.460 um die (1.197) | T1, ddbb1f3 |
| tile straps | at most 10% of M5 and M6 tracks | M5 8.1%, M6 7.4% (T1 geometry) | T1, ddbb1f3 |
| SLVT share | at most 32% of cells | 0% (RVT only) | T2, 9c60c12 |
| hold buffers | under 8% of cell area | 3.39% in the tile; top not built | T3, 46170e4 |
| clock skew in the tile | hop registers within 15 ps of the mean | 14.8 ps register spread, 251 ps mean arrival at SS | T3, 46170e4 |
| channels between tiles | at most 10 um | 4.032 um | S1, 18c6108 |
| top cells | about 10,000 | 6,912 synthesized, 14,881 placed (port buffers and repair) | S1, 18c6108 |
| top placement | legal, always-on cells in their strip | legal; every PD_AON cell on VDD_AON in its fence | S1, 18c6108 |
| static IR drop, tile share | 0.6% of each rail | VDD_SW 0.494%, VSS 0.441% | T3, 46170e4 |
| top timing at SS / FF | met | routed: setup -57.7 ps, hold -14.7 ps (missed) | S2, 18a2995 |
| static IR drop, top share | 1.8% of each rail | not measured | |
| four-state power-down simulation | clamped outputs zero, ring intact, restart | passes on RTL and synthesized netlists | 173ca7d |

The design is not signed off. The tile's latest whole sign-off run (T3)
passed every check; its figures are not yet recorded in runs/signoff.csv, so
the verdict is not a pass. The top is routed (run S2) but misses setup and
hold; only its timing checks were run on that layout.

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`), review
  table (`doc/design_review.rst`) and integration notes
  (`doc/integration.rst`);
- RTL of the tile and the section, UPF, reference model and testbench
  (bench, coverage and mutants pass at both levels);
- tile constraints and the tile flow through GDS and views, with its
  floorplan and chain check;
- top constraints and the top flow through placement, on an abstract of the
  tile;
- four-state reset and power-down simulations on RTL and synthesized
  netlists.

Open (see `signoff/pending`):
- recording the tile's sign-off figures (runs/signoff.csv);
- the top's timing (run S2: setup -57.7 ps, hold -14.7 ps) and its whole
  sign-off run;
- the scan shift simulation, flat timing across the hierarchy, clock skew
  across tile boundaries, and the published insertion delay;
- RTL freeze.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every level), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 kit that the flow
ships.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, mutants) at both levels, the four-state simulations on RTL, the tile through placement with its floorplan check and its bad inputs, the top's synthesis, and sign-off's early checks at both levels |
| `make tile-place` | tile synthesis, floorplan and placement into `build/srf_tile` |
| `make tile-views`, `make tile-signoff` | the tile through routing and its views, and its whole sign-off run |
| `make four-state` | the four-state reset and power-down simulations on the RTL, with their bad inputs |
| `make targets-tile` | SLVT and hold buffer share of the routed tile |
| `make section-place` | top synthesis, floorplan and placement into `build/srf_section` |
| `make tile-image`, `make section-image` | layout pictures of the placed levels |

`build/` holds every result and is never committed. The test command for CI is
`make ci`, which `.ci/run` calls after installing what it needs.
