# Penang-SAV

Penang-SAV is the IPv6 source-address validation block of a 3.2 Tb/s BNG
line card. Eight copies of one hardened lane partition (`sav_lane`) each
check one 400GbE subscriber port for 512 sessions at 595 M lookups/s, under a
top level (`sav_top`) that carries the descriptor and verdict buses, a
register port on its own clock, an aging sweeper and a merged event stream.
Each lane holds seven `fakeram_256x64` macros, so the design has 56. The
process is ASAP7, and the core clock is 893 MHz (1.12 ns) at SS, 0.63 V,
100 C. The flow is OpenROAD-flow-scripts with the project's own floorplan,
power-grid and scan scripts.

![Placed top level: lanes (blue outlines), flops (orange), other cells (green), tap columns (grey), monitor keep-out (red)](runs/pictures/sav_top_placed.png)

The design is **not signed off**. Both levels are placed at full size at the
specification's clock. Clock trees, routing, GDS and the full `signoff` run
are open.

## Targets and results

Figures are from commit d2184e8 (RTL, constraints and flow scripts as run) and the runs named in the last column
(records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookup rate, slowest lane | at least 595 M/s | 595.24 M/s | testbench `workload` in `signoff run --only bench` |
| Descriptor pin to verdict pin | at most 9 cycles | 8 cycles | testbench `workload` |
| Lane cells | planned 24,000, at most 48,000 | 23,875 after synthesis, 23,989 placed (2,078 taps besides) | lane, 28 rules |
| Top cells (own) | planned 16,000, at most 32,000 | 21,389 after synthesis, 30,522 placed (17,990 taps besides) | top placement |
| Lane utilization at the start of placement | 53% | 52.9% | lane, 28 rules |
| Plain channels between lanes | at most 12 um | 11.664 um | top floorplan |
| Monitor keep-out | 40 x 40 um, north edge, a third across | centred at 184.03 um of 551.232 um | top floorplan |
| Lane setup slack at placement, slow corner | no worse than -56 ps at this stage | +20.4 ps | lane, 28 rules |
| Top setup slack at placement, slow corner | no worse than -56 ps at this stage | +0.1 ps after repair (-83.5 ps before) | top placement |
| SLVT share | at most 25% at each level | 0% lane, 0% top | `scripts/slvt_share.tcl` |
| Setup and hold, both modes, SS and FF, extracted | met | not run | open |
| Static IR drop | 1% lane, 2% top | not run | open |
| Line and branch coverage | at least 90% each | 99.14% and 99.14% (top configuration) | `signoff run --only coverage` |
| DRC, LVS, antennas | clean | not run | open |
| Mutants caught | 26 of 30, 14 of 20 | lane 30 of 30 and 18 of 20; top 25 of 30 (open), control draw passed | `signoff run --only mutants` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the Murphi model of the lane's
read-modify-write pipeline, the RTL of both levels, the reference model and
the ten-run testbench, constraints for both modes at both levels, and the
flow through placement at both levels with the floorplan, macro and pin
placement, power grid and scan flop replacement.

Open, each with its figure in `signoff/pending`: scan chain stitching, clock
trees, routing, GDS, hand-off views beyond the placed lane's abstract, the
whole `signoff` run at both levels, flat timing, the scan shift and
four-state simulations, static IR drop, the top's mutant score, RTL freeze, and the late
change (duplicate-address refusal) as an ECO.

## Using the repository

You need the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `/opt/orfs/flow` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, and, for
`make model`, the Debian package `rumur`.

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

It checks the lock, runs the design and bench checks and the mutants at both
levels, takes the lane through global placement, runs `signoff --early` at
both levels and the project's floorplan, scan and SLVT checks, and ends with
a line `N passed, N failed`. It took 50 minutes on 15 cores shared with other runs, most of it in the two
mutant runs.

| Make target | What it builds |
|---|---|
| `make lane-place` | Lane from RTL through placement (`build/flow`) |
| `make lane-gpl` | Lane through global placement, as in CI |
| `make lane-abstract` | Lane LEF and Liberty at SS, TT and FF, one corner a session |
| `make top-place` | Top through placement on the lane's views (`build/flow_top`) |
| `make model` | The Murphi model and its planted faults |
| `make pictures` | The layout pictures in `runs/pictures` |

`build/` is where every result goes. It may be a link to a cache folder.
