===============================================================
R24: hold chains started at the endpoint's pin, to global route
===============================================================

Cause
=====

``insert_hold_chains`` (``flow/hold_chains.tcl``) put every delay cell of
a chain at the endpoint cell's origin, and legalization took it from
there. For a flop the origin lies within a few um of its pin; for an SRAM
it is the macro's lower left corner. In R21 the ECO's chains at the left
row buffer's SRAM pins stood up to 100 um from their pins and missed setup
by 185 ps at SS (``r21_eco_route_r17.rst``); R22 moved the ECO's new cells
to their pins in ``flow/eco.tcl``, but the tree and global-route stages'
chains kept the origin.

Change
======

The chain now starts at the endpoint pin's own position (the mean of its
shapes, ``getAvgXY``), and the stage stops with an error if the pin has
no position. The ECO's move step stays as it was.

Run
===

R24 ran the tree and global-route stages from R17's ``4_place.odb`` in a
build folder of its own (``make cts global-route BUILD=... THREADS=3``),
beside R23's sign-off run, and took it no further.
``runs/r24/chain_distance.tcl`` measures, for every cell named
``hold_chain_*``, the Manhattan distance from its centre to the farthest
pin of its output net:

.. code-block:: text

   R17, after the tree:        5216 delay cells, farthest 106.6 um, 877 over 20 um, 716 over 50 um
   R24, after the tree:        5216 delay cells, farthest  22.2 um,   8 over 20 um,   0 over 50 um
   R17, after global route:    5265 delay cells, farthest 106.6 um, 798 over 20 um, 344 over 50 um
   R24, after global route:    5417 delay cells, farthest  22.2 um,   8 over 20 um,   0 over 50 um

(After global route some chain cells of R17 had been resized to buffers
by later repair, and some removed; the script counts them by name.) The
farthest cells of R17 all drive SRAM pins
(``row_buffer_left.g_bank[0].bank.ram/we_in``, ``addr_in[4]``, ...);
those of R24 drive window select registers.

.. list-table::
   :header-rows: 1

   * - figure (estimate)
     - R17
     - R24
   * - after the tree: setup SS
     - -4.4 ps
     - -3.0 ps
   * - after the tree: hold SS / TT / FF
     - +18.4 / +17.6 / +5.9 ps
     - +18.4 / +9.7 / -8.5 ps (total -49.4 ps)
   * - tree stage: delay cells, cells
     - 5,216, 115,115
     - 5,216, 115,107
   * - global route, first estimate: setup SS, hold FF
     - -41.8 ps, -1.9 ps
     - -43.4 ps, -6.2 ps
   * - global route stage, end: setup SS
     - +1.0 ps
     - 0.0 ps
   * - global route stage, end: hold SS / FF
     - +10.6 / +7.1 ps
     - +18.4 / -2.0 ps (1 endpoint)
   * - chains added at global route
     - 50
     - 204
   * - cells at the end
     - 116,095
     - 115,534
   * - overflow
     - none
     - none
   * - global route stage time
     - 1,822 s (8 threads)
     - 853 s (3 threads; global route 353 s, repair 238 s)

Reading: the chains now stand at their pins, and the stage ends with 561
fewer cells in under half the time. Hold at FF is worse by the estimate
(-2.0 ps on one endpoint against +7.1 ps): a chain at its pin has a short
wire to the endpoint, where R17's long wires added delay that the chain
choice did not count, so more endpoints needed a chain at global route
(204 against 50). The ECO repairs hold on the routed parasitics in any
case. The change is not routed; it changes every stage from the tree on,
so R23's layout is not rebuilt by it until a run from the tree stage.
