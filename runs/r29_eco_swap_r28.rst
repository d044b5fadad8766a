=========================================
R29: threshold voltage swap on R28's layout
=========================================

Cause
=====

R28's second sign-off run ended SIGNOFF OPEN on one slew pin at SS in both
modes: ``place8470/A`` at 327.1 ps against 320 ps
(``runs/r28_eco_clean_r27.rst``). ``place8470`` is a BUFx6f of the
placement's repair; its input net ``read_path_right.staging.incoming[330]``
runs 48 um from the AO21x1 ``_130505_`` (LVT), and the driver's weak output
stage into that wire gives the slew (313.8 ps at the driver's pin, 327.1 ps
at the load, by the flow's timing at SS).

Change
======

A new scripted stage, ``eco-swap`` (``flow/eco_swap.tcl``, commit b36d82b),
runs after the last ECO step on ``6_eco_clean.odb`` and writes
``6_eco_swap.odb``, which the final stage takes with ``ECO=1``. It extracts
the parasitics as the final stage does, times the ``func`` mode with
``scan_en`` at 0, and swaps the driver of each pin over the slew limit at SS
from LVT to its SLVT twin, for at most three rounds. The kit's LVT and SLVT
abstracts of a cell have the same outline and pin shapes and differ only in
the implant layers, so no wire moves and no net is routed again. A miss
whose driver has no SLVT twin, a miss left after the rounds, an unparsed
line of the slew report or an SLVT share over 32% stops the stage. The
swaps are written into a fresh copy of the routed database, because the
extraction drops the router's patches from the loaded one.

A probe before the change (outside the repository, R28's final database and
parasitics) timed the swap: the AO21x1's output slew at SS went from
313.8 ps to 271.6 ps and the path through it gained 25.5 ps of setup, with
the worst setup and hold of the design unchanged.

Stage run
=========

``make sta ECO=1 ROUTE_THREADS=14 THREADS=12`` at 20:20 on commit b36d82b's
tree (``6_eco_clean.odb`` and every earlier stage up to date, from R28):

.. code-block:: text

   6_eco_swap.odb: done in 232 s
   before  SS setup 4.0 ps hold 21.2 ps  FF setup 179.0 ps hold 4.5 ps
   round 1: 1 pins over the slew limit at SS: place8470/A
   swap _130505_ AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL, driver of place8470/A
   round 2: 0 pins over the slew limit at SS:
   after  SS setup 4.0 ps hold 21.2 ps  FF setup 179.0 ps hold 4.5 ps
   SLVT 6284 of 121401 core cells, 5.18%
   6_final.odb: done in 70 s
   func  SS  setup  worst      4.0 ps  total          0.0 ps
   func  FF  hold   worst      4.5 ps  total          0.0 ps
   shift SS  hold   worst     27.2 ps  total          0.0 ps
   shift FF  hold   worst      4.5 ps  total          0.0 ps

The flow's slew, capacitance and fanout reports of both modes name no pin.
A probe of the final database (outside the repository) read the path
through the swapped cell at SS:

.. code-block:: text

   24.3  271.6  106.3 1090.2 ^ _130505_/Y (AO21x1_ASAP7_75t_SL)
        287.0   36.5 1126.7 ^ place8470/A (BUFx6f_ASAP7_75t_L)
                     179.4   slack (MET)

so ``place8470/A`` went from 327.1 ps to 287.0 ps against 320 ps. (The
message of commit b36d82b gives 271.6 ps for the pin; that is the
driver's output slew, and the pin reads 287.0 ps.)

The stage's guard on a bad input
================================

The stage was run once outside the build, on a copy of the flow whose
``func`` constraints end with ``set_max_transition 0.2 [current_design]``
(a limit below the slews of many pins), on the same ``6_eco_clean.odb``.
It swapped the LVT drivers of the first misses and then stopped, as it
should, on a driver that is already SLVT:

.. code-block:: text

   eco_swap: swap _164411_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL, driver of _165589_/B
   Error: eco_swap.tcl, 114 eco_swap: _185143_/A2 is driven by wire19254 (BUFx3_ASAP7_75t_SL), which has no SLVT twin

Sign-off run
============

``make signoff ECO=1 ROUTE_THREADS=14 THREADS=12 SIGNOFF_ARGS=--record``,
started at 20:30 on commit b36d82b (with the ``electrical`` pending row
removed), redid the GDS and the views from the new final database and ran
the sign-off beside the project's own checks in 81 min 28 s. It wrote
``runs/signoff.csv`` again, with the same figures as R28's runs:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1612 s
           slew/func/SS: 0 pins over; worst _158790_/A2 0.3025 ns (at most 0.32)
           slew/func/FF: 0 pins over; worst _132178_/A1 0.3153 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 1616 s
           setup/func/SS 0.004025 ns, hold/func/FF 0.004532 ns
   PASS  rtl          7 of 7 items passed, 1015 s
   PASS  lvs          7 of 7 items passed, 445 s
   PASS  drc          3 of 3 items passed, 909 s
   PASS  routing      5 of 5 items passed, 4667 s
   PASS  ir           2 of 2 items passed, 4298 s
           drop/VSS 1.5086 % (at most 3), drop/VDD 1.3493 %
   PASS  clocks       16 of 16 items passed, 3469 s
           port_skew/func/SS/clk 0.034122 ns (at most 0.04445)
   figures: bench_mpixel_per_s=140.61 synth_cells=1.097e+05 ... cell_area_um2=17254 power_mw=106.5 setup_slack_ns=0.004025 hold_slack_ns=0.004532 ...
   SIGNOFF PASS caelum_dcf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff: every part passed

Every other check in the list passed as well (lock, size, structure, design,
bench, equiv, coverage, crossings, grid, gatesim, mutants, macros,
parasitics, placement, corners, constrained, exceptions, sdc, power,
goals). The project's own checks in the same make command passed: the scan
shift through 8 chains and its self-test, the four-state reset check, and
the layout check, whose one failure is its listed miss (the three window
read paths of R28, unchanged at 100.1, 102.5 and 104.3 um).

This is a sign-off of the current RTL's layout, built over several make
commands from R26's empty build through R27, R28 and this stage. It is not
the from-empty ``make signoff`` that release 1.0 asks for.

Not done
========

The three window read paths over 100 um of R28's layout are unchanged by a
swap and stay a listed miss of the layout check.
