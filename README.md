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

![Routed top level of the ninth top run (commits 7d1821c to b688844): lanes (blue outlines, their insides not drawn), flops (orange), other cells and fill (green), monitor keep-out and the gaps between lanes (red); the descriptor capture block at the spine's west end and the relay registers in bands along the lanes' pin edges](runs/pictures/sav_top_routed.png)

![Routed lane of lane run 4 (commit 35490c8): SRAMs (blue outlines), stacked 2.16 um apart, flops (orange), other cells and fill (green)](runs/pictures/sav_lane_routed.png)

The design is **not signed off**. The lane has been taken through every
stage to GDS four times and through a whole `signoff` run four times. Its
last run, lane run 4, built by `make signoff` from synthesis, routed with
no marker (the SRAM-pin short of runs 2 and 3 is gone), and its sign-off
run ends SIGNOFF FAIL with 24 checks passed: setup -22.2 ps at the
pending-write buffer's clock gates, hold -13.1 ps at the meta SRAM's write
data, and clock slew 63.1 ps against 60 ps at seven clock pins are open;
the other two fails were open rows from run 3 under which nothing failed
any more. Three earlier tries of run 4 were stopped in the global route's
hold repair (`runs/lane_route.rst`). The top has been taken through every stage
of the flow on lane run 3's views (top run 9); its first whole `signoff` run
finds setup -192.8 ps and hold -76.0 ps with extracted parasitics, 167 ps
of port-register skew, 3.7% and 3.9% static IR drop at the bumps, the
route's shorts and DRC markers in the grid, and ends SIGNOFF FAIL. Checks
run since on top run 9 (`runs/top_followup.rst`): the scan chains flush on
the routed top; gate simulation and the clock-domain crossings pass after a
fix each (the lane's simulation checks now wait for its first reset; the
reg_req crossing entry names its one destination); the clock-tree check
fails at the top and across the hierarchy (skew 266.8 ps at SS). The
causes found for the grid's DRC markers, the IR drop, the skew and three
unbuffered output ports are fixed in the flow for the next top run, which
`make signoff` began on lane run 4's views; a trial
of it on lane run 3's views reached global route with no overflow and a
third less clock skew; its detailed route was stopped after two passes. The late change
(duplicate-address refusal) exists as patches in `eco/` and a script on the
routed lane; its first layout misses setup by 273.5 ps, and a restructured
version, estimated at +13.8 ps after global routing, has not been routed.
The RTL is frozen (`runs/rtl_freeze.rst`), with three changes since, each
recorded there with its reason.

## Targets and results

Figures name the run that made them (records in `runs/`). The lane's last
flow and sign-off run (lane run 4) ran on commit 35490c8 in `make signoff`;
the top's last run (top run 9) ran on commits 7d1821c to b688844, on the
views of lane run 3, and the checks on it since on commits 76002b9 to
e2a7e36 (Top run 9 follow-up).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookup rate, slowest lane | at least 595 M/s | 595.24 M/s | testbench `workload` in `signoff run --only bench` |
| Descriptor pin to verdict pin | at most 9 cycles | 8 cycles | testbench `workload` |
| Lane cells | planned 24,000, at most 48,000 | 23,896 after synthesis | lane sign-off of run 4 (`size`) |
| Top cells (own) | planned 16,000, at most 32,000 | 21,389 after synthesis | top synthesis |
| Lane utilization at the start of placement | 53% | 52.9% | lane, 28 rules |
| Plain channels between lanes | at most 12 um | 11.664 um | top floorplan |
| Lane setup and hold after its clock tree, slow corner, estimated wires | met | setup +16.4 ps (clock-gate enables repaired to 25 ps more), hold at the 12 ps margin (3,192 hold buffers) | Lane route, run 4 |
| Lane global route | no overflow | 0 | Lane route, run 4 |
| Lane detailed route | no violation | 0 markers after 20 passes (2 h 02 min) | Lane route, run 4 |
| Lane setup and hold, both modes, SS and FF, extracted | met | setup -22.2 ps at SS (35 endpoints, clock-gate enables), hold -13.1 ps at FF (44 endpoints, meta SRAM write data); lane run 3 had -10.6 ps and +8.3 ps | Lane route, run 4 (sign-off) |
| Lane slew, capacitance and port buffers | within limits | no pin over the 320 ps limit; every scan port buffered; clock slew 63.1 ps at TT at 7 register clock pins against 60 ps | Lane route, run 4 (sign-off) |
| Lane static IR drop | at most 1% | 0.53% VDD, 0.50% VSS (SRAM power estimated) | Lane route, run 4 (sign-off) |
| Lane DRC deck and LVS trace | clean | DRC deck 0 markers (on 38 of 187 windows, as the check samples them); LVS trace clean | Lane route, run 4 (sign-off) |
| Lane power, workload at TT | none stated | 37.79 mW | Lane route, run 4 (sign-off) |
| Lane sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passed; failed: routing and lvs only on their open rows from run 3 (since taken out), clocks (clock slew); open: slack | `signoff run signoff/sav_lane.toml` in `make signoff` on lane run 4 (commit 35490c8) |
| Top setup and hold after its clock tree, slow corner, estimated wires | met | setup +10.3 ps (repaired to a 10 ps margin), hold at the 15 ps margin (6,850 HB delay cells) | Top global route, ninth run |
| Top global route | no overflow | 0 (349 gcells at the fifth extra pass, converged at the eleventh) | Top global route, ninth run |
| Top detailed route | no violation | 226 markers after 21 passes (141 M3 shorts, most against VSS beside lane 5's north-west corner) | Top global route, ninth run |
| Top setup and hold, both modes, SS and FF, extracted | met | setup -192.8 ps at SS (867 endpoints, -35.65 ns), hold -76.0 ps at FF (972 endpoints) | first top sign-off run, Top global route |
| Top port-register skew and slew | within 56 ps; 320 ps | skew 167 ps at SS; 295 pins over the slew limit | first top sign-off run |
| Top static IR drop at the bumps | at most 2% | 3.709% VDD, 3.940% VSS; 3.020% and 3.644% with the feed points along each strap under a pad | first top sign-off run; `signoff run --only ir` on top run 9 (Top run 9 follow-up) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 7 checks passed; ten fails were open rows that no longer failed, since taken out, and the record row; open: slack, clocks, electrical, routing, DRC (M7 width, V8 spacing in the grid), LVS (n-well taps, one short), IR, gate simulation, crossings, sdc, equiv and rtl (lane scan pins), levels. Since then, on the same layout: gate simulation 20 of 20 runs pass, crossings pass | `signoff run signoff/sav_top.toml` on top run 9 (commit 722719e); `signoff run --only gatesim` and `--only crossings` (Top run 9 follow-up) |
| Top power, workload at TT | none stated | 357.6 mW (each lane counted at its own 37.89 mW) | first top sign-off run |
| Flat timing across the hierarchy, extracted | met | func SS setup -271.8 ps, hold -70.9 ps (across a lane boundary -50.5 and -70.9 ps); func FF setup +72.0 ps, hold -113.1 ps; shift SS hold -70.9 ps; shift FF hold -113.1 ps (boundary -77.7 ps) | `scripts/flat_timing.tcl` on top run 9 and lane run 3 |
| Clock trees at the top and across the hierarchy, SS and FF | port registers within 56 ps of the mean | top registers 566.0 to 832.8 ps at SS (farthest port register 167.0 ps from the mean), 342.8 to 575.9 ps at FF; across the hierarchy 221.3 ps (SS) and 188.2 ps (FF) from the mean; the lane alone passes (19.3 ps) | `scripts/clock_tree.tcl` on top run 9 and lane run 3 (Top run 9 follow-up) |
| Late change as an ECO on the routed lane | closes at both levels, 95% of cells kept | first layout: 267 cells added, all 31,338 frozen cells kept, 19 route markers, setup -273.5 ps at SS; `rtl` and `equiv` checks pass; restructured logic estimated at +13.8 ps after global routing, not routed yet | Lane ECO |
| SLVT share | at most 25% at each level | 0% lane, 0% top (no SLVT cell is allowed in either flow) | `scripts/slvt_share.tcl` on the placed lane and the synthesized top |
| Line and branch coverage | at least 90% each | top 99.14% and 99.14%, lane 100% and 100% | `signoff run --only coverage` in CI on a clean clone of b77520b |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 (one more proved equivalent, one set aside) and 20 of 20, lane 30 of 30 and 19 of 20 (RTL of b77520b) | `signoff run --only mutants` in CI on a clean clone of b77520b |
| Scan chains | every flop on a chain, each chain flushes | lane 4 chains of 1,275 to 1,276 flops (routed lane of run 2); top 9 chains, 7,856 scan flops of its own and the lanes' chains, on the routed top of run 9 with the routed lane of run 3; all flush | `make scan-sim-lane`, `make scan-sim-top` (Top run 9 follow-up) |
| Lane clock tree at SS | port registers within 56 ps of the mean | insertion 301 to 368 ps (mean 334), port registers within 25.8 ps | `scripts/clock_tree.tcl` on the routed lane of run 2 |
| No unknown control output after reset | none | none in 600 core and 65 register cycles | `make four-state` (synthesized netlists) |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the Murphi model of the lane's
read-modify-write pipeline, the RTL of both levels (frozen), the reference
model and the ten-run testbench with coverage and mutants at both levels,
constraints for both modes at both levels, scan stitching by location at
both levels, the lane's flow to GDS, and the scripts of the project's own
checks (floorplan and scan, SLVT share, flat timing, clock tree latency and
skew, scan shift and four-state simulations), each seen to fail on a bad
input. `scripts/grid_check.tcl` measures the two grid rules that the top's
DRC run broke (M7 pad width, V8 cut spacing) in a database; it failed on top
run 9's grid and passes on the new one, and the DRC deck of a sign-off run
stays the judge.

Open, each with its figure in `signoff/pending`: the lane's setup (-22.2
ps), hold (-13.1 ps) and clock slew in lane run 4; the top's setup, hold, skew, slew, IR
drop at the bumps, DRC markers in the grid, route shorts and n-well taps,
from its first sign-off run (gate simulation and the reg_req crossing have
passed since in `signoff run --only` runs on the same layout, and their
rows were taken out); the flat timing and clock tree checks across the
hierarchy; a whole `make signoff` run from a clean checkout; and the late
change. For the late change, the RTL and testbench
patches (`eco/*.patch`) pass the bench on the patched copy, with a new
`duplicate` run that fails on the frozen RTL. The script on the routed lane
(`eco/lane_eco.tcl`) keeps every frozen cell in place; its first layout
missed setup by 273.5 ps, because the refusal term entered the update logic
at its input, and the term now gates the update terms at their drivers.
The ECO's sign-off configurations (`signoff/sav_lane_eco.toml`,
`signoff/sav_top_eco.toml`) have not run whole. `flow/scripts/eco.tcl`, a
timing ECO on a routed database, was tried once on the lane and stopped in
its detailed route; it is not part of the flow.

## Using the repository

You need the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `/opt/orfs/flow` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, Python 3, and, for
`make model`, the Debian package `rumur`.

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

It checks the lock, runs the design and bench checks, coverage and the
mutants at both levels in the background, takes the lane through global
placement, runs `signoff --early` at both levels, the project's floorplan,
scan and SLVT checks, the four-state simulation and the bad-input cases, and
ends with a line `N passed, N failed`. It took 30 minutes (1,818 s; 21 passed, 0 failed) on a clean clone of commit b504c65 with an empty HOME, on 15 cores shared with a lane build, most of it the two mutant runs; the later commits change only records, the open list and this file, which CI does not use.

| Make target | What it builds |
|---|---|
| `make signoff` (or `make`) | Both levels to GDS, then `signoff` at both levels and the project's own checks (`scripts/signoff_all.sh`) |
| `make lane` | Lane from RTL to GDS (`build/flow`), stage by stage: `lane-synth`, `lane-floorplan`, `lane-place`, `lane-cts`, `lane-route`, `lane-final` |
| `make lane-gpl` | Lane through global placement, as in CI |
| `make lane-abstract` | Lane views for the top from the routed lane: LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF, SDC and GDS |
| `make top` | Top from synthesis to GDS on the lane's views (`build/flow_top`), stage by stage: `top-synth` to `top-final` |
| `make scan-sim-lane`, `make scan-sim-top` | Scan shift simulation through every chain of the layout netlists |
| `make four-state` | Four-state reset simulation in Icarus |
| `make sims-cases` | The two simulations on their bad inputs |
| `make model` | The Murphi model and its planted faults |
| `make pictures` | The layout pictures in `runs/pictures` |

A stage runs again only when the content of its inputs changed
(`scripts/stage.sh`), since dates mean nothing across checkouts.
`make signoff` has not yet been run whole from a clean checkout. It was
started on commit 35490c8 on the existing build folder, where it rebuilt
the lane from synthesis (its inputs had changed), signed it off (lane run 4)
and wrote its views, and then began the top from synthesis; a whole run
takes longer than a working session (the lane about 3 hours with its
sign-off, the top about 5.5 hours to GDS and 95 minutes of sign-off in top
run 9), and each stage resumes where its inputs are unchanged. Its last phase,
`scripts/signoff_all.sh eco`, builds the late change (`make -f eco/eco.mk
eco-src`, `make -f eco/lane_eco.mk eco-lane`, `make -f eco/top_eco.mk
eco-top`) and signs off both ECO configurations.

`build/` is where every result goes. It may be a link to a cache folder.
