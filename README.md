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

![Routed top level of top run 13 after its repair stage (flow variant repair, flow of commit 65458d8, lane run 7's views): lanes (blue outlines, their insides not drawn), flops (orange), other cells and fill (green), monitor keep-out and the gaps between lanes (red); the descriptor capture block at the spine's west end, the relay registers in bands along the lanes' pin edges and in the 44 um gap, and the event merge gathered above the event output's channel](runs/pictures/sav_top_routed.png)

![Routed lane of lane run 7 as `make lane-timing` builds it (commit 70a1200): SRAMs (blue outlines), stacked 2.16 um apart, flops (orange), other cells and fill (green)](runs/pictures/sav_lane_routed.png)

The design is **not signed off**. The lane is: `make lane-timing` builds
lane run 7 to its final layout, which passes sign-off. The top, top run 13
after its timing, repair and slew-twin stages, passes every sign-off check
but one: the `lvs` wells item names 2,720 n-wells inside the lanes, which
the lane's own run passes on the same lane GDS. That item stays open as a
`tool:` row, so the top's verdict is SIGNOFF OPEN, and the project's own
well-tap check stands in for it. The late change is not signed off at
either level.

| Configuration | Verdict | Open or failed |
|---|---|---|
| `sav_lane`, lane run 7 as `make lane-timing` builds it (commit 70a1200; `scripts/signoff_all.sh lane`) | SIGNOFF PASS, 28 checks passed | none; setup +24.9 ps at SS, hold +4.2 ps at FF (`runs/lane_run7.rst`) |
| `sav_top`, top run 13 after its repair stage and slew twins (flow of commit 65458d8; `scripts/signoff_all.sh`'s top steps on commit e887ed0's configuration) | SIGNOFF OPEN, 28 checks passed | lvs: the wells item, a `tool:` row (2,720 n-wells inside the lanes); setup +20.4 ps at SS, hold +7.6 ps at FF, IR 1.717% and 1.492% (`runs/top_run13.rst`) |
| `sav_top`, top run 13 after the timing ECO stage of commit 07210fb | SIGNOFF FAIL, 20 checks passed | hold, slew, VSS drop, and wiring that the timing stage's extraction had dropped (`runs/top_run13.rst`) |
| `sav_lane_eco`, the late change routed on lane run 7 with its slew twins (`make -f eco/lane_eco.mk eco-lane` on commit 53f3b79, slew step and GDS on commit e887ed0) | SIGNOFF OPEN, 28 checks passed | equiv: 11 registers and 11 macro inputs undecided, which ABC's iprove proves equal by hand on the check's own leftover miter; setup +6.7 ps at SS, hold +4.8 ps at FF, 0 of 30,367 frozen cells moved (`runs/lane_eco.rst`) |
| `sav_top_eco`, top run 13 after its repair stage with the late change's lanes (`make -f eco/top_eco.mk eco-top`, configuration of commit fec3ca1) | no verdict: the run was stopped with the session after 40 minutes | the checks that had ended: lock, size, design, structure, crossings, placement, grid, equiv, macros and rtl pass; lvs open on its wells item (2,704 n-wells inside the lanes, the `tool:` row); slack, electrical, ir, routing, drc and the rest not reached |

Lane run 7 (`runs/lane_run7.rst`) feeds the pending-write buffer's bypass
multiplexers from ten kept copies of the entry select, and its clock tree
meets the clock slew and port-register skew limits. Its last stage, a
timing ECO on the routed lane, swaps 224 cells to LVT, adds hold delay cells
and stronger slew drivers, names the scan ports' nets, and routes every
signal net again so that the router checks all of the wiring together. The
layout has no route or DRC marker. The slack that the plan reserves for the
late change's refusal term (40 ps at SS) is met everywhere but at the
interface-ID clock gates' enables, which read 24.9 ps.

Top run 13 (`runs/top_run13.rst`) carries the top's own clock
distribution, relay registers kept per station and placed in the 44 um gap,
repeaters in the event output's channel, and the event merge gathered above
that channel and spread evenly at 40% of the area. Its detailed route fell
from 20,254 to 1 marker in 18 passes (run 12 had stalled at 923). Three
scripted stages follow on the routed top, each timed on its own extraction
in a session of its own, because extraction drops the router's patches
from the wiring of the session that runs it:

- `make top-timing` swaps 20 cells to LVT (setup -30.4 to +20.5 ps at SS).
- `make top-repair` gives 19 register inputs a hold delay cell, repairs
  slew on the extracted top, moves the flop at the last marker off the
  VSS via stack, and routes the 58 touched nets again beside the wiring
  that stays (0 markers after five passes).
- Its slew step gives 24 cells that drive a pin over 90% of the slew
  limit their footprint twin, among them two scan flops whose QN reaches a
  load 57 and 70 um away (the resizer may not size scan flops).

The bumps are now centred between two M9 straps of their rail. Each VSS
bump had fed one strap, and top run 13's first sign-off read 2.826% of VSS
drop over the gathered merge.

The late change (duplicate-address refusal) is an ECO on the routed lane
(`eco/`, `runs/lane_eco.rst`). The refusal enters the pending buffer's
update enables and, through three AND2 gates on the early duplicate term,
the age clear's no-hit part. On the signed-off lane it moved no frozen
cell, added 320 cells, and its route of every signal net left no marker.
31 LVT swaps on its own extraction met setup (+6.7 ps at SS, at the
interface-ID clock-gate enable), and the top's slew step gave 4 frozen AND2
drivers their LVT twins, since the new route had made one net 0.7 ps too
slow. Its sign-off ends SIGNOFF OPEN: every check passes but equivalence,
which leaves 11 registers and 11 SRAM address inputs undecided at its
conflict limit. ABC's iprove, run by hand on the check's own leftover
miter, proves them all equal, so the points are equal, but the check does
not decide them. Its function was reviewed case by case
(`doc/design_review.rst`, Late change). The RTL is frozen
(`runs/rtl_freeze.rst`); each change since is recorded there with its
reason.

Hand-off views for both levels come from `make handoff`, and the
integration notes are in `doc/integration.rst`.

## Targets and results

Figures name the run that made them (records in `runs/`). Lane figures
come from lane run 7 as `make lane-timing` built it on commit 70a1200, and
top figures from top run 13 (placed and routed by the flow of commit
07210fb; its repair stage and slew twins by the flow of commit 65458d8,
signed off with the configuration of commit e887ed0), unless a row names
another run.
Rows marked top run 10 come from the whole `make signoff` run on commit
4137c3a, on lane run 4 and top run 10.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookup rate, slowest lane | at least 595 M/s | 595.24 M/s | testbench `workload` in `signoff run --only bench` |
| Descriptor pin to verdict pin | at most 9 cycles | 8 cycles | testbench `workload` |
| Lane cells | planned 24,000, at most 48,000 | 24,290 after synthesis | lane sign-off (`size`) |
| Top cells (own) | planned 16,000, at most 32,000 | 21,389 after synthesis | top synthesis |
| Lane utilization at the start of placement | 53% | 52.9% | lane, 28 rules |
| Plain channels between lanes | at most 12 um | three of six channels 11.664 um and plain; the south row's channel between lanes 6 and 7 holds the event wires' 223 repeaters, and the gap between lane columns 0 and 1 (44.06 um, both rows) 761 and 853 cells | top run 13, floorplan check after the global route's repair |
| Lane setup and hold after its clock tree, slow corner, estimated wires | met | setup +32.6 ps, hold at the 12 ps margin (2,845 hold buffers) | lane run 7 (commit fc8bb2d) |
| Lane global and detailed route | no overflow, no violation | 0 and 0; the timing ECO stage's new route of every signal net 0 markers | lane run 7 |
| Lane setup and hold, both modes, SS and FF, extracted | met | setup +24.9 ps at SS, hold +4.2 ps at FF (before the timing ECO stage -19.7 ps and -1.3 ps) | lane sign-off |
| Lane slew, capacitance, clock slew and port-register skew | within limits | pass; clock slew 32.0 ps at TT, port registers within 21.8 ps of the mean at SS | lane sign-off |
| Lane static IR drop | at most 1% | 0.49% VDD, 0.47% VSS (SRAM power estimated) | lane sign-off |
| Lane DRC deck and LVS trace | clean | DRC deck 0 markers (on 38 of 187 windows, as the check samples them); LVS trace clean | lane sign-off |
| Lane power, workload at TT | none stated | 37.45 mW | lane sign-off |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `scripts/signoff_all.sh lane` on commit 70a1200 |
| Slack reserved for the refusal | 40 ps at SS (the plan's target) | 24.9 ps at the interface-ID clock-gate enables; over 100 ps on every other path that the term extends | `scripts/refusal_slack.tcl` after the lane sign-off |
| Top setup and hold after its clock tree, slow corner, estimated wires | met | setup +10.3 ps after repair, hold at the 25 ps margin (8,089 hold buffers); top run 11: +6.2 ps, 15 ps margin, 3,732 | top run 13 |
| Top global route | no overflow | 0 (1.79 m); after its repair setup +12.3 ps, hold at the 25 ps margin | top run 13 |
| Top detailed route | no violation | 1 marker after 18 passes (1 h 57 min), an M3 spacing at a scan-enable pin under the west strip's VSS via stack; the repair stage's route of 58 nets beside the kept wiring: 0 after 5 passes; top run 12 stalled at 923 markers | top run 13 |
| Top setup and hold, both modes, SS and FF, extracted | met | setup +20.4 ps at SS, hold +7.6 ps at FF and +14.7 ps at TT (before the repair stage -6.3 ps at FF; before the timing stage -30.4 ps setup) | top run 13 after the repair stage, sign-off |
| Top port-register skew, clock slew and slew | within 56 ps; 60 ps; 320 ps | 22.1 ps at SS; 38.9 ps at TT; worst 304.1 ps at SS, no pin over (before the slew twins 6 pins, 346.8 ps) | top run 13 after the repair stage, sign-off |
| Top supplies in one piece | each net in one piece | pass (both nets) | top run 13 after the repair stage, sign-off |
| Top static IR drop at the bumps | at most 2% | VDD 1.717%, VSS 1.492% with the bumps centred between two straps (VSS 2.826% before, with one strap under each VSS bump) | top run 13 after the repair stage, sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed; the wells item of lvs open on its `tool:` row; router check and DRC deck (482 of 2,408 windows) clean | `runs/top_run13.rst` |
| Top power, workload at TT | none stated | 355.2 mW, each lane counted at the 37.45 mW of its own run | top run 13 after the repair stage, sign-off |
| Flat timing across the hierarchy, extracted | met | pass: func SS setup +20.4 ps, hold +16.9 ps; func FF setup +205.0 ps, hold +4.2 ps; across a lane boundary +93.0 and +84.5 ps at SS, +474.4 and +22.1 ps at FF (after the timing stage alone: -4.4 ps of hold at FF) | `scripts/flat_timing.tcl` on top run 13 after its repair stage and the signed-off lane, sign-off parasitics of both |
| Clock trees at the top and across the hierarchy, SS and FF | port registers within 56 ps of the mean | pass: top alone 638.4 to 687.3 ps at SS, farthest port register 22.1 ps from the mean (17.4 ps at FF); across the hierarchy 31.3 ps at SS (49,332 registers, 628.5 to 703.7 ps) and 25.7 ps at FF; the lane alone 21.8 ps | `scripts/clock_tree.tcl` on top run 13 after its repair stage and the signed-off lane |
| Late change as an ECO on the routed lane | closes at both levels, 95% of cells kept | lane: 0 of 30,367 frozen cells moved, 320 cells added, 35 resized, 0 route markers, setup +6.7 ps at SS, hold +4.8 ps at FF, scan chains of 1,294, 1,294, 1,294 and 1,290 flops, `sav_lane_eco` SIGNOFF OPEN with equivalence undecided at 11 registers and 11 macro inputs; the top on it not yet signed off | `runs/lane_eco.rst`, `sav_lane_eco` sign-off by `scripts/signoff_all.sh`'s eco-phase steps |
| SLVT share | at most 25% at each level | 0 of 55,941 top cells on top run 13 after its repair stage; 0 of 28,383 lane cells (commit 4137c3a); no SLVT cell is allowed in either flow | `scripts/slvt_share.tcl` |
| Line and branch coverage | at least 90% each | top 99.14% and 99.14%, lane 100% and 100% | `signoff run --only coverage` in CI on a clean clone of b77520b |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 (one more proved equivalent, one set aside) and 20 of 20, lane 30 of 30 and 19 of 20 (RTL of b77520b) | `signoff run --only mutants` in CI on a clean clone of b77520b |
| Scan chains | every flop on a chain, each chain flushes | top run 13 after its repair stage: top chains 0 to 7 of 1,020 to 1,028 top flops and a lane's 4 chains each (6,159 to 6,167 long), chain 8 of 35 flops on reg_clk, all 9 shift their patterns; lane 4 chains of 1,275 to 1,276 flops (lane run 4) | `make scan-sim-top` in `scripts/signoff_all.sh`'s top steps; `make scan-sim-lane` in `make signoff` on commit 4137c3a |
| No unknown control output after reset | none | none in 600 core and 65 register cycles | `make four-state` (synthesized netlists) in `make signoff` on commit 4137c3a |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`) with the late change's four cases, the
Murphi model of the lane's read-modify-write pipeline, the RTL of both
levels (frozen; changes since are recorded), the reference model and the
testbench with coverage and mutants at both levels, constraints for both
modes at both levels, scan stitching by location at both levels, both
levels' flows to GDS, the lane's sign-off, the hand-off views (`make
handoff`) and integration notes (`doc/integration.rst`), and the scripts of
the project's own checks (floorplan, channels, ECO macro placement and
scan, SLVT share, flat timing, clock tree latency and skew, the refusal's
reserved slack, the lane pin order, scan shift and four-state simulations,
well taps), each seen to fail on a bad input (`scripts/check_cases.sh`;
the floorplan check's scan-chain tracer, rewritten in this session, was
seen to fail by hand, on the late change's layout with one scan input cut,
`runs/lane_eco.rst`).
`scripts/grid_check.tcl` measures the two grid rules that top run 9's DRC
run broke in a database, and the DRC deck of a sign-off run stays the
judge.

Open (the sign-off items with their figures in `signoff/pending`):

- the top's `lvs` wells item, a `tool:` row: sign-off names 2,720
  n-wells inside the lanes with no tap, where the lane's own run passes
  the same lane GDS, and `scripts/well_taps.py` stands in for it;
- the refusal's reserved slack at the interface-ID clock gates' enables
  (24.9 ps against 40 ps);
- the late change: its equivalence check leaves 11 registers and 11
  macro inputs undecided (proved equal by hand with ABC's iprove); the
  top on its lanes (`sav_top_eco`) has no finished sign-off run since
  commit 4137c3a, and flat timing with its lanes was not run;
- `make top-repair` and `make -f eco/lane_eco.mk eco-lane` are not
  current by their stamps: their last steps (the final report, GDS and
  slew steps) were run by hand with their recipes' commands after those
  steps were added, so the next `make` runs both again (about 2 h 10 min
  and 2 h 20 min);
- the lane's input budgets in the top: the lane is signed off with 250 ps
  outside it on its descriptor, register-bus, aging, reset and scan
  inputs, and top run 13 uses up to 344.4 ps (desc_data at lane 4), 265.2,
  298.7, 284.4 and 364.0 ps on 41 of those pins, and 473.2 ps on 5 scan
  outputs (port budgets measured by `scripts/port_budgets.tcl` on top run
  13 with its sign-off parasitics). The lane's own paths leave at least
  684 ps on those inputs, and flat timing across the hierarchy
  passes, but the lane has not been signed off again with the budgets that
  hold in all eight placements (`doc/integration.rst`, Port budgets);
- a release run.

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
ends with a line `N passed, N failed`. It took 28 minutes (1,703 s; 21 passed, 0 failed) on a clean clone of commit 05f0b24 with an empty HOME, run at the lowest priority on 15 cores beside the top's repair route and flat timing; most of it is the two mutant runs, which take four jobs each. The later commits change records, documents and the open list, which CI does not run.

| Make target | What it builds |
|---|---|
| `make signoff` (or `make`) | Both levels to GDS, then `signoff` at both levels and the project's own checks (`scripts/signoff_all.sh`) |
| `make lane` | Lane from RTL to GDS (`build/flow`, then `build/lane_eco`), stage by stage: `lane-synth`, `lane-floorplan`, `lane-place`, `lane-cts`, `lane-route`, `lane-final`, `lane-timing` |
| `make lane-gpl` | Lane through global placement, as in CI |
| `make lane-abstract` | Lane views for the top from the routed lane: LEF, Liberty at SS, TT and FF (one corner a session), netlist, SPEF, SDC and GDS |
| `make top` | Top from synthesis to GDS on the lane's views (`build/flow_top`), stage by stage: `top-synth` to `top-final`, then `top-timing`, the timing ECO on the routed top (footprint swaps timed on its extraction; flow variant `timing`), and `top-repair`, which gives hold misses delay cells, repairs slew, moves cells off supply stacks at route markers and routes the touched nets again (flow variant `repair`) |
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
signoff 1.6d, and 2,720 (8 x 340) on top run 13. The layout is the same in both runs; at the top the check
holds the lane's GDS to the top's database, where each lane is one macro
with no tap instance, while in the lane's own run the lane's taps are
instances of its database. `scripts/well_taps.py` stands in for it. It reads the GDS
with the lanes flattened in and requires each n-well to hold n+ active, fails on a
generated layout with an untapped n-well (`scripts/check_cases.sh`), and
runs in `make signoff` on both top GDSs.

`build/` is where every result goes. It may be a link to a cache folder.
