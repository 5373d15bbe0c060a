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
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | tile placed: WNS +84.9 ps, TNS 0 | T1, ddbb1f3 |
| bandwidth each way | 512 bits per cycle | 512 and 512 | bench workload, 6195c00 |
| latency, edge to edge | at most 35 cycles, equal for every stream | 34 max, 34 min | bench workload, 6195c00 |
| tile cells | about 26,000 | 26,646 synthesized, 28,169 placed | T1, ddbb1f3 |
| tile utilization | 50% | 50.1% at the floorplan, 52.1% placed | T1, ddbb1f3 |
| tile outline | 1.2:1 | 96.336 x 80.460 um die (1.197) | T1, ddbb1f3 |
| tile straps | at most 10% of M5 and M6 tracks | M5 8.1%, M6 7.4% | T1, ddbb1f3 |
| SLVT share | at most 32% of cells | 0% (RVT only) | T1, ddbb1f3 |
| channels between tiles | at most 10 um | 4.032 um | S1, 18c6108 |
| top cells | about 10,000 | 6,912 synthesized, 14,881 placed (port buffers and repair) | S1, 18c6108 |
| top placement | legal, always-on cells in their strip | legal; every PD_AON cell on VDD_AON in its fence | S1, 18c6108 |
| static IR drop | 3% at 1.25 times peak power | not measured yet | |
| hold buffers | under 8% of cell area | not measured yet (no clock tree) | |

The design is not signed off. Sign-off has run only its function checks
(lock, design, bench, mutants) and its early constraint checks; nothing is
routed yet.

## Status

Closed:
- specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review
  table (`doc/design_review.rst`);
- RTL of the tile and the section, UPF, reference model and testbench;
- tile constraints and the tile flow through placement, with its floorplan
  check;
- top constraints and the top flow through placement, on an abstract of the
  placed tile.

Open (see `signoff/pending`):
- scan chain stitching, clock trees, routing, GDS and views at both levels;
- full sign-off runs, the four-state power-down simulation, flat timing and
  the project's own scripts for skew, channels, SLVT and hold buffers.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every level), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 kit that the flow
ships.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks at both levels, the tile through placement with its floorplan check, and sign-off's early checks at both levels |
| `make tile-place` | tile synthesis, floorplan and placement into `build/srf_tile` |
| `make section-place` | top synthesis, floorplan and placement into `build/srf_section` |
| `make tile-image`, `make section-image` | layout pictures of the placed levels |

`build/` holds every result and is never committed. The test command for CI is
`make ci`, which `.ci/run` calls after installing what it needs.
