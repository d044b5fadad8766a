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
The routed picture of run R28 follows the sign-off status.

## Sign-off status

The current RTL's layout is signed off: `make signoff ECO=1 ROUTE_THREADS=14
THREADS=12 SIGNOFF_ARGS=--record` on commit b36d82b (run R29, record in
`runs/r29_eco_swap_r28.rst`) ended with

    SIGNOFF PASS caelum_dcf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only a `SIGNOFF PASS` of the installed `signoff` command counts. The layout
was built over several make commands (R26 from an empty build, R27's routed
ECO, R28's last ECO step, R29's threshold voltage swap), so this is not the
from-empty run that release 1.0 asks for (open items below). The project's
own layout check still lists one miss, 3 of the 512 window read paths over
100 um of routed wire, which stands in `signoff/pending`.

The RTL changed at commits a8092f7 and b08a75f, and at 79fc675 in a
declaration that changes no gate (below). The fetch planner now closes a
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

After R28, the right window's storage is declared with the 22 columns that
are written rather than 24 (`rtl/dcf_window_rf.sv`). Nothing that is read
or written changes; the flops now carry the same numbers in the RTL and in
the netlist. Trial X4 (`runs/x4_window_array.rst`) synthesized it, built
the floorplan, and ran sign-off's RTL comparison on that database, which
passed every item; the bench, coverage, mutants (same scores and
survivors), `make bench12`, `make link-reset` and the four-state reset
check pass on it. Its synthesized netlist is byte for byte R26's (sha256
4d6b1b93...), so every later stage of R26 to R29 stands for it.

### Layout of the current RTL (R26 to R29)

Run R26 laid out the RTL of commit b08a75f from an empty build with the stage scripts of
commit b08a75f; its detailed routing at 14 threads left 416 violations
after six passes (2 h 39 min, peak 47.4 GB), and the flow's timing read
-30.0 ps of setup at SS and -8.7 ps of hold at FF. Run R27 took it through
the routed timing ECO (commit 9cc42b0: setup repaired to 8 ps, slew and
capacitance to 10% inside their limits; 258 hold delay cells, 413 cells
changed), whose route left 3 violations after 4 h 0 min, and whose
legalization kept three wire buffers in the window regions of their
drivers, 115 to 130 um from their loads, which cost 49.7 ps of setup at
SS (`runs/r27_eco_route_r26.rst`).

Run R28 ran the last ECO step (`make eco-clean ECO=1 ROUTE_THREADS=14`,
stage scripts of commit b91796c) on R27's database: it moved eleven
buffers of the ECO out of the window regions and halfway to their loads,
and routed again the nets of the route's 3 markers and of the pins without
an access point. Its detailed route reached 0 violations after eight
passes in 1 h 59 min at 14 threads (peak 47.8 GB). Its first sign-off run
(commit f847ff4) failed the RTL comparison on 528 registers of the right
window, whose storage the RTL declared with 24 columns of which 22 are
written; the RTL's declaration change of commit 79fc675 (design review
case 3.14) mended that without changing the netlist. Its second run
(commit 4cf5ad6) ended SIGNOFF OPEN on one slew pin at SS, `place8470/A`
at 327.1 ps against 320 ps, the input of a BUFx6f 48 um from its AO21x1
driver (`runs/r28_eco_clean_r27.rst`).

Run R29 added the `eco-swap` stage (`flow/eco_swap.tcl`), which swaps the
driver of each pin over the slew limit at SS from LVT to its SLVT twin.
The two abstracts have the same outline and pins, so no wire moves. On
R28's database it swapped the one AO21x1, and the pin's slew at SS fell
to 287.0 ps (a probe of R29's final database). Setup (+4.0 ps at SS) and hold (+4.5 ps at FF) are met at every
corner in both modes, routing has 0 violations, opens and shorts, and
LVS, DRC, IR drop, the clocks, the RTL comparison, the final netlist's
comparison with the synthesized one and the bench on both netlists pass.
The project's own checks in the same make command pass: the scan shift
through 8 chains and its self-test, the four-state reset check, and the
layout check, whose one failure is listed: 3 of the 512 window read paths
run on 100.1 to 104.3 um of routed wire.

![Routed layout](doc/images/routed.png)

The routed picture is drawn from R29's GDS (`make routed-picture ECO=1
ROUTE_THREADS=14` on commit b36d82b's build). The SRAM macros have no
layout in the kit and show as outlines.

### Earlier layouts

Runs R1 to R24 laid out the RTL before commit a8092f7. Their records are
in `runs/`, and `runs/README.rst` has the run table. The last of them to be
signed off was R23 (R17's routed layout after its routed ECO), with `make
signoff` on commit 8e48e0e: SIGNOFF FAIL with routing and lvs failed only
on stale pending rows, and open 3 setup misses of up to 4.9 ps at SS, one
hold miss of 1.3 ps at FF and 10 slew misses up to 368.3 ps. Its RTL
comparison passed.

## Targets and measured results

Figures come from run R1 (the stage inputs of commit 24dd20c), run B2 (the
workload on the RTL of commit b08a75f), run R26 (the current RTL laid out
from an empty build with the stage scripts of commit b08a75f), run R28
(R26's layout after the routed ECO of R27 and the last ECO step) or run R29
(R28's database after the threshold voltage swap, signed off with `make
signoff` on commit b36d82b), as the last column says. R29's sign-off gives
the same figures as R28's two runs except the slew, so the rows that name
R29 held on R28 as well. R1 is a layout of the RTL before commit a8092f7.
`runs/README.rst` has the run table and a record of each run that decided
something.

| target | limit | measured | run |
|---|---|---|---|
| throughput (`bench_mpixel_per_s`) | at least 140 Mpixel/s | 140.61 | workload run on the RTL of commit b08a75f (B2: 140.61; R29's sign-off: 140.61) |
| testbench runs on the RTL | every run passes | 11 of 11 at 16 taps; 10 of 10 at 12 taps (`make bench12`, without the workload, whose limit holds at 16 taps); `make link-reset` 8 of 8 cases at both sizes | `signoff --only lock,design,bench,coverage,mutants` and the two targets on commit b08a75f |
| mutants (all / control) | 85% of 30 / 70% of 20 | 96.7% / 85% (29 of 30, 17 of 20; survivors 28, 96, 98 and 100, design review case 3.9) | `signoff --only design,bench,mutants` on the testbench of the commit that adds `plan_queue64` (RTL of b08a75f); the same survivors in R29's sign-off |
| line and branch coverage | 90% / 90% | 98.40% / 97.36% | commit b08a75f, and in CI |
| four-state reset check | no control output unknown | pass | `scripts/check_reset_x.sh`, also in R29's `make signoff` |
| cells at 16 taps (synthesis) | at most 144,000 (1.5 x 96,000) | 109,697 standard cells, 102,621 logic (R1 on the older RTL: 100,407 and 94,231) | R26's synthesis, count from R29's `make signoff` |
| placed worst setup slack at SS, `func` | no worse than -44 ps at placement | +3.4 ps (R1: +2.2 ps) | R26 |
| utilization | 47% at the start | 49% after placement, 51.1% of the core routed (R1: 47.2% after placement) | R26, R28 |
| outline | about 1.6:1, long edges north and south | die 310.878 x 196.560 um (1.58:1) | R1, unchanged in R28 |
| SLVT share | at most 32% of cells | 5.2% of 121,622 routed cells (R1: 6.7% placed) | R29, layout check |
| scan shift through every chain | every chain flushes | 8 of 8 chains on the final netlist, and its self-test | R29, `make signoff` |
| bench on the synthesized and final netlists (`gatesim`) | every run passes from four starts | 22 of 22 (eleven tests on each netlist) | R29, `make signoff` |
| RTL comparison (`rtl`) | every point proved | 7 of 7 items; the first run on commit f847ff4 failed 528 registers of the right window's storage and readers, which the RTL's declaration change of design review case 3.14 mended without changing the netlist. R23 on the older RTL: 7 of 7 | R29, `make signoff` (R28's second run: the same) |
| setup and hold at SS, TT and FF, routed, both modes (`slack`) | no negative slack | met: setup +4.0 ps at SS, hold +4.5 ps at FF (R27 before the last ECO step: setup -49.7 ps at SS by the flow's timing; R23 on the older RTL: -4.9 ps and -1.3 ps) | R29, `make signoff` |
| max slew and capacitance (`electrical`) | within Liberty's and the SDC's limits | 0 pins over 320 ps in both modes: worst 302.5 ps at SS, 299.7 ps at TT, 315.3 ps at FF; no capacitance miss (worst 17.4 of 23.04 fF). R28 before the swap: 1 pin at SS (`place8470/A`, 327.1 ps); R23: 10, 4 and 4 slew pins | R29, `make signoff` |
| clock pin slew at TT (`clocks`) | at most 60 ps | 48.8 ps, 0 of 19,279 pins over | R29, `make signoff` |
| port registers against the mean clock arrival (`clocks`) | within 44.45 ps | 34.1 ps at SS, 25.4 ps at TT, 22.6 ps at FF | R29, `make signoff` |
| static IR drop (`ir`) | 3% per rail | 10.56 mV (1.51%) on VSS, 9.44 mV (1.35%) on VDD | R29, `make signoff` |
| power at TT with the workload's activity (`power`) | reported | 106.5 mW (57.7 mW macros, 15.9 mW clock) | R29, `make signoff` |
| router violations after detailed routing (`routing`) | none | 0 left by the last ECO step's route after eight passes, 0 violations, opens and shorts by sign-off's routing check (R27's ECO route: 3) | R28's last ECO step, R29's `make signoff` |
| LVS (`lvs`) | no open, short or port miss | 7 of 7 items: no short, 0 of 122,012 nets open, every port labelled | R29, `make signoff` |
| DRC (`drc`) | no violation | pass | R29, `make signoff` |
| window read path wire | at most 100 um routed | 104.3 um, 3 of 512 over 100 um (100.1, 102.5 and 104.3 um), a listed miss; R23 on the older RTL: 96.0 um, none over | R29, layout check on the final database (R28: the same) |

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
  3.1, 3.10 to 3.13, 4.6 and 4.7, and after R28 for case 3.14; every legal
  grid now gives the model's costs, clamped runs included
- the self-checking testbench with eleven runs, coverage in CI, also run at
  12 taps (`make bench12`), and the link reset bench (`make link-reset`),
  which applies the resets to the link's flops one edge apart; each new
  check fails on the RTL before commit a8092f7 (or b08a75f for the link's
  two later cases)
- constraints for the `func` and `shift` modes, and the flow scripts of every
  stage from synthesis to GDS and the hand-off views, with `make signoff`
- scan chains by location in clock-tree order, and the scan shift
  simulation with its self-test
- the window read paths on the old RTL (design review case 3.6): the
  bit-plane floorplan kept every one of the 512 under 100 um of routed wire
  on R23's layout (96.0 um at most)
- the routed ECO as scripted stages: repair with margins on the extracted
  parasitics, delay cells at their pins, the router checker's markers and
  the changed nets routed again, and a retry on DRT-1231 with the named
  pins' nets; then the last ECO step, which takes far buffers out of the
  window regions and routes the markers' nets again
- the routed ECO's slew misses by threshold voltage swaps that move no
  wire (`eco-swap`)
- sign-off of the current RTL's layout: R29's `make signoff` gives SIGNOFF
  PASS. It meets setup and hold at SS, TT and FF in both modes (+4.0 ps
  setup at SS, +4.5 ps hold at FF), has no slew or capacitance miss, 0
  router violations, opens and shorts, and passes LVS, DRC, IR drop, the
  clocks, the RTL comparison, the final netlist's comparison with the
  synthesized one and the bench on both netlists

Open (each stands in `signoff/pending` where the `signoff` command judges it):
- 3 of the 512 window read paths of the signed-off layout (R28's wires)
  run on 100.1 to 104.3 um of routed wire, over the specification's 100 um (a listed miss of the
  layout check): each passes a placement buffer that drives one
  lead-column bit to 24 loads, whose routed tree reaches the path's load
  after 52 to 53 um of wire. Trial X5 (`runs/x5_fanout_split.rst`, stage
  `eco-paths`, not taken by the final stage) split those two buffers'
  fan-out and routed again to 0 violations in 2 h 55 min: 2 paths stay
  over, at 102.5 and 100.7 um, not yet traced
- `flow/eco.tcl` joins the repair's new buffers to the window region of
  their driver even when their loads lie far outside it (the cause of
  R27's slew misses; R23's, behind one BUFx3 on a 139 um net, look the
  same but were not traced). The last ECO step undoes it; the repair
  step itself is unchanged, so that the routed ECO of R27 rebuilds as it ran
- release 1.0: the release bars need a `make signoff` from an empty build
  that gives SIGNOFF PASS, and then `signoff run --release`; neither has
  been run on the current RTL
- a STATUS write that clears a flag and completes just before an APB reset
  can be lost (design review case 4.10); the interface says so
- mutant 96 of the revised fetch planner survives the testbench: it adds
  fetches, and on one constructed right grid starts a sweep 4 cycles late,
  within the idle cycles that the specification allows, with every beat
  equal to the model (design review case 3.9)
- machine time and memory: `make signoff` from an empty build within 6
  hours at a pinned thread count, with detailed routing under 40 GB, is not
  met. For R26 to R28 the stages took: synthesis 104 s, placement 624 s,
  tree 836 s and global route 1,317 s at 8 threads, detailed routing
  9,551 s at 14 threads (peak 47.4 GB), the ECO's repair 600 s and its
  route 4 h 0 min at 14 threads with two restarts on DRT-1231 (peak
  47.8 GB), and the last ECO step's route 1 h 59 min at 14 threads (R28,
  peak 47.8 GB), one of its passes 38 minutes on about one core; R29's
  threshold voltage swap took 232 s and its `make signoff` 81 min. The
  stages ran as several make commands, so no single `make signoff` from an
  empty build has been timed. Tried without a cure: the global route
  stage's repairs without the resistance-aware reroutes (R11), two
  allocator settings (R13: the growth is the router's own data), the window
  padding and freer M2 and M3 (R14, R15), and shared balancing stages (R16,
  R17)
- detailed routing leaves violations that only the ECO's ten-pass route
  clears: R26's six passes left 416 (R17: 83), most in the west column of
  window planes and on the left planner's entry clock nets. The west window
  plane above the select band is placed with twice the net length of the
  others (R17 to R20), for a reason not yet found
- the installed OpenROAD has no layer range for single nets, so the
  through-bus nets are not held to M5 and M7; the resistance-aware layer
  choice puts 95% of their guide length there (R11's probe on R10's route)
- no decap cells: fill uses filler cells only, placed after detailed routing,
  because decap cells placed there can break spacing to the router's M1
  patches, and placing them before detailed routing adds instances to a
  router that is already over the memory target
- the RTL comparison cannot pair registers that synthesis merged (case 3.7).
  The flow keeps every register since run R4
- the cell count is about twice the plan's estimate, so the outline was
  derived from the measured area, not the plan's 262 x 164 um
- Yosys ran away in its `opt_clean` pass during synthesis in two CI
  rehearsals on clean clones: at the default 8 MB stack it died with a
  segmentation fault (commit 20a13dc), and with the stack raised to the
  hard limit it grew to 40 GB until the kernel killed it (commit 1cee913).
  Other runs of the same inputs passed with a peak of 1.4 GB and wrote the
  same netlist. The cause is not found. `flow/synth.sh` caps Yosys at
  16 GB, so that a runaway ends early, and makes a run that dies once more
- `rtl` in R21's whole run: Yosys died with SIGSEGV inside the check at
  the default 8 MB stack. `make signoff` raises the stack, and the whole
  runs since passed the check; that the stack was the cause is not proven
- the first setup repair at global route lost 71 ps with TT loaded beside
  SS and FF under the old route (R8); under the resistance-aware route
  both reach 0.0 ps (R9), and why TT mattered before was not found
- weaknesses listed in `doc/design_review.rst`, among them the surviving
  mutants of case 3.9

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
minutes) while a detailed-routing probe ran at 8 threads beside it. On a clean clone of commit 1bc09db, `.ci/run` passed
with a cleared environment and an empty HOME in 540 s, beside the routed
ECO's repair step; the rehearsal just before, on commit 1cee913, failed in
synthesis when Yosys ran away (see the open items), which `flow/synth.sh`
now meets with a memory cap and a second attempt. On a clean clone of commit 529dfde,
`.ci/run` passed with a cleared environment and an empty HOME in 789 s on
an otherwise idle machine, on a clean clone of commit 79fc675 in 738 s
beside a placement run at 8 threads, on a clean clone of commit 4cf5ad6
in 1,295 s beside a sign-off run, and on a clean clone of commit b58cd02
(R29's records) in 656 s on an otherwise idle machine, and on a clean
clone of commit 0c6d939 (the trial stage added) in 759 s beside a timing
run.

## Building

    ln -s /var/cache/caelum/build build   # optional: keep results outside the checkout
    make place THREADS=8                  # synthesis to detailed placement
    make gds views THREADS=8              # clock tree, routing, final views and GDS
    make gds views ECO=1 ROUTE_THREADS=14 # the same through the routed ECO, its last step and the swap
    make signoff THREADS=8                # everything above, then the whole sign-off (ECO=1 ROUTE_THREADS=14 for R29)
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
| last ECO step: the route's markers and far window buffers, route, fill | `eco-clean` | `6_eco_clean.odb` |
| slew misses at SS: LVT drivers swapped to SLVT, no wire moved | `eco-swap` | `6_eco_swap.odb`, `reports/eco_swap.txt` |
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
