=================================================
X5: fan-out split of two window buffers (trial)
=================================================

Cause
=====

On the signed-off layout (R29, R28's wires) the layout check finds 3 of the
512 window read paths over 100 um of routed wire (100.1, 102.5 and
104.3 um). Each runs through ``place10163`` or ``place10222``, BUFx2
buffers of the placement's repair in the right window's plane of bit 0,
each driving one lead-column bit to 24 loads in about 17 x 17 um; the routed
tree reaches the path's load after 52 to 53 um of wire
(``runs/r28_eco_clean_r27.rst``). ``place10163`` sits at (101.7, 102.2) um,
and the path's load ``_183379_`` at (105.2, 116.5) um, 17.8 um away; nine
of its loads lie in a band near y = 117 um and the rest near y = 104 um.

Change
======

A trial stage, ``eco-paths`` (``flow/eco_paths.tcl``, commit 0c6d939),
reads R29's ``6_eco_swap.odb`` and, for each net listed in
``flow/eco_paths_nets.txt`` (``net10163``, ``net10222``), splits the
buffer's loads in two by position (two-means from the two loads farthest
apart), places a clone of the buffer, driven by the buffer's own input net,
in the same region at the middle of the far group, legalizes only the
clones with the window cells' padding, takes the wires off the six changed
nets and routes the design again (at most ten passes, as the last ECO
step). The final stage does not take its database.

.. code-block:: text

   eco_paths: net10163 keeps 16 loads, split_place10163 takes 8 at 107.4 118.1 um (place10163 at 101.7 102.2 um)
   eco_paths: net10222 keeps 14 loads, split_place10222 takes 10 at 108.8 116.2 um (place10222 at 97.7 104.4 um)
   eco_paths: split_place10163 placed at 107.5 118.0
   eco_paths: split_place10222 placed at 108.8 115.3
   eco_paths: 2 clones, 6 nets routed again

Run
===

``make eco-paths ECO=1 ROUTE_THREADS=14 THREADS=12`` at 22:35 on commit
0c6d939's tree (every earlier stage up to date, R29's). The route at 14
threads took 10,522 s (2 h 55 min) in ten passes, with a peak of 47.8 GB by
the router's count (the machine's 47 GB of memory and 16 GB of swap in use):

.. code-block:: text

   pass   0    1    2    3    4    5    6    7    8    9
   left  717  462  468  120   48   27   11   10   10    0
   eco_paths: 0 routing violations left
   6_eco_paths.odb: done in 10576 s

Its passes 5 to 9 ran for 13 to 25 minutes each on one to two cores.

Evaluation outside the build
============================

The final stage, the timing of both modes and the layout check ran on the
trial's database in a folder of their own (``flow/final.tcl`` and
``flow/sta.tcl`` with ``ROUTED_DB=6_eco_paths.odb``, then
``scripts/check_floorplan.py``), so R29's signed-off build stays as it was:

.. code-block:: text

   func  SS  setup  worst      3.9 ps      func  FF  hold   worst      4.5 ps
   shift SS  hold   worst     27.2 ps      shift FF  hold   worst      4.5 ps
   check_floorplan: FAIL 512 window read paths, longest 102.5 um of routed wire, 2 over 100 um
   check_floorplan:   read_path_right.g_tap\[9\].interp.sample\[24\]$_DFF_P_ is 102.5 um from a storage flop
   check_floorplan:   read_path_right.g_tap\[9\].interp.sample\[8\]$_DFF_P_ is 100.7 um from a storage flop

The flow's slew, capacitance and fanout reports name no pin. The split
brought the path of ``g_tap[7].interp.sample[8]`` under 100 um and cut the
other two by 1.8 um each (104.3 to 102.5 um, 102.5 to 100.7 um), which is
not enough. Their hops were not traced in this session; the path may now
run through a load that stayed on the buffer, or through another lead bit.

Not done
========

The trial is not adopted: the final stage still takes ``6_eco_swap.odb``,
and sign-off was not run on the trial's database. The next step is to trace
the two remaining paths hop by hop on the trial's routed wire before any
further split.
