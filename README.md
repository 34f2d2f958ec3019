The photon-event front end and histogram memory of the logic die of a stacked SPAD flash lidar sensor, in ASAP7 at 1.4 GHz. Eight hardened column tiles (`lidar_tile`) capture, filter and bin the events of 128 columns, and the top (`lidar_top`) counts them into 32 histogram macros and streams the histograms out.

| placed tile | placed top |
|---|---|
| <img src="runs/tile_placed.png" alt="placed lidar_tile" width="280"> | <img src="runs/top_placed.png" alt="placed lidar_top" width="560"> |

## Targets and results

| target | limit | measured | run and commit |
|---|---|---|---|
| core clock, `func` mode, slow and fast corners, 5% OCV | 714 ps, setup and hold met | not yet measured | none yet |
| shift clock, `shift` mode | 10 ns, setup and hold met | not yet measured | none yet |
| port budgets | the design plan, section Timing budgets | not yet measured | none yet |
| full-load throughput | at least 15,840 increments per 1000 acquisition cycles | not yet measured | none yet |
| grant latency | at most 4 cycles | not yet measured | none yet |
| static IR drop per rail at workload power | tile 0.3%, top 2.1% | not yet measured | none yet |
| idle power | at most 15% of full-load standard-cell power | not yet measured | none yet |
| one tile active | at most 30% of full-load standard-cell power | not yet measured | none yet |
| flops behind clock gates | at least 90% at each level | not yet measured | none yet |
| SLVT cells | at most 32% at each level | not yet measured | none yet |
| tile utilization | 68% of the routed cell area | not yet measured | none yet |
| sign-off | SIGNOFF PASS at both levels | not yet measured | none yet |

## Test

    bash .ci/run

This runs `signoff run signoff/NAME.toml --only lock,design,bench` for `lidar_tile` and `lidar_top`, the mutants, the flow up to placement at both levels, `signoff run --early` on the placed designs and the floorplan check.

## Tools

The installed `signoff` command is the sign-off of the project. The synthesis, place and route, simulation and equivalence tools, with their versions and the steps they run, are described in tools/README.rst. The flow runs on OpenROAD-flow-scripts with the ASAP7 kit.

## Documents

doc/ holds the interface specification, the design plan, the integration notes and the design review.

## Status

The interface specification and the design plan are written and reviewed. The RTL, the bench and the flow are in progress, and no target above has been measured. The design is not signed off.
