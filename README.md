The photon-event front end and histogram memory of the logic die of a stacked SPAD flash lidar sensor, in ASAP7 at 1.4 GHz. Eight hardened column tiles (`lidar_tile`) capture, filter and bin the events of 128 columns, and the top (`lidar_top`) counts them into 32 histogram macros and streams the histograms out.

| routed tile (95.04 x 47.52 um) | routed top (832.9 x 105.8 um) |
|---|---|
| <img src="runs/lidar_tile_routed.png" alt="routed lidar_tile" width="280"> | <img src="runs/lidar_top_routed.png" alt="routed lidar_top" width="560"> |

## Targets and results

Figures are from the runs named in runs/runs.csv and the records beside it. Macro power rests on the typical-only macro model and is an estimate.

| target | limit | measured | run, RTL commit |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | runs/tile_09_signoff.rst, 203c6cd |
| top sign-off | SIGNOFF PASS | not signed off: every check passes but mutants (open); levels and record failed only on their stale pending rows, since removed | runs/top_09_signoff.rst, 203c6cd |
| core clock, tile, slow and fast corners, 5% OCV | 714 ps, setup and hold met | setup +17.4 ps (SS), hold +7.2 ps (FF) | tile-09, 203c6cd |
| core clock, top, tile as timing view | 714 ps, setup and hold met | setup +9.5 ps (slow), hold +8.6 ps (fast) | top-09, 203c6cd |
| core clock, top routed, own flow report | 714 ps, setup and hold met | setup +3.4 ps (slow), hold +7.8 ps (fast), 0 router markers | top-09 layout (make top-gds), 203c6cd |
| flat timing, top with eight routed tiles | setup and hold met in both modes | FAIL: hold -7.2 ps (func FF), -0.5 ps (func SS), -7.1 / -1.6 ps (shift) on input ports into top registers; setup +3.4 ps (func SS); register-to-register hold met (+7.8 ps FF) | runs/flat_timing_02.rst, 203c6cd |
| full-load throughput | at least 15,840 increments per 1000 acquisition cycles | 16,000 | bench `test=workload`, 203c6cd |
| grant latency | at most 4 cycles | 3 cycles, every strobe checked | bench, every run |
| static IR drop, tile | 0.3% | 0.208% | tile-09 |
| static IR drop, top | 2.1% | 0.65%, banks at their Liberty figure (estimate) | top-09 |
| idle power | at most 15% of full-load standard-cell power | 6.17% (5.49 of 89.06 mW) | runs/power_02_reports.rst, final top of top-09 |
| one tile active | at most 30% of full-load standard-cell power | 18.25% (16.26 mW) | runs/power_02_reports.rst |
| histogram macros, full load | at least 2.0 mW each (estimate) | 3.9 mW each, 124.7 mW in all (estimate) | runs/power_02_reports.rst |
| flops behind clock gates | at least 90% at each level | tile 98.5%, top 97.6% (98.4% with the tiles) | CI scan step, 203c6cd |
| SLVT cells | at most 32% at each level | tile 7.6%, top 10.0% (8.1% with the tiles) | CI scan step, 203c6cd |
| tile utilization | 68% of the routed cell area | 66.1% with taps; the next smaller outline would be 68.9% | tile-09; design plan, section RTL freeze |
| scan chains | every chain shifts, at most about 1,000 flops | tile 4 x 855-856, top 40 chains, longest 856 | CI scan step, 203c6cd |
| equivalence of the routed netlists with the RTL | proved | both levels equal | CI equivalence step, 203c6cd |
| mutants | 26 of 30 and 14 of 20 in control logic | tile 86.7% (26 of 30) and 100% in control logic; top 25 of 30 (open) and 15 of 20 | tile-09, top-09 |
| coverage | 90% of lines and branches | tile 99.3% lines, 97.1% branches; top 99.2% lines, 96.7% branches | tile-09, top-09 |

## Test

    bash .ci/run

This runs `make ci`: `signoff run --only lock,design,bench,coverage,mutants` for `lidar_tile` and `lidar_top`, the elaboration of both levels at 8 and 16 columns a tile and their expected stop at 12 (`make column-sizes column-sizes-fails`), the flow at full size through detailed routing at both levels with slack and router markers held to signoff/pending, the floorplan checks, `signoff run --early` on each placed design, the scan shift simulation and the gating and Vt shares, the four-state check after reset, and the equivalence of each level's last netlist with the RTL.

`make signoff` rebuilds both levels to GDS and runs the whole sign-off of the tile and then of the top, the scan shift simulation, the gating and Vt shares, the four-state check, the power cases (`make power-reports`), flat timing (`make flat-timing`) and equivalence (`make equivalence`). It stays outside CI for its run time (about two hours for the top alone). `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv.

## RTL freeze

The RTL is frozen at commit 203c6cd. The tile has 16,725 synthesized cells and 20,044 routed, the top 14,861 synthesized cells of its own and 35,126 placed. The tile outline, from its routed cell area of 2,867.9 um2 at 68%, is 95.04 x 47.52 um (core 93.96 x 46.44 um), and the die outline that follows is 832.896 x 105.84 um. The derivation is in the design plan, section RTL freeze. An RTL change from here on needs a reason from a report, a review finding or a failing test, given in its commit and in runs/.

## Tools

The installed `signoff` command is the sign-off of the project. The synthesis, place and route, simulation and equivalence tools, with their versions and the steps they run, are described in tools/README.rst. The flow runs on OpenROAD-flow-scripts with the ASAP7 kit.

## Documents

doc/ holds the interface specification, the design plan, the integration notes and the design review.

## Status

Both levels are routed to GDS from the frozen RTL. The tile is signed off. The top is not signed off: its whole sign-off run passes every check but mutants (25 of 30 caught, 26 needed), whose five survivors change no output by our reasoning (the proofs did not finish), and flat timing across the hierarchy misses hold on input ports by up to 7.2 ps because the tiles' registers are clocked about 20 to 33 ps ahead of the top's. A trial that clocked the tile pins later passed flat timing but missed the sign-off's fast hold by 0.4 ps at one endpoint, and was taken out (runs/top_10_tile_clock_trial.rst). Both misses stand in signoff/pending with their figures and causes.
