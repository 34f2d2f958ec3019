The photon-event front end and histogram memory of the logic die of a stacked SPAD flash lidar sensor, in ASAP7 at 1.4 GHz. Eight hardened column tiles (`lidar_tile`) capture, filter and bin the events of 128 columns, and the top (`lidar_top`) counts them into 32 histogram macros and streams the histograms out.

| routed tile (95.04 x 47.52 um) | routed top (832.9 x 105.8 um) |
|---|---|
| <img src="runs/lidar_tile_routed.png" alt="routed lidar_tile" width="280"> | <img src="runs/lidar_top_routed.png" alt="routed lidar_top" width="560"> |

## Targets and results

Figures are from the runs named in runs/runs.csv and the records beside it. Macro power rests on the typical-only macro model and is an estimate.

| target | limit | measured | run, RTL commit |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile-08, 4cc3796 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL on structure and crossings (both fixed since, each passes alone), levels (the tile run predates RTL 203c6cd) and record; 25 other checks pass | runs/top_08_routed.rst |
| core clock, tile, slow and fast corners, 5% OCV | 714 ps, setup and hold met | setup +17.4 ps (SS), hold +7.2 ps (FF) | tile-08 sign-off, 4cc3796 |
| core clock, top, whole sign-off run | 714 ps, setup and hold met | setup +9.5 ps (slow), hold +8.6 ps (fast) | runs/top_08_routed.rst |
| core clock, top routed, own flow report | 714 ps, setup and hold met | setup +3.1 ps (slow), hold +9.7 ps (fast), 0 router markers | top flow from a clean checkout at 2ffa985 (RTL 203c6cd) |
| flat timing, top with eight routed tiles | setup and hold met in both modes | func setup +19.0 ps (SS), hold +4.8 ps (FF); shift met | runs/flat_timing.rst, routed top of 10:10, d8fda68 |
| full-load throughput | at least 15,840 increments per 1000 acquisition cycles | 16,000 | bench `test=workload`, 203c6cd |
| grant latency | at most 4 cycles | 3 cycles, every strobe checked | bench, every run |
| static IR drop, tile | 0.3% | 0.208% | tile-08 sign-off |
| static IR drop, top | 2.1% | 0.63% VDD, 0.65% VSS, banks at 3.9 mW each (estimate) | runs/top_08_routed.rst |
| idle power | at most 15% of full-load standard-cell power | 6.38% (5.68 of 89.05 mW) | runs/power_01_reports.rst, routed tile and top route stage |
| one tile active | at most 30% of full-load standard-cell power | 18.44% (16.42 mW) | runs/power_01_reports.rst |
| histogram macros, full load | at least 2.0 mW each (estimate) | 3.9 mW each, 124.7 mW in all (estimate) | runs/power_01_reports.rst |
| flops behind clock gates | at least 90% at each level | tile 98.5%, top 97.6% | runs/scan_shift.rst |
| SLVT cells | at most 32% at each level | tile 7.6%, top 5.3% | runs/scan_shift.rst |
| tile utilization | 68% of the routed cell area | 66.1% of the core | tile-07 |
| scan chains | every chain shifts, at most about 1,000 flops | tile 4 x 855-856, top 40 chains, longest 856 | runs/scan_shift.rst |
| equivalence of the routed netlists with the RTL | proved | both levels equal | runs/equivalence_01.rst |
| mutants | 26 of 30 and 14 of 20 in control logic | tile 86.7%; top 24 of 30 (open) | tile-08; top, bench at af8c4d0 |
| coverage | 90% of lines and branches | tile 99.3% lines, 97.1% branches; top not yet run | tile-08 |

## Test

    bash .ci/run

This runs `make ci`: `signoff run --only lock,design,bench,coverage,mutants` for `lidar_tile` and `lidar_top`, the flow at full size through detailed routing at both levels with slack and router markers held to signoff/pending, the floorplan checks, `signoff run --early` on each placed design, the scan shift simulation and the gating and Vt shares, the four-state check after reset, and the equivalence of each level's last netlist with the RTL.

`make signoff` targets per level (`make tile-signoff`, `make top-signoff`) run the whole sign-off. `make power-ratios` and `make flat-timing` run the power and flat timing checks, which stay outside CI for their run time.

## RTL freeze

The RTL is frozen at commit 203c6cd. The tile has 16,725 synthesized cells and 20,044 routed, the top 14,861 synthesized cells of its own and 35,126 placed. The tile outline, from its routed cell area of 2,867.9 um2 at 68%, is 95.04 x 47.52 um (core 93.96 x 46.44 um), and the die outline that follows is 832.896 x 105.84 um. The derivation is in the design plan, section RTL freeze. An RTL change from here on needs a reason from a report, a review finding or a failing test, given in its commit and in runs/.

## Tools

The installed `signoff` command is the sign-off of the project. The synthesis, place and route, simulation and equivalence tools, with their versions and the steps they run, are described in tools/README.rst. The flow runs on OpenROAD-flow-scripts with the ASAP7 kit.

## Documents

doc/ holds the interface specification, the design plan, the integration notes and the design review.

## Status

The tile is routed and signed off. The top is routed, and its whole sign-off run passes slack, IR drop, DRC and LVS, but fails the checks listed above, so the design is not signed off. The tile needs a new whole run on the current RTL, then the top a whole run with --record. Open items stand in signoff/pending.
