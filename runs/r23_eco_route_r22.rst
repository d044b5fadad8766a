====================================
R23: routed ECO of R22's repair step
====================================

Run R23 takes R22's repair step on R17's routed layout (each new delay
cell moved to the pin that it drives, ``runs/r21_eco_route_r17.rst``)
through the ECO's detailed route with eleven passes at most and the pins
of ``flow/eco_pins.txt`` routed again from the first attempt. The stage
scripts are those of commit 1bc09db.

Two starts
==========

The first start (``make eco ROUTE_THREADS=14`` at 08:29 on commit
1bc09db) was stopped by the end of its session in the fourth pass, with
no database: 11,963 / 1,638 / 1,335 violations after passes 0 to 2. The
second start, at 09:33 on commit 8e48e0e (the same stage inputs; only
records differ from 1bc09db), repeated those three figures exactly at the
same thread count and ran to the end. ``6_eco_grt.odb`` (the repair step)
was kept from the first start; its digest matched the stage inputs.

ECO route
=========

.. code-block:: text

   eco_route.sh: 1716 violations before the route
   eco_route: 1716 violations on the database before the ECO's route, 687 of their nets routed again
   eco_route: 3 nets of pins without an access point, 690 kept nets routed again in all
   eco_route: detailed route               10621 s
   eco_route: 0 routing violations left
   eco_route: wrote build/caelum_dcf/6_eco.odb
   6_eco.odb: done in 10817 s

One attempt: the seeded pins kept DRT-1231 away, which had stopped R17's
halo attempt and R21's first attempt in the third pass.

.. list-table::
   :header-rows: 1

   * - pass
     - kind
     - violations, R23
     - elapsed
     - CPU
     - violations, R21 (second attempt)
   * - 0
     - optimization
     - 11,963
     - 16 min 17 s
     - 3 h 22 min
     - 12,492
   * - 1
     - optimization
     - 1,638
     - 17 min 33 s
     - 3 h 30 min
     - 1,660
   * - 2
     - optimization
     - 1,335
     - 10 min 5 s
     - 1 h 29 min
     - 1,357
   * - 3
     - optimization
     - 216
     - 14 min 24 s
     - 1 h 28 min
     - 210
   * - 4
     - optimization
     - 123
     - 11 min 16 s
     - 30 min
     - 130
   * - 5
     - optimization
     - 88
     - 14 min 36 s
     - 21 min
     - 54 (R21's last pass)
   * - 6
     - guides tiles
     - 71
     - 20 min 39 s
     - 26 min
     - -
   * - 7
     - guides tiles
     - 61
     - 20 min 47 s
     - 22 min
     - -
   * - 8
     - guides tiles
     - 61
     - 18 min 30 s
     - 20 min
     - -
   * - 9
     - stubborn tiles
     - 0
     - 29 min 38 s
     - 6 h 5 min
     - -

Peak memory of the router 47.8 GB (its own count; 14 threads). The three
"guides tiles" passes ran on about one core each (CPU time close to the
elapsed time), so an hour of the stage went to 27 fewer violations; the
"stubborn tiles" pass took the last 61. The stage took 3 h 0 min in all.

Sign-off run on R23
===================

``make signoff ECO=1 ROUTE_THREADS=14 THREADS=12 SIGNOFF_ARGS=--record``,
started at 12:34 on commit 8e48e0e as soon as the ECO stage ended, took
1 h 9 min 50 s with a peak of 14.7 GB (``/usr/bin/time``), and wrote
``runs/signoff.csv``. The final stages (final database 61 s, GDS 18 s,
views, timing report) ran inside it. Excerpt of ``build/signoff_run.log``:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 471 s
   FAIL  lvs          7 of 8 items passed, 540 s
           fail pending/*: nothing fails under the pending row caelum_dcf:lvs: remove the row
   PASS  drc          3 of 3 items passed, 804 s
   OPEN  electrical   7 of 13 items passed, 1426 s
           fail slew/func/SS: 10 pins over; worst _102448_/B 0.3683 ns (at most 0.32), _102434_/B 0.3681 ns (at most 0.32)
           fail slew/func/TT: 4 pins over; worst _102448_/B 0.3478 ns (at most 0.32), _102434_/B 0.3476 ns (at most 0.32)
           fail slew/func/FF: 4 pins over; worst _102448_/B 0.341 ns (at most 0.32), _102434_/B 0.3407 ns (at most 0.32)
           fail slew/shift/SS: 10 pins over; worst _102448_/B 0.3683 ns (at most 0.32), _102434_/B 0.3681 ns (at most 0.32)
   OPEN  slack        42 of 45 items passed, 1431 s
           fail setup/func/SS: -0.00485 ns (at least 0), read_path_right.g_tap[10].interp.sample[4]$_DFF_P_/QN to read_path_right.g_tap[10].interp.top[11]$_DFF_P_/D; 3 of 37518 endpoints miss, by 0.008512 ns in all
           fail hold/func/FF: -0.001309 ns (at least 0), ingress_left.queue_head[109]$_DFF_P_/QN to row_buffer_left.g_bank[3].bank.ram/wd_in[92]; 1 of 37515 endpoints miss, by 0.001309 ns in all
           fail hold/shift/FF: -0.001309 ns (at least 0), ingress_left.queue_head[109]$_DFF_P_/QN to row_buffer_left.g_bank[3].bank.ram/wd_in[92]; 1 of 37509 endpoints miss, by 0.001309 ns in all
   PASS  clocks       16 of 16 items passed, 3029 s
   PASS  ir           2 of 2 items passed, 3415 s
   FAIL  routing      5 of 6 items passed, 3657 s
           fail pending/*: nothing fails under the pending row caelum_dcf:routing: remove the row
   SIGNOFF FAIL caelum_dcf (not signed off): 24 passed; failed: routing, lvs; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing`` and ``lvs`` failed only on their pending rows: sign-off's
routing check and LVS found nothing (R21: 52 routing violations, 11 LVS
shorts), and the rows were taken out of ``signoff/pending`` after the run.
``rtl`` passed with the raised stack. After the rows were taken out,
``signoff run signoff/caelum_dcf.toml --only lvs,routing --out ... -j 8``
on the same build (commit a28d700's pending file) gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 180 s
   PASS  routing      5 of 5 items passed, 814 s

Figures of the run (``runs/signoff.csv``): setup -4.85 ps at SS (R21:
-185.0), hold -1.3 ps at FF (R21: -1.3), power 105.2 mW at TT, 1,147,820 um
of wire, 16,662 um2 of cell area.

The misses that remain, read from sign-off's reports and the final
database:

- setup at SS on three endpoints of the right window's read cone:
  ``read_path_right.g_tap[10].interp.top[11]`` (-4.9 ps),
  ``read_path_right.window_rf.pixel_store[2][14]`` (-2.7 ps) and
  ``read_path_right.g_tap[14].address.select_right[16]`` (-1.0 ps);
- hold at FF on one SRAM write-data pin, the same endpoint and figure as
  R21;
- slew: the four NOR2x1 inputs ``_102448_/B``, ``_102434_/B``,
  ``_102568_/B`` and ``_102520_/B`` sit on one net (``net19063``), which
  a BUFx3 (``wire19064``) drives over a span of 138.7 x 15.1 um; the
  input of ``hold_chain_10018718`` sits 95.5 x 122.0 um from the port
  buffer of ``scan_in_6`` that drives it; ``_145255_/A2`` and
  ``_143564_/A2`` share one AO21x1 output over 52.3 um; the other three
  are delay-cell outputs just over the limit. No capacitance miss (R21:
  2).

The project's own checks in that run passed: scan shift through all
eight chains and its self-test, the four-state reset check, and the layout
check (``check-final``):

.. code-block:: text

   check_floorplan: pass SLVT share 5.9% of 116557 standard cells (limit 32%)
   check_floorplan: pass 512 window read paths, longest 96.0 um of routed wire, 0 over 100 um
   check_floorplan: pass 8 scan chains, one clock each (0:2475 1:2476 2:2476 3:2475 4:2476 5:2476 6:2476 7:286)
   check_floorplan: passed

Hand-off: ``make handoff ECO=1 ROUTE_THREADS=14 HANDOFF_RUN=R23``,
``handoff-check``, ``handoff-selftest``, ``integration-figures`` and
``integration-figures-selftest`` passed; the routed picture is drawn from
R23's GDS.

A make of ``routed-picture`` without ``ECO=1 ROUTE_THREADS=14`` began to
rebuild the routing stage (its digest holds the thread count) and was
stopped within a minute; the stage's database was untouched, its digest
was written again by the make formula, and every stage then read up to
date. Its log of the R17 route was overwritten by that start.

CI rehearsal
============

``.ci/run`` on a clean clone of commit ed4b1db, with an empty HOME and
only PATH set, passed in 749 s (``ci: passed in 749 s``), while the
``--only lvs,routing`` run above used 8 threads beside it for its first
minutes.
