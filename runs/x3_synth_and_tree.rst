===============================================
X3: register-keeping synthesis and a lower tree
===============================================

Run X3 built a copy of commit c10b541 with two changes through the clock
tree, in a build folder of its own: the synthesis that keeps every register,
and a clock tree with less insertion delay. No layout after the tree ran on
it, and neither change is in the flow of run R2.

Synthesis
=========

Yosys merged or removed 562 registers in R1's netlist, so sign-off's ``rtl``
check could not pair them (design review case 3.7). The script in
``runs/x3_synth_cts.diff`` writes out the steps of the stock ``synth``
command, sets the keep attribute on every flop after ``proc``, runs ``opt``
with ``-noff``, makes ``wreduce`` skip the flops, and keeps the memories as
``$mem`` cells until they are mapped to flops. With it, ``signoff run --only
rtl,equiv,structure`` on the synthesized netlist proved 18,505 of 18,537
registers and found no difference in 64 random runs of the other 32, with
only ``through_bus.stage_b`` listed under ``[[retimed]]``. On the tree
database of X3, ``rtl``, ``equiv`` and ``structure`` passed every item.

The cost is 3.6% more cells. Among them are 136 flops that always hold 0;
their D pins share one ``TIELOx1`` net with the scan outputs, whose slew
reached 1.64 ns after the tree. ``repair_tie_fanout`` runs only in the
routing stage, so the tree's report lists 208 slew violations (R1: 78).

Clock tree
==========

R1's mean insertion was 612 ps at SS. Three causes were found in the tree
reports:

- One clock gate (``read_path_right.pipe_gate.icg``) clocked 2,636 registers
  through six levels and was the latest branch at about 540 ps. The builder
  padded every other branch to it, which gave the chain of seven
  ``delaybuf`` stages (about 170 ps) above the ungated registers.
- The builder clustered the gates over 168 um, so single stages drove gates
  60 to 80 um away at 86 to 117 ps a stage.
- The balancing step of ``flow/cts.tcl`` then added two more stages.

The trial clones each gate with more than 640 registers by location (five
gates here), limits the macro clustering diameter to 50 um, removes the
builder's delay buffers and balances the branches by adding stages only.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - X3
   * - cells after synthesis / placement / tree
     - 100,407 / 102,939 / 118,408
     - 103,977 / 106,309 / 128,151
   * - placed worst setup slack at SS
     - +2.2 ps
     - +1.1 ps
   * - utilization after placement / tree
     - 47.2% / 50%
     - 48.0% / 51%
   * - window read path by placement
     - 344.6 um
     - 373.3 um
   * - mean clk insertion at SS / FF
     - 612.1 / 375.1 ps
     - 466.6 / 282.4 ps
   * - worst port register offset at SS / FF
     - +29.2 / +33.1 ps
     - +22.4 / +24.9 ps
   * - hold buffers from the tree's repair
     - 11,475
     - 17,674
   * - after repair: SS setup / FF hold
     - -0.7 ps / -46.4 ps
     - +1.7 ps / -10.0 ps

Insertion fell by 145 ps at SS, but the hold buffers rose by half. 12,425 of
them sit on scan inputs (R1: 7,290) and 1,536 on the first through-bus stage
(R1: 512). R1's repair had stopped with 40.5 ns of hold TNS left and X3's
closed to -10 ps, so the counts are not like for like. Two causes are likely
and neither was tried: chains stitched by location cross the branches of
different gates, and the padding of up to five stages on the 96 planner and
15 FIFO gates lengthens the clock path that a scan pair does not share.

Not run on the X3 netlist: routing, ``gatesim``, ``crossings``, the scan
shift simulation, and timing with extracted parasitics.
