======================
Caelum-DCF integration
======================

Caelum-DCF is one flat hard macro on ASAP7. You place one instance between
the camera front end and the cost aggregation engine. It takes the two
camera streams and the APB port on its west edge and returns the cost stream
on its east edge. The chip's 512-bit bus from the ISP to the video DMA enters
on its north edge and leaves on its south edge, two ``clk`` edges later. What
the ports do is specified in the Caelum-DCF interface document. This guide
gives what you need to place the block, connect its supplies and clocks, and
close its ports at the top level.

The tables of measured figures are generated from one hand-off build by
``scripts/integration_figures.py`` into ``doc/integration_figures.rst``, and
the first of them names the run and the commit. Where a table reads "Not
measured", the build it was generated from did not hold that view, and the
reason is given. Figures quoted in the text from an earlier run name that
run. Runs R1 and R2 come from an older flow than the one in this
repository; the tables come from run R29, run R26's routed layout after
the routed timing ECO (run R27), its last step (run R28) and a threshold
voltage swap of one cell.

.. include:: integration_figures.rst
   :start-after: .. begin source
   :end-before: .. end source

The design is signed off: run R26 laid out the current RTL, run R27 took
it through the routed timing ECO, run R28 through the ECO's last step, whose
detailed route left no router violation, and run R29 swapped the one cell
that drove a slew miss to its SLVT twin, which moves no wire. R29's sign-off
run ended with SIGNOFF PASS: setup and hold are met at every corner in both
modes (+4.0 ps of setup at SS, +4.5 ps of hold at FF), no pin misses the
slew or capacitance limits, and routing, LVS, DRC, IR drop and the
comparison of the final netlist with the RTL pass. It is not yet the
release run (see the section "What stays open"). The tables below come
from R29's hand-off build after that
run. The ports, clocks and resets that you
connect are those of the current RTL.

Hand-off views
==============

``make handoff HANDOFF_RUN=<run>`` builds every view from the committed
files into ``build/caelum_dcf/handoff/``. It runs the final stages as far as
they are out of date, copies their outputs under the names below, measures
the clock arrival at each corner and the window register file placement, and
writes ``MANIFEST.txt``. The manifest names each file with its SHA-256
checksum and size, the git commit, the run, the verdict of the sign-off run
on that build where one exists, and the input digests of the stages that
made the views. After you copy the folder, run
``python3 scripts/handoff_manifest.py check FOLDER`` (``make handoff-check``
in the build) to compare every file with its checksum and to check the
abstract's pins and obstructions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``caelum_dcf.gds``
     - Layout, streamed with the platform's layer map. The ten SRAM macros
       (eight ``fakeram_256x128``, two ``fakeram_256x64``) are empty cells,
       because the kit has no layout for them. Merge their layout at the top
       level or keep them abstract.
   * - ``caelum_dcf.lef``
     - Abstract: signal pins with their layers and positions, obstructions on
       M1 to M7 over the whole outline, and the supply pins on M8 and M9.
   * - ``caelum_dcf_SS.lib``, ``caelum_dcf_FF.lib``
     - Timing models of the routed and extracted design in the ``func``
       mode, at SS (0.63 V, 100 C) and FF (0.77 V, 0 C). Each is written in
       an OpenROAD session that has only its own corner loaded, so the FF
       model carries FF clock-to-output delays.
   * - ``caelum_dcf.v``
     - Final netlist, without taps, fill and other physical-only cells.
   * - ``caelum_dcf_SS.spef``, ``caelum_dcf_TT.spef``,
       ``caelum_dcf_FF.spef``
     - Parasitics. The kit ships one extraction rule set, so the three files
       hold the same extraction.
   * - ``caelum_dcf_func.sdc``, ``caelum_dcf_shift.sdc``
     - Constraints of each mode as the timer wrote them after the final
       timing.
   * - ``records/``
     - Run table, pending list, and an excerpt of the sign-off report with
       the report itself where a sign-off run of this build exists.
   * - ``reports/``
     - Final timing of both modes, clock arrival at SS and FF, and the layout
       check with the window register file placement.

The timing models are written from the constraints without
``set_driving_cell``. With a driving cell on the clock port, every arc would
carry that cell's delay (about 25 ps), and your hold analysis would read the
block more optimistic than flat timing does. Apply your own drivers at the
top level.

The port delays in the two SDC files refer to the register clock pin nearest
the mean clock arrival, through ``-reference_pin``. Use them to time the block
alone with its netlist and SPEF, as sign-off does. At the top level the
Liberty models and your clock tree take their place.

Outline and pins
================

The die is 310.878 x 196.560 um, with the long edges north and south. Place
the instance with north up (orientation R0). Every signal pin sits on the
edge of its interface, and each port has a buffer next to its pin.

.. include:: integration_figures.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The camera streams, APB, clocks, resets and scan ports use the lower half of
the west edge. The cost pins use the east edge between the left row buffer
and the left calibration macro. The through-bus pins are on M5 in the column
between the two row buffers, and bit i of ``through_out`` stands at the same
x as bit i of ``through_in``, so your bus routes straight through the block's
x positions from north to south.

Supply straps and layers
========================

The block's supply pins are its M8 and M9 straps, for ``VDD`` and ``VSS``,
across the whole core. M8 runs east-west and M9 north-south, 1.6 um wide at a
pitch of 21.6 um for each net.

.. include:: integration_figures.rst
   :start-after: .. begin supply
   :end-before: .. end supply

Connect the block from your own grid on M8 and M9. Run your straps on the
block's pitch and offsets over the outline, or cross the block's M9 pins
with your M8 straps and the block's M8 pins with your M9 straps, and drop
vias where they meet. The abstract leaves M8 and M9 open outside the pins for
this. Sign-off feeds the block at every one of its M9 pins, so its drop
figures hold only if your grid reaches every M9 strap.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - layers
     - in the block
     - at the top level over the block
   * - M1 to M7
     - Signals, rails and straps. The 512 through-bus wires between the two
       register stages are among the signals.
     - Blocked over the whole outline. Route around the block.
   * - M8, M9
     - Supply straps only, all of them pins.
     - Your supply straps, which join the block's pins. No signal.

Clocks, resets and modes
========================

You provide the clocks, resets and test controls below. The two clocks are
asynchronous, and every crossing between them is inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - port
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns
     - Core clock. It enters on the lower half of the west edge.
   * - ``pclk``
     - 5 ns
     - 10 ns
     - APB clock, asynchronous to ``clk``.
   * - ``rst_n``
     - active low, any time
     - held high
     - Asserts at once and is released inside the block through a
       synchronizer on ``clk``.
   * - ``presetn``
     - active low, any time
     - held high
     - The same on ``pclk``. After power-up, assert both resets together for
       at least eight ``pclk`` cycles.
   * - ``test_mode``
     - 0
     - 1
     - At 1, each reset synchronizer follows its port.
   * - ``scan_en``
     - 0
     - 1
     - Scan enable of every chain and of every clock gate's test input.

The clock reaches the block's registers some time after the ``clk`` pin.
The port budgets count from the mean of these arrivals. Balance your tree so
that it reaches the ``clk`` pin earlier than your own registers by the mean
arrival below, so that the block's registers and yours see the same edge.
The spread is the range of arrivals over all registers of that clock at that
corner, SRAM clock pins left out.

.. include:: integration_figures.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

For comparison, sign-off of run R2 (an older flow, with R1's clock tree) read
618.9 ps of clock latency at SS with 86.2 ps of skew, and held the port
registers within 37.6 ps of the mean arrival at SS, 32.6 ps at TT and
29.5 ps at FF, against 44.45 ps (5% of the period). R29's sign-off run held
them within 34.1 ps at SS, 25.4 ps at TT and 22.6 ps at FF.

Scan chains
===========

The block has eight scan chains, stitched by location. In ``shift`` both
clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1. Connect
``scan_in[i]`` and ``scan_out[i]`` to your test access. In functional use
hold ``scan_en`` and ``test_mode`` at 0. ``scan_out`` carries no function.

.. include:: integration_figures.rst
   :start-after: .. begin scan
   :end-before: .. end scan

The handshake flops (``cam_*_tready``, ``cost_tvalid``, ``apb_pready``), the
reset synchronizers and the 1,024 through-bus flops are in no chain. The SRAM
macros are not tested by scan.

Port budgets
============

Each interface has a fixed share of the period outside the block. The
budgets count from the mean clock arrival at the block's registers, so the
insertion delay is not charged to the port paths. The table gives the
sign-off limits (the outside delay, the driver of each input and the load of
each output), and the clocks and margins of each mode's constraints.

.. include:: integration_figures.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

In ``func`` the block keeps the rest of the period less the 27 ps setup
uncertainty: 507 ps at the camera ports, 462 ps at the cost ports and
417 ps at each side of the through-bus. APB has 2.0 ns outside, on
``pclk``. In ``shift`` the functional ports keep their functional budgets,
and each scan port has 5.0 ns outside each way, half the shift period, for
your scan wiring. Sign-off checks hold at every port with no delay outside
the block, so your wires only add hold margin.

Through-bus closure
===================

``through_out`` follows ``through_in`` by exactly two ``clk`` edges. Stage A
is a band of 512 flops along the north edge under the ``through_in`` pins,
and stage B a band along the south edge over the ``through_out`` pins. The
512 wires between the bands are routed inside the block on M2 to M7. Neither
stage has a reset, an enable or a scan mux, so the latency is fixed.

At the top level the bus must close at 889 ps from the ISP's last register
into stage A, and from stage B to the video DMA's first register. Time both
sides with the Liberty models and your clock tree. The table reads the worst
of the 512 bits from each model and measures it against the mean clock
arrival of the same corner.

.. include:: integration_figures.rst
   :start-after: .. begin through-bus
   :end-before: .. end through-bus

The columns are derived as follows, with T = 889 ps, the setup
uncertainty U\ :sub:`s` = 27 ps, the hold uncertainty U\ :sub:`h` = 8 ps,
and M the mean clock arrival:

- The window left outside ``through_in`` is T - U\ :sub:`s` - (setup + M).
  It is what the ISP's clock-to-output and your wire may take. The
  specification gives it 445 ps.
- The least delay outside ``through_in`` is hold - M + U\ :sub:`h`. A
  negative figure means that any path from the ISP holds.
- The window left outside ``through_out`` is T - U\ :sub:`s` - (latest - M).
  It is what your wire and the DMA's setup may take, again 445 ps by the
  specification.
- The hold margin at ``through_out`` is earliest - M - U\ :sub:`h`, read
  from the FF model. It adds to your wire delay against the DMA's hold.

Read the setup columns at SS and the hold columns at FF.

Window register file placement
==============================

The right window register file (3 rows by 24 columns of 8-bit flops) is read
in one cycle by the 16 tap interpolators. Bit b of every tap's sample reads
only bit b of the window, so the read logic splits into eight bit planes.
Each plane has its own placement region (``window_bit0`` to
``window_bit7``), which holds the plane's 72 storage flops, their write and
read multiplexers, and the 64 read registers of that bit in the taps. The
planes stand in two rows of four, north and south of a band region
(``window_select``) that holds the select registers of every tap's address
stage and their decode. A read path therefore stays inside one plane, and a
select runs at most across the width of the band. Repair and hold buffers
that the flow adds later join the region of the cell that drives them. The
window regions stand at the west end of the column between the two row
buffers, next to the right row buffer's staging that writes the storage,
and the taps are placed east of them.

The first table gives each region's box and cells, and the whole window
area as the union of the regions. The read logic cells are the cells that
the storage flops drive, directly or through other read logic. The second
table says where the storage flops, the read logic and the read registers
sit, and how many lie outside the window regions. The read path tables come
from the layout check. A path is measured from a storage flop through the
read multiplexers to the read register, hop by hop. On a routed database
each hop is the routed wire between the two pins, and before routing it is
the Manhattan distance between the cell centres, which routing can only
lengthen.

.. include:: integration_figures.rst
   :start-after: .. begin window
   :end-before: .. end window

The specification allows at most 100 um of routed wire on any read path.
On run R29's routed layout (R28's wires) the longest of the 512 paths runs
on 104.3 um of routed wire, and 3 are over 100 um (100.1, 102.5 and 104.3 um): each passes
a placement buffer that drives one lead-column bit of the right window to
24 loads, whose routed tree reaches the path's load after 52 to 53 um of
wire. This miss is open. On the RTL before commit a8092f7, run R23's routed
layout kept all 512 paths under 100 um (96.0 um at most; run R17 before the
ECO: 96.7 um, and 74.0 um by placement). The figures of runs R2 and R1
belong to the older flow, whose single region held only the storage flops
and the read registers while the select logic spread around it. There run
R2 measured 451.8 um of routed wire, with 510 of the 512 paths over 100 um,
and run R1 344.6 um by placement. R2's setup miss of 80.2 ps at SS was on
this path. The read paths ask nothing of you, because
M1 to M7 are blocked over the whole outline.

Power and IR drop
=================

Power is analysed at TT with the activity of the testbench's sustained
workload run, and the static IR drop at that power, with the block fed at
each of its M9 pins.

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

The IR drop analysis adds a fixed load for each SRAM macro, as the
specification sets it (26 mW for the ten). These loads are estimates, and so
are the drop figures that include them.

.. include:: integration_figures.rst
   :start-after: .. begin loads
   :end-before: .. end loads

Run R2 (an older flow) read 109.6 mW at TT with the workload's activity, of
which 57.7 mW were in the macros and 17.4 mW in the clock, and a static IR
drop of 10.6 mV (1.52%) on the worst rail against 3%. R29's sign-off run
read 106.5 mW (57.7 mW in the macros, 15.9 mW in the clock) and 10.56 mV
(1.51%) on VSS, 9.44 mV (1.35%) on VDD. The drop in your grid
adds to the block's own, so your share of the supply's drop budget is what
the block leaves.

What stays open
===============

Each item below stands in the project's pending list with its best figure
and cause. The layout is signed off, but not by the from-empty run that
release 1.0 needs.

.. include:: integration_figures.rst
   :start-after: .. begin pending
   :end-before: .. end pending

Refreshing the figures
======================

After the release run, build the hand-off and regenerate the tables::

   make handoff HANDOFF_RUN=<run>
   make integration-figures
   make handoff-selftest integration-figures-selftest

Commit ``doc/integration_figures.rst`` with the run's row in the run table.
``make integration-figures`` reads ``build/caelum_dcf/handoff/``, and where a
file is missing it writes the table as not measured, with the reason. It
fails on a file that it cannot read. The two self-tests plant faults in
copies of the hand-off folder (a changed file, a missing model, a LEF
without its supply pin or with an obstruction over M8, a lost arc, an
unreadable report line, a layout report without a window region or a read
path count) and pass only if every fault is refused.
