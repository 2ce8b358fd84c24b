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

![Routed top level of top run 14 after its repair stage (flow variant repair, `make top-repair` on commit 3397b1e, lane run 8's views): lanes (blue outlines, their insides not drawn), flops (orange), other cells and fill (green), monitor keep-out and the gaps between lanes (red); the descriptor capture block at the spine's west end, the relay registers in bands along the lanes' pin edges and in the 44 um gap, and the event merge gathered above the event output's channel](runs/pictures/sav_top_routed.png)

![Routed lane of lane run 8 as `make lane-timing` builds it (commit 4e9eda7): SRAMs (blue outlines), stacked 2.16 um apart, flops (orange), other cells and fill (green)](runs/pictures/sav_lane_routed.png)

The design is **not signed off**. The lane is: `make lane-timing` builds lane run 8 to its
final layout, which passes sign-off, though every figure on its SRAM paths
is an estimate on the SRAM's typical view, and those paths miss setup at SS
when the SRAM is derated as the kit's own flop moves between corners. The
last top layout with a whole sign-off run is top run 14 (`make top-repair`
on commit 3397b1e): SIGNOFF FAIL on one item, the static drop on VSS (2.04%
against the 2% limit, at the east end of one row in the 44 um gap beside
lane 5), with its timing on the lanes' views, slew, clock slew, routing and
DRC deck passing, and flat timing across the hierarchy missing setup at SS
by 7.9 ps on one input path (see the open list). The top's flow has changed
since: clock buffers are kept within reach of the supply via stacks, the
timing stages keep margins for timing across the hierarchy, and the repair
stage ends with a setup step (commit 45ff50b); the repair stage splits
leaf clock nets whose register clock pins near the clock slew limit at TT
(commit b068cfb); and the clock rail rule covers every net of the clock
network and runs again after the global route's repairs, the split acts
from 48 ps, lane inputs get hold delay cells up to a 16 ps margin, and the
timing stage and the repair stage's setup step report the registers'
clock slew at TT (commit feb9439). Top run 15, built by `make top-repair`
on commit 6aaf90b with the changes of commit 45ff50b, has no whole
sign-off run here; a `make signoff` of that commit from a clean checkout,
run outside this build, failed the clock slew limit at TT at one register
clock pin of both top configurations (72.971 ps against 60 ps at
`desc_capture_data[1143]`). No top of the flow of commit b068cfb or
feb9439 has been laid out on the lane's final views, and none signed off:
those changes have run only on trial tops built on lane views from the
lane's clock-tree database (`runs/top_clock_slew.rst`). On the second trial
(commit feb9439, routed, before its repair stage), `signoff run --only
clocks` passed with 59.47 ps of clock slew at TT and `--only ir` with VDD
1.95% and VSS 1.52%; its repair stage did not finish. The late change is
not signed off at either level.

| Configuration | Verdict | Open or failed |
|---|---|---|
| `sav_lane`, lane run 8 as `make lane-timing` builds it (commit 4e9eda7; `scripts/signoff_all.sh lane`) | SIGNOFF PASS, 28 checks passed | none; setup +19.7 ps at SS, hold +3.6 ps at FF, both on paths that reach an SRAM and so estimates on its typical view; at the kit's corner ratio the SRAM paths miss setup at SS by 76.5 ps (`runs/lane_run8.rst`) |
| `sav_top` and `sav_top_eco`, top run 15 (`make top-repair` on commit 6aaf90b, lane run 8's views) | not signed off here (`sav_top_eco` not built here) | a `make signoff` of commit 6aaf90b from a clean checkout, run outside this build, failed clocks at both: clock slew at TT 72.971 ps at `desc_capture_data[1143]` (1 of 8,259 register clock pins; `sav_top:clocks`, `sav_top_eco:clocks`); `signoff run --only ir` on the timing stage's layout of this build: VDD 1.91%, VSS 1.51% (`runs/top_run15.rst`) |
| `sav_top`, second trial top (flow of commit feb9439 on lane views from the lane's clock-tree database, so not the design's layout; routed, timing stage, repair stage not finished) | not signed off (`signoff run --only clocks` on the routed layout, `--only ir` on the timing stage's) | clocks PASS: clock slew at TT 59.47 ps at `u_reg_reset_sync`; ir PASS: VDD 1.9467%, VSS 1.5237%; the flow's own extraction read setup -47.3 ps at SS with its margins at lane 4's `evt_ready`, a lane view that is not the final lane's (`runs/top_clock_slew.rst`) |
| `sav_top`, top run 14 after its repair stage (RTL of commit 4e9eda7, `make top-repair` on commit 3397b1e; `scripts/signoff_all.sh`'s top steps, configuration of commit af2fe1e) | SIGNOFF FAIL, 27 checks passed | ir: VSS drop 2.04% at the bumps (limit 2%) on one M1 rail beside lane 5 (`sav_top:ir`); lvs: the wells item, a `tool:` row (2,720 n-wells inside the lanes); setup +8.5 ps at SS, hold +12.3 ps at FF; DRC deck and routing pass (`runs/top_run14.rst`) |
| `sav_top`, top run 13 (RTL before the register port change; repair stage and slew twins by the flow of commit 65458d8) | SIGNOFF OPEN, 28 checks passed | lvs: the wells item, a `tool:` row (2,720 n-wells inside the lanes); setup +20.4 ps at SS, hold +7.6 ps at FF (`runs/top_run13.rst`) |
| `sav_lane_eco`, the late change routed on lane run 8 (`make -f eco/lane_eco.mk eco-lane` on the sources of commit dcec2e5; sign-off by `scripts/signoff_all.sh`'s eco-phase lane steps, run by hand) | SIGNOFF OPEN, 28 checks passed | equiv: 11 registers and 11 macro inputs undecided, as on lane run 7 (proved equal by hand with ABC's iprove there); setup +7.7 ps at SS, hold +4.2 ps at FF (estimates: SRAM paths); at the kit's SRAM ratio setup -90.9 ps at SS; 0 of 30,367 frozen cells moved (`runs/lane_eco.rst`) |
| `sav_top_eco`, top run 14 after its repair stage with the late change's lanes (`make -f eco/top_eco.mk eco-top`, configuration of commit af2fe1e) | SIGNOFF FAIL, 26 checks passed | ir: VSS 2.04% as `sav_top`; lvs: the wells item (`tool:` row, 2,704 n-wells); levels: the lane after the late change is not signed off (`sav_lane_eco:equiv`); setup +8.5 ps at SS, hold +12.3 ps at FF; DRC deck and routing pass |

Lane run 8 (`runs/lane_run8.rst`) is lane run 7's flow built again from
an empty build folder; no lane RTL, constraint or lane flow script changed.
It feeds the pending-write buffer's bypass multiplexers from ten kept
copies of the entry select, and its last stage, a timing ECO on the routed
lane, swaps 224 cells to LVT, adds hold delay cells and stronger slew
drivers, names the scan ports' nets, and routes every signal net again so
that the router checks all of the wiring together. The layout has no route
or DRC marker. It reads 5.2 ps less setup slack than lane run 7 (+19.7
against +24.9 ps); the cause was not found. The slack that the plan
reserves for the late change's refusal term (40 ps at SS) is met everywhere
but at the interface-ID clock gates' enables, which read 27.1 ps.

The SRAM has one Liberty view, typical, which the constraints derate by
1.10 late and 0.90 early at every corner. Every lane, top and flat-timing
figure on a path that starts or ends at an SRAM is therefore an estimate on
that view. `scripts/sram_derate.tcl` times those paths with the macro
derated as the kit's own flop's clock-to-output moves from TT to the corner
(1.664 late and 1.343 early at SS, 0.767 and 0.640 at FF, the design's 5%
included): lane run 8 then misses setup at SS by 76.5 ps, from the binding
macros' read data to the pending buffer's clock-gate enables, and passes at
TT (+35.3 ps) and FF (+7.6 ps). Closure of the SRAM paths at SS and FF is
not shown. Flat timing derates the SRAMs the same way in a step of its own
(`FLAT_SRAM_DERATE=kit`): on top run 14 with lane run 8 it misses setup
at SS by 76.4 ps and passes FF.

Top run 14 (`runs/top_run14.rst`) lays out the register port change of
the RTL freeze record's entry "After top run 13": an access that starts
while the core is in reset is served after the clear, and the `reg_clk`
side decides its capture on a synchronized copy of the core reset. It
carries the top's own clock distribution, relay registers kept per station
and placed in the 44 um gap, repeaters in the event output's channel, and
the event merge gathered above that channel and spread evenly at 40% of the
area. Its detailed route converged from 20,372 markers to none in 8 passes.
Three scripted stages follow on the routed top, each timed on its own
extraction in a session of its own, because extraction drops the router's
patches from the wiring of the session that runs it:

- `make top-timing` swaps cells to their LVT footprint twins for setup (30
  on top run 14, +3.0 to +20.2 ps at SS).
- `make top-repair` splits each leaf clock net with a register clock pin
  over 48 ps of slew at TT (80% of the limit) on the timing stage's
  extraction: the sinks far from the driver move to a copy of it, fed
  from the driver's input net and placed within reach of the supply
  stacks. It puts repeaters on long nets over 90% of the slew limit,
  gives register inputs under 8 ps and lane inputs under 16 ps of hold at
  FF or TT a delay cell, repairs slew, moves cells off supply stacks at
  route markers, and routes the touched nets again beside the wiring that
  stays, together with the kept nets listed in
  `flow/top/repair_reroute.txt`, which had stopped its route (DRT-1231,
  DRT-0206). A route that stops at another kept net has it written to the
  results, and the stage starts a new session.
- Its slew step gives the cells that drive a pin over 90% of the slew
  limit their footprint twin, and its setup step runs the timing stage's
  swaps again on the repair's own extraction and reads the register clock
  pins' slew at TT there (`flow/top/clock_slew.tcl`).

From the clock tree on, every buffer that drives a net of the clock
network (a clock net, or a net that a buffer drives from one, as when a
repair puts a buffer into a clock net) is moved to the nearest free site
where both of its rails reach a supply via stack within 3.0 um of
equivalent rail (`flow/top/clock_rails.tcl`): in the clock tree's stage
and again after the global route's repairs (`flow/top/top_post_grt.tcl`).
The repair stage places its own clock cells by the same rule, and the
timing stage, the repair stage and its setup step stop on a clock buffer
out of reach. The
flow's timing, not sign-off's, uses the core clock's data inputs with 40
ps more of their budgets outside and 30 ps more setup uncertainty at the
lanes' clock pins (`constraints/sav_top_margins.sdc`), for the difference
between the top's timing on the lanes' views and flat timing.

On top run 14 the repair stage (commit 3397b1e, 58 min at 12 threads) put
89 repeaters on 50 nets (the 16 `evt_data` outputs, whose drivers stand
in the spine up to 231.6 um above their pins, among them), gave one
register input a delay cell, routed 144 nets again to no marker in five
passes, and gave 17 cells their slew twin. Five earlier tries of the stage
stopped or failed slew (`runs/top_run14.rst`). Sign-off of that layout
passes setup and hold in both modes at every corner, slew, routing and the
DRC deck (see the table), and fails the static drop on VSS: 2.04% at the
clock tap buffer `clkbuf_1_0__f_clock_tap_net_25`, whose row ends at
lane 5's edge; the six nodes over the limit lie on that one M1 rail, from
x 202.96 to 203.96 um at y 175.5 um. Top run 13 read 1.49% on VSS.

The late change (duplicate-address refusal) is an ECO on the routed lane
(`eco/`, `runs/lane_eco.rst`). The refusal enters the pending buffer's
update enables and, through three AND2 gates on the early duplicate term,
the age clear's no-hit part. Routed on lane run 8, it moved no frozen cell, its route of every signal
net went from 14,239 markers to none in 9 passes, 32 LVT swaps met setup
(+7.7 ps at SS at sign-off), and 6 AND2 drivers got their LVT twins for
slew. Its sign-off ends SIGNOFF OPEN: every check passes but equivalence,
which leaves the same 11 registers and 11 SRAM address inputs undecided at
its conflict limit as on lane run 7, where ABC's iprove, run by hand on the
check's own leftover miter, proved them all equal. Its function was reviewed case by
case (`doc/design_review.rst`, Late change). The RTL is frozen
(`runs/rtl_freeze.rst`); each change since is recorded there with its
reason.

Hand-off views for both levels come from `make handoff`, and the
integration notes are in `doc/integration.rst`; their figures come from top
run 13 and lane run 7 unless they name another run.

## Targets and results

Figures name the run that made them (records in `runs/`). Lane figures
come from lane run 8 as `make lane-timing` built it on commit 4e9eda7, and
top figures from top run 14 (built by `make top-repair` on the flow of
commit 3397b1e, signed off with the configuration of commit af2fe1e),
unless a row names another run. Figures on paths that reach an
SRAM are estimates on its typical view (see above).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained lookup rate, slowest lane | at least 595 M/s | 595.24 M/s | testbench `workload` in `signoff run --only bench` |
| Descriptor pin to verdict pin | at most 9 cycles | 8 cycles | testbench `workload` |
| Lane cells | planned 24,000, at most 48,000 | 24,290 after synthesis | lane sign-off (`size`) |
| Top cells (own) | planned 16,000, at most 32,000 | 21,397 after synthesis | top run 14, sign-off (`size`) |
| Lane utilization at the start of placement | 53% | 52.9% | lane, 28 rules |
| Plain channels between lanes | at most 12 um | the four 11.66 um channels: three plain, the event output's channel holds 185 cells (2.0% of its area); the 44.06 um gaps between lane columns 0 and 1 hold 754 and 887 cells | top run 14 after its repair stage, floorplan check |
| Lane setup and hold after its clock tree, slow corner, estimated wires | met | setup +32.6 ps, hold at the 12 ps margin (2,845 hold buffers) | lane run 7 (commit fc8bb2d) |
| Lane global and detailed route | no overflow, no violation | 0 and 0; the timing ECO stage's new route of every signal net 0 markers | lane run 8 |
| Lane setup and hold, both modes, SS and FF, extracted | met | setup +19.7 ps at SS, hold +3.6 ps at FF (estimates: both paths reach an SRAM); at the kit's SRAM ratio setup -76.5 ps at SS, hold +7.6 ps at FF | lane sign-off; `scripts/sram_derate.tcl` |
| Lane slew, capacitance, clock slew and port-register skew | within limits | pass; worst slew 316.6 ps at SS, clock slew 30.2 ps at TT, port registers within 22.4 ps of the mean at SS | lane sign-off |
| Lane static IR drop | at most 1% | 0.49% VDD, 0.47% VSS (SRAM power estimated) | lane sign-off |
| Lane DRC deck and LVS trace | clean | DRC deck 0 markers; LVS trace clean (0 opens of 28,825 nets, 0 shorts) | lane sign-off |
| Lane power, workload at TT | none stated | 37.45 mW (estimate, SRAM power assumed) | lane sign-off |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `scripts/signoff_all.sh lane` on commit 4e9eda7 |
| Slack reserved for the refusal | 40 ps at SS (the plan's target) | 27.1 ps at the interface-ID clock-gate enables; over 100 ps on every other path that the term extends | `scripts/refusal_slack.tcl` after the lane sign-off |
| Top setup and hold after its clock tree, slow corner, estimated wires | met | setup +11.4 ps after repair, hold at the 25 ps margin (8,372 hold buffers) | top run 14 |
| Top global route | no overflow | 0 (1.77 m); after its repair setup -19.0 ps (estimated), 131 hold buffers | top run 14 |
| Top detailed route | no violation | 0 markers after 8 passes (1 h 02 min); the repair stage's route of 144 nets 0 markers after 5 passes; sign-off's router check 0 and the DRC deck pass | top run 14 |
| Top setup and hold, both modes, SS and FF, extracted | met | setup +8.5 ps at SS (`evt_ready` to the event output register), hold +12.3 ps at FF (`desc_capture_data[2296]`) | top run 14 after its repair stage, sign-off |
| Top port-register skew, clock slew and slew | within 56 ps; 60 ps; 320 ps | pass (sign-off's clocks and electrical checks); worst slew 291.6 ps at SS; port registers within 18.2 ps of the mean at SS (`scripts/clock_tree.tcl`) | top run 14 after its repair stage, sign-off |
| Top static IR drop at the bumps | at most 2% | VDD 1.97%, VSS 2.04%: missed at the east end of one row beside lane 5 (`sav_top:ir`) | top run 14 after its repair stage, sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 checks passed; failed: ir; open: lvs (wells, `tool:` row) | `runs/top_run14.rst` |
| Top power, workload at TT | none stated | 355.05 mW (estimate, SRAM power assumed) | top run 14 after its repair stage, sign-off |
| Flat timing across the hierarchy, extracted | met | FAIL: func SS setup -7.9 ps at `evt_ready` to the event output register, whose input budget the flat netlist counts from a later clock pin (see `flat_timing` in the open list); hold +17.5 ps at SS and +3.6 ps at FF; across a lane boundary +16.2 ps setup and +16.0 ps hold; at the kit's SRAM ratio -76.4 ps at SS. With the late change's lanes: -8.8 ps, -4.2 ps across a lane boundary, hold +4.4 ps at FF; -88.1 ps at the kit's ratio | `scripts/flat_timing.tcl` on top run 14 after its repair stage and lane run 8, sign-off parasitics of both |
| Clock trees at the top and across the hierarchy, SS and FF | port registers within 56 ps of the mean | pass: 34.7 ps across the hierarchy at SS, 26.7 ps at FF; top alone 18.2 ps at SS | `scripts/clock_tree.tcl` on top run 14 after its repair stage and lane run 8 |
| Late change as an ECO on the routed lane | closes at both levels, 95% of cells kept | lane on lane run 8: 0 of 30,367 frozen cells moved, 0 route markers, setup +7.7 ps at SS, hold +4.2 ps at FF, `sav_lane_eco` SIGNOFF OPEN with equivalence undecided at 11 registers and 11 macro inputs; the top on it, `sav_top_eco`, SIGNOFF FAIL on the top's drop (ir) | `runs/lane_eco.rst`, `sav_lane_eco` and `sav_top_eco` sign-off |
| SLVT share | at most 25% at each level | 0 of 28,305 lane cells on lane run 8; 0 of 56,360 top cells on top run 14; no SLVT cell is allowed in either flow | `scripts/slvt_share.tcl` |
| Line and branch coverage | at least 90% each | top pass (`signoff run --only coverage` on commit 4e9eda7); top 99.14% and 99.14%, lane 100% and 100% on commit b77520b | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30 (one more proved equivalent, one set aside) and 20 of 20 with the testbench of commit dcec2e5 on the RTL of commit 4e9eda7 (27 of 30 before its new case); lane 30 of 30 and 19 of 20 (RTL of b77520b) | `signoff run --only mutants`, `runs/mutants.rst` |
| Scan chains | every flop on a chain, each chain flushes | lane run 8: 4 chains of 1,284 to 1,285 flops; top run 14: 9 chains (8 of 6,159 to 6,167 elements through the lanes, one of 37), all shift their patterns | `make scan-sim-top`, `make scan-sim-lane` |
| No unknown control output after reset | none | none in 600 core and 65 register cycles (`make four-state` on the synthesized netlists of top run 14, in `scripts/signoff_all.sh`'s checks) | `make four-state` (synthesized netlists) |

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
reserved slack, SRAM paths at the kit's corner ratio, the lane pin order,
scan shift and four-state simulations, well taps), each seen to fail on a
bad input (`scripts/check_cases.sh`; the floorplan check's scan-chain
tracer was seen to fail by hand, on the late change's layout with one scan
input cut, `runs/lane_eco.rst`). Flat timing's option to derate the
SRAMs at the kit's ratio has run on top run 14, but not on a bad input.
`scripts/grid_check.tcl` measures the two grid rules that top run 9's DRC
run broke in a database, and the DRC deck of a sign-off run stays the
judge.

Open (the sign-off items with their figures in `signoff/pending`):

- the top's clock slew at TT: one register clock pin at 72.971 ps against
  60 ps on commit 6aaf90b's build, at both top configurations
  (`sav_top:clocks`, `sav_top_eco:clocks`); the repair stage's split of
  such leaf nets has run only on trial tops, and no sign-off run has read
  clock slew after it. On the second trial top of commit feb9439, routed
  and before its repair stage, sign-off's clocks check passed (59.47 ps at
  `u_reg_reset_sync`, where the flow read 59.5 ps; `runs/top_clock_slew.rst`);
- no top of the current flow (commit feb9439) has been laid out on the
  lane's final views, and none signed off; top run 15 (commit 6aaf90b) has
  no whole sign-off run here;
- the top's static drop: VSS 2.04% against 2% on top run 14, on one M1
  rail at the east end of a row beside lane 5, where a clock tap buffer
  stood; VDD 1.97%. With the clock rail rule, top run 15's timing stage
  layout read VSS 1.51% and VDD 1.91% (`signoff run --only ir`), and the
  second trial top of commit feb9439 (lane views from the lane's
  clock-tree database) VSS 1.52% and VDD 1.95%. VDD's worst node on both
  is where the core clock's trunk runs 162 um between two repeaters and
  the global route's repair puts a BUFx12f at the far end, beside the
  second repeater: two clock buffers side by side, both within the rule's
  reach (`runs/top_clock_slew.rst`). That trunk segment is not mended, and
  no repair-stage layout of the current flow has been read for drop
  (`sav_top:ir`);
- flat timing of top run 14 with lane run 8: setup at SS -7.9 ps from
  `evt_ready` to the event output register, where the top's own sign-off
  reads +8.5 ps; in the flat netlist the input budget is counted from a
  gated clock leaf inside lane 4, 744.3 ps after the clock port. With the
  late change's lanes the same path reads -8.8 ps, and a path from the
  event merge into lane 4's event register -4.2 ps. The flow's margins
  (commit 45ff50b) aim at this difference; top run 15 has no sign-off
  parasitics, and on its timing stage's own extraction flat timing read
  setup +12.2 ps at SS and hold -1.2 ps at FF across a lane boundary,
  before the repair stage's delay cells, which now serve lane inputs up
  to 16 ps of hold (commit feb9439); flat timing has not run on a layout
  of that flow (`flat_timing`);
- the top's `lvs` wells item, a `tool:` row, retried on top run 14: sign-off
  names 2,720 n-wells inside the lanes with no tap, where the lane's own run
  passes the same lane GDS, and `scripts/well_taps.py` stands in for it
  (0 of 5,312 n-wells without a tap);
- the SRAM paths at SS and FF: on the typical view with its 10% derate the
  lane meets them, but derated as the kit's own flop moves between corners
  it misses setup at SS by 76.5 ps, and flat timing by 76.4 ps
  (`sram_derate`), so their closure is not shown and every figure on them is
  an estimate;
- the refusal's reserved slack at the interface-ID clock gates' enables
  (27.1 ps against 40 ps on lane run 8);
- the late change: its equivalence check leaves 11 registers and 11
  macro inputs undecided (proved equal by hand with ABC's iprove on lane
  run 7's ECO); the top on its lanes (`sav_top_eco`) fails the top's drop
  as `sav_top` does, and its levels item stays open while the lane after
  the late change is not signed off;
- the lane's input budgets in the top: the lane is signed off with 250 ps
  outside it on its descriptor, register-bus, aging, reset and scan
  inputs, and top run 13 used up to 344.4 ps on 41 of those pins and 473.2
  ps on 5 scan outputs (`scripts/port_budgets.tcl`, not run again on top
  run 14). The lane's own paths leave at least 684 ps on those inputs, and
  flat timing across the hierarchy passes, but the lane has not been signed
  off again with the budgets that hold in all eight placements
  (`doc/integration.rst`, Port budgets);
- the figures of `doc/integration.rst` (port budgets, view checks, drop
  map) were measured on top run 13 and lane run 7 and not again on top run
  14;
- `scripts/signoff_all.sh` ran in parts by hand on top run 14 (its top
  steps, then the late change's top steps); no whole `make signoff` run on
  this RTL, and no release run.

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
ends with a line `N passed, N failed`. It took about 20 minutes (21 passed, 0 failed) on a clean clone of commit 4a6c35f with an empty HOME, on 15 cores at 2.0 GHz with nothing else running, and 26 min 55 s on commit feb9439 at the lowest priority beside the lane's detailed route; most of it is the two mutant runs, which take four jobs each. The later commits change the README only.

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
checkout it also builds the lane (lane run 8 took 1 h 51 min to its final
layout on 15 cores, and 13 minutes of sign-off), the top (top run 14 took
about 2 h 10 min to its timing stage, and 58 minutes for its repair stage)
and the late change's lane layout (about 1 h 25 min at 3 threads beside the
top). On a machine of 15 cores at 2.0 GHz the lane's detailed route alone
took 2 h 13 min at its 8 threads, and a trial top's first route pass 35
minutes at 12 threads, so that a whole run there takes well over eight
hours. Its last phase, `scripts/signoff_all.sh eco`, builds the late change
(`make -f eco/eco.mk eco-src`, `make -f eco/lane_eco.mk eco-lane`, `make -f
eco/top_eco.mk eco-top`) and signs off both ECO configurations.

One item of the top's sign-off, before and after the late change, is
listed as a fault of the command (a `tool:` row in `signoff/pending`): `lvs` names n-wells inside the lanes as
reaching no tap, while the lane's own run passes the same lane GDS. It
named the same 2,536 n-wells again in the whole `make signoff` run, with
signoff 1.6d, and 2,720 (8 x 340) on top runs 13 and 14 (2,704 on the ECO top of top run 14). The layout is the same in both runs; at the top the check
holds the lane's GDS to the top's database, where each lane is one macro
with no tap instance, while in the lane's own run the lane's taps are
instances of its database. `scripts/well_taps.py` stands in for it. It reads the GDS
with the lanes flattened in and requires each n-well to hold n+ active, fails on a
generated layout with an untapped n-well (`scripts/check_cases.sh`), and
runs in `make signoff` on both top GDSs.

`build/` is where every result goes. It may be a link to a cache folder.
