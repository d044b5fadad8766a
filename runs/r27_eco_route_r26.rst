==================================
R27: routed ECO of R26's layout
==================================

Cause
=====

R26's detailed routing of the mended RTL (commit b08a75f) ended with 416
router violations after its six passes, and the flow's timing of the
routed layout read -30.0 ps of setup at SS (TNS -0.44 ns) and -8.7 ps of
hold at FF (``runs/r26_rtl_mend.rst``). R23's ECO, with its repairs aimed
at zero slack, had met sign-off's timing with 3 setup misses of up to
4.9 ps at SS and 10 slew misses up to 368 ps against 320 ps.

Change
======

Commit 9cc42b0 gives the routed ECO's repair margins: setup to 8 ps at SS,
and slew and capacitance to 10% inside their limits. Everything else is
R23's ECO (``flow/eco.tcl``, ``flow/eco_route.sh``, ``flow/eco_route.tcl``,
``flow/eco_pins.txt``). R27 ran ``make eco ECO=1 ROUTE_THREADS=14
THREADS=8`` at 07:23 on commit 9cc42b0 on R26's build.

Repair step
===========

.. code-block:: text

   eco: 258 delay cells inserted
   eco: repair slew and setup          121 s
   eco: 413 cells new, resized or moved, 835 nets to route again
   eco: no overflow in eco_congestion.rpt
   6_eco_grt.odb: done in 600 s

On the extracted parasitics before the repair: setup -30.0 ps at SS (TNS
-442.6 ps), hold -8.7 ps at FF (TNS -15.9 ps), +13.2 ps at SS and +5.7 ps
at TT. After the repair the global-route estimate of every net reads
+19.0 ps of setup at SS; its hold figures (-40.1 ps at SS) estimate the
clock nets from their global routes too and are not compared with the
routed ones (as in R22).

ECO route
=========

.. code-block:: text

   eco_route.sh: 2241 violations before the route
   eco_route.sh: attempt 1 stopped on 1 pins without an access point:
   read_path_left.planner.g_entry\[28\].stored\[8\]$_DFF_P_/SE
   eco_route.sh: attempt 2 stopped on 1 pins without an access point:
   read_path_left.generator.n0_tag\[14\]$_DFF_P_/SE
   eco_route: 5 nets of pins without an access point, 881 kept nets routed again in all
   eco_route: detailed route                9550 s
   eco_route: 3 routing violations left
   6_eco.odb: done in 14368 s

The first two attempts stopped on DRT-1231 at a pin of a net that the ECO
had not touched (in passes 0 and 2, after 19 and 55 minutes), and the third,
with both pins' nets routed again, ran to the end. The third attempt's
passes at 14 threads:

.. list-table::
   :header-rows: 1

   * - pass
     - kind
     - violations, R27
     - elapsed
     - violations, R23
   * - 0
     - optimization
     - 15,720
     - 19 min 42 s
     - 11,963
   * - 1
     - optimization
     - 3,003
     - 22 min 27 s
     - 1,638
   * - 2
     - optimization
     - 2,461
     - 13 min 36 s
     - 1,335
   * - 3
     - optimization
     - 888
     - 26 min 11 s
     - 216
   * - 4
     - optimization
     - 398
     - 17 min 27 s
     - 123
   * - 5
     - optimization
     - 308
     - 14 min 22 s
     - 88
   * - 6
     - optimization
     - 224
     - 15 min 46 s
     - 71 (guides tiles)
   * - 7
     - optimization
     - 125
     - 10 min 22 s
     - 61 (guides tiles)
   * - 8
     - optimization
     - 59
     - 11 min 51 s
     - 61 (guides tiles)
   * - 9
     - guides tiles
     - 19
     - 2 min 47 s
     - 0 (stubborn tiles)
   * - 10
     - guides tiles
     - 3
     - 1 min 7 s
     - -

The router's peak was 47.8 GB by its own count (``/usr/bin/time``: 49.0 GB
for the stage), with up to 9 GB of swap in use. The stage took 4 h 0 min
(2 h 36 min for the third attempt). The three markers left are a metal
spacing between ``scan_enable_tree_1_392`` and VSS on M3 and two shorts on
M2, all at x = 113 to 116 um in the west window planes.

Timing of the ECO's database
============================

``make sta ECO=1 ROUTE_THREADS=14 THREADS=8`` on ``6_eco.odb`` (``func``
mode, flow's own timing):

.. code-block:: text

   func  SS  setup  worst    -49.7 ps  total       -125.4 ps
   func  SS  hold   worst     21.1 ps  total          0.0 ps
   func  TT  hold   worst     14.3 ps  total          0.0 ps
   func  FF  hold   worst      4.5 ps  total          0.0 ps
   shift SS  hold   worst     27.2 ps  total          0.0 ps

Hold is met at every corner (R26: -8.7 ps at FF). Every failing setup path
runs through one of two wire buffers that the ECO's repair inserted,
``wire19267`` and ``wire19270``, and the slew report lists 13 pins, 12 of
them the B inputs of four NOR2x1 cells behind each of ``wire19267``,
``wire19269`` and ``wire19270`` (464, 393 and 358 ps against 320 ps):

.. code-block:: text

   wire19267  BUFx3_ASAP7_75t_SL  at (115.2, 108.5) um, in window_bit0
   _109779_ _109802_ _109820_ _109828_  NOR2x1  at (242.6 to 242.9, 106) um

The repair placed these buffers on the long nets from the right read path's
sample registers in the west planes to their interpolators east of centre,
and the ECO's legalization then joined each of them to the window region of
its driver (``join_window_regions``), so they stayed beside their drivers,
115 to 130 um from their loads. R23's slew misses behind one BUFx3
(``net19063``, 139 um) look the same, but that buffer's region was not
traced. The thirteenth pin,
``place8470/A`` (327 ps), is the input of a BUFx6f that an AO21x1 drives
from 48 um away, outside the regions (read in run R28).

Last ECO step
=============

Commit b91796c adds a last ECO step (``make eco-clean``,
``flow/eco_clean.tcl``) on the ECO's database. It routes again the nets of
the ECO route's markers and of every pin that the ECO's route named without
an access point, and takes each buffer of the ECO that sits in a window
region while all of its loads lie outside the regions, more than 60 um
away, out of the region and halfway to its loads. The first start of the
step, before the buffers were moved, stopped in its first pass on DRT-1231
at ``read_path_left.planner.g_entry[46].stored[14]/D`` (a net that it had
not touched), which now seeds ``flow/eco_clean_pins.txt``.

.. code-block:: text

   eco_clean: 3 markers after the ECO's route, 5 nets routed again
   eco_clean: wire19267 leaves window_bit0, 130.1 um from its 4 loads
   eco_clean: wire19267 placed at 170.4 106.4
   eco_clean: 11 buffers moved, 22 nets routed again
   eco_clean: 6 nets of pins without an access point routed again
   [INFO DRT-0199]   Number of violations = 1277.

The region's legalizer keeps other cells out of the window regions, so the
buffers whose halfway point lies inside the planes were placed on the
regions' edges (``wire19267`` at x = 170.4 um, the east edge, 58 um from
its driver's side and 72 um from its loads). Rerouting the 33 nets and
their neighbours left 1,277 violations after the router's first pass
(20 min 33 s, peak 47.8 GB) and 586 after the second (23 min 20 s). The
run was stopped early in the third pass with no database, since the
remaining passes would have taken about two hours more. The next run of
``make eco-clean`` starts again from ``6_eco.odb``.

Layout check
============

``scripts/check_floorplan.py`` on the final database of ``6_eco.odb``
(before the last step):

.. code-block:: text

   check_floorplan: pass utilization 51.1% of the core (macros and 7085 tap cells counted, 919199 fill and decap cells excluded)
   check_floorplan: pass SLVT share 5.2% of 121622 standard cells (limit 32%)
   check_floorplan: FAIL 512 window read paths, longest 103.7 um of routed wire, 3 over 100 um
   check_floorplan:   read_path_right.g_tap\[9\].interp.sample\[24\]$_DFF_P_ is 103.7 um from a storage flop
   check_floorplan: pass 8 scan chains, one clock each (0:2563 1:2563 2:2564 3:2563 4:2564 5:2563 6:2564 7:289)

Three read paths of the right window exceed the specification's 100 um of
routed wire (100.1, 101.8 and 103.7 um; R23: 96.0 um at most). Their
routes were not yet read.

Not done
========

No sign-off run of R27: the last step's route, the final views, the GDS
and ``make signoff`` are still to come. The figures above are the flow's
own timing and the project's layout check.

