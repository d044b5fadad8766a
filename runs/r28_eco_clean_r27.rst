=====================================
R28: last ECO step on R27's layout
=====================================

Cause
=====

R27's routed ECO of R26's layout left 3 router violations and read -49.7 ps
of setup at SS by the flow's timing, every failing path running through
wire buffers that the ECO's repair had inserted and its legalization had
joined to the window regions of their drivers, 115 to 130 um from their
loads (``runs/r27_eco_route_r26.rst``). The first run of the last ECO step
(``make eco-clean``) was stopped after two of its passes with no database.

Change
======

None to the stage scripts: R28 ran ``make eco-clean ECO=1 ROUTE_THREADS=14
THREADS=8`` at 14:00 on commit 19be774 (stage scripts of commit b91796c)
from R27's ``6_eco.odb``, then ``make sta ECO=1 ROUTE_THREADS=14 THREADS=8``.

Last ECO step
=============

.. code-block:: text

   eco_clean: 3 markers after the ECO's route, 5 nets routed again
   eco_clean: 11 buffers moved, 22 nets routed again
   eco_clean: 6 nets of pins without an access point routed again
   eco_clean: detailed route                7398 s
   eco_clean: 0 routing violations left
   6_eco_clean.odb: done in 7456 s

The moved buffers were the same eleven as in the stopped first run
(``place10938`` and ten ``wire`` buffers of the ECO, 60.9 to 130.1 um from
their loads; ``wire19267`` went from (115.2, 108.5) to (170.4, 106.4) um,
the east edge of the window planes). The router's passes at 14 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - kind
     - violations
     - elapsed
     - CPU
   * - 0
     - optimization
     - 1,277
     - 17 min 55 s
     - 3 h 41 min
   * - 1
     - optimization
     - 586
     - 19 min 46 s
     - 3 h 49 min
   * - 2
     - optimization
     - 553
     - 8 min 14 s
     - 1 h 5 min
   * - 3
     - optimization
     - 79
     - 13 min 5 s
     - 1 h 20 min
   * - 4
     - guides tiles
     - 24
     - 38 min 38 s
     - 43 min
   * - 5
     - guides tiles
     - 16
     - 5 min 34 s
     - 6 min
   * - 6
     - guides tiles
     - 16
     - 3 min 6 s
     - 4 min
   * - 7
     - stubborn tiles
     - 0
     - 13 min 17 s
     - 2 h 54 min

The route took 1 h 59 min 38 s, with a peak of 47.8 GB by the router's own
count. Its fifth pass (guides tiles, 24 left) ran on about one core for
38 minutes, a third of the route's time. The first two passes match the
stopped run to the violation (1,277 and 586), as expected at a pinned
thread count.

Timing of the last step's database
==================================

``make sta ECO=1 ROUTE_THREADS=14 THREADS=8`` on the final database built
from ``6_eco_clean.odb`` (the flow's own timing):

.. code-block:: text

   func  SS  setup  worst      4.0 ps  total          0.0 ps
   func  SS  hold   worst     21.2 ps  total          0.0 ps
   func  TT  hold   worst     12.5 ps  total          0.0 ps
   func  FF  hold   worst      4.5 ps  total          0.0 ps
   shift SS  hold   worst     27.2 ps  total          0.0 ps
   shift FF  hold   worst      4.5 ps  total          0.0 ps

Setup went from -49.7 ps to +4.0 ps at SS once the wire buffers left the
regions, and hold is unchanged. The flow's slew report at SS names one pin:

.. code-block:: text

   place8470/A                           320.00  327.14   -7.14 (VIOLATED)

``place8470`` is a BUFx6f of the placement's repair at (120.4, 143.1) um,
outside the regions; its input net ``read_path_right.staging.incoming[330]``
is driven by the AO21x1 ``_130505_`` at (72.4, 143.1) um, 48 um away (the
same pin missed by 7 ps in R27). Neither the routed ECO's repair nor the
last step changed that net. The twelve NOR2 inputs behind ``wire19267``,
``wire19269`` and ``wire19270`` no longer miss.

Layout check
============

``scripts/check_floorplan.py`` on the final database:

.. code-block:: text

   check_floorplan: pass utilization 51.1% of the core (macros and 7085 tap cells counted, 919197 fill and decap cells excluded)
   check_floorplan: pass SLVT share 5.2% of 121622 standard cells (limit 32%)
   check_floorplan: FAIL 512 window read paths, longest 104.3 um of routed wire, 3 over 100 um
   check_floorplan:   read_path_right.g_tap\[7\].interp.sample\[8\]$_DFF_P_ is 100.1 um from a storage flop
   check_floorplan:   read_path_right.g_tap\[9\].interp.sample\[24\]$_DFF_P_ is 104.3 um from a storage flop
   check_floorplan:   read_path_right.g_tap\[9\].interp.sample\[8\]$_DFF_P_ is 102.5 um from a storage flop

The same three paths as in R27 (103.7 um before the last step). Their hops,
traced on the routed wire with the check's own measure (a probe outside
the repository), show the cause: each runs through a placement buffer that
drives one lead-column bit of the right window to 24 loads in a box of
about 17 x 17 um (``place10163``, ``place10222``), and the routed tree
reaches the path's load after 52.4 and 53.4 um of wire, three times the
17.8 um between the two cells. The rest of each path is 47 to 52 um. Not
the ECO: these nets were routed by the detailed route of R26 and kept.

.. code-block:: text

   lead_store[1][8]  -> INVx1 _133498_     21.9 um
   _133498_          -> place10163 BUFx2    2.0 um
   place10163        -> AO221x1 _183379_   52.4 um  (net10163, 25 pins)
   _183379_          -> OR5x1 _183382_     11.1 um
   _183382_          -> AO221x1 _183392_    8.0 um
   _183392_          -> g_tap[9].interp.sample[24]   8.9 um   (104.3 um)

Sign-off run
============

``make signoff ECO=1 ROUTE_THREADS=14 THREADS=12 SIGNOFF_ARGS=--record``,
started at 16:12 on commit f847ff4, which wrote ``runs/signoff.csv``:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 1024 s
           fail registers: 528 of 19245 registers' next states differ from the RTL: read_path_right.g_tap[10].interp.sample[0], ...
   OPEN  electrical   11 of 13 items passed, 1720 s
           fail slew/func/SS: 1 pins over; worst place8470/A 0.3271 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place8470/A 0.3271 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 1724 s
   PASS  routing      5 of 5 items passed, 4772 s
   PASS  lvs          7 of 7 items passed, 574 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  gatesim      22 of 22 items passed, 537 s
   figures: ... power_mw=106.5 ... setup_slack_ns=0.004025 hold_slack_ns=0.004532 ...
   SIGNOFF FAIL caelum_dcf (not signed off): 26 passed; failed: rtl; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, routing, LVS, DRC, IR drop, the clocks and the comparison of the
final netlist with the synthesized one pass; the project's own checks in
the same make command (scan shift through 8 chains and its self-test, the
four-state reset check, the layout check with its listed read-path miss)
pass. The electrical item is open on its pending row (one slew pin).

The RTL comparison fails on 528 registers: ``points.txt`` of the check
lists 432 whose next states differ (the sample registers of the right taps
2 to 15) and 96 unmatched (the samples of taps 1 and 2, and bits 16 to 31
of each row of the right window's storage, columns 2 and 3 by the netlist's
names), and 24 registers of the RTL's right window storage
(``pixel_store[0][183]`` and down) have no partner. Every one lies in the
right window and its readers. A probe of the final database (outside the
repository) traced the D cones of the storage: bits 0 to 7 load from the
lead columns, bits 8 to 15 from bits 0 to 7 or the lead, and bits 8j to
8j + 7 from bits 8(j-1) and 8(j-2) on, so the netlist numbers the 22
stored columns from the lead end, while the RTL declares the array with
24 columns (``COLS``), of which the last two are never written since
commit a8092f7 moved them to ``lead_store``. The names of the two sides
then lie 16 bits apart, and in a shift chain whose stages have the same
next-state function a register paired by function can be paired with its
neighbour. R23's RTL wrote all 24 columns and passed the check. This
reading is not a proof: the netlist's logic is not shown correct by it.
``equiv`` shows the final netlist equal to the synthesized one, and
``gatesim`` runs the bench on both. The mend is an array sized to its
stored columns, or synthesis that keeps the RTL's flop names, and either
needs a new layout.

Second sign-off run
===================

The RTL then declared the window storage at its written columns (trial
X4, ``runs/x4_window_array.rst``), which synthesizes to the same netlist.
``make signoff ECO=1 ROUTE_THREADS=14 THREADS=12 SIGNOFF_ARGS=--record``
on commit 4cf5ad6, with the ``rtl`` pending row removed, redid synthesis
only and wrote ``runs/signoff.csv`` again:

.. code-block:: text

   SIGNOFF OPEN caelum_dcf (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not done
========

The hand-off views were built from this layout (``make handoff
HANDOFF_RUN=R28``). The slew miss at ``place8470/A`` and the three window
read paths over 100 um stay open.
