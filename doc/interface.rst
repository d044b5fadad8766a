====================
Caelum-DCF interface
====================

Caelum-DCF takes two raw camera streams and returns one disparity cost stream.
Firmware controls it through an APB port, which also loads the two
calibration tables. A 512-bit bus of the chip passes through the block
unchanged. This document gives what you see at every port and in every
register. The function behind the cost values (coordinates, interpolation,
rounding and clamps) is defined in the Caelum-DCF specification, section
Function.

The figures below are for ``TAPS`` = 16. With fewer taps, the cost stream
widths follow the rules in the port table.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - port
     - behaviour
   * - ``clk``
     - Core clock, 889 ps. Every port except APB and the resets is
       synchronous to its rising edge.
   * - ``rst_n``
     - Core reset, active low. It asserts asynchronously and is released two
       ``clk`` edges after it rises. The APB side sees it from two ``pclk``
       edges after it falls until four after it rises (STATUS.core_reset).
   * - ``pclk``
     - APB clock, 5 ns, asynchronous to ``clk``.
   * - ``presetn``
     - APB reset, active low. It asserts asynchronously and is released two
       ``pclk`` edges after it rises. The core's end of the command link sees
       it from two ``clk`` edges after it falls until four after it rises.

Each clock may run at its rated period or slower, with any phase to the other.
Either reset can be asserted alone, for any number of cycles, at any time. The
outcome at each port is given under Resets. After power-up, both resets must
be asserted together for at least eight ``pclk`` cycles.

Ports
=====

"In reset" is the value while the reset of the port's domain is asserted and
until it is released. A dash means the value has no meaning while the
handshake of that interface is inactive.

.. list-table::
   :header-rows: 1
   :widths: 20 6 10 8 10 46

   * - port
     - dir
     - width
     - clock
     - in reset
     - meaning
   * - ``cam_l_tdata``
     - in
     - 32
     - clk
     - 
     - Four raw pixels. Column 4k+i of beat k of a row is in bits [8i+7:8i].
   * - ``cam_l_tvalid``
     - in
     - 1
     - clk
     - 
     - Beat valid.
   * - ``cam_l_tuser``
     - in
     - 5
     - clk
     - 
     - [0] start of frame, on the first beat of a frame. [4:1] frame number,
       read only on a beat with [0] set.
   * - ``cam_l_tlast``
     - in
     - 1
     - clk
     - 
     - Last beat of a row.
   * - ``cam_l_tready``
     - out
     - 1
     - clk
     - 0
     - Beat accepted. Cleared asynchronously by the core reset.
   * - ``cam_r_tdata``, ``cam_r_tvalid``, ``cam_r_tuser``, ``cam_r_tlast``,
       ``cam_r_tready``
     - 
     - 
     - clk
     - 
     - Right camera, the same set as the left camera.
   * - ``cost_tdata``
     - out
     - 6*TAPS
     - clk
     - \-
     - TAPS costs of 6 bits. Lane k is bits [6k+5:6k].
   * - ``cost_row``
     - out
     - 10
     - clk
     - \-
     - Rectified row y.
   * - ``cost_group``
     - out
     - clog2(GROUPS)
     - clk
     - \-
     - Group g. 3 bits at 16 taps, 4 bits at 12 to 15 taps.
   * - ``cost_tuser``
     - out
     - 1
     - clk
     - \-
     - First beat of a sweep (x = 0).
   * - ``cost_tlast``
     - out
     - 1
     - clk
     - \-
     - Last beat of a sweep (x = W-1).
   * - ``cost_tvalid``
     - out
     - 1
     - clk
     - 0
     - Beat valid. Cleared asynchronously by the core reset.
   * - ``cost_tready``
     - in
     - 1
     - clk
     - 
     - Consumer ready.
   * - ``through_in``
     - in
     - 512
     - clk
     - 
     - Through-bus input, north edge.
   * - ``through_out``
     - out
     - 512
     - clk
     - no reset
     - ``through_in`` of two ``clk`` edges earlier, south edge.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - 
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - 
     - APB select, enable and direction.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - 
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - \-
     - Read data, valid in the cycle that completes a read.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 0
     - Completes the access phase. Cleared asynchronously by the APB reset.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - \-
     - Error, valid in the cycle that completes an access.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - 
     - Scan controls. Hold both at 0 in functional use.
   * - ``scan_in``
     - in
     - 8
     - 
     - 
     - Chains 0 to 6 on ``clk``, chain 7 on ``pclk``.
   * - ``scan_out``
     - out
     - 8
     - 
     - 
     - Chain outputs, driven by the chains stitched after placement (0 in
       the RTL).

Every output comes straight from a flop. A transfer on a stream happens at a
rising ``clk`` edge where its ``tvalid`` and ``tready`` are both 1.

Camera streams
==============

Each camera sends a frame as H rows of W/4 beats, with W and H from the
FRAME_SIZE register. The first beat of a frame has ``tuser[0]`` set and carries
the frame number in ``tuser[4:1]``. The last beat of every row has ``tlast``
set. The source keeps ``tvalid`` and the beat stable until the transfer, as
usual for valid/ready streams. ``tready`` can change at any edge.

Each camera has its own ingress, which is in one of the states below. The
pairing decision, errors and drops are described in the specification,
section Control. This table gives what happens to each beat.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - ingress state
     - beat without ``tuser[0]``
     - beat with ``tuser[0]``
   * - core in reset
     - not accepted (``tready`` = 0)
     - not accepted
   * - waiting or dropping (after a reset, a dropped pair, a frame number
       that lags, or an abort)
     - accepted and dropped, one beat per cycle with one idle cycle per row
     - held (``tready`` = 0) until the pairing decision
   * - writing a frame, rows 0 to H-1
     - accepted and written when the ingress has room and the slot of its
       row is free, else ``tready`` = 0. Row length is checked.
     - frame error. The frame ends on both cameras, and this beat is held
       for the next pairing decision.
   * - frame complete (H rows written)
     - accepted, dropped, and STATUS.frame_error set
     - held for the next pairing decision

At the pairing decision, a start of frame that is to be processed is accepted
when the camera's row buffer has a free slot for row 0. One that is to be
dropped is accepted at once.

Each camera port has a register slice of two beats in front of its ingress.
The states above act on the beat at the slice output, and ``tready`` at the
port falls up to two beats after the ingress stops taking beats. A start of
frame that waits for pairing is therefore taken at the port together with the
beat after it, and your camera then waits on the third beat of the frame with
``tready`` low. The block still holds the start of frame until the pairing
decision. With both sides ready the slice passes one beat per cycle. A core
reset clears the slice, so beats it has taken are lost with the frame, and
pairing starts again with the next start of frame you send.

A frame error is ``tlast`` on a beat other than beat W/4-1 of a row, no
``tlast`` on beat W/4-1, or a start of frame before the H rows of the frame are
complete. The beats of a dropped frame are not checked.

Cost stream
===========

For every processed frame pair the block sends H x GROUPS sweeps, in the order
y = 0 to H-1 and, within a row, g = 0 to GROUPS-1. A sweep is W beats, x = 0
to W-1. The beat of (y, g, x) carries:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - port
     - value
   * - ``cost_tdata`` lane k
     - cost of disparity d = TAPS*g + k at rectified column x, 0 to 63. It is
       63 where x < d or d > 127.
   * - ``cost_row``
     - y
   * - ``cost_group``
     - g
   * - ``cost_tuser``
     - 1 when x = 0
   * - ``cost_tlast``
     - 1 when x = W-1

The column x is not on the port. You count beats from the beat with
``cost_tuser`` set. The block keeps every output stable while ``cost_tvalid``
is 1 and ``cost_tready`` is 0. ``cost_tready`` acts only on the output FIFO,
so holding it low never stalls the pipeline and never loses a beat. It stops
the issue of new pixels once the FIFO's 16 credits are used, and the camera
streams then stall as the row buffers fill.

A sweep can be cut off by a frame error or a core reset. It then ends without
``cost_tlast``, and the next beat that leaves has ``cost_tuser`` set. A
consumer must therefore drop an unfinished sweep when a beat with
``cost_tuser`` arrives before that sweep's ``cost_tlast``. A frame that follows
an abort starts again at y = 0 and g = 0.

Through-bus
===========

``through_out`` equals ``through_in`` of two ``clk`` edges earlier, at every
edge, in both modes. The two stages have no reset, no enable and no logic, so
``through_out`` is unknown for the first two edges after power-up. Neither reset
and no register affects the bus.

APB
===

The APB port follows the usual protocol. An access has a setup cycle
(``apb_psel`` = 1, ``apb_penable`` = 0) and one or more access-phase cycles
(``apb_penable`` = 1), and it completes in the access-phase cycle where
``apb_pready`` is 1. ``apb_prdata`` and ``apb_pslverr`` are valid only in that
cycle. An access that completes with ``apb_pslverr`` changes nothing.

Register accesses complete in the first access-phase cycle, with no wait
state. The slave raises ``apb_pready`` one ``pclk`` cycle after it first sees
``apb_psel``, so an access whose setup cycle falls while the APB domain is
still in reset completes one cycle after the slave leaves reset. A TABLE_CMD
write holds
``apb_pready`` low until the core has done the table access or refused it.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 18 38

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0000
     - engine enable
   * - 0x004
     - FRAME_SIZE
     - RW
     - 0x0320_0500
     - width and height of the frame
   * - 0x008
     - STATUS
     - RO, W1C
     - see fields
     - state and error flags of the core
   * - 0x010
     - TABLE_ADDR
     - RW
     - 0x0000_0000
     - table word and camera
   * - 0x014
     - TABLE_WDATA_LO
     - RW
     - 0x0000_0000
     - bits [31:0] of the word to write
   * - 0x018
     - TABLE_WDATA_HI
     - RW
     - 0x0000_0000
     - bits [63:32] of the word to write
   * - 0x01C
     - TABLE_CMD
     - WO
     - 
     - starts a table access
   * - 0x020
     - TABLE_RDATA_LO
     - RO
     - 0x0000_0000
     - bits [31:0] of the last word read
   * - 0x024
     - TABLE_RDATA_HI
     - RO
     - 0x0000_0000
     - bits [63:32] of the last word read

Every other offset reads 0 and completes with ``apb_pslverr``. A write to it
also completes with ``apb_pslverr`` and changes nothing. Reserved bits read 0,
and writes to them are ignored. A write to an RO register or to an RO field
completes without error and changes nothing. A read of TABLE_CMD completes
without error and returns 0.

CTRL
^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - bits
     - field
     - reset
     - behaviour
   * - [0]
     - enable
     - 0
     - Set to process frame pairs. The core applies it at each pairing
       decision, so a frame in progress always finishes, and a pair is never
       split.

FRAME_SIZE
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - bits
     - field
     - reset
     - behaviour
   * - [10:0]
     - width
     - 1280
     - W in pixels. Legal values are multiples of 64 from 64 to 1280.
   * - [25:16]
     - height
     - 800
     - H in rows. Legal values are 16 to 800.

A write with an illegal width or height completes with ``apb_pslverr`` and
changes neither field. A legal write takes effect at the next pairing decision
that the core makes after it has received the value.

STATUS
^^^^^^

STATUS shows flags that the core holds. Every read returns values that passed
through synchronizers, so they are a few cycles late. The first access after
an APB reset can read busy, frame_error, grid_error and image_valid as 0,
while their synchronizers restart. A STATUS write that clears a flag and
completes shortly before an APB reset can be lost, so read STATUS again after
an APB reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 54

   * - bits
     - field
     - access
     - reset
     - behaviour
   * - [0]
     - busy
     - RO
     - 0
     - A frame is in progress, from the pairing decision that accepts a pair
       until every pixel of it has been issued and the read paths are idle.
   * - [1]
     - frame_error
     - W1C
     - 0
     - Set by a frame error, or by a beat after the H-th row of a frame.
   * - [2]
     - grid_error
     - W1C
     - 0
     - Set when a processed row breaks a calibration rule.
   * - [3]
     - core_reset
     - RO
     - 
     - The core domain is in reset.
   * - [4]
     - image_valid
     - RO
     - 0
     - The core holds a complete register image. It is 0 from a core reset
       until the image has arrived.

Writing 1 to bit 1 or 2 sends a clear to the core, and the flag reads 0 a few
cycles later. When a clear and a new event meet in the core, the flag stays
set, so no event is lost. A core reset clears busy, frame_error and
grid_error.

Table registers
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - register and bits
     - field
     - reset
     - behaviour
   * - TABLE_ADDR [7:0]
     - word
     - 0
     - Table word, 0 to 255. It does not advance by itself.
   * - TABLE_ADDR [8]
     - camera
     - 0
     - 0 selects the left table, 1 the right table.
   * - TABLE_WDATA_LO [31:0]
     - 
     - 0
     - Word bits [31:0] for a table write.
   * - TABLE_WDATA_HI [31:0]
     - 
     - 0
     - Word bits [63:32] for a table write.
   * - TABLE_CMD [31:0]
     - command
     - 
     - 1 writes TABLE_WDATA_HI and TABLE_WDATA_LO into the addressed word. 2
       reads the addressed word into TABLE_RDATA. Any other value completes
       with ``apb_pslverr`` and starts nothing.
   * - TABLE_RDATA_LO [31:0]
     - 
     - 0
     - Word bits [31:0] of the last successful table read.
   * - TABLE_RDATA_HI [31:0]
     - 
     - 0
     - Word bits [63:32] of the last successful table read.

The layout of the grid in the table is in the specification, section
Calibration grid. Words 154 to 255 can be written and read back, and the
coordinate generator never reads them.

A TABLE_CMD completes with ``apb_pslverr`` and changes nothing when CTRL.enable
is 1 or the core has a frame in progress. It also completes with
``apb_pslverr`` when the core is in reset or a core reset begins while it
waits, unless the core had already done the command. That can happen only when
the reset begins less than four ``pclk`` cycles (20 ns) before ``apb_pready``
would rise, and the access then completes normally. After a TABLE_CMD that
completes with ``apb_pslverr``, TABLE_RDATA keeps its value, and the word of a
table write is unspecified. The core makes the final check, so a command that
reaches it while a frame is in progress is refused even if STATUS.busy still
read 0.

To load a table, you clear CTRL.enable, wait until STATUS.busy reads 0, and
then for every word write TABLE_ADDR, TABLE_WDATA_LO, TABLE_WDATA_HI and
TABLE_CMD = 1. A TABLE_CMD refused because a frame was still in progress
changed nothing and can be repeated.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - interface
     - core reset alone
     - APB reset alone
     - access in the first cycle after the reset ends
   * - camera streams
     - ``tready`` falls at once, so the beat at the edge where the reset takes
       effect is not transferred. The frame being written is lost, and the
       ingresses wait for a frame.
     - No change. The frame in progress finishes. Later pairs are dropped,
       because enable is 0.
     - After a core reset, ``tready`` stays 0 for at least two edges. Beats
       without a start of frame are then dropped and a start of frame is held
       for pairing. A pair that meets before the register image has arrived is
       dropped.
   * - cost stream
     - ``cost_tvalid`` falls at once, and the beat at the head is not
       transferred. The FIFO and the pipeline are cleared.
     - No change.
     - The first beat after a core reset is the first beat of a sweep, with
       ``cost_tuser`` set.
   * - APB
     - Register accesses complete normally. A TABLE_CMD completes with
       ``apb_pslverr``, also one that waits when the reset begins, unless
       the core had already done it (Table registers).
       STATUS.core_reset reads 1 and image_valid 0.
     - ``apb_pready`` falls at once, and the access in progress does not
       complete. Every register returns to its reset value, except the
       STATUS flags, which the core keeps.
     - After an APB reset, the access waits (``apb_pready`` = 0) until the
       slave leaves reset and then completes normally. After a core reset,
       a TABLE_CMD completes either with ``apb_pslverr`` and no change, while
       the APB side still sees the core in reset, or normally. A testbench
       must accept both.
   * - calibration tables
     - Keep their words, except a word that a waiting TABLE_CMD was writing,
       which is then unspecified.
     - A TABLE_CMD cut off by the reset leaves its word at the old or the new
       value. No other word changes.
     - 
   * - through-bus
     - No change.
     - No change.
     - 

After a core reset the APB side sends the register image again by itself, so
you need not rewrite any register. After an APB reset the image with enable = 0
is sent, and you must load FRAME_SIZE and set CTRL.enable again.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - A row buffer read and a camera write on one SRAM port in one cycle
     - The read is done, and the write is done in the next cycle. The
       ingress holds two words, so the stream stalls only when both are full.
   * - TABLE_CMD while the engine runs (CTRL.enable = 1 or a frame in
       progress)
     - Completes with ``apb_pslverr``. The table and TABLE_RDATA are
       unchanged.
   * - CTRL.enable changed between the left and the right start of frame
     - One decision for the pair, made when both starts of frame are held,
       with the image that the core holds at that moment. The pair is
       processed or dropped whole.
   * - A register write that completes a few cycles before a pairing
       decision
     - The order is free. The pair uses the old or the new value, never a mix
       of the two.
   * - Starts of frame with different frame numbers
     - With diff = (other - own) mod 16, an ingress whose diff is 1 to 8 drops
       its frame, and the other keeps its start of frame held. At a diff of 8
       both drop.
   * - A row error on one camera
     - STATUS.frame_error is set and the frame ends on both cameras. Both
       ingresses drop beats up to their next start of frame. Beats
       already issued leave, the cut sweep has no ``cost_tlast``, and the next
       beat has ``cost_tuser`` set.
   * - FRAME_SIZE written while running
     - The frame in progress keeps its size. The new size takes effect at the
       next pairing decision.
   * - CTRL.enable cleared while running
     - The frame in progress finishes. Later pairs are dropped.
   * - Several register writes in a row
     - Every write completes at its usual time. The core receives the
       values in order and ends with the last values written. An
       intermediate image can be skipped.
   * - A TABLE_CMD while the register image is being sent
     - The order is free. Both complete, each with its usual outcome.
   * - A STATUS clear and a new error in the same cycle
     - The flag stays set.
   * - A reset of either domain in mid-transfer, and an access in the first
       cycle after it
     - See Resets.
   * - A processed start of frame while the previous frame still holds ring
       slots
     - ``tready`` stays 0 until slot 0 is free.
   * - ``cost_tready`` held low
     - No beat is lost. Issue stops when the 16 credits are used, and the
       camera streams stall once the row buffers are full.

Test ports
==========

In functional use you hold ``scan_en`` and ``test_mode`` at 0, and ``scan_in``
is ignored. In scan shift both clocks run at 10 ns from their own ports with
``scan_en`` and ``test_mode`` at 1. ``test_mode`` makes each reset synchronizer
follow its port. Chains 0 to 6 shift on ``clk`` and chain 7 on ``pclk``. The
handshake flops, the reset synchronizers and the through-bus stages are not in
any chain.
