========================
Caelum-DCF specification
========================

The design
==========

Caelum-DCF is the disparity cost front end of the stereo depth camera. It
takes raw 8-bit luma from two 1280x800 imagers and gives the cost aggregation
engine, for every rectified left pixel, the absolute differences against the
rectified right image at disparities 0 to 127. It never writes a rectified
image. It remaps its own reads instead. The raw rows of each camera go into a
cyclic row buffer, a coordinate generator computes where each rectified pixel
lies in the raw image, and bilinear interpolators read the 2x2 raw pixels
around that point.

The block is one flat hard macro in the ASAP7 PDK with ten SRAM macros,
clocked at 1.125 GHz (889 ps). A 512-bit bus of the chip passes through it from
north to south in two register stages. Homography estimation and the
calibration grid stay in firmware, which loads the grid over APB.

Data flow
---------

.. code-block:: text

   cam_l_* --> ingress L --> row buffer L --> left read path (1 tap) ---------+
                            (4 x 256x128)     grid L (256x64)                 |
                                                                              v
                             sweep controller: pairing, issue, credits    cost units --> FIFO --> cost_*
                                                                              ^
   cam_r_* --> ingress R --> row buffer R --> right read path (TAPS taps) ----+
                            (4 x 256x128)     grid R (256x64)

   apb_* --> registers (pclk) --> crossing --> core image and table access

   through_in --> stage A (north edge) ------------------> stage B (south edge) --> through_out

Each camera stream enters an ingress that checks the row length and packs four
32-bit beats into one 128-bit word of its row buffer. The sweep controller
pairs the frames of the two cameras by frame number and decides once per pair
whether to process it. For every rectified row it then runs one sweep per tap
group. In a sweep the left read path delivers the rectified left pixel, the
right read path delivers TAPS rectified right pixels at the disparities of the
group, and the cost units take their absolute differences. The output FIFO
sends one beat of TAPS costs for every pixel of every sweep.

``TAPS`` is the size parameter of ``caelum_dcf``. It is 16, and any value from
12 to 16 is legal. The number of groups is ``GROUPS = ceil(128 / TAPS)``, which
is 8 at 16 taps and 11 at 12 taps.

Function
========

The reference model in Python (``model/dcf_model.py``) is bit-exact with the
RTL at every port. This section defines every rounding and clamp, and the model
follows it.

Frames and stream order
-----------------------

A frame is W x H raw pixels, with W a multiple of 64 from 64 to 1280 and H from
16 to 800. Both come from the FRAME_SIZE register and are 1280 x 800 after
reset. For every paired frame the block emits the beats in this order::

   for y in 0 .. H-1:                 rectified row
       for g in 0 .. GROUPS-1:        sweep (tap group)
           for x in 0 .. W-1:         rectified left column
               one beat: row y, group g, TAPS costs

A sweep is the W beats of one (y, g). Its first beat carries ``cost_tuser`` and
its last beat ``cost_tlast``.

Calibration grid
----------------

Each camera has its own grid of 21 x 14 nodes at a pitch of 64 rectified pixels.
Node (i, j), with i = 0 to 20 and j = 0 to 13, holds the raw position of the
rectified point (64i, 64j) as offsets (dx, dy) from that point. Both are signed
16-bit two's complement values in units of 1/16 pixel. The 21 columns cover
x = 0 to 1280, and the 14 node rows cover y = 0 to 832, so row 799 still has a
node row below it.

Two nodes share one 64-bit word of the camera's table. Node (i, j) is in word
``j*11 + (i >> 1)``, in bits [31:0] for even i and bits [63:32] for odd i.
Within its 32 bits, dx is in [15:0] and dy in [31:16]. A node row therefore
takes 11 words, and the grid takes 14 x 11 = 154 of the 256 words. Words 154 to
255 are never read by the generator. This sparse grid, interpolated between its
nodes, is the compressed coordinate table described in *Towards hardware
accelerated rectification of high speed stereo image streams*, section 3
(Related Work).

Raw coordinates
---------------

For rectified row y (0 <= y < H) let ``j = y >> 6`` and ``fy = y & 63``. The
generator first interpolates every node column i = 0 to 20 between node rows j
and j+1, in units of 1/1024 pixel::

   DX[i] = dx(i,j)*64 + (dx(i,j+1) - dx(i,j))*fy
   DY[i] = dy(i,j)*64 + (dy(i,j+1) - dy(i,j))*fy

For rectified column x (0 <= x < W) let ``i = x >> 6`` and ``fx = x & 63``. The
raw position, in units of 1/65536 pixel, is::

   XF = x*65536 + DX[i]*64 + (DX[i+1] - DX[i])*fx
   YF = y*65536 + DY[i]*64 + (DY[i+1] - DY[i])*fx

The RTL walks a row incrementally, adding ``65536 + DX[i+1] - DX[i]`` to XF
and ``DY[i+1] - DY[i]`` to YF for every pixel. The sums are exact, so they equal
the formula. The step along a rectified row is therefore
``(65536 + DX[i+1] - DX[i]) / 65536`` raw pixels per pixel.

Each position is rounded half up to four fractional bits and then clamped into
the image::

   XQ = (XF + 2048) >> 12       arithmetic shift, so the result is floor((XF + 2048) / 4096)
   YQ = (YF + 2048) >> 12
   XQ = min(max(XQ, 0), (W-1)*16)
   YQ = min(max(YQ, 0), (H-1)*16)

The integer and fractional parts are ``x0 = XQ >> 4``, ``ax = XQ & 15``,
``y0 = YQ >> 4`` and ``ay = YQ & 15``. The left pixel L(x, y) uses the left
grid and the left raw frame. The right pixel R(u, y) uses the right grid and the
right raw frame.

Interpolation
-------------

The interpolation is separable, with weights 16 - f and f for a 4-bit fraction
f, and rounds once at the end. With P(r, c) the raw pixel of row r and column
c::

   top   = (16-ax)*P(y0,   x0) + (ax != 0 ? ax*P(y0,   x0+1) : 0)
   bot   = (16-ax)*P(y0+1, x0) + (ax != 0 ? ax*P(y0+1, x0+1) : 0)
   v     = (16-ay)*top + (ay != 0 ? ay*bot : 0)
   pixel = (v + 128) >> 8

The result lies in 0 to 255. A neighbour with weight zero is never read, and
its term is zero even where the stored pixel is unknown or lies outside the
image. This is how the clamp at the last row and column works without a guard
row. The bilinear weighting follows *Implementação de rectificação de imagens
estéreo num sistema embutido baseado em FPGA*, section 4.3.4.

Costs
-----

Lane k of the beat (y, g, x) holds disparity ``d = TAPS*g + k``. Its cost is::

   cost = 63                           if d > 127 or x < d
   cost = min(|L(x,y) - R(x-d,y)|, 63)  otherwise

Lanes above disparity 127 exist only where TAPS does not divide 128. At 12 taps,
for example, group 10 carries disparities 120 to 131, and its lanes 8 to 11
always hold 63.

Calibration rules
-----------------

Firmware computes the grid and must keep three rules. For every rectified row y
of the frame and every node interval i = 0 to 19, with
``dDX = DX[i+1] - DX[i]`` and ``dDY = DY[i+1] - DY[i]``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - rule
     - meaning
   * - ``|DY[i]| <= 4096``, also for i = 20
     - the vertical offset is at most 4 rows
   * - ``-32768 <= dDX <= 24576``
     - the step along a row is from 0.5 to 1.375 pixels
   * - ``24*|dDY| < 65536 + dDX``
     - y changes by less than one row across any 24 raw columns

The block checks the rules for every row it processes and sets
STATUS.grid_error when one is broken. It does not stop. Outside the rules the
cost stream keeps its format (beat count and sideband), but the cost values of
that frame are unspecified. Inside them the output equals the model.

The first rule sets the ring size, the second the window width, and the third
the three rows that each window column holds. The sizes are derived under
Memories and Read path and window.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - function
   * - ``dcf_port_slice`` (x2)
     - Two-beat register slice between a camera port and its ingress. Drives
       ``cam_*_tready`` from a handshake flop.
   * - ``dcf_cam_ingress`` (x2)
     - Accepts one camera stream, checks row length and start of frame, and
       packs four beats into a 128-bit word. Holds two words.
   * - ``dcf_row_buffer`` (x2)
     - Four ``dcf_sram_256x128`` banks holding 12 raw rows. Serves fetches of
       four rows at one segment and arbitrates the single port, reads first.
   * - ``dcf_read_path`` (x2)
     - Coordinate generation, fetch planning, segment staging, window, tap
       addressing and interpolation for one camera. The right copy has TAPS
       taps and a 3 x 24 window, the left copy one tap and a 3 x 2 window.
   * - ``dcf_coord_gen`` (in each read path)
     - Reads the camera's grid from its ``dcf_sram_256x64`` and produces one
       raw position per cycle.
   * - ``dcf_fetch_plan``, ``dcf_segment_stage``
     - Choose the base row of every segment fetch and the rows of every
       window column, and hold fetched segments until the window takes them.
   * - ``dcf_window_rf``
     - Window register file of 8-bit flops, 3 rows by 24 columns on the right.
   * - ``dcf_tap_addr``, ``dcf_tap_interp`` (x TAPS + 1)
     - One-hot selects per tap, 2x2 read and bilinear interpolation in three
       stages.
   * - ``dcf_sweep_ctrl``
     - Frame pairing, row and group sequencing, the issue decision, output
       credits, abort and drain. It is the only place that issues a pixel.
   * - ``dcf_cost_unit`` (x TAPS)
     - Absolute difference, saturation at 63 and the lane mask.
   * - ``dcf_cost_fifo``
     - Output FIFO of 16 entries whose head register drives the cost ports.
       ``cost_tready`` acts only here.
   * - ``dcf_apb_regs``
     - APB slave with the control, status, frame size and table registers, in
       the ``pclk`` domain.
   * - ``dcf_cdc``
     - Command and response handshakes between ``pclk`` and ``clk``.
   * - ``dcf_through_bus``
     - Two register stages, with no reset, enable or logic.
   * - wrappers
     - ``dcf_sram_256x128``, ``dcf_sram_256x64``, ``dcf_clock_gate`` (ICG),
       ``dcf_sync`` (two-flop synchronizer), ``dcf_reset_sync`` and
       ``dcf_handshake_flop``. Every macro and every directly placed kit cell
       is instantiated through one of these.

Memories
========

The block contains exactly ten macros from the kit: eight ``fakeram_256x128``
(16.72 x 84 um) and two ``fakeram_256x64`` (16.72 x 42 um), 12,640 um2 in all.
They have a single port, all pins on the west edge on M4, and a
clock-to-output of 218 ps in a typical-only view, which sign-off derates by 10%.
Their read data is undefined in a cycle without an access, so every read is
registered once, right after the macro.

The kit's simulation model ORs a write into the old word and starts unknown.
You must therefore simulate RTL and netlists with the project's own models
(``tb/models/fakeram_256x128.sv`` and ``tb/models/fakeram_256x64.sv``), in
which a write replaces the word, the output is unknown in a cycle without an
access, and the memory starts unknown.

Row buffer
----------

Each camera has a ring of 12 raw rows in four banks. Raw row r of a frame, for
columns c to c+15, is stored in bank ``r mod 4`` at word::

   ((r div 4) mod 3) * 80 + c / 16

with pixel c+i in bits [8i+7:8i]. Row r occupies slot ``r mod 12``. A slot
takes 80 words of one bank, so a bank holds three slots in 240 of its 256
words. Any four consecutive rows lie in four different banks, so one access to
all four banks at the same column returns a 16-pixel segment of four
consecutive rows.

The ring size follows from the vertical range. Rectified row y reads raw rows
y-4 to y+5 (the offset is at most 4 rows, and y0+1 is one row further), which
is 10 rows. Two more slots let the camera write rows y+6 and y+7 while row y is
processed, so the ring holds 12 rows. Four banks of 256 x 128 bits hold
4 x 3 x 80 words, which is exactly 12 rows of 1280 pixels.

Slots are managed per camera:

- The first write of a row marks its slot busy. A row is written only into a
  free slot, so the ingress holds ``tready`` low while the slot of its next row
  is busy.
- The first fetch for rectified row y frees the slots of all raw rows up to
  y-5. Fetches are issued in sequence order, so no slot is freed while a
  fetch that needs it is still to come.
- A frame's slots are freed at its end and when it is aborted. Slots that the
  next frame has written stay busy.
- A fetch for rectified row y is accepted only when the camera's raw rows up to
  ``min(y+5, H-1)`` of the current frame are complete.

The first rectified row therefore starts when six rows, half of the ring, are
in. This is the cyclic row buffer that starts reading at half fill, as in
*Towards hardware accelerated rectification of high speed stereo image
streams*, section 7 (VHDL Implementation). The row counts restart at row 0 of
every frame, and a new frame writes its first rows into the slots that the
previous frame has freed.

A fetch names a rectified row, a base raw row b and a segment s (columns 16s to
16s+15, s = 0 to 79). It reads all four banks in one cycle, bank t at the word
of the row among b to b+3 that is congruent to t mod 4, and returns rows b to
b+3 in that order, 4 x 128 bits, from the register after the macros. The data
is valid two cycles after the fetch is accepted. Rows of the four that the
frame has not written, or that are not yet needed, can hold any data, and the
read path never gives them weight.

Reads have priority over writes. A camera writes at most one word every four
cycles, and a read path fetches one segment every 11 cycles or more (16
columns at the largest step of 1.375 pixels), except on a clamped run, where
up to four fetches can follow each other (Fetch planner). When a write meets a
read on a bank, the read is done and the write waits. The ingress holds two
words, which covers a wait of up to four cycles, so a waiting write never
stops the stream by itself.

Calibration memory
------------------

Each camera's grid is in its own ``dcf_sram_256x64``, inside the read path. The
table registers read and write it one word at a time while the engine is idle.
For every rectified row the generator reads the 22 words of node rows j and
j+1. A core reset keeps the contents, except a word that was being written at
that moment.

Read path and window
====================

Each camera has one read path. The right one has TAPS taps and a window of 3
rows by 24 columns. The left one has one tap and a window of 3 rows by 2
columns, and only its 8-bit pixel travels to the cost units.

Coordinate sequence
-------------------

The right generator runs at ``u = x - TAPS*g`` for x = 0 to W-1 in sweep g. For
u < 0 it holds the position of u = 0, because those lanes are masked to 63
anyway. The position queue holds that position once, and issue repeats it for
the TAPS*g held pixels. A delay line of TAPS stages gives tap k the position of u - k, so tap
k computes R(x - d, y) exactly. The left generator runs at x = 0 to W-1 in every
sweep.

The generator runs ahead of issue by a fixed lead of about 48 positions into a
position queue. At the smallest step of 0.5 pixels, one segment is read by
about 34 consecutive positions (17 columns of x0, including the column before
the segment whose x0+1 falls in it). The planner must have seen all of them
before it fetches the segment, and the fetch takes a few cycles more, which the
lead covers.

Fetch planner
-------------

The fetch planner reads the queued positions in order and gathers them into
plans, one fetch each. A plan names a segment and a base row b. A position with
integer column x0 reads columns x0 and x0+1, and it joins the plan of its
segment, and at column 15 also the plan of the next segment for that column.
For every column c of the segment the planner keeps the lowest floor(y) of the
plan's readers of c, m(c), which is b or b+1. The window column then stores raw
rows m(c) to m(c)+2, each row r in slot ``r mod 3``.

A tap reads both of its columns with one row pair, slots ``y0 mod 3`` and
``(y0+1) mod 3``. This is correct when every reader of the plan has y0 equal to
b or b+1, because then every reader of column c has y0 equal to m(c) or
m(c)+1, and y0 and y0+1 both lie in m(c) to m(c)+2. That holds even where the
two columns of a tap have different m. The planner checks this condition for
every position that it adds, and the four fetched rows b to b+3 hold rows m(c)
to m(c)+2 of every column.

Normally one plan holds every position that reads its segment. Those positions
lie within 17 raw columns of each other, and y changes by less than 1/24 row per
raw column, so their y values differ by less than 17/24 of a row plus 1/16 for
rounding, and their floor(y) by at most one. The planner closes a plan only
after it has seen every reader, so a row whose y rises to a peak at a node and
falls after it is handled like any other.

A run of pixels clamped at the left or right edge is the exception. Its pixels
all read one raw column while y keeps drifting, so over the run the column can
need more than three rows, and the run can be longer than the position queue.
The planner therefore closes a plan early in two cases:

- the rows of the plan's readers would span more than two (b and b+1),
- 45 of the 48 queue entries are taken while the position eight places behind
  the head still waits for the plan.

The next position then opens a new plan for the same segment. When that
position enters the read stage, its columns x0 and x0+1 are written into the
window again from the new plan. The taps still hold up to TAPS-1 earlier
positions, and they now read those two columns from the new plan, so the new
plan also covers their rows. For each row from two below to two above that of
the last position taken, the planner keeps how many positions ago it was last
read, and it clears this record at the start of every sweep. When a position
within the last TAPS-1 was one row below the new one, b starts one row lower,
and when one was a row above, b+1 is counted as read. On the left path, which
has one tap, the new plan starts from the new position alone. Any 16
consecutive positions change y by less than 15 x 1.375 / 24 row plus 1/16 for
rounding, so on a legal grid they span at most two rows and the new plan holds
all of them.

Plans carry a 5-bit tag in position order, and every queued position carries
the tag of its plan. The segment staging keeps four fetched plans in slots by
tag. A plan is fetched only when the newest pixel in the window belongs to one
of the three plans before it, so a slot is reused only after the window has
moved past its plan. The window takes each column from the plan of the pixel
that brings it in. A position at column 15 also opens a plan for column 0 of
the next segment, except in the last segment of the row, so a close there costs
two fetches.

The y of a clamped run changes by less than 1.375/24 row per pixel, so closes
for the row span are at least 17 positions apart, and closes for a full queue
about 37. A run adds at most two plans in any 17 positions, and one take can
close up to four plans (the old plan and its next-segment column, and both
again at the end of a sweep). The plan queue has eight entries, and the
generator stops while more than four are waiting to be fetched.

Window sizing
-------------

At the largest step of 1.375 pixels, the 16 positions u to u-15 span
15 x 1.375 = 20.625 pixels. Rounding to 1/16 pixel adds less than 1/16, so the
x0 of tap 0 exceeds the x0 of tap 15 by at most 21. The taps read from the x0
of tap 15 up to the x0+1 of tap 0, which is at most 23 columns. The window has
24 columns, which leaves one spare column.

The window slides with every valid pixel that enters the read stage, by the
new leading columns. The step is at most 1.375 pixels, so this is 0, 1 or 2
columns, or a restart at the start of a sweep. New columns come from the
segment staging, which the row buffer fills.

Issue
-----

The sweep controller issues a pixel only when both read paths report ready
(the head of the position queue is present and its columns will be in the
window) and the output FIFO has a credit. The ready signal of a read path comes
from flops and has no path from issue.

Pipeline and credit loop
========================

Every stage below is one register stage at 889 ps. Every stage carries a valid
bit and moves on every cycle. A cycle without an issue moves an empty slot, so
the pipeline drains at the end of a frame with no further input. The
generators step and the window slides only for valid pixels. Because issue
needs a credit, no stage ever stalls.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - stage
     - name
     - contents
   * - 1
     - issue
     - Issue decision and the head of the position queue.
   * - 2
     - tap address
     - Column index relative to the window and row select of every tap,
       decoded to one-hot selects, registered and replicated for fanout.
   * - 3
     - window read
     - Each tap reads its 2x2 neighbourhood through AND-OR muxes into a
       register at the interpolator. The window slides with this pixel.
   * - 4
     - horizontal
     - ``top`` and ``bot`` of every tap.
   * - 5
     - vertical
     - ``v`` in carry-save form.
   * - 6
     - round
     - Final add and ``(v + 128) >> 8``.
   * - 7
     - cost
     - Absolute difference, saturation and lane mask.
   * - 8
     - FIFO
     - Output FIFO, whose head register drives the cost ports.

The window fill runs beside stages 1 to 3: the SRAM read, the output register
with bank select, and the window write. Interpolation takes three stages so
that no stage holds more than one carry-propagate add.

Output FIFO depth
-----------------

A credit leaves the controller at issue. The pixel reaches the FIFO after the
seven stages before it, the pop is seen at the head register, and the credit
comes back through one register to the controller. The loop is about 12
cycles. At one
issue per cycle, 12 credits are in flight in steady state. The FIFO holds the
loop plus two entries, 14, rounded up to 16 so that its pointers are plain
binary counters. It has 16 entries and 16 credits, and one credit is returned
per pop.

An RTL assertion fires when an issue waits for a credit while ``cost_tready``
has been high for the whole credit loop. The workload run checks the same
condition by its throughput figure.

Throughput
----------

Every sweep visits W pixels at one pixel per cycle, and a row takes GROUPS
sweeps. The next sweep's first segments are prefetched while the current one
ends, so a sweep costs at most 4 idle cycles on average. At 1125 MHz the
rate is::

   rate = 1125 * W / (ceil(128 / TAPS) * (W + idle))   Mpixel/s

At W = 1280 and TAPS = 16 with 4 idle cycles this is 140.2 Mpixel/s. A
1280 x 800 frame takes 7.30 ms, which leaves 12% of the 8.33 ms frame period at
120 frames/s for blanking. The specification's limit is 140 Mpixel/s, which
allows up to 5 idle cycles per sweep on average (140.08 Mpixel/s). You reach it
only with ``cost_tready`` held high, because the cost stream then carries
close to one beat per cycle.

If trial synthesis sets fewer taps, the limit is restated by the same formula
with 5 idle cycles:

.. list-table::
   :header-rows: 1

   * - TAPS
     - groups
     - ``cost_group`` bits
     - planned, 4 idle (Mpixel/s)
     - limit, 5 idle (Mpixel/s)
   * - 16
     - 8
     - 3
     - 140.19
     - 140.08
   * - 15
     - 9
     - 4
     - 124.61
     - 124.51
   * - 13, 14
     - 10
     - 4
     - 112.15
     - 112.06
   * - 12
     - 11
     - 4
     - 101.95
     - 101.87

The workload run (W = 1280) prints ``FIGURE mpixel_per_s <value>``, and
sign-off holds it as ``bench_mpixel_per_s``.

Control
=======

Register image and start
------------------------

You load both grids through the table registers while the engine is disabled,
write FRAME_SIZE, and set CTRL.enable. The core works from its own copy of the
register image (enable, width and height), which the APB side sends through
the command channel whenever one of those registers is written, and whenever
it sees STATUS.image_valid low with no command in flight. The core keeps
image_valid low from its reset until a complete image has arrived. Commands
reach the core in the order of the APB accesses that caused them, and the core
always ends up with the last values written.

While the engine is disabled, camera beats are accepted and discarded frame by
frame, as described under Frame pairing.

Frame pairing
-------------

Every camera start of frame carries a 4-bit frame number in
``cam_*_tuser[4:1]``. An ingress that waits for a frame accepts and drops beats
without a start of frame. When it sees a start of frame it holds that beat
(``tready`` low) until the pairing decision. The decision is made when both
ingresses hold a start of frame:

- Equal frame numbers give one decision for the pair. If the core holds a
  valid register image with enable set, both frames are written to the row
  buffers and processed, with the width and height of that image. Otherwise
  both frames are dropped, which means their beats are accepted and discarded
  up to the next start of frame.
- Different frame numbers are resolved per ingress. With
  ``diff = (other - own) mod 16``, an ingress whose diff is 1 to 8 drops its
  frame and the other keeps holding, so the camera that lags catches up. At a
  diff of exactly 8 both ingresses drop their frames.

Each camera port reaches its ingress through a register slice
(``dcf_port_slice``) of two beats, so every camera input goes straight into a
flop. The slice raises ``cam_*_tready`` while its second entry is empty, and it
passes one beat per cycle when both sides are ready. The ingress rules act on
the beat at the slice output, so the camera sees ``tready`` fall up to two
beats later than the ingress stops. A start of frame that waits for pairing is
taken into the slice together with the next beat, and it is still held inside
the block until the pairing decision. A core reset clears the slice with the
rest of the core.

The image used for a frame is the one latched at its pairing decision. Clearing
enable, or writing FRAME_SIZE, therefore affects the next pair and never splits
one. An ingress accepts a processed start of frame only when its ring has room
for row 0, so a new frame can begin while the previous one finishes.

Errors and abort
----------------

A frame is W/4 beats per row and H rows. These events are frame errors:

- ``tlast`` on any beat other than beat W/4-1 of a row,
- no ``tlast`` on beat W/4-1,
- a start of frame before the H rows of the frame are complete.

A frame error sets STATUS.frame_error and ends the frame on both cameras. The
last pixel is issued in the cycle after the ingress takes the beat that causes
the error, and the beats already issued, at most 16, still leave. The cut
sweep ends without ``cost_tlast``. The frame's ring slots are freed, and both
ingresses drop beats up to their next start of frame, which is then held for
pairing. A start of frame that caused the error is itself held. Beats that
arrive after the H-th row of a frame and before the next start of frame are
dropped and also set STATUS.frame_error, but they abort nothing, because the
frame is already complete. The beats of a dropped frame are not checked.

A broken calibration rule sets STATUS.grid_error and stops nothing.

The next beat that leaves after a cut sweep has ``cost_tuser`` set, because
every sweep starts with it. The consumer must drop an unfinished sweep when a
beat with ``cost_tuser`` arrives before that sweep's ``cost_tlast``.

Reset of each domain
--------------------

Both resets assert asynchronously at the port and are released through a
two-flop synchronizer (``dcf_reset_sync``) in their own domain. From there the
flops use synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset. The handshake outputs (``cam_l_tready``, ``cam_r_tready``,
``cost_tvalid`` and ``apb_pready``) are the exception. They come from
``DFFASRHQNx1_ASAP7_75t_L`` flops (wrapper ``dcf_handshake_flop``) that the
synchronizer output clears asynchronously, so no transfer completes on the edge
where a reset takes effect. Every clock gate is forced open while its domain is
in reset, so gated flops take their synchronous reset.

The command link takes each port reset through a ``dcf_reset_sync`` that
also asserts on a local edge: ``core_reset_sync_link`` and
``apb_reset_sync_clk`` on ``clk`` for the core end, and
``core_reset_sync_pclk`` on ``pclk`` for the APB end, so every flop that acts
on a command sees the reset on the same edge. The APB end is held in reset by
the slave's own synchronizer output and the synchronized core reset, so it
leaves an APB reset on the same edge as the slave. The toggles, their
synchronizers and the held command and reply take no reset of one domain.

A core reset alone drops ``cam_*_tready`` and ``cost_tvalid`` at once and
clears the pipeline, the FIFO, the ring and the pairing state. The calibration
SRAMs keep their words, except one that was being written. The APB registers
keep their values. The core clears image_valid, so the APB side sends the image
again after the reset, and processing resumes with the next pair that meets
after the image has arrived. A table command that waits when the core enters
reset completes with ``apb_pslverr``, unless the core had already done it
before the APB side saw the reset. A core reset of any width, down to one
cycle, is followed by a fresh image.

An APB reset alone returns the registers to their reset values, which
include enable = 0, and the image is sent again. The STATUS flags are held by
the core and keep their values. The engine finishes the frame
it is processing and then drops every pair. ``apb_pready`` is low during the
reset, and an access that starts in the first cycle after ``presetn`` rises
waits until the slave leaves reset and then completes normally.

The through-bus has no reset, and neither reset affects it.

Clock domain crossing
---------------------

The APB side sends commands to the core with a toggle request and held data
(operation, camera, address and data). The operations are register image,
table write, table read and clear status flags. The core answers with a toggle
acknowledge and held data (read data and error). Each toggle crosses through a
``dcf_sync``. Status bits cross the other way through ``dcf_sync`` each, so a
STATUS read is a few cycles late.

A reset of one domain alone leaves both toggles as they are, so neither side
ever sees a toggle that no command made. While its end of the link is in
reset, the core answers every request with an error and does not run it. Only
while both domains are in reset is the held command marked void and, one edge
later, the request toggle cleared. The core answers a void command with an
error as well.

The slave completes a waiting TABLE_CMD with ``apb_pslverr`` as soon as its end
of the link is in reset, without waiting for the acknowledge, and holds the
next command until the acknowledge has arrived. It sends the register image
again when the core answers it with an error, which happens when an APB reset
ends before the core end has seen it end.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - clock
     - period
     - use
   * - ``clk``
     - 889 ps
     - Core, row buffers, read paths, cost stream and through-bus.
   * - ``pclk``
     - 5 ns
     - APB registers, asynchronous to ``clk``.
   * - both, mode ``shift``
     - 10 ns
     - Scan shift, each clock from its own port.

Each clock may run at its rated period or slower, with any phase to the other.
Setup is checked at SS, 0.63 V, 100 C, and hold at SS and FF, with an
uncertainty of 27 ps for setup and 8 ps for hold, 5% OCV, and 10% derate on the
typical-only SRAM views. The modes are ``func`` and ``shift``.

``clk`` enters on the lower half of the west edge and is carried to a root
near the die centre. The SRAM clock pins hang on the register tree, not on a
tree of their own. Clock gates sit at the window, the tap pipeline, each
coordinate generator and the row buffer staging, enabled by issue and valid.
The through-bus stages are not gated. ``pclk`` drives a small tree in the APB
corner at the west edge.

Port budgets count from the mean clock arrival at the registers, so the
insertion delay is not charged to the port paths. The tree balances the
registers on port paths with the rest and keeps them within 5% of the period or
30 ps of that mean. Every port has a buffer at its pin, every output comes
straight from a register, and the first or last register of a port path sits
within about 20 um of its pin.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - delay outside the block
     - left inside (period - outside - 27 ps)
   * - camera streams
     - west
     - 355 ps in and out
     - 507 ps
   * - cost stream
     - east
     - 400 ps in and out
     - 462 ps
   * - ``through_in``
     - north
     - 445 ps in
     - 417 ps
   * - ``through_out``
     - south
     - 445 ps out
     - 417 ps
   * - APB
     - west
     - 2.0 ns in and out
     - 2,973 ps

Each crossing between ``clk`` and ``pclk`` carries held data next to a
synchronized toggle. Every crossing keeps a maximum-delay bound in the
constraints, so that the held data has settled before the synchronized toggle
is used. No crossing is a plain false path.

Floorplan
=========

The outline is a rectangle of about 1.6:1 with the long edges north and south,
sized for 47% utilization of macros and standard cells together. The plan
estimated the cells at 7,500 um2 after scan, which gave a core of
262 x 164 um. The first synthesis gives 13,250 um2 of cells. The floorplan
script derives the core from that area, with an allowance of 12% for the scan
flops, the clock tree and repair::

   core area = (13,250 * 1.12 + 12,640) / 0.47 = 58,470 um2
   width     = sqrt(58,470 * 1.6) = 305.9 um
   height    = 58,470 / 305.9 = 191.2 um

Rounded to the placement grid, the core is 305.9 x 192.2 um and the die
310.2 x 196.6 um (1.58:1). Placement ends at 47% utilization. The drawing
below keeps the plan's arrangement.

.. code-block:: text

             through_in[511:0] (north edge, between the row buffers)
     +------------------------------------------------------------------+
     | R0> <R1   R2> <R3 |  stage A band              |       [L cal]   |
     | right row buffer  |                            |  cost units,    |
     | x = 0 to 91 um    |    window register file    |  FIFO           |-- cost_*
     |-------------------|    and TAPS interpolators  +-----------------|   (east)
     | cam_*, apb_*,     |    (bus on M7 above)       | L0> <L1  L2> <L3|
     | clk, rst_n, scan  |                            | left row buffer |
     | (west, lower half)|                            |                 |
     |          [R cal]  |  stage B band              | left window     |
     +------------------------------------------------------------------+
             through_out[511:0] (south edge, same x as through_in)

Macros
------

A 256x128 macro is 84 um tall, more than 40% of the core height, so two of
them cannot stand above each other. The two row buffers therefore take
opposite corners. The right row buffer takes the north-west corner as two
pairs of macros. In each pair the west macro is mirrored so that both pin
edges face one shared channel of 12 um, which holds that pair's read
registers, bank select and hold buffers. A pair is 16.72 + 12 + 16.72 =
45.4 um wide, and the two pairs take 91 um. The left row buffer takes the
south-east corner in the same way, up to the east edge.

The calibration macros are 42 um tall. The right one stands on the south edge
west of the bus pins (x = 76.4 to 93.1 um, y = 2.2 to 44.2 um), under the
right row buffer, which starts at y = 110.4 um. The left one stands in the
north-east corner (y = 152.4 to 194.4 um), above the left row buffer, which
ends at y = 86.2 um. Neither overlaps a row buffer, and the east edge keeps
66.2 um between the left row buffer and the left calibration macro. The 113
cost pins use y = 90.5 to 147.9 um of it.

No macro stands on an edge segment that carries pins, because every port needs
its buffer at the pin.

Pins
----

The west pins (camera streams, APB, ``clk``, ``pclk``, both resets and scan)
use the lower half of the west edge. The cost pins use the east edge between
the left row buffer and the left calibration macro. The through-bus pins sit in
the free column between the two row buffers, x = 106.0 to 204.1 um on both
edges, at 0.192 um per bit. Bit i of ``through_in`` and bit i of
``through_out`` are at the same x, so the chip routes straight through.

Placement regions
-----------------

The window register file flops are held in one placement region at the
centre, with the TAPS interpolators around its east side, so that no read path
is longer than 100 um of routed wire. This read is the critical path of the
block, because the window slides every cycle. The cost units and the FIFO sit
east of the taps, next to the cost pins. The left window and its
interpolator sit by the left row buffer.

Stage A of the through-bus is a band of flops along the north edge under its
pins, and stage B a band along the south edge. The 512 wires between them run
on M7, which leaves the window region its cell sites and the lower layers.

Power, layers and Vt
====================

Signals use M1 to M7. M8 and M9 carry only power. The grid has M1 and M2
rails, M5 and M6 straps, also over the macros, whose supply pins are on M4,
and M8 and M9 straps that are the supply pins of the block.

Static IR drop must stay within 3% of the supply on each rail. The drop in
the chip's own grid comes on top of this figure, because the drops of the two
levels add.
The analysis adds 3 mW for each 256x128 macro and 1 mW for each 256x64 macro
(26 mW in all, an estimate) to the cell power from the workload run's
activity.

LVT is the default for every cell, flop and clock buffer. SLVT is used only
where timing repair needs it and stays at or below 32% of cells.

Test
====

Scan uses ASAP7 ``SDFH`` flops swapped in after synthesis. The chains are
stitched by location after placement, so each chain stays in one region of the
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - chain
     - clock
     - contents
   * - 0 to 6
     - ``clk``
     - Core flops, seven chains balanced in length, each in one region.
   * - 7
     - ``pclk``
     - APB flops.

No chain crosses a clock domain. These flops stay out of scan:

- the handshake flops (``cam_*_tready``, ``cost_tvalid``, ``apb_pready``),
  because they keep their asynchronous clear,
- the reset synchronizer flops, which keep their asynchronous clear or carry
  a reset into the other domain,
- the 1,024 through-bus flops, because a scan mux would put logic between the
  two stages and the bus latency is fixed by the neighbours' protocol.

In ``shift`` both clocks run at 10 ns from their own ports with ``scan_en`` = 1
and ``test_mode`` = 1. Clock gates take ``scan_en`` on their test enable.
``test_mode`` makes each reset synchronizer output follow its port, so the
tester controls reset directly. No chain ends on the first stage of a
synchronizer. In functional use ``scan_en`` and ``test_mode`` are held at 0.
The SRAM macros are not tested by scan.

Budgets
=======

Figures marked as estimates rest on the estimated cell count or on the
typical-only SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - budget
   * - cells
     - about 48,000 at TAPS = 16, about 7,500 um2 after scan (estimate)
   * - macros
     - ten, 12,640 um2
   * - outline
     - 262 x 164 um at 47% utilization, re-derived from the first synthesis
   * - throughput
     - 140.2 Mpixel/s planned at TAPS = 16 with 4 idle cycles per sweep,
       limit 140 (at most 5 idle cycles)
   * - output FIFO
     - 16 entries against a credit loop of about 12 cycles
   * - right window
     - 3 x 24 flops, against at most 23 columns read
   * - ring
     - 12 rows per camera, 10 read and 2 written
   * - calibration table
     - 154 of 256 words per camera
   * - window read path
     - one cycle, at most 100 um of routed wire
   * - SRAM read to output register
     - about 240 ps of macro delay (218 ps derated by 10%, estimate), the
       register in the channel of the macro pair
   * - interpolator
     - three stages, at most one carry-propagate add per stage
   * - port registers
     - within about 20 um of their pins
   * - IR drop
     - 3% per rail
   * - SLVT
     - at most 32% of cells

References
==========

- *Implementação de rectificação de imagens estéreo num sistema embutido
  baseado em FPGA*, section 4.3.4 (bilinear weighting).
- *Towards hardware accelerated rectification of high speed stereo image
  streams*, section 3 (compressed coordinate table) and section 7 (cyclic row
  buffer that starts reading at half fill).
