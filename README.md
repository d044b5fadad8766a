# Caelum-DCF

Caelum-DCF is the rectify-on-the-fly disparity cost front end of a stereo
depth-camera chip. It takes raw 8-bit luma from two 1280x800 cameras, remaps
each rectified pixel to its raw position with a calibration grid and bilinear
interpolation, and streams 128 absolute differences per left pixel (16 costs a
beat at 16 taps) to the cost aggregation engine. It is one flat hard macro on
ASAP7 at 1.125 GHz with ten SRAM macros, and a 512-bit bus of the top level
passes through it north to south in two register stages.

![Placed layout](doc/images/placed.png)

The picture shows the placed design of run R26 (commit b08a75f) by unit:
SRAM macros in black, the window's eight bit-plane regions and their select
band left of centre, the through-bus bands along the north and south edges.
The routed picture of run R23 follows the sign-off status.

## Sign-off status

The project is not signed off. Only a `SIGNOFF PASS` of the installed `signoff`
command counts.

The RTL changed at commits a8092f7 and b08a75f. The fetch planner now closes a
plan whose readers would span more than two rows, or early on a full queue,
and opens a new plan for the same segment, whose first pixel writes its
columns x0 and x0+1 into the window again. This mends wrong costs after long
clamped runs, and the specification no longer lists the clamped-run exception
(design review cases 3.1 and 3.10). The command link takes each port reset
into the other domain on a local edge, a refused table read keeps
TABLE_RDATA, and the slave sends the register image again when the core
refuses it (cases 3.11 to 3.13, 4.6 and 4.7). Every run of the testbench
passes at 16 and at 12 taps, and the new checks fail on the RTL before the
change (record in `runs/r26_rtl_mend.rst`).

Run R26 lays out the current RTL from an empty build with the stage scripts of
commit b08a75f. Placement ends at +3.4 ps of setup at SS (49% utilization),
the tree stage at +2.5 ps, and the global route stage at +0.3 ps of setup at
SS and -4.7 ps of hold at FF (TNS -9.0 ps) by the estimate, with no overflow
and 121,265 cells (R24 on the old RTL: 0.0 ps, -2.0 ps, 115,534 cells). Its
detailed routing at 14 threads ended after its six passes with 416
violations in 2 h 39 min, peak 47.4 GB (R17: 83 in 3 hours). The flow's timing of the routed layout
reads -30.0 ps of setup at SS (TNS -0.44 ns) and -8.7 ps of hold at FF
(R17 before its ECO: -40.3 ps and -1.8 ps). The routed ECO,
whose own route cleared R17's last violations in R23, the final stages and a
sign-off run of the current RTL are still to come, so no layout of it is
clean or signed off yet.

Everything below about runs R1 to R24, their sign-off runs and the figures of
the targets table marked with those runs comes from the RTL before these
commits. The routed ECO's scripts of R23 (`flow/eco.tcl`, `flow/eco_route.sh`,
`flow/eco_pins.txt` with R23's pins) stay in the flow; R23 ran them at commit
8e48e0e.

The latest sign-off run is that of run R23: R17's routed
layout after the routed ECO of R22's repair step (each new delay cell at
the pin that it drives), ECO route by the stage scripts of commit 1bc09db,
with `make signoff ECO=1 ROUTE_THREADS=14 THREADS=12
SIGNOFF_ARGS=--record` started on commit 8e48e0e (record in
`runs/r23_eco_route_r22.rst`). It took 1 h 10 min with a peak of 14.7 GB,
and wrote `runs/signoff.csv`:

    SIGNOFF FAIL caelum_dcf (not signed off): 24 passed; failed: routing, lvs; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

`routing` and `lvs` failed only because their pending rows named misses
that were gone: the ECO's route left no router violation after its tenth
pass, sign-off's routing check found none, and LVS found no short (R21:
52 and 11). The rows were taken out after the run; `signoff run --only
lvs,routing` on the same build then passed both (7 of 7 and 5 of 5
items). What remains open:

- setup misses by 4.9 ps at SS on 3 endpoints of the right window's read
  cone (TNS -0.01 ns; R21: -185.0 ps on 7 SRAM pins), and hold by 1.3 ps at
  FF on one SRAM write-data pin (as in R21)
- 10 max-slew misses at SS (worst 368.3 ps against 320 ps), 4 at TT and 4
  at FF: four inputs on one 139 um net behind one BUFx3, a scan input's
  port buffer far from the delay cell it drives, one AO21x1 over 52 um,
  and three delay cells just over; no capacitance miss (R21: 19, 7, 4 and
  2 capacitance misses)

The flow has changed since R23: `flow/hold_chains.tcl` now starts every
hold chain at the endpoint's pin rather than at the endpoint cell's origin
(run R24, judged through global route, `runs/r24_chains_at_pins.rst`). A
build of the current commit therefore runs again from the clock tree stage
and does not give R23's layout; R23's stage inputs are those of commit
8e48e0e.

`rtl` passed with the stack raised, and `clocks`, `drc`, `ir` and
`power` pass (clock slew and port skew within their limits, IR drop and
power as in R21). The layout check (`check_floorplan.py` on the final
database) passes: 512 window read paths, the longest 96.0 um of routed
wire. Scan shift through all eight chains, its self-test and the
four-state reset check pass.

![Routed layout](doc/images/routed.png)

The routed picture is drawn from R23's GDS by `make routed-picture ECO=1 ROUTE_THREADS=14` (without both, make rebuilds the routing stage first). The
SRAM macros have no layout in the kit and show as outlines.

Run R21, the same ECO with the new delay cells left at the endpoint
cell's origin (record in `runs/r21_eco_route_r17.rst`), gave:

    SIGNOFF FAIL caelum_dcf (not signed off): 23 passed; failed: rtl; open: routing, lvs, slack, electrical

The sign-off run on R17's routed layout before any ECO (started
on commit c6b67e7, stage scripts of commit 1c45b94, record in
`runs/r17_route_r16.rst`), gave:

    SIGNOFF FAIL caelum_dcf (not signed off): 22 passed; failed: rtl, lvs, clocks, record; open: routing, slack, electrical

What each item holds is set out after the earlier runs below. Run R2 took R1's clock-tree database through routing, the
final views and the GDS, and one `make signoff` run completed on that GDS in
both modes at every corner (commit 056151f, record in
`runs/r2_routed_signoff.rst`). Its verdict:

    SIGNOFF FAIL caelum_dcf (not signed off): 23 passed; failed: clocks; open: rtl, routing, slack, electrical

LVS, DRC (no marker), IR drop (1.52%), power, parasitics, corners, the
constraints checks, crossings, gate-level simulation, equivalence and the
function checks passed. `clocks` failed on ten clock pins with 67 ps of slew
at TT against 60 ps, which had no pending row; it now has one. The open
checks fail only on listed items: hold misses by up to 75.0 ps on 3,596
endpoints and setup by 80.2 ps on the window read path, 979 slew misses,
2 spacing violations, and the RTL comparison of merged registers. The
project's own checks passed, except the window read paths (a listed miss).

The routed ECO (run R3) that repairs hold, setup and slew on R2's layout
has run its repair and global route. With R2's extraction on the unchanged
nets, hold then reads -3.0 ps at FF on 10 endpoints, against -70.9 ps on
3,596 before. Its detailed route stopped in the third pass on a pin without
an access point, and the second attempt, which reroutes the nets around
every changed cell, did not finish in its session. No ECO result is signed
off.

The flow has moved on since R2. Runs R4 to R10 keep every register in
synthesis, put the scan chains in clock-tree order, top up hold at global
route and route with resistance-aware layer assignment (records in
`runs/`). R10 (commit 94bb336) ended its global route stage with no
negative setup slack at SS and +10.0 ps of hold at FF by the estimate.

Run R11 (commit 05ce92a, `runs/r11_window_planes.rst`) places the window's
read cone in eight bit-plane regions around a band of select registers.
It reached global route, and its detailed routing was stopped after the
first pass:

- the longest window read path is 82.7 um by placement, none of the 512
  over 100 um (373.3 um with the single region before)
- setup +13.3 ps at SS after placement; after the tree -4.4 ps at SS and
  hold +4.6 ps at FF; at the end of global route +2.1 ps at SS and hold
  +7.7 ps at FF by the estimate, with no overflow and 115,840 cells
- router demand on M2 fell from 44.4% to 34.7% and the wire length by 11%
  against R10; the global route stage took 43 minutes (R10: 74)
- the first detailed-routing pass at 12 threads took 55 minutes and
  left 43,932 violations, with a peak of 47.7 GB, more than R6's 39,352,
  and 27% of the
  markers that its report keeps lie in the window planes.
  The window planes are the densest tiles of the die (up to 2,053 signal
  pins in 100 um2 by `runs/r11/pin_density.py`)

Run R13 (`runs/r13_route_r11.rst`) routed R11's global route database at
12 threads and was stopped in its fourth pass with no routed database:
43,932, 13,769 and 12,651 violations after passes 0 to 2 (R2: 34,061,
5,983, 4,748), peak 47.4 GB. About 12,000 violations stay through passes 1
and 2, so R11's layout does not route clean by more passes. Run R14
(commit b1b4a23, `runs/r14_window_padding.rst`) pads the window cells by
one site and keeps more of M2 and M3 free in global routing: the longest
read path by placement fell to 74.0 um, setup after the tree is -4.4 ps at
SS, and its first global route has no overflow with about 10% less on M2
(estimate) but -37.3 ps of setup before repair; the stage ended at +0.1 ps
of setup at SS and +9.5 ps of hold at FF by the estimate, with 116,473 cells.

Run R15 (`runs/r15_route_r14.rst`) routed R14's layout in detail at 12
threads: 38,660, 9,054 and 8,106 violations after the first three passes
(R13: 43,932, 13,769 and 12,651; R2: 34,061, 5,983 and 4,748), with a peak
of 47.8 GB, and was stopped in the fourth pass with no routed database.
The stage now writes the router's violation report after every pass from
the second on. Only 548 of the third pass's markers stand where the second
pass's stood, so the passes move the violations around crowded tiles
rather than leaving fixed places. Of the second pass's 9,054, the window
planes hold 41% (the west planes 0 and 4 most, crossed by select lines that
run the length of each row of planes) and the two fetch planners 24%,
where each of the 96 queue entries had a clock gate with three balancing
buffers of its own.
Run R16 (`runs/r16_shared_balancing.rst`) lets sibling clock gates share
those stages: 283 fewer clock buffers, the densest tile down from 98% to
88%, with the same arrivals and slack after the tree stage; its global
route ends at +1.0 ps of setup at SS and +7.1 ps of hold at FF by the
estimate with no overflow and 116,095 cells, and it is not yet routed in
detail. `.ci/run` on a clean clone of commit 708c49a passed with an empty
HOME in 1,076 s.

Run R17 (`runs/r17_route_r16.rst`) built R16's flow again from an empty
build on a faster machine of the same kind and repeated every figure of
R16 up to the end of global route (placement 500 s, tree 963 s and global
route 1,822 s at 8 threads). Its detailed routing at 14 threads left 38,567
violations after the first pass (30 minutes) and 8,477 after the second (42
minutes; R15: 9,054), with a peak of 47.8 GB by the router's log and up to 17 GB of the machine's swap in use. The
planners' markers fell by about 40%, while the window planes now hold 47%
of the total, 27% in the west column of planes alone. Probes on R17's
databases found that column's own cone placed with more than twice the
net length of the middle planes; run R18 (`runs/r18_storage_strip.rst`),
which fixes each plane's storage flops at its centre, mended plane 4 but
not plane 0 and is not in the flow, and runs R19 and R20 showed that the
excess follows the west position above the band, not the bit, and not the
placer's routability mode. The router then took R17's layout through all
six passes in 3 hours: 7,919 violations after the third pass, 1,241, 338
and 83 after the last three. On the routed layout the longest of the 512
window read paths is 96.7 um of routed wire, none over 100 um, and the
flow's own timing reads -40.3 ps of setup at SS and -1.8 ps of hold at FF
in the `func` mode (R2: -80.2 ps and -70.9 ps), before any ECO.

`make ROUTE_THREADS=14 signoff THREADS=12` then ran on R17's routed layout
(started on commit c6b67e7) in 4,648 s with a peak of 18.5 GB. Its verdict:

    SIGNOFF FAIL caelum_dcf (not signed off): 22 passed; failed: rtl, lvs, clocks, record; open: routing, slack, electrical

The scan shift through all eight chains, the four-state reset check and
the layout check passed. DRC, IR drop (1.38% worst), power (105.2 mW),
parasitics, corners, equivalence, crossings, gate-level simulation,
mutants, coverage and the constraints checks pass. `rtl` and `clocks` pass
on every item and fail only on their pending rows, under which nothing
failed any more (the register-keeping synthesis removed R2's 903
differences); those rows are now gone. LVS fails on 10 shorts that the
router's last violations left, most on the right fetch planner's entry
clock nets, and `record` fails because `runs/signoff.csv` still holds R2's
figures (the run was not made with `--record`). `routing` (65 violations),
`slack` (setup -40.3 ps at SS on 39 endpoints, hold -1.8 ps at FF on 8)
and `electrical` (248 slew misses at SS) are open. `signoff/pending` now
holds R17's figures for these and a row for the LVS shorts. The record is
`runs/r17_route_r16.rst`. `.ci/run` on a clean clone of commit 5b994e0
passed with an empty HOME in 589 s, beside the end of that sign-off run.

## Targets and measured results

Figures come from run R1 (the stage inputs of commit 24dd20c, built with
`make gds views THREADS=8`), run R2 (R1's databases through the clock
tree, routed with the stage inputs of commit 1e85cf6, and `make signoff`
on commit 056151f), run R17 (the stage scripts of commit 1c45b94 from an
empty build, and `make signoff` started on commit c6b67e7) or run R23
(R17's layout after the routed ECO of R22's repair step, ECO route of
commit 1bc09db, `make signoff` started on commit 8e48e0e), as the last
column says.
`runs/README.rst` has the run table and a record of each run that decided
something.

| target | limit | measured | run |
|---|---|---|---|
| throughput (`bench_mpixel_per_s`) | at least 140 Mpixel/s | 140.61 | workload run on the RTL of commit b08a75f (B2: 140.61) |
| testbench runs on the RTL | every run passes | 11 of 11 at 16 taps; 10 of 10 at 12 taps (`make bench12`, without the workload, whose limit holds at 16 taps); `make link-reset` 8 of 8 cases at both sizes | `signoff --only lock,design,bench,coverage,mutants` and the two targets on commit b08a75f |
| mutants (all / control) | 85% of 30 / 70% of 20 | 96.7% / 85% (29 of 30, 17 of 20; survivors 28, 96, 98 and 100, design review case 3.9) | `signoff --only design,bench,mutants` on the testbench of the commit that adds `plan_queue64` (RTL of b08a75f) |
| line and branch coverage | 90% / 90% | 98.40% / 97.36% | commit b08a75f, and in CI |
| four-state reset check | no control output unknown | pass | `scripts/check_reset_x.sh` |
| cells at 16 taps (synthesis) | at most 144,000 (1.5 x 96,000) | 100,407 total, 94,231 logic | R1 |
| placed worst setup slack at SS, `func` | no worse than -44 ps at placement | +2.2 ps (no negative slack) | R1 |
| utilization | 47% at the start | 47.2% after placement | R1 |
| outline | about 1.6:1, long edges north and south | die 310.878 x 196.560 um (1.58:1) | R1 |
| SLVT share | at most 32% of cells | 6.7% of placed cells, 5.9% after the tree | R1 |
| scan shift through every chain | every chain flushes | 8 of 8 chains on the final netlist | R23, `make signoff` |
| bench on the synthesized and final netlists (`gatesim`) | every run passes from four starts | 20 of 20 | R23, `make signoff` |
| RTL comparison (`rtl`) | every point proved | 7 of 7 items pass with the stack raised (R21's whole run: Yosys died with SIGSEGV inside the check at the default 8 MB stack) | R23, `make signoff` |
| setup and hold at SS, TT and FF, routed, both modes (`slack`) | no negative slack | setup -4.9 ps at SS on 3 endpoints of the right window's read cone (TNS -0.01 ns), met elsewhere; hold -1.3 ps at FF (1 SRAM write-data pin); hold at SS and TT met (R21: -185.0 ps on 7 SRAM pins behind misplaced ECO delay cells; R17: -40.3 ps on 39, -1.8 ps on 8) | R23, `make signoff` |
| max slew and capacitance (`electrical`) | within Liberty's and the SDC's limits | 10 pins over 320 ps at SS (worst 368.3 ps), 4 at TT, 4 at FF; no capacitance miss (R21: 19, 7, 4 and 2 capacitance misses; R17: 248, 22, 35 and 1) | R23, `make signoff` |
| clock pin slew at TT (`clocks`) | at most 60 ps | 56.1 ps, 0 of 18,656 pins over (R2: 67.0 ps on 10 pins) | R23, `make signoff` |
| port registers against the mean clock arrival (`clocks`) | within 44.45 ps | 25.9 ps (R21: 26.1 ps; R2: 37.6 ps at SS) | R23, `make signoff` |
| static IR drop (`ir`) | 3% per rail | 9.63 mV (1.38%) on VSS, 9.49 mV (1.36%) on VDD | R23, `make signoff` |
| power at TT with the workload's activity (`power`) | reported | 105.2 mW (57.7 mW macros, 15.4 mW clock) | R23, `make signoff` |
| router violations after detailed routing (`routing`) | none | 0 left by the ECO's route after ten passes, 0 by sign-off's routing check, which failed in the run only on its stale pending row and passed 5 of 5 with `--only lvs,routing` after the row was taken out (R21: 54 and 52; R17 before the ECO: 83 and 65) | R23, ECO stage, `make signoff` and `signoff run --only lvs,routing` |
| LVS (`lvs`) | no open, short or port miss | no short; the item failed in the run only on its stale pending row, and `--only lvs,routing` passed 7 of 7 after the row was taken out (R21: 11 shorts) | R23, `make signoff` and `signoff run --only lvs,routing` |
| DRC (`drc`) | no violation | pass | R23, `make signoff` |
| window read path wire | at most 100 um routed | 96.0 um routed, none of 512 over 100 um (R21: 96.3 um; R17: 96.7 um; 74.0 um by placement) on the bit-plane floorplan; R2's single region: 451.8 um, 510 over 100 um | R23, layout check on the final database |

The design is one level, so sign-off's flat timing of the routed block is its
only timing, and no separate flat-timing script exists.

## RTL freeze and outline

The RTL was frozen at commit d8dc770, which added the camera port slice that
run X2 called for. Commits a8092f7 and b08a75f changed it for faults shown by
failing tests and by the design review (the fetch planner, the window's two
lead columns and the command link's resets, `runs/r26_rtl_mend.rst`). A
later RTL change needs a reason from a report, a review or a failing test,
and is recorded in `runs/`.

The frozen outline is a die of 310.878 x 196.560 um (61,106 um2) with a core
of 306.558 x 192.240 um (58,933 um2), 1.58:1 with the long edges north and
south. `flow/floorplan.tcl` holds it fixed, and still prints the core that
the synthesized area asks for, so that a netlist that outgrows it is seen.
It holds the cells, taps and the ten macros at 47.2% utilization after
placement and 50% after the clock tree and its hold buffers (run R1). TAPS
is 16: synthesis at 12 taps would save 11% of the cells but cut the
throughput to 101.9 Mpixel/s, below the 140 Mpixel/s limit (run S1).

## What is closed and what is open

Closed:
- specification, interface and review documents (`doc/`)
- the bit-exact reference model and its tests (`model/`, `tests/`)
- the full-size RTL at 16 taps with the camera port slice, frozen at d8dc770
  and changed at a8092f7 and b08a75f for the faults of design review cases
  3.1, 3.10 to 3.13, 4.6 and 4.7; every legal grid now gives the model's
  costs, clamped runs included
- the self-checking testbench with eleven runs, coverage in CI, also run at
  12 taps (`make bench12`), and the link reset bench (`make link-reset`),
  which applies the resets to the link's flops one edge apart; each new
  check fails on the RTL before commit a8092f7 (or b08a75f for the link's
  two later cases)
- constraints for the `func` and `shift` modes, and the flow scripts of every
  stage from synthesis to GDS and the hand-off views, with `make signoff`
- scan chains by location, and the scan shift simulation with its self-test
  (all eight chains flush on the R2 final netlist); since R5 the tree stage
  puts the chains in clock-tree order, and all eight flush on R5's tree
  database in that order
- the clock trees of R1: SRAM clock pins on the register tree, port registers
  within 37.6 ps of the mean arrival at every corner on the routed layout
- global routing of R2 on M2 to M7 with no overflow (1,378,945 um, 12.6
  minutes)
- the first full pass: one `make signoff` run completed on R2's GDS in both
  modes at every corner (SIGNOFF FAIL, every failing item listed), with LVS,
  DRC, IR drop and power passing
- the window read paths (design review case 3.6): on R17's routed layout of
  the bit-plane floorplan the longest of the 512 is 96.7 um of routed wire,
  none over 100 um, with +172.8 ps of setup at SS on all of them; 96.0 um
  on R23's layout after the ECO
- the routed ECO runs to a database (R21): the router checker's markers and
  the changed nets are routed again, and the stage retries on DRT-1231
  with the named pins' nets; sign-off's record (`runs/signoff.csv`) holds
  R23's figures
- routing and LVS on R23's layout: the ECO's route (ten passes, starting
  with the pins of `flow/eco_pins.txt`) left no router violation, and
  sign-off's routing check and LVS found none; the route's last 61
  violations went in its final ("stubborn tiles") pass

Open (each stands in `signoff/pending` where the `signoff` command judges it):
- the layout of the current RTL (commit b08a75f): run R26 is routed with
  416 violations left after six passes; its routed ECO, final stages and
  sign-off run are still to come. The pending rows and every
  layout figure below are of R23, whose RTL is that before commit a8092f7
- a STATUS write that clears a flag and completes just before an APB reset
  can be lost (design review case 4.10); the interface says so
- mutant 96 of the revised fetch planner survives the testbench: it adds
  fetches, and on one constructed right grid starts a sweep 4 cycles late,
  within the idle cycles that the specification allows, with every beat
  equal to the model (design review case 3.9)
- timing on R23's layout (R17's after the routed ECO of R22's repair
  step): setup -4.9 ps at SS on 3 endpoints of the right window's read
  cone (TNS -0.01 ns), and hold -1.3 ps at FF on one SRAM write-data pin;
  every other endpoint meets setup and hold at SS, TT and FF (R21: -185.0
  ps on 7 SRAM pins behind delay cells left at the macro's corner; R17
  before the ECO: -40.3 ps on 39 endpoints, -1.8 ps on 8). Fixing them
  needs another ECO round, about 3 h 20 min with its route
- the tree and global-route stages' chains now start at the endpoint's
  pin (`flow/hold_chains.tcl`; run R24 through global route: no chain
  cell more than 22.2 um from its load against 106.6 um, 561 fewer cells,
  the stage in 853 s at 3 threads, but hold at FF -2.0 ps on one endpoint
  by the estimate against +7.1 ps). The change is not routed, and R23's
  layout is built without it (`runs/r24_chains_at_pins.rst`)
- the ECO's stage takes 3 h 0 min at 47.8 GB (R23): three of its ten
  passes (the router's "guides tiles" passes) ran on about one core each,
  20 minutes apiece for 27 fewer violations, and the last pass took the
  remaining 61
- detailed routing of the current flow: R17 is its only layout routed to
  the end (83 violations after six passes). R11, R13 and R15 were stopped
  after two to four passes; the window planes and the fetch planners hold
  most of the violations of the middle passes, and the west window plane
  above the select band is placed with twice the net length of the others
  (R17 to R20), for a reason not yet found
- machine time: `make signoff` from an empty build within 6 hours at a
  pinned thread count, with detailed routing under 40 GB, is not met.
  On the machine of run R17 the stages up to the final views took 4 h 9 min
  in sequence (synthesis 79 s, placement 500 s, tree 963 s and global route
  1,822 s at 8 threads, detailed routing 11,126 s at 14 threads, final 69 s,
  timing 354 s), and the router peaked at 47.8 GB. With the views (194 s),
  the GDS (21 s) and the sign-off run (4,648 s, peak 18.5 GB) the stages
  add up to 5 h 30 min; they ran as several make commands, so no single
  `make signoff` from an empty build has been timed. The memory target is
  missed by 7.8 GB. Tried: the global route
  stage's repairs without the resistance-aware reroutes (R11: 74 to 43
  minutes), two allocator settings (R13: the growth is the router's own
  data), the window padding and freer M2 and M3 (R14 and R15: 12% fewer
  first-pass violations, the same memory), and shared balancing stages
  (R16 and R17: 6% fewer violations after the second pass, the same memory)
- the global route stage takes 43 minutes since the router's
  resistance-aware mode is off for the reroutes inside each repair command
  (R11; 74 to 86 minutes before)
- the installed OpenROAD has no layer range for single nets, so the
  through-bus nets are not held to M5 and M7; the resistance-aware layer
  choice puts 95% of their guide length there (R11's probe on R10's route)
- the first setup repair at global route loses 71 ps with TT loaded beside
  SS and FF under the old route (R8); under the resistance-aware route both
  reach 0.0 ps (R9), and why TT mattered before was not found
- 10 max-slew misses at SS (worst 368.3 ps against 320 ps), 4 at TT and 4
  at FF on R23's layout: the four NOR2x1 inputs on one 139 um net behind one
  BUFx3 (`net19063`), the input of a delay cell 95 x 122 um from the port
  buffer of `scan_in_6`, two inputs behind one AO21x1 over 52 um, and three
  delay-cell outputs just over; no capacitance miss (R21: 19, 7, 4 and 2
  capacitance misses; R17: 248, 22, 35 and 1; R2: 979 and 2)
- detailed routing: R17 ended its six passes with 83 violations in 3 hours
  at 14 threads, with a peak of 47.8 GB (R2: 11 violations, 2 of them found
  by sign-off, in 4 h 39 min at 12 threads on a slower machine)
- `rtl` in R21's whole run: Yosys died with SIGSEGV inside the check at
  the default 8 MB stack. With the stack raised by `make signoff`, R23's
  whole run passed it; that the stack was the cause is not proven
- no decap cells: fill uses filler cells only, placed after detailed routing,
  because decap cells placed there can break spacing to the router's M1
  patches. Placing them before detailed routing adds instances for the
  router to read (R1's fill before routing was 60% of its instances), and
  with the router already over the session's time and memory it is not
  done yet
- the RTL comparison cannot pair registers that synthesis merged (case 3.7).
  The flow keeps every register since run R4, and R17's sign-off run and
  the rerun of the check on R21's build found no difference
- the cell count is about twice the plan's estimate, so the outline was
  derived from the measured area, not the plan's 262 x 164 um
- Yosys ran away in its `opt_clean` pass during synthesis in two CI
  rehearsals on clean clones: at the default 8 MB stack it died with a
  segmentation fault (commit 20a13dc), and with the stack raised to the
  hard limit it grew to 40 GB until the kernel killed it (commit 1cee913).
  Seven other runs of the same inputs passed with a peak of 1.4 GB and
  wrote the same netlist. The cause is not found. `flow/synth.sh` now caps
  Yosys at 16 GB, so that a runaway ends early, and makes a run that dies
  once more
- weaknesses listed in `doc/design_review.rst` (cases 3.1 to 3.9), among them
  three surviving mutants that no input reaches (3.9); mutant 95 is
  not worked through to the end

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the ORFS
ASAP7 platform under `$FLOW_HOME`, GNU make and Python 3 with pytest (`.ci/run` installs pytest 9.0.2 from PyPI,
since the machine does not carry it).

## Test command

    make ci

CI runs this through `.ci/run`, which installs pytest first. `make ci` runs
its parts side by side, and each part prints its output when it ends. The
model tests, the four-state reset check, the link reset bench (`make
link-reset`), the testbench at 12 taps (`make bench12`) and `signoff run
signoff/caelum_dcf.toml --only lock,design,bench,coverage,mutants` (coverage
must reach 90% of lines and branches) need only the sources, so they run
beside the flow. The flow goes from synthesis through global placement, the
scan chains and legalization, and stops there (`make place-legal`, which runs
the placement stage with `PLACE_STOP=legal` and writes `4_2_legal.odb`).

These checks then run side by side on that database:

- the placement stage's closing checks, which are the constraints, a legal
  placement, the macros and every supply pin (`scripts/ci_place.tcl`)
- the power grid with every placed cell, one session for VDD and one for VSS
  (`scripts/ci_grid.tcl`)
- `signoff run --early`
- the floorplan check, then its negative test, in one session

The floorplan check prints a failure whose key stands in `signoff/pending` (a
row without a colon) as a listed miss and does not count it. Every other
failure stops CI. At `THREADS=8` CI took 22 minutes on a clean clone of
commit 26123d8 (`runs/c3_ci_time.rst`). With the bit-plane regions, `.ci/run` on a
clean clone of commit 4430311 passed with an empty HOME in 1,538 s (25.6
minutes) while a detailed-routing probe ran at 8 threads beside it; no
time on an idle machine was taken. On a clean clone of commit 1bc09db, `.ci/run` passed
with a cleared environment and an empty HOME in 540 s, beside the routed
ECO's repair step; the rehearsal just before, on commit 1cee913, failed in
synthesis when Yosys ran away (see the open items), which `flow/synth.sh`
now meets with a memory cap and a second attempt.

## Building

    ln -s /var/cache/caelum/build build   # optional: keep results outside the checkout
    make place THREADS=8                  # synthesis to detailed placement
    make gds views THREADS=8              # clock tree, routing, final views and GDS
    make gds views ECO=1 ROUTE_THREADS=12 # the same from the routed ECO's database
    make signoff THREADS=8                # everything above, then the whole sign-off
    make handoff HANDOFF_RUN=<run>        # hand-off views and manifest in build/caelum_dcf/handoff
    make count12                          # synthesis at 12 taps, for the count
    make cases                            # regenerate tests/cases from the model

Each stage writes `build/caelum_dcf/N_stage.odb` (or `1_synth.v`) with a log
and reports, and is redone only when the content of its inputs changes.
The routing stages count `ROUTE_THREADS` among their inputs, because the
router's result depends on its thread count: give every later make command
the `ROUTE_THREADS` that built the routed database, or make routes it again
(run R17 lost its routing log and reports that way).

| stage | target | output |
|---|---|---|
| synthesis | `synth` | `1_synth.v` |
| floorplan, macros, pins, taps, scan swap | `floorplan` | `2_floorplan.odb` |
| power grid | `pdn` | `3_pdn.odb` |
| placement, scan chains, repair | `place` | `4_place.odb` |
| placement up to legalization, for CI | `place-legal` | `4_2_legal.odb` |
| clock trees and repair | `cts` | `5_cts.odb` |
| global route and repair at global route | `global-route` | `6_1_global_route.odb` |
| detailed route and fill | `route` | `6_route.odb` |
| routed timing ECO: repair, delay cells, global route | `eco-repair` | `6_eco_grt.odb`, `6_eco_cells.txt` |
| routed timing ECO: detailed route, fill | `eco` | `6_eco.odb` |
| final database, netlist, parasitics | `final` | `6_final.odb`, `6_final.v`, `6_final_*.spef` |
| final timing of both modes | `sta` | `6_final_func.sdc`, `6_final_shift.sdc`, `reports/final_*.txt` |
| timing models and abstract, one session a corner | `views` | `caelum_dcf_SS.lib`, `caelum_dcf_FF.lib`, `caelum_dcf.lef` |
| GDS | `gds` | `6_final.gds` |

`make signoff` runs `signoff run signoff/caelum_dcf.toml` (both modes, every
corner) and the project's own checks: the scan shift simulation through every
chain of the final netlist and its self-test, the four-state reset check, and
the layout check on the routed database (SLVT share, utilization, window
register file region, routed read-path wire, pin sides). It runs every part
even when one fails, and fails if any did.

While you work on built stages, `make signoff-parts SIGNOFF_PART_THREADS=2`
runs the sign-off groups side by side (function, logic, timing, decks, the
layout checks, and power with IR drop), each with its own `--out` under
`build/signoff/parts/` and its wall time and peak memory in `PART.time`. It
builds nothing first. The goals and the run record need figures from every
check, so only the whole run of `make signoff` judges them and gives a
verdict; a part ends with `SIGNOFF PARTIAL` or `SIGNOFF FAIL`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `caelum_dcf` is the top |
| `tb/` | top-level testbench, own macro models, four-state reset and scan shift benches |
| `model/` | Python reference model and the case generator |
| `tests/` | model tests and the generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | layout check, scan shift check, reset check, layout pictures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration guide for the top level (`doc/integration.rst`) with its generated figures, layout pictures |
| `runs/` | run table, run records and sign-off report excerpts |
