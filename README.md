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

![Routed top level of top run 10 (commit 5b339c6, final stage on a0523c6): lanes (blue outlines, their insides not drawn), flops (orange), other cells and fill (green), monitor keep-out and the gaps between lanes (red); the descriptor capture block at the spine's west end and the relay registers in bands along the lanes' pin edges](runs/pictures/sav_top_routed.png)

![Routed lane of lane run 5 (commits e66f062 and b7a0416): SRAMs (blue outlines), stacked 2.16 um apart, flops (orange), other cells and fill (green)](runs/pictures/sav_lane_routed.png)

The design is **not signed off**. `make signoff` ran whole once, on commit
4137c3a (`runs/make_signoff.rst`). Every layout stage was current, so the
run signed off both levels on lane run 4 and top run 10, ran the project's
own checks, and built and signed off the late change. Its verdicts, with
the lane's later run:

| Configuration | Verdict | Open or failed |
|---|---|---|
| `sav_lane`, lane run 4 (`make signoff` on 4137c3a) | SIGNOFF OPEN, 26 checks passed | slack (setup -22.2 ps at the pending-write buffer's clock gates, hold -13.1 ps at the meta SRAM's write data), clocks (clock slew 63.1 ps against 60 ps at 7 pins) |
| `sav_lane`, lane run 5 (built on commits e66f062 and b7a0416, signed off by `scripts/signoff_all.sh lane`) | SIGNOFF FAIL, 25 checks passed | failed: electrical (`scan_in[3]` unbuffered); open: slack (setup -56.4 ps, hold -15.4 ps), clocks (port-register skew 58.9 ps against 56 ps) |
| `sav_top`, top run 10 | SIGNOFF OPEN, 21 checks passed | slack, clocks, electrical, sdc, routing, lvs, ir, levels |
| `sav_lane_eco` | SIGNOFF FAIL, 24 checks passed | failed: drc (corner spacing on M2 and M3 where the late change was routed); open: slack, routing, lvs, equiv |
| `sav_top_eco` | SIGNOFF FAIL, 19 checks passed | the top's items above (slack, clocks, electrical, sdc, routing, lvs, ir), which had no open rows for this configuration until after the run; drc (the ECO lane's corner spacing inside the lanes); levels; frozen and crossings, two faults of the configuration, corrected since and not yet run |

Lane run 5 (`runs/lane_run5.rst`) moved the late way choice from the
interface-ID clock gates' enables to a data select at their registers,
reserved 40 ps of setup for the late change's refusal term, buffered each
SRAM's clock pin on its pin edge and split clock wires at 40 um. The split
cured the clock slew but put small buffers on the SRAMs' branches, so the
meta SRAM was clocked 219 ps after the registers and setup fell to -56.4
ps. The data select bought no slack (-20.7 ps at the way registers) and
raised the lane's utilization at the start of placement to 54.4%, so it
was taken back; the time goes to `select_q`'s fan-out, 375 ps. Lane run 6
builds the tree again without the split and with a buffer at each scan
input, on the RTL that still had the select; it was routing when these
figures were written, and the next `make signoff` builds the lane again
from the current RTL.

The top (`runs/top_run10.rst`) has three route markers beside lane 5's
north-west corner, setup -139.1 ps and hold -124.7 ps with extracted
parasitics, 276 pins over the slew limit, and static IR drop of 3.5% (VDD)
and 4.0% (VSS) against 2%. Fixes for each cause are committed and have run
as far as the global route on lane run 4's views, not further: the top's
own clock distribution (registers within 30 ps against 107 ps with the
tree builder's tree, `runs/top_clock.rst`), the stations' registers kept
per station, the event merge's skid registers, the desc_ready port
registers kept off the register core's net, the repair after the global
route (298 slew violations fixed in a trial), the via stacks at the lanes'
side edges, the bump offset and the lanes' M7 straps for IR, and relay
registers in the 44 um gap between lane columns 0 and 1.

![Top trial with the own clock distribution after global route and its repair (commit babfa48 with the distribution, lane run 4's views): lanes (blue outlines), flops (orange), other cells (green), monitor keep-out and gaps (red)](runs/pictures/sav_top_trial_grt.png)

The late change (duplicate-address refusal) is an ECO on the routed lane
(`eco/`, `runs/lane_eco.rst`). It keeps all 30,445 frozen cells in place
and misses setup by 49.1 ps at the pending-write buffer's clock gates after
357 LVT swaps. The RTL is frozen (`runs/rtl_freeze.rst`); each change since is recorded
there with its reason.

## Targets and results

Figures name the run that made them (records in `runs/`). Unless a row
says otherwise, they come from the whole `make signoff` run on commit
4137c3a, on lane run 4 (built on commit 35490c8) and top run 10 (built on
commit 5b339c6, final stage a0523c6).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookup rate, slowest lane | at least 595 M/s | 595.24 M/s | testbench `workload` in `signoff run --only bench` |
| Descriptor pin to verdict pin | at most 9 cycles | 8 cycles | testbench `workload` |
| Lane cells | planned 24,000, at most 48,000 | 23,896 after synthesis | lane sign-off of run 4 (`size`) |
| Top cells (own) | planned 16,000, at most 32,000 | 21,389 after synthesis | top synthesis |
| Lane utilization at the start of placement | 53% | 52.9% | lane, 28 rules |
| Plain channels between lanes | at most 12 um | four of six channels 11.664 um; the gap between lane columns 0 and 1 (44.06 um, in both rows) held no cells in top run 10, and the top trial puts 163 relay registers in it in each row (the floorplan check reports each channel since commit 3feee25) | top run 10, top flow trial (`runs/top_clock.rst`) |
| Lane setup and hold after its clock tree, slow corner, estimated wires | met | setup +16.4 ps (clock-gate enables repaired to 25 ps more), hold at the 12 ps margin (3,192 hold buffers) | Lane route, run 4 |
| Lane global route | no overflow | 0 | Lane route, run 4 |
| Lane detailed route | no violation | 0 markers after 20 passes (2 h 02 min) | Lane route, run 4 |
| Lane setup and hold, both modes, SS and FF, extracted | met | lane run 5: setup -56.4 ps at SS (311 endpoints, meta SRAM read data and interface-ID way registers), hold -15.4 ps at FF (45 endpoints, meta SRAM write data); lane run 4 had -22.2 ps and -13.1 ps | Lane run 5 (sign-off) |
| Lane slew, capacitance and port buffers | within limits | lane run 5: no pin over the 320 ps limit; clock slew 31.6 ps at TT (lane run 4: 63.1 ps); `scan_in[3]` meets a flop with no buffer | Lane run 5 (sign-off) |
| Lane static IR drop | at most 1% | 0.53% VDD, 0.50% VSS (SRAM power estimated) | Lane route, run 4 (sign-off) |
| Lane DRC deck and LVS trace | clean | DRC deck 0 markers (on 38 of 187 windows, as the check samples them); LVS trace clean | Lane route, run 4 (sign-off) |
| Lane power, workload at TT | none stated | 37.79 mW | Lane route, run 4 (sign-off) |
| Lane sign-off | SIGNOFF PASS | lane run 5: SIGNOFF FAIL, 25 checks passed; failed: electrical; open: slack and clocks (lane run 4 in `make signoff` on commit 4137c3a: SIGNOFF OPEN, 26 passed) | `scripts/signoff_all.sh lane` on lane run 5 |
| Top setup and hold after its clock tree, slow corner, estimated wires | met | setup -10.8 ps at one output (desc_ready[6]; -215.1 ps at 1,595 endpoints before repair), hold at the 15 ps margin (5,784 hold buffers) | top run 10 |
| Top global route | no overflow | 0, converged at the ninth extra pass (11.5 min) | top run 10 |
| Top detailed route | no violation | 3 markers after 21 passes (2 h 39 min), M3 against VSS beside lane 5's north-west corner | top run 10 |
| Top setup and hold, both modes, SS and FF, extracted | met | setup -139.1 ps at SS (1,097 endpoints, -38.76 ns), output desc_ready[5] -164.4 ps; hold -124.7 ps at SS, -103.8 ps at FF (274 endpoints) | top sign-off in `make signoff` on commit 4137c3a (top run 10) |
| Top port-register skew, clock slew and slew | within 56 ps; 60 ps; 320 ps | 2 of 2,977 port registers over (the reg_req synchronizer, 170.0 ps from the mean at SS), clock slew 67.4 ps at its first stage; 276 pins over the slew limit at SS (top run 9: 1,727 port registers over, 295 pins) | top sign-off in `make signoff` on commit 4137c3a |
| Top static IR drop at the bumps | at most 2% | 3.511% VDD, 3.959% VSS, at the middle of the lanes' M6 pins, where the analysis feeds each lane's current; the top's own cells 1.85% VDD and 3.62% VSS (in the west strip, 50 um from the first VSS bump column) | top sign-off in `make signoff` on commit 4137c3a; causes in `runs/make_signoff.rst` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 21 checks passed (among them drc, gatesim, equiv, rtl, crossings, power, grid, macros, mutants); open: slack, clocks, electrical, sdc, routing, lvs (shorts, and wells as a `tool:` row; `scripts/well_taps.py` passes), ir, levels, each on its open row | `signoff run signoff/sav_top.toml --record` in `make signoff` on commit 4137c3a (top run 10) |
| Top power, workload at TT | none stated | 355.99 mW (each lane counted at its own 37.79 mW) | top sign-off in `make signoff` on commit 4137c3a |
| Flat timing across the hierarchy, extracted | met | func SS setup -190.6 ps, hold -140.5 ps (across a lane boundary -127.7 and -140.5 ps); func FF setup +146.1 ps, hold -109.8 ps; shift hold -140.5 ps (SS) and -109.8 ps (FF) | `scripts/flat_timing.tcl` in `make signoff` on commit 4137c3a (top run 10, lane run 4) |
| Clock trees at the top and across the hierarchy, SS and FF | port registers within 56 ps of the mean | top registers 617.8 to 893.8 ps at SS (farthest port register 209.4 ps from the mean, 37 over), across the hierarchy 238.9 ps (SS) and 170.1 ps (FF) from the mean; the lane alone passes (insertion 298.5 to 377.9 ps at SS, port registers within 35.4 ps) | `scripts/clock_tree.tcl` in `make signoff` on commit 4137c3a |
| Late change as an ECO on the routed lane | closes at both levels, 95% of cells kept | second layout on lane run 4: all 30,445 frozen cells kept, 297 cells added, setup -49.1 ps at SS after 357 LVT swaps, hold -5.7 ps at FF; route 32 markers by the router's count, 598 corner-spacing markers by sign-off's checker and 285 in the DRC deck; sav_lane_eco SIGNOFF FAIL (24 passed), sav_top_eco SIGNOFF FAIL (19 passed) | Lane ECO, second layout (commit c3df21e); sign-off in `make signoff` on commit 4137c3a |
| SLVT share | at most 25% at each level | 0 of 28,383 lane cells, 0 of 54,427 top cells (no SLVT cell is allowed in either flow) | `scripts/slvt_share.tcl` on both final databases in `make signoff` on commit 4137c3a |
| Line and branch coverage | at least 90% each | top 99.14% and 99.14%, lane 100% and 100% | `signoff run --only coverage` in CI on a clean clone of b77520b |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 (one more proved equivalent, one set aside) and 20 of 20, lane 30 of 30 and 19 of 20 (RTL of b77520b) | `signoff run --only mutants` in CI on a clean clone of b77520b |
| Scan chains | every flop on a chain, each chain flushes | lane 4 chains of 1,275 to 1,276 flops; top chains 0 to 7 of 977 or 978 top flops and a lane's 4 chains (6,080 or 6,081 long), chain 8 of 35 flops on reg_clk; all flush | `make scan-sim-lane`, `make scan-sim-top` in `make signoff` on commit 4137c3a (top run 10, lane run 4) |
| Lane clock tree at SS | port registers within 56 ps of the mean | insertion 298.5 to 377.9 ps (mean 348.2), port registers within 35.4 ps | `scripts/clock_tree.tcl` in `make signoff` on commit 4137c3a (lane run 4) |
| No unknown control output after reset | none | none in 600 core and 65 register cycles | `make four-state` (synthesized netlists) in `make signoff` on commit 4137c3a |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the Murphi model of the lane's
read-modify-write pipeline, the RTL of both levels (frozen), the reference
model and the ten-run testbench with coverage and mutants at both levels,
constraints for both modes at both levels, scan stitching by location at
both levels, both levels' flows to GDS, and the scripts of the project's own
checks (floorplan and scan, SLVT share, flat timing, clock tree latency and
skew, scan shift and four-state simulations, well taps), each seen to fail
on a bad input. `scripts/grid_check.tcl` measures the two grid rules that
top run 9's DRC run broke (M7 pad width, V8 cut spacing) in a database; it
failed on top run 9's grid and passes on the new one, and the DRC deck of a
sign-off run stays the judge.

Open, each with its figure in `signoff/pending`: the lane's setup (-56.4
ps in lane run 5), hold (-15.4 ps), port-register skew and the unbuffered
scan input, which lane run 6 addresses; the top's setup and hold, slew,
the reg_req synchronizer's clock, IR drop at the bumps, the three route
markers and the short among them, the scan ports' budgets and the 44 um
gap between lane columns 0 and 1, whose fixes are committed and not yet
built past the global route or signed off; the flat timing and clock tree
checks across the hierarchy; and the late change, whose lane layout fails
the DRC deck on corner spacing and misses setup, and whose top fails as the
top does. For the late change, the RTL and testbench patches
(`eco/*.patch`) pass the bench on the patched copy, with a new `duplicate`
run that fails on the frozen RTL. `flow/scripts/eco.tcl`, a timing ECO on a
routed database, was tried once on the lane and stopped in its detailed
route; it is not part of the flow.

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
ends with a line `N passed, N failed`. It took 33 minutes (1,965 s; 21 passed, 0 failed) on a clean clone of commit a52d6f1 with an empty HOME, on 15 cores shared with a lane route and a top trial, most of it the two mutant runs. The later commits change only records and this file.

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
| `make -f flow/lane/lane_eco.mk lane-eco` | The timing ECO on the routed lane with its sign-off parasitics (`build/lane_eco`), not part of `make signoff`: its route leaves corner-spacing markers against the wiring that it holds (`runs/lane_timing_eco_route.rst`) |

A stage runs again only when the content of its inputs changed
(`scripts/stage.sh`), since dates mean nothing across checkouts. The lane's
sign-off run writes a new date into its parasitics, so
`scripts/signoff_all.sh` keeps the lane's netlist and parasitics (inputs of
`lane-abstract`) only when they differ apart from that date, and a second
`make signoff` on an unchanged lane does not rebuild the top.

`make signoff` ran whole once, on commit 4137c3a, in 5 hours 8 minutes with
every layout stage current (`runs/make_signoff.rst`). From a clean
checkout it also builds the lane (about 3 hours on 15 cores, with its
sign-off), the top (about 3.5 hours to GDS) and the late change's lane
layout (about 2 hours) first. Its last phase, `scripts/signoff_all.sh eco`,
builds the late change (`make -f eco/eco.mk eco-src`, `make -f
eco/lane_eco.mk eco-lane`, `make -f eco/top_eco.mk eco-top`) and signs off
both ECO configurations.

One item of the top's sign-off, before and after the late change, is
listed as a fault of the command (a `tool:` row in `signoff/pending`): `lvs` names n-wells inside the lanes as
reaching no tap, while the lane's own run passes the same lane GDS. It
named the same 2,536 n-wells again in the whole `make signoff` run, with
signoff 1.6d. The layout is the same in both runs; at the top the check
holds the lane's GDS to the top's database, where each lane is one macro
with no tap instance, while in the lane's own run the lane's taps are
instances of its database. `scripts/well_taps.py` stands in for it. It reads the GDS
with the lanes flattened in and requires each n-well to hold n+ active, fails on a
generated layout with an untapped n-well (`scripts/check_cases.sh`), and
runs in `make signoff` on both top GDSs.

`build/` is where every result goes. It may be a link to a cache folder.
