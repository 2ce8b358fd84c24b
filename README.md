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

![Routed lane of lane run 7 before its timing ECO stage (commit fc8bb2d): SRAMs (blue outlines), stacked 2.16 um apart, flops (orange), other cells and fill (green)](runs/pictures/sav_lane_routed.png)

The design is **not signed off**. `make signoff` ran whole once, on commit
4137c3a (`runs/make_signoff.rst`), on lane run 4 and top run 10. Since then
the lane has been rebuilt twice, and its layout now ends with a timing ECO
stage. The top has not been rebuilt past its global route. The latest
verdicts:

| Configuration | Verdict | Open or failed |
|---|---|---|
| `sav_lane`, lane run 7 before its timing ECO stage (commit fc8bb2d, `scripts/signoff_all.sh lane`) | SIGNOFF FAIL, 24 checks passed | failed: structure (the scan inputs' buffered nets written under their ports' names), clocks (only its stale open row); open: slack (setup -19.7 ps at 32 endpoints, hold -1.3 ps at 1), electrical (6 pins over the slew limit) |
| `sav_lane`, lane run 7 after its timing ECO stage (`make lane-timing` on commit 8bfbf77, the scan ports' net names set by hand as commit 00f4b5a's script sets them; `scripts/signoff_all.sh lane`) | SIGNOFF PASS, 28 checks passed | setup +7.6 ps at SS, hold +3.7 ps at FF; the stage stopped in its report step after writing the layout, so `make` builds it again (`runs/lane_run7.rst`) |
| `sav_top`, top run 10 (`make signoff` on 4137c3a) | SIGNOFF OPEN, 21 checks passed | slack, clocks, electrical, sdc, routing, lvs, ir, levels |
| `sav_lane_eco` (`make signoff` on 4137c3a, lane run 4) | SIGNOFF FAIL, 24 checks passed | failed: drc (corner spacing where the late change was routed); open: slack, routing, lvs, equiv |
| `sav_top_eco` (`make signoff` on 4137c3a) | SIGNOFF FAIL, 19 checks passed | the top's items, drc inside the lanes, levels |

Lane run 7 (`runs/lane_run7.rst`) feeds the pending-write buffer's bypass
multiplexers from ten kept copies of the entry select, which took its worst
path from -56.4 ps (lane run 5) to -19.7 ps at sign-off, and its clock tree
now meets the clock slew and port-register skew limits. The last few
picoseconds, the six slew pins, the hold miss and the scan inputs' net names
are fixed by the timing ECO stage on the routed lane, which routes every
signal net again so that the router checks all of the wiring together; its
layout has no route or DRC marker and ends at +7.6 ps of setup and +3.7 ps
of hold. The slack that the plan reserves for the late change's refusal
term (40 ps at SS) is met everywhere but at the interface-ID clock gates'
enables, which read 7.6 ps after the stage.

The top (`runs/top_run10.rst`) still has top run 10's misses: three route
markers beside lane 5's north-west corner, setup -139.1 ps and hold -124.7
ps with extracted parasitics, 276 pins over the slew limit, and static IR
drop of 3.5% (VDD) and 4.0% (VSS) against 2%. Their fixes are committed and
have run as far as the global route on lane run 4's views: the top's own
clock distribution (`runs/top_clock.rst`), the stations' registers kept per
station, the event merge's skid registers, the repair after the global
route, the via stacks at the lanes' side edges, the bump offset and the
lanes' M7 straps for IR, and relay registers in the 44 um gap between lane
columns 0 and 1 (480 and 487 cells there on the trial's placement).

![Top trial with the own clock distribution after global route and its repair (commit babfa48 with the distribution, lane run 4's views): lanes (blue outlines), flops (orange), other cells (green), monitor keep-out and gaps (red)](runs/pictures/sav_top_trial_grt.png)

The late change (duplicate-address refusal) is an ECO on the routed lane
(`eco/`, `runs/lane_eco.rst`). Its script now finds the logic it edits on
any synthesis of the frozen RTL and stitches its flops into the scan chains,
but on lane run 5 its estimate misses setup by 151 ps and the equivalence
check leaves points in untouched hash logic undecided, so it has not been
run to a layout on lane run 7. Its function was reviewed case by case
(`doc/design_review.rst`, Late change). The RTL is frozen
(`runs/rtl_freeze.rst`); each change since is recorded there with its
reason.

Hand-off views for both levels come from `make handoff`, and the
integration notes are in `doc/integration.rst`.

## Targets and results

Figures name the run that made them (records in `runs/`). Lane figures
come from lane run 7 (built and signed off on commit fc8bb2d) unless a row
says otherwise. Top, flat and late-change figures come from the whole `make
signoff` run on commit 4137c3a, on lane run 4 (built on commit 35490c8) and
top run 10 (built on commit 5b339c6, final stage a0523c6).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookup rate, slowest lane | at least 595 M/s | 595.24 M/s | testbench `workload` in `signoff run --only bench` |
| Descriptor pin to verdict pin | at most 9 cycles | 8 cycles | testbench `workload` |
| Lane cells | planned 24,000, at most 48,000 | 24,290 after synthesis | lane sign-off of run 7 (`size`) |
| Top cells (own) | planned 16,000, at most 32,000 | 21,389 after synthesis | top synthesis |
| Lane utilization at the start of placement | 53% | 52.9% | lane, 28 rules |
| Plain channels between lanes | at most 12 um | four of six channels 11.664 um; the gap between lane columns 0 and 1 (44.06 um, in both rows) held no cells in top run 10, and the top trial puts 163 relay registers in it in each row (the floorplan check reports each channel since commit 3feee25) | top run 10, top flow trial (`runs/top_clock.rst`) |
| Lane setup and hold after its clock tree, slow corner, estimated wires | met | setup +32.6 ps, hold at the 12 ps margin (2,845 hold buffers) | Lane run 7 |
| Lane global route | no overflow | 0 | Lane run 7 |
| Lane detailed route | no violation | 0 markers (2 h 22 min with 8 threads) | Lane run 7 |
| Lane setup and hold, both modes, SS and FF, extracted | met | after the timing ECO stage: setup +7.6 ps at SS, hold +3.7 ps at FF; before it -19.7 ps and -1.3 ps; lane run 5 had -56.4 ps and -15.4 ps | Lane run 7 (sign-off) |
| Lane slew, capacitance and port buffers | within limits | pass after the timing ECO stage (before it 6 pins over the 320 ps limit, worst 344.8 ps); clock slew and port-register skew pass; every scan input buffered | Lane run 7 (sign-off) |
| Lane static IR drop | at most 1% | 0.49% VDD, 0.47% VSS (SRAM power estimated) | Lane run 7 (sign-off) |
| Lane DRC deck and LVS trace | clean | DRC deck 0 markers (on 38 of 187 windows, as the check samples them); LVS trace clean | Lane run 7 (sign-off) |
| Lane power, workload at TT | none stated | 37.45 mW | Lane run 7 (sign-off) |
| Lane sign-off | SIGNOFF PASS | after the timing ECO stage: SIGNOFF PASS, 28 checks passed; before it SIGNOFF FAIL, 24 checks passed | `scripts/signoff_all.sh lane` on lane run 7 |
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
table (`doc/design_review.rst`) with the late change's four cases, the
Murphi model of the lane's read-modify-write pipeline, the RTL of both
levels (frozen; changes since are recorded), the reference model and the
testbench with coverage and mutants at both levels, constraints for both
modes at both levels, scan stitching by location at both levels, both
levels' flows to GDS with the lane's timing ECO stage, the hand-off views
(`make handoff`) and integration notes (`doc/integration.rst`), and the
scripts of the project's own checks (floorplan, channels, ECO macro
placement and scan, SLVT share, flat timing, clock tree latency and skew,
the refusal's reserved slack, the lane pin order, scan shift and four-state
simulations, well taps), each seen to fail on a bad input
(`scripts/check_cases.sh`). `scripts/grid_check.tcl` measures the two grid
rules that top run 9's DRC run broke in a database, and the DRC deck of a
sign-off run stays the judge.

Open, each with its figure in `signoff/pending`:

- the lane's timing ECO stage as `make` runs it: it stopped in its report
  step after writing the signed-off layout, and the cause is not found;
- the refusal's reserved slack at the interface-ID clock gates' enables
  (7.6 ps against 40 ps after the ECO stage);
- the top on the new lane, which has not been built: top run 10's setup
  and hold, slew, the reg_req synchronizer's clock, IR drop at the bumps,
  the three route markers and the short among them, and the scan ports'
  budgets, whose fixes are committed and have run only to the global route;
- the flat timing and clock tree checks across the hierarchy;
- the late change, whose script now ports to any synthesis but misses
  setup by 151 ps in its estimate on lane run 5 and leaves the equivalence
  check undecided in untouched hash logic, and whose top follows the top;
- the top's use of the lane's input budgets (`doc/integration.rst`, Port
  budgets): in top run 10 the descriptor inputs take 606 ps outside the
  lane against the lane's 250 ps.

## Using the repository

You need the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `/opt/orfs/flow` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy (the late change's term finder), and, for
`make model`, the Debian package `rumur`.

The test command, which CI runs on a clean checkout, is:

    bash .ci/run

It checks the lock, runs the design and bench checks, coverage and the
mutants at both levels in the background, takes the lane through global
placement, runs `signoff --early` at both levels, the project's floorplan,
scan and SLVT checks, the four-state simulation and the bad-input cases, and
ends with a line `N passed, N failed`. It took 34 minutes (2,047 s; 21 passed, 0 failed) on a clean clone of commit 77e1d46 with an empty HOME, run at the lowest priority on 15 cores beside the lane's timing ECO route with 12 threads; most of it is the two mutant runs, which now take four jobs each. The later commits change only records, documents, the open list and this file.

| Make target | What it builds |
|---|---|
| `make signoff` (or `make`) | Both levels to GDS, then `signoff` at both levels and the project's own checks (`scripts/signoff_all.sh`) |
| `make lane` | Lane from RTL to GDS (`build/flow`, then `build/lane_eco`), stage by stage: `lane-synth`, `lane-floorplan`, `lane-place`, `lane-cts`, `lane-route`, `lane-final`, `lane-timing` |
| `make lane-gpl` | Lane through global placement, as in CI |
| `make lane-abstract` | Lane views for the top from the routed lane: LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF, SDC and GDS |
| `make top` | Top from synthesis to GDS on the lane's views (`build/flow_top`), stage by stage: `top-synth` to `top-final` |
| `make scan-sim-lane`, `make scan-sim-top` | Scan shift simulation through every chain of the layout netlists |
| `make four-state` | Four-state reset simulation in Icarus |
| `make sims-cases` | The two simulations on their bad inputs |
| `make model` | The Murphi model and its planted faults |
| `make pictures` | The layout pictures in `runs/pictures` |
| `make lane-timing` | The lane's last stage, the timing ECO on the routed lane (`build/lane_eco`): LVT swaps, delay cells for hold, stronger drivers for slew, and a new detailed route of every signal net |
| `make handoff` | Hand-off views of both levels, frozen and after the late change (`build/handoff`, see `doc/integration.rst`) |

A stage runs again only when the content of its inputs changed
(`scripts/stage.sh`), since dates mean nothing across checkouts. The lane's
sign-off run writes a new date into its parasitics, so
`scripts/signoff_all.sh` keeps the lane's netlist and parasitics (inputs of
`lane-abstract`) only when they differ apart from that date, and a second
`make signoff` on an unchanged lane does not rebuild the top.

`make signoff` ran whole once, on commit 4137c3a, in 5 hours 8 minutes with
every layout stage current (`runs/make_signoff.rst`). From a clean
checkout it also builds the lane (about 3 hours on 15 cores, then about 2
hours for the timing ECO stage's route, and 20 minutes of sign-off), the
top (about 3.5 hours to GDS) and the late change's lane layout (about 2
hours) first. Its last phase, `scripts/signoff_all.sh eco`,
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
