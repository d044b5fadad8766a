==========================================
R21: routed ECO's detailed route on R17
==========================================

Run R21 takes R17's routed ECO (its repair step ran in session of R17:
296 hold cells, 573 cells new, resized or moved, 1,031 nets without wires,
``6_eco_grt.odb``) through a detailed route written again. The repair step
was not run again; its inputs are unchanged.

What changed in the ECO's detailed route
========================================

R17's attempt (``runs/r17_route_r16.rst``) took the wires off every net of
every cell within 1,080 nm and one row of a changed cell, 6,789 nets beside
the 1,031 changed ones, and still stopped in the third pass on DRT-1231 (a
pin without an access point). That neighbour halo is gone. In its place:

- ``flow/eco_check.tcl`` runs the router's checker (``drt::check_drc``) on
  the repair step's database in a session of its own, and every signal or
  clock net that one of its markers names loses its wires too, so that the
  route takes up the layout's own violations (R17: 65 by sign-off's routing
  check, 10 LVS shorts) with the changed nets.
- ``flow/eco_route.sh`` runs ``flow/eco_route.tcl`` again when the router
  stops on DRT-1231, with the named pins' nets routed again as well, up to
  four attempts. It stops when an attempt fails for any other reason or
  names no new pin.

Attempt 1
=========

``make eco ROUTE_THREADS=14`` from 03:42 on commit 8ec0a00 with the
changed stage scripts (uncommitted then, committed with this record).

.. code-block:: text

   eco_route.sh: 1716 violations before the route
   eco_route: 1716 violations on the database before the ECO's route, 687 of their nets routed again

The checker took 212 s and 48.5 GB at 14 threads on ``6_route.odb`` in a
trial session (1,741 markers there, against the 83 that the routing stage's
last pass counted and the 65 of sign-off's check; most of the rest are
end-of-line keep-outs on M2 that neither counts). On the ECO's database it
found 1,716, on 687 signal and clock nets.

.. list-table::
   :header-rows: 1

   * - pass
     - violations, R21 attempt 1
     - time
     - violations, R17's ECO route (neighbour halo)
   * - 0
     - 12,482
     - 19 min 45 s
     - 21,729
   * - 1
     - 1,654
     - 23 min 55 s
     - 2,704
   * - 2
     - stopped at 90% on DRT-1231
     - 10 min
     - stopped at 90% on DRT-1231

Peak memory 47.8 GB, as before: the router's memory follows the die, not
the number of nets routed again. The attempt stopped on the same two pins
as R17's ECO route, whose nets neither the repair step nor the checker's
markers had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin read_path_right.generator.n2_x\[6\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin cost_fifo.g_entry\[11\].data\[7\]$_DFF_P_/D does not have access point

Attempt 2
=========

The second attempt routed the two pins' nets again as well (689 kept
nets in all) and ran the six passes to the end, with no DRT-1231:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 12,492
     - 19 min 2 s
   * - 1
     - 1,660
     - 24 min 46 s
   * - 2
     - 1,357
     - 16 min 15 s
   * - 3
     - 210
     - 18 min 18 s
   * - 4
     - 130
     - 14 min 28 s (28 min of CPU: few workers left)
   * - 5
     - 54
     - 7 min 13 s

.. code-block:: text

   eco_route: 2 nets of pins without an access point, 689 kept nets routed again in all
   eco_route: detailed route                6241 s
   eco_route: 54 routing violations left

The stage (checker and two attempts) took 2 h 48 min at a peak of 49.0 GB
(``/usr/bin/time``), of which the first attempt was about an hour. The 54
violations (17 shorts, 24 end-of-line keep-outs, 6 metal spacings, 4
end-of-line spacings, 3 cut spacings) lie 50 in the window's west planes
between x 99 and 120 um and y 70 and 110 um, on M2 to M4, and 4 at the
right fetch planner between x 44 and 47 um, two of them against an entry
clock net (R17's route: 83, most of them on those clock nets). The later passes each took less time
than the one before, and the router had not stopped gaining: pass 5 cut 130
to 54.

Final timing of the ECO's layout (flow's own report)
====================================================

``make signoff ECO=1 ROUTE_THREADS=14 THREADS=12 SIGNOFF_ARGS=--record``
built the final database, views and GDS from ``6_eco.odb``.
``reports/final_func.txt`` and ``final_shift.txt``:

.. code-block:: text

   func  SS  setup  worst   -185.0 ps  total       -303.7 ps
   func  SS  hold   worst     26.8 ps  total          0.0 ps
   func  TT  setup  worst     98.6 ps  total          0.0 ps
   func  TT  hold   worst     14.8 ps  total          0.0 ps
   func  FF  setup  worst    206.5 ps  total          0.0 ps
   func  FF  hold   worst     -1.3 ps  total         -1.3 ps
   shift SS  hold   worst     29.3 ps  total          0.0 ps
   shift FF  hold   worst     -1.3 ps  total         -1.3 ps

Hold at SS and TT went from -6.8 and -3.8 ps (the ECO's extraction of R17)
to +26.8 and +14.8 ps; one endpoint at FF is left at -1.3 ps. The
interpolator and select paths that missed setup on R17 (-40.3 ps) now
pass. The worst setup paths are new: the address and write-data pins of
the left row buffer's SRAMs, -185.0, -83.3 and -29.1 ps at banks 0, 1 and
3. The last stage of each is a new delay cell with 27.6 fF of wire:

.. code-block:: text

     1   10.4  148.3   46.2 1246.2 ^ _146087_/Y (OAI21x1_ASAP7_75t_SL)
     1   27.6  523.8  258.5 1504.7 ^ hold_chain_28318901/Y (HB1xp67_ASAP7_75t_L)
               400.4   42.6 1547.3 ^ row_buffer_left.g_bank[0].bank.ram/addr_in[6] (fakeram_256x128)

Cause: ``insert_hold_chains`` (``flow/hold_chains.tcl``) starts each chain
at the endpoint cell's origin. For an SRAM that is the macro's lower left
corner. The ECO legalizes only the new cells, so the ten chains that the
ECO put at the left row buffer's pins stayed there: ``hold_chain_28318901``
stands at (214.4, 2.3) um, its pin at (234.5, 82.3) um, 100.1 um of
Manhattan distance (``6_final.odb``; nine more between 65 and 92 um).
The repair step did not see it, because the driver's net kept R17's
extracted parasitics, which end at the SRAM pin.

R22: the repair step with the delay cells at their pins
=======================================================

``flow/eco.tcl`` now moves each new delay cell to the mean position of
the pins that it drives, from the endpoint back, before legalization. Run
R22 ran the changed repair step alone on R17's ``6_route.odb`` in a
folder of its own (``DESIGN_DIR=... THREADS=3 openroad ... flow/eco.tcl``,
beside R21's sign-off run), and took it no further:

.. code-block:: text

   hold_chains: 296 endpoints below the margin, 296 given chains of 296 cells, 0 short of the margin for lack of setup slack, 0 ports skipped
   eco: 296 delay cells inserted
   eco: 296 delay cells moved to the pins that they drive in 2 rounds
   eco:   SS  setup  worst     85.6 ps  total          0.0 ps
   eco:   SS  hold   worst    -29.2 ps  total      -1875.8 ps

(The last two lines estimate every net from its global route, the clock
nets too, and are compared only with the same lines of R17's repair step:
-88.5 ps of setup, -29.2 ps of hold.) No new delay cell drives a pin more
than 20 um away (R21: ten, 65 to 100 um, all at SRAM pins). Repair
and legalization are otherwise as in R21: 573 cells new, resized or moved,
1,031 nets to route again, no overflow.

The same count finds older cells far from their SRAM pins too: delay cells
of the tree and global-route stages' chains at the row buffers (for example
``hold_chain_4618614``, resized to BUFx3 by a later repair, 97.7 um from
``row_buffer_right.g_bank[2].bank.ram/addr_in[6]``), since
``insert_hold_chains`` starts every chain at the endpoint cell's origin in
those stages as well. Their nets met timing on R17 after the later repairs.
Moving them too changes ``flow/hold_chains.tcl`` and with it every stage
from the clock tree on, so it waits for the next run from the tree stage.

Sign-off run on R21
===================

``make signoff ECO=1 ROUTE_THREADS=14 THREADS=12 SIGNOFF_ARGS=--record``,
started at 06:30 on commit e719da5 (this record then uncommitted), took
1 h 21 min 10 s with a peak of 14.8 GB (``/usr/bin/time``), and wrote
``runs/signoff.csv``. Excerpt of ``build/signoff_run.log``:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 46 s
           error run: read_slang: yosys exited with -11: no output; ...
   OPEN  lvs          6 of 7 items passed, 442 s
           fail shorts: 11 shorts: net9023 to net9562 to net9652, _032054_ to _032443_, _035868_ to net11393, ...
   PASS  drc          3 of 3 items passed, 821 s
   PASS  power        4 of 4 items passed, 1503 s
   OPEN  electrical   1 of 13 items passed, 1819 s
           fail slew/func/SS: 19 pins over; worst hold_chain_28318901/Y 0.5238 ns (at most 0.32), ...
           fail capacitance/func/SS: 2 pins over; worst hold_chain_28318901/Y 27.56 fF (at most 23.04), ...
           fail slew/func/TT: 7 pins over; worst _102448_/B 0.3453 ns (at most 0.32), ...
           fail slew/func/FF: 4 pins over; worst _102448_/B 0.3384 ns (at most 0.32), ...
   OPEN  slack        42 of 45 items passed, 1822 s
           fail setup/func/SS: -0.18503 ns (at least 0), _184183_/QN to row_buffer_left.g_bank[0].bank.ram/addr_in[6]; 7 of 37518 endpoints miss, by 0.3037 ns in all
           fail hold/func/FF: -0.001251 ns (at least 0), ingress_left.queue_head[109]$_DFF_P_/QN to row_buffer_left.g_bank[3].bank.ram/wd_in[92]; 1 of 37515 endpoints miss
   PASS  ir           2 of 2 items passed, 1926 s
   PASS  clocks       16 of 16 items passed, 3406 s
   OPEN  routing      3 of 15 items passed, 4214 s
   SIGNOFF FAIL caelum_dcf (not signed off): 23 passed; failed: rtl; open: routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Other figures of the run: IR drop 9.63 mV (1.38%) on VSS and 9.49 mV
(1.36%) on VDD, power 105.2 mW at TT (57.7 mW macros, 15.4 mW clock), clock
slew 56.1 ps at TT, port register skew 26.1 ps at SS, 116,557 placed cells,
16,661.7 um2 of cell area, 1,149,110 um of wire.

``rtl``: the check's Yosys (``read_slang``) died with signal 11 and no
output. Its script (``rtl/read_slang-written/read.ys``) passed when run
again by hand at the same 8 MB stack, and ``signoff run --only rtl --out
...`` with the stack raised to the hard limit passed 7 of 7 items in 260 s.
Synthesis already runs with the raised stack after a similar crash in a CI
rehearsal; ``make signoff`` and the sign-off parts now do the same. Whether
the stack was the cause is not proven.

The project's own checks in that run: the scan shift through all eight
chains and its self-test, and the four-state reset check passed.
``check-final`` failed without running its check: a stage input
(``flow/eco.tcl``, the R22 change) was edited while the run went on, and
the make command that ``check-final`` starts began to rebuild the ECO's
repair step in the build folder. That rebuild was stopped before it
wrote anything, the committed ``flow/eco.tcl`` put back and the stage's
digest written again from the same inputs (the digest of ``6_eco.odb``
computed the same way matched its stored one). The layout check then ran
by hand on the same final database, with the command of ``make
check-final``, and passed:

.. code-block:: text

   check_floorplan: pass SLVT share 5.9% of 116557 standard cells (limit 32%)
   check_floorplan: pass 512 window read paths, longest 96.3 um of routed wire, 0 over 100 um
   check_floorplan: pass 8 scan chains, one clock each (0:2475 1:2476 2:2476 3:2475 4:2476 5:2476 6:2476 7:286)
   check_floorplan: passed

What is next
============

- Route the repair of R22 (the delay cells at their pins) with eleven ECO
  passes, and sign off that layout.
- The west window planes hold 50 of the 52 routing violations left, as
  they held most of the middle passes' violations in R11 to R17 (their
  excess net length at placement, R17 to R20, has no known cause yet).

Run R23 routed R22's repair step; its record is ``r23_eco_route_r22.rst``.
