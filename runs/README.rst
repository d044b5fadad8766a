====
Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. The commit is the one the run was made from. A dash means the run
did not reach that figure. Slack is the worst setup slack at the SS corner in
the ``func`` mode, TNS its total, hold the worst hold slack at FF.
``signoff.csv`` is written by ``signoff run --record`` (``make signoff
SIGNOFF_ARGS=--record``) and holds the figures of the last recorded run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - f58f115
     - synthesis, 16 and 12 taps
     - -
     - -
     - -
     - -
     - -
     - 13,254 (16 taps), 11,840 (12 taps)
     - ``s1_trial_synthesis.rst``
   * - B1
     - f58f115
     - ``signoff --only lock,design,bench,mutants`` and ``--only coverage``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``b1_function.rst``
   * - P1
     - d8247ac
     - detailed placement
     - -23.3
     - -1.23
     - not timed
     - congestion 1.05 (estimate)
     - -
     - 14,968 (cells), 27,815 with macros
     - ``p1_placement.rst``
   * - X1
     - earlier netlist
     - clock tree, partial
     - -93.2
     - -45.6
     - -48.8 (FF)
     - -
     - -
     - -
     - ``x1_clock_tree_trial.rst``
   * - X2
     - P1 RTL
     - clock tree and global route, trial
     - -131.7 (global route)
     - -35.7
     - -72.6 (FF)
     - none
     - -
     - -
     - ``x2_tree_and_global_route.rst``
   * - B2
     - d8dc770
     - ``signoff --only lock,design,bench,coverage,mutants``
     - -
     - -
     - -
     - -
     - -
     - -
     - ``b2_function_slice.rst``
   * - C1
     - 2af07b3
     - CI (``make ci``), clean clone
     - +2.2 (placed)
     - 0
     - -
     - -
     - -
     - -
     - ``c1_ci.rst``
   * - R1
     - 24dd20c
     - detailed routing, first pass (stopped)
     - -37.3 (global route)
     - -0.04
     - -62.9 (FF, global route)
     - none
     - 38,733 after the first pass
     - 13,362 (synthesis)
     - ``r1_first_full_pass.rst``
   * - C2
     - 4392c95
     - CI (``make ci``), clean clone, frozen outline
     - +2.2 (placed)
     - 0
     - -
     - -
     - -
     - -
     - ``c1_ci.rst``
   * - X3
     - c10b541 with ``runs/x3_synth_cts.diff``
     - clock tree, trial of the register-keeping synthesis and a lower tree
     - +1.7 (after the tree)
     - 0
     - -10.0 (FF, after the tree)
     - -
     - -
     - 103,977 cells (synthesis)
     - ``x3_synth_and_tree.rst``
   * - R2
     - 1e85cf6 (R1's databases through the tree)
     - detailed routing (six passes), final views, GDS, ``make signoff``:
       SIGNOFF FAIL (clocks failed; rtl, routing, slack, electrical open)
     - -80.2 (routed, sign-off)
     - -3.23
     - -70.9 (FF, routed, sign-off)
     - none
     - 11 router violations, 2 by sign-off's routing check, 0 DRC markers
     - 16,621 (routed)
     - ``r2_routed_signoff.rst``
   * - R3
     - 6db9dc8 with ``flow/eco.tcl`` of 1348243 (first attempt), 2c790ae
       (second)
     - routed ECO on R2: hold chains, slew and setup repair, global route;
       detailed route stopped in pass 2 with DRT-1231, and the second
       attempt (neighbour nets rerouted) did not finish in the session
     - +0.6 (repair estimate)
     - 0
     - -
     - none
     - 1,852 after pass 1
     - -
     - ``r3_routed_eco.rst``
   * - R4
     - 8ab4ea9 (tree stage), rebuilt from 8ab4ea9 for the global route
     - synthesis to global route with repair; first detailed-routing pass
       probed to 50% and stopped
     - -68.0 (global route)
     - -1.16
     - -97.5 (FF, global route)
     - none
     - 9,150 at 30% of the first pass
     - 13,812 (synthesis), 126,392 cells
     - ``r4_keep_registers.rst``
   * - R5
     - e1ea56b
     - R4's placement, scan chains in clock-tree order, tree, global route
       with repair
     - -54.7 (global route)
     - -1.03
     - -77.9 (FF, global route)
     - none
     - -
     - 117,293 cells
     - ``r5_scan_order.rst``
   * - R6
     - cbcd9a0
     - R5's tree, global route with repair and hold chains; detailed
       routing at 14 threads stopped after its third pass
     - -125.9 (global route)
     - -1.15
     - -13.5 (FF, global route)
     - none
     - 39,352 after the first pass, 5,749 after the third
     - 119,394 cells
     - ``r6_hold_at_global_route.rst``
   * - R7
     - de161d1 with ``r7_route_global.diff``
     - R6's tree, global route with setup repair after the hold chains;
       cut off in that repair by a machine shutdown, no database
     - -125.9 (after the first setup repair)
     - -
     - -
     - -
     - -
     - -
     - ``r7_setup_after_hold.rst``
   * - R8
     - 363a01a, with ``r8/two_corner_variant.diff`` side by side
     - tree from an empty build; global route stopped after its first
       setup repair; probes of the route's wire layers
     - -125.9 with three corners loaded, -54.7 with two (after the first
       setup repair)
     - -1.07, -1.03
     - -77.9 (FF, after setup repair)
     - none
     - -
     - 115,941 cells after the tree
     - ``r8_corners_and_layers.rst``
   * - R9
     - f5db58f
     - R8's tree, global route with resistance-aware layers, SS, TT and
       FF loaded; stopped after the hold chains by an edit of the stage
       script during the run, no database
     - 0.0 (after the first setup repair)
     - 0
     - +0.3 (FF), +10.1 (TT)
     - none
     - -
     - -
     - ``r9_resistance_aware.rst``
   * - R10
     - 94bb336
     - R8's tree, global route with resistance-aware layers, SS and FF
       loaded, to the end of the stage; detailed routing started at the
       end of the session
     - 0.0 (global-route estimate)
     - 0
     - +10.0 (FF)
     - none
     - first pass stopped at 80%: 21,927 violations after 34 min 40 s
       at 12 threads (42.3 GB)
     - 117,115 cells
     - ``r9_resistance_aware.rst``
   * - C3
     - 26123d8
     - CI (``make ci``), clean clone, parts side by side, placement
       stopped after legalization; 1,341 s
     - -
     - -
     - -
     - -
     - -
     - -
     - ``c3_ci_time.rst``
   * - R11
     - 05ce92a
     - window cone in bit-plane regions: placement, tree, global route;
       one detailed-routing pass at 12 threads, then stopped
     - +2.1 (global-route estimate)
     - 0
     - +7.7 (FF)
     - none
     - first pass: 43,932 violations in 55 min (peak 47.7 GB)
     - 115,840 cells
     - ``r11_window_planes.rst``
   * - R13
     - caf2250
     - detailed routing of R11's global route database at 12 threads,
       stopped in the fourth pass; allocator probes
     - -
     - -
     - -
     - -
     - 43,932 / 13,769 / 12,651 after passes 0 to 2 (peak 47.4 GB)
     - 115,840 cells
     - ``r13_route_r11.rst``
   * - R14
     - b1b4a23
     - window cells padded, M2 and M3 adjustments 0.55 and 0.4:
       placement, tree and global route
     - +0.1 (global-route estimate)
     - 0
     - +9.5 (FF)
     - none
     - -
     - 116,473 cells
     - ``r14_window_padding.rst``
   * - R15
     - 1858b9f (route stage of the next commit)
     - detailed routing of R14's global route database at 12 threads
     - -
     - -
     - -
     - -
     - 38,660 / 9,054 / 8,106 after passes 0 to 2, stopped in pass 3
     - 116,473 cells
     - ``r15_route_r14.rst``
   * - R16
     - the commit of its record
     - balancing stages shared by sibling clock gates: tree stage on R14's
       placement, and global route
     - +1.0 (global-route estimate)
     - 0
     - +7.1 (FF)
     - none
     - -
     - 116,095 cells
     - ``r16_shared_balancing.rst``
   * - R17
     - 1c45b94
     - R16's flow from an empty build on a faster machine: the same figures
       to global route; detailed routing at 14 threads to the end; final
       stages, hand-off and ``make signoff`` (SIGNOFF FAIL: failed rtl,
       lvs, clocks, record; open routing, slack, electrical)
     - -40.3 (routed, sign-off)
     - -0.41
     - -1.8 (FF, sign-off)
     - none
     - 83 left by the router, 65 by sign-off; 10 LVS shorts
     - 16,630 (cells), 116,095 cells
     - ``r17_route_r16.rst``
   * - R18
     - c98c8f0 with ``r18_storage_strip.diff``
     - experiment at placement: each plane's storage flops fixed at its
       centre; not taken into the flow
     - +1.9 (placement)
     - 0
     - not timed
     - -
     - -
     - -
     - ``r18_storage_strip.rst``
   * - R19, R20
     - c98c8f0 with ``r19_mirrored_planes.diff``; c98c8f0 with
       ``r20_no_routability.diff``
     - diagnostics at placement: the west plane above the band is placed
       with twice the net length, whichever bit it holds; the routability
       mode is not the cause
     - +6.2, +2.7 (placement)
     - 0
     - not timed
     - -
     - -
     - -
     - ``r19_mirrored_planes.rst``
   * - R21
     - e719da5 (ECO route), R17's repair step
     - routed ECO on R17's layout: the router checker's marker nets and
       the changed nets routed again, second attempt after DRT-1231 to the
       end; final stages, hand-off and ``make signoff --record`` (SIGNOFF
       FAIL: failed rtl; open routing, lvs, slack, electrical)
     - -185.0 (routed, sign-off)
     - -0.30
     - -1.3 (FF, sign-off)
     - none
     - 54 left by the router, 52 by sign-off; 11 LVS shorts
     - 16,662 (cells), 116,557 cells
     - ``r21_eco_route_r17.rst``
   * - R22
     - the commit of its record
     - the ECO's repair step alone with each new delay cell moved to the
       pin that it drives; not routed
     - +85.6 (global-route estimate of every net)
     - 0
     - not judged
     - none
     - -
     - -
     - ``r21_eco_route_r17.rst``
   * - R23
     - 8e48e0e (stage scripts of 1bc09db), R22's repair step
     - routed ECO of R22's repair step (one attempt, ten passes, 0
       violations left by the router); final stages, hand-off and ``make
       signoff --record`` in 1 h 10 min, peak 14.7 GB (SIGNOFF FAIL: failed
       routing and lvs on their stale pending rows only; open slack,
       electrical)
     - -4.9 (routed, sign-off)
     - -0.01
     - -1.3 (FF, sign-off)
     - none
     - 0 by the router, 0 by sign-off; 0 LVS shorts
     - 16,662 (cells), 116,557 cells
     - ``r23_eco_route_r22.rst``
   * - R24
     - ed4b1db (run on 8e48e0e with that commit's change to
       ``flow/hold_chains.tcl`` and ``flow/eco.tcl``)
     - R17's placement through the tree and global route stages, 3 threads
     - 0.0 (global-route estimate)
     - 0
     - -2.0 (FF, estimate)
     - none
     - -
     - 115,534 cells
     - ``r24_chains_at_pins.rst``
   * - R25
     - a8092f7
     - empty build through the tree and the first global route (no
       overflow); stopped when b08a75f changed the link
     - +3.1 (after the tree)
     - 0
     - -8.1 (FF, estimate)
     - none
     - -
     - 122,434 cells after the tree
     - ``r26_rtl_mend.rst``
   * - R26
     - b08a75f
     - empty build through detailed routing at 14 threads (six passes,
       2 h 39 min, peak 47.4 GB), final stage and the flow's timing
     - -30.0 (routed, flow's timing)
     - -0.44
     - -8.7 (FF, flow's timing)
     - none
     - 416 left by the router
     - 121,265 cells
     - ``r26_rtl_mend.rst``
   * - R27
     - 9cc42b0 (ECO), b91796c (last step)
     - R26's routed layout through the routed ECO (repair, eleven-pass
       route in 4 h 0 min with two restarts), final stage and the flow's
       timing; the last ECO step stopped after two passes (586 left)
     - -49.7 (routed, flow's timing)
     - -0.13
     - +4.5 (FF, flow's timing)
     - none
     - 3 left by the ECO's route
     - 121,622 cells
     - ``r27_eco_route_r26.rst``
   * - R28
     - 19be774 (last ECO step, scripts of b91796c), f847ff4 and 4cf5ad6
       (sign-off)
     - R27's routed ECO through the last ECO step (eight-pass route in
       1 h 59 min), final stage, ``make signoff`` with SIGNOFF FAIL
       (failed: rtl; open: electrical), the hand-off views, and after the
       RTL's declaration change (same netlist) ``make signoff`` again with
       SIGNOFF OPEN (open: electrical, one slew pin)
     - +4.0 (routed, sign-off)
     - 0.0
     - +4.5 (FF, sign-off)
     - none
     - 0 left by the router, 0 by sign-off
     - 121,622 cells (17,254 um2)
     - ``r28_eco_clean_r27.rst``
   * - X4
     - 04c8614 with the window storage sized to its written columns (the
       RTL of the commit that adds the record)
     - synthesis and floorplan, ``signoff --only rtl`` on that database
       (every item passed) and the source checks of CI
     - -
     - -
     - -
     - -
     - -
     - -
     - ``x4_window_array.rst``
   * - R29
     - b36d82b
     - R28's routed database through the new ``eco-swap`` stage (one
       AO21x1 driver swapped from LVT to SLVT, no wire moved), final stage
       and ``make signoff``: SIGNOFF PASS
     - +4.0 (routed, sign-off)
     - 0.0
     - +4.5 (FF, sign-off)
     - none
     - 0 by sign-off (R28's wires)
     - 121,622 cells (17,254 um2)
     - ``r29_eco_swap_r28.rst``
   * - X5
     - 0c6d939
     - R29's database through the trial stage ``eco-paths`` (fan-out of two
       window buffers split, route again), final stage and timing outside
       the build, layout check; not signed off
     - +3.9 (routed, flow)
     - 0.0
     - +4.5 (FF, flow)
     - none
     - 0 left by the router
     - 121,624 cells
     - ``x5_fanout_split.rst``
