=============================================================
X4: RTL comparison of the window storage sized to its columns
=============================================================

Cause
=====

R28's sign-off run failed the RTL comparison on 528 registers of the right
window's storage and of the right taps' sample registers
(``runs/r28_eco_clean_r27.rst``). ``dcf_window_rf`` declares its storage
as ``pixel_store [3][COLS]`` but writes only columns 0 to ``COLS - 3``
since commit a8092f7 moved the two lead columns into ``lead_store``. The
final netlist numbers the 176 stored bits of each row from the lead end,
and the read cause was that the comparison's names of the two sides lie
16 bits apart.

Change
======

The array is declared ``pixel_store [3][COLS > 2 ? COLS - 2 : 1]``: the
columns that are written, and one unused column where ``COLS`` is 2 (the
left path, whose window is its two lead columns). Nothing else changes;
the columns that are read and written are the same.

Trial
=====

On a checkout of commit 04c8614 with that one line changed, in a build
folder of its own:

.. code-block:: text

   make floorplan BUILD=<folder> THREADS=4        # synthesis and floorplan, scan flops swapped in
   signoff run <config> --only rtl --out <folder>  # the project's configuration with files.synth
                                                   # and files.odb set to that build's 1_synth.v
                                                   # and 2_floorplan.odb

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 325 s
           fail pending/*: nothing fails under the pending row caelum_dcf:rtl: remove the row
           note: not a full proof: 32 of 59174 compare points rest on 20000 random cycles (read_path_left.generator.engine_shift[0], ... and 29 more)

Every item of the comparison passed: the one failure is the project's
pending row for the item, under which nothing failed. The 32 points that
rest on random runs are the generators' shift and limit registers, also
undecided in R28's run. The same checkout then ran the source checks
that CI runs:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 70 s        lines 98.402 %, branches 97.359 %
   PASS  mutants      2 of 2 items passed, 276 s       all 96.667 % (29 of 30), control 85 % (17 of 20)
   bench12: all 10 runs passed
   PASS: link_reset
   PASS: reset_x

(``lock`` did not apply in that checkout, which lies outside the project's
folder.) Coverage and the mutants' scores and survivors (28, 96, 98, 100)
are those of commit b08a75f's RTL.

This trial compared a floorplan database. The synthesized netlist of the
changed RTL is byte for byte that of R26 (sha256 4d6b1b93 for both), so a
new layout was not needed: ``make signoff ECO=1 ROUTE_THREADS=14
THREADS=12 SIGNOFF_ARGS=--record`` on commit 4cf5ad6 redid synthesis only
(95 s, same netlist), found every later stage of R28 up to date, and ended
with:

.. code-block:: text

   SIGNOFF OPEN caelum_dcf (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(record of R28, ``runs/r28_eco_clean_r27.rst``).
