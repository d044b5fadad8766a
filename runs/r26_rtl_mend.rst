=====================================================================
R25 and R26: the mended fetch planner and link resets, laid out again
=====================================================================

Cause
=====

Directed tests found four RTL faults after R23 was laid out:

- On a clamped run longer than the position queue, the planner closed the
  open segment early and later readers no longer lowered its base row
  (design review case 3.10). On a clamped run whose y drifts by more than a
  row, one window column needed four rows (case 3.1, listed before as an
  exception to the calibration rules).
- A table read refused by a core reset still loaded TABLE_RDATA (3.11).
- The link reset asserted asynchronously into the other domain's running
  flops (3.12), and the APB slave could leave reset one edge before its link
  (3.13).

The review of the changed documents then showed two more faults of the
link: the register image was not sent again after an APB reset when ``clk``
is slower than about 6 ns (4.6), and a core reset on a table write's edge
could split the write between two words (4.7).

Change
======

Commit a8092f7 mends the first four, commit b08a75f the last two. The
planner reopens a plan for the same segment after an early close or a row
span over two, and the window writes columns x0 and x0+1 of the new plan's
first pixel again (specification, Fetch planner). The plan queue has eight
entries. The link takes each port reset through a synchronizer that also
asserts on a local edge (specification, Reset of each domain).

Each check below fails on the RTL before the change and passes after it, at
16 and 12 taps:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``clamp`` run (7 cases)
     - every case fails; ``clamp_rows64`` beat (2, 0, 27) lane 0 is 9, the
       model gives 8; ``clamp_run128`` fails from x = 71
     - pass
   * - ``reset_core`` run, 41 table reads cut by a core reset
     - "table read cut 21 cycles into its access phase ended with pslverr
       and changed TABLE_RDATA"
     - pass, 5 of 41 refused
   * - ``make link-reset``, cases 4a, 4b and 5
     - "the core ran command 6, but only 5 requests were sent", "a refused
       table read changed TABLE_RDATA", "the first TABLE_CMD after an APB
       reset completed with pslverr"
     - pass
   * - ``make link-reset``, ``core_reset_write`` and ``apb_reset_image``
       (on a8092f7)
     - word 16 overwritten; 8 of 8 steps fail at a 10 ns ``clk``
     - pass

Sign-off's function checks on b08a75f (``signoff run --only
lock,design,bench,coverage,mutants``) pass: 11 runs, 98.40% of lines and
97.36% of branches, 29 of 30 and 16 of 20 mutants, 140.61 Mpixel/s.

Runs
====

R25 built commit a8092f7 from an empty build at 8 threads. It was stopped
in the global route stage after the first global route (no overflow, 481
s), when b08a75f changed the link. R26 built b08a75f from an empty build
(``make global-route THREADS=8`` then ``make route ROUTE_THREADS=14`` in its
own build folder).

.. list-table::
   :header-rows: 1

   * - figure
     - before the change
     - R25
     - R26
   * - cells after synthesis
     - 103,977
     - 110,828
     - 109,697
   * - flops after synthesis
     - 18,656
     - 19,274
     - 19,279
   * - placement: setup at SS, utilization
     - +13.3 ps, 48%
     - +1.0 ps, 49%
     - +3.4 ps, 49%
   * - after the tree: setup SS, hold FF
     - -3.0 ps, -8.5 ps (R24)
     - +3.1 ps, -8.1 ps
     - +2.5 ps, -7.9 ps
   * - cells after the tree
     - 115,107 (R24)
     - 122,434
     - 120,699
   * - first global route: setup SS, hold FF (estimate)
     - -43.4 ps, -6.2 ps (R24)
     - -
     - -39.8 ps, -7.2 ps
   * - global route stage, end: setup SS, hold SS / FF (estimate)
     - 0.0 ps, +18.4 / -2.0 ps (R24)
     - -
     - +0.3 ps, +25.6 / -4.7 ps (TNS -9.0 ps)
   * - chains added at global route, cells at the end
     - 204, 115,534 (R24)
     - -
     - 254, 121,265
   * - overflow, stage time at 8 threads
     - none (R24: 853 s at 3 threads)
     - none after the first global route (481 s), then stopped
     - none, 1,317 s

"Before the change" is commit c40b027 built through placement on this
machine at 6 threads, and R24 (R17's placement of the same RTL with the
current tree stage) after the tree.

Reading: the mended RTL has about 5% more cells after synthesis, mostly the
plan queue's four more entries and the registered closes, and the age record
of each planner. In a trial placement of the mend's first version, in a
build folder of its own, the planner's new check ran from the generator's
row through the choice of plan, the fit test and the push count into the
generator's stall, 46.8 ps short at SS. The fit test now
compares the row with the stored bases beside the choice of plan, and the
placed setup slack is positive. The tree and global route stages end as
R24's did on the old RTL, with hold at FF a few ps short by the estimate,
which the routed ECO repairs on the extracted parasitics.

R26's detailed routing at 14 threads (``make route ROUTE_THREADS=14``):

.. code-block:: text

   pass 0: 40,331 violations, 22 min 32 s, peak 46.4 GB   (R17: 38,567, 30 min)
   pass 1:  9,617 violations, 38 min 12 s, peak 47.4 GB   (R17:  8,477, 42 min)
   pass 2:  8,658 violations, 27 min 46 s                  (R17:  7,919)
   pass 3:  1,527 violations, 29 min 52 s                  (R17:  1,241)
   pass 4:    614 violations, 19 min 04 s                  (R17:    338)
   pass 5:    416 violations, 17 min 59 s                  (R17:     83)
   route: detailed route                9512 s
   route: 416 routing violations left

The route ends after its six passes with 416 violations in 2 h 39 min
(R17: 83 in 3 hours), with the same peak of 47.4 GB. The last passes fall
more slowly than R17's, so the ECO's own route (ten passes, which took R23
from R17's 83 to none) or more passes of the main route must clear them.
In the router's report (``reports/route_drc.rpt``) 186 of the 416 are
end-of-line keep-outs, 75 shorts and 68 metal spacings. By 20 um tiles, 238
lie at x = 100 to 120 um and y = 80 to 120 um, the west column of window
planes, and 92 at x = 120 to 140 um, y = 40 to 60 um, on the entry clock nets
of the left fetch planner's queue (102 markers name a planner net or cell):
the same two places that held most of R15's and R17's markers.

The final stage and the flow's own timing of the routed layout
(``make sta``, ``func`` mode, with the router's 416 violations still in it):

.. code-block:: text

   sta: func  SS  setup  worst    -30.0 ps  total       -442.6 ps
   sta: func  SS  hold   worst     13.2 ps  total          0.0 ps
   sta: func  FF  hold   worst     -8.7 ps  total        -15.9 ps

(R17 before its ECO: -40.3 ps of setup at SS and -1.8 ps of hold at FF.)
The five worst setup paths in the report all end in the right read path:
``read_path_right.address_lead[3]`` to ``g_tap[14].address.select_right[11]``
(-30.0 ps) and the sample-to-top adder of ``g_tap[5].interp`` (-27.4 ps).
On the first, a BUFx2 repair buffer drives five loads at 141 ps of slew and
an INVx1 drives 14 at 155 ps, both slower on the routed wires than on the
global route's estimate, which is the kind of miss that the routed ECO's
resizing and buffering repair.

Not done yet: the routed ECO, the views, the GDS and a sign-off run of the
mended RTL.
