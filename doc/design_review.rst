========================
Caelum-DCF design review
========================

The plan of Caelum-DCF was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it by
reading and arithmetic, recomputed its budgets, and reported only faults they
could show with a failing case. Cases 1.1 to 1.11 come from that review and
were fixed in the plan. A second reading of the fixed plan gave cases 2.1 to
2.5. Nothing was run for either review, so every failing case below is worked
by hand. Cases 3.1 to 3.14 are weaknesses found later by unit tests of the
read path, by the mutant runs, by placement, by the layout runs and by
directed simulations of the finished RTL. The rewritten fetch planner
section of the specification was then reviewed in the same way, from the
requirements and the specification alone, which gave cases 4.1 to 4.4,
and the rewritten sections on the command link's resets gave cases 4.5 to
4.12 from the requirements, the specification and the interface. Where a
case turned on the documents' wording, it was then checked against the RTL
by directed simulation.

The "covered by" column names the testbench runs that must show the fix
(``short``, ``workload``, ``stalls``, ``reset_core``, ``reset_apb``,
``pairing``, ``errors``, ``drift``, ``clamp``, ``tall``, ``regs``).
``link-reset`` is the bench that applies the link resets one edge apart, and
``bench12`` the testbench at 12 taps. "Floorplan check" is the script that
holds the placed design to the floorplan targets, and "placed timing" is
static timing of the placed design at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 37 14

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1.1
     - The frames of the two cameras were never paired. If enable reached the
       core between the left and the right start of frame, the left frame was
       dropped and the right one written, so left frame N+1 was matched with
       right frame N from then on. A bad row on one camera shifted that
       camera's rows by a frame or deadlocked the ring.
     - high
     - One decision per frame pair. An error on either camera ends the frame
       on both, and both ring counts restart at row 0 of every frame. The
       decision is now taken when both starts of frame are held (case 2.1).
     - ``pairing``, ``errors``
   * - 1.2
     - The front stages advanced only when a pixel was issued. After the last
       pixel of row H-1 nothing more is issued, so the last beats of the
       frame, with its final ``cost_tlast``, waited for the next frame, or
       forever once enable was cleared.
     - high
     - Every stage carries a valid bit and moves on every cycle, with empty
       slots when nothing is issued. The generators step and the window
       slides only for valid pixels.
     - ``short``
   * - 1.3
     - With ``cost_tready`` low nothing is issued, so the clock gates stayed
       closed through a core reset. The gated pipeline kept its old valid
       pixels, which left after the reset ahead of the new frame.
     - high
     - Every clock gate is forced open while its domain is in reset.
     - ``reset_core``, with the cost stream held off, on RTL and netlist
   * - 1.4
     - ``rst_n`` falls just before an edge while ``cam_l_tready`` is 1 from a
       synchronous-reset flop. The source hands over its beat at the same
       edge where the ingress resets, and the beat is lost. ``cost_tvalid``
       and ``apb_pready`` had the same fault.
     - high
     - The handshake outputs come from the kit's asynchronous-clear flop,
       cleared by the reset synchronizer output, and stay out of the scan
       chains.
     - ``reset_core``, ``reset_apb``
   * - 1.5
     - The kit's SRAM simulation model ORs a write into the old word and
       starts unknown. The first segment read is unknown, and ring row 12
       reads back rows 0 and 12 ORed together.
     - high
     - The project has its own one-port models of both macros, and every RTL
       and netlist simulation uses them.
     - ``tall``, ``regs``
   * - 1.6
     - A credit returns 9 to 12 cycles after issue. Even at 9 cycles, an
       8-entry output FIFO issues only 8 pixels in 9 cycles, about
       125 Mpixel/s against a limit of 140.
     - high
     - The loop is stated (about 12 cycles), and the FIFO has 16 entries and
       16 credits. An RTL assertion fires when issue waits for a credit while
       ``cost_tready`` stays high.
     - ``workload``
   * - 1.7
     - One row select per tap fails where two neighbouring columns have
       different base rows. Column 110 holds rows 4 to 6 and column 111 rows
       5 to 7. A tap at y = 5.02 needs offsets 1 and 2 in the first column
       and 0 and 1 in the second.
     - high
     - Every window column stores raw row r in slot r mod 3, so one row
       select serves both columns of a tap.
     - ``drift``
   * - 1.8
     - The limit of 140 Mpixel/s holds only at 16 taps. At 15 taps a row
       takes 9 x 1284 cycles, 124.6 Mpixel/s, and at 12 taps 101.9. At 12
       taps group 10 also carries disparities 128 to 131.
     - medium
     - The limit is stated for TAPS = 16 and restated by the same rule if
       trial synthesis sets fewer taps. Lanes above disparity 127 carry 63.
     - ``workload``
   * - 1.9
     - A vertical interpolation stage with two 12-bit by 5-bit products and
       the rounding has about five full-adder levels and a 16-bit
       carry-propagate add. That is 830 to 940 ps at SS with 5% OCV, against
       862 ps.
     - medium
     - Interpolation takes three stages, with at most one carry-propagate add
       each.
     - placed timing
   * - 1.10
     - Through-bus pins on the middle third of the edges (87 to 175 um)
       overlapped each row buffer by about 3.5 um. ``clk`` at the middle of
       the west edge landed on the right row buffer, where its pin buffer
       cannot be placed.
     - medium
     - Bus pins at x = 93 to 169 um, between the row buffers. ``clk``,
       ``rst_n`` and every other west pin on the lower half of the west edge.
       No macro on an edge segment that carries pins.
     - floorplan check
   * - 1.11
     - With a clock insertion delay of 340 ps, ``through_out`` would need
       477 ps where 417 ps are left, if the insertion delay were charged to
       the path.
     - none
     - Not a fault as stated. Port budgets count from the mean clock arrival
       at the registers, so the insertion delay is not charged. The clock
       tree keeps the port registers within 5% of the period or 30 ps of
       that mean.
     - placed timing
   * - 2.1
     - Left and right frames can stay mispaired for good. A core reset
       between the left and the right start of frame, or an abort while the
       other ingress already holds the first beats of the next frame, leaves
       the two cameras one frame apart, and the decision at the first start
       of frame never brings them back.
     - high
     - Every start of frame carries a frame number in ``cam_*_tuser[4:1]``,
       and only equal numbers are paired. The camera that lags drops frames
       until the numbers match.
     - ``pairing``, ``reset_core``
   * - 2.2
     - The three rows of a window column were chosen before the y values of
       the pixels that read it were known. Where y rises to 10.06 at a node
       and then falls by 0.03 row per column, a column chosen for floor(y) =
       10 is also read by later pixels at y below 10, which need row 9.
     - high
     - A fetch planner runs ahead of issue and chooses the rows of every
       column from the lowest floor(y) of all pixels that read it.
     - ``drift``
   * - 2.3
     - The cost consumer cannot tell that a sweep was cut off. After a frame
       abort or a core reset, the beats of the cut sweep run straight into
       those of the next sweep, and the consumer merges them.
     - medium
     - ``cost_tuser`` marks the first beat of every sweep. A consumer drops an
       unfinished sweep when a beat with ``cost_tuser`` arrives before that
       sweep's ``cost_tlast``.
     - ``errors``, ``reset_core``
   * - 2.4
     - A core reset of one or two cycles can pass without the APB side seeing
       it through its synchronizer. The register image is then not sent
       again, and the engine stays stopped.
     - high
     - The core holds image_valid low from its reset until a complete image
       has arrived, and the APB side sends the image whenever it sees
       image_valid low.
     - ``reset_core``, with a two-cycle reset
   * - 2.5
     - The calibration macros overlap the row buffers, and the cost pins
       have no free edge. This assumes 84 um calibration macros. The
       ``fakeram_256x64`` is 42 um tall, so in the planned corners neither
       overlap occurs and the east edge keeps about 38 um for the cost pins.
     - low
     - Settled in the floorplan. The right calibration macro stands at
       y = 2.2 to 44.2 um, 66.2 um below the right row buffer, and the left one
       at y = 152.4 to 194.4 um, 66.2 um above the left row buffer. The cost
       pins use y = 90.5 to 147.9 um of the east edge between them.
     - floorplan check
   * - 3.1
     - A legal grid can clamp a long run of rectified pixels at the left or
       right edge of the frame while y drifts. All of them read the same
       window column, which then needs more than three rows. A unit test of
       the read path with a shift of 70 pixels and a drift of 0.029 row per
       pixel gave 4,072 left and 1,820 right pixels that differ from the
       model.
     - medium
     - Fixed. The planner closes a plan whose readers would span more than
       two rows and opens a new plan for the same segment, which writes the
       position's two columns into the window again and also covers the
       positions that the taps still hold. The calibration rules no longer
       list an exception.
     - ``clamp``
   * - 3.2
     - Six mutants survive the testbench: the first flop of the command
       link's pclk-side reset synchronizer without reset, bit 6 of a row
       index in the fetch planner and the row buffer limit, the row buffer's
       ``complete_ahead`` update, bit 5 of the right generator's previous
       position, and the left planner's ``busy`` term.
     - low
     - Open. The bars are met (26 of 30 and 18 of 20), and the survivors are
       listed for better tests.
     - mutant runs
   * - 3.3
     - The design synthesizes to 99,481 cells at 16 taps, about twice the
       plan's estimate of 48,000, so the plan's outline of 262 x 164 um
       cannot hold the cells at 47%.
     - medium
     - The outline is derived from the synthesized area (core 305.9 x
       192.2 um). The per-camera generator, planner and staging logic is the
       main cost and is the place to save area.
     - floorplan check
   * - 3.4
     - The placed design is limited by wide selects: the camera ``tvalid``
       input enables a 128-bit ingress queue within what the 355 ps input
       budget leaves, and the row buffer's bank rotate drives 512 multiplexer
       bits from the macro corner to the staging registers.
     - medium
     - Fixed for the cameras. Each camera port enters a two-beat register
       slice (``dcf_port_slice``) ahead of its ingress, which took the placed
       worst setup slack from -23.3 ps (P1) to +2.2 ps (R1). The bank rotate
       no longer limits timing after the tree's repair in R1, so it is kept.
     - runs X2, R1
   * - 3.5
     - The clock tree's insertion delay is about 610 ps at SS, two thirds of
       the period, and the 5% derates act on all of it. For a hold check at
       a port the input delay counts from the mean arrival taken early
       (581 ps at SS), while a through-bus register's clock is taken late
       (676 ps), so every input with a minimum delay of 0 needs about 120 ps
       of delay cells. The scan paths between neighbouring flops need hold
       delay too. Repair after the tree inserted 11,475 hold buffers and
       still left hold misses (-46.4 ps at FF).
     - high
     - Open. Trial X3 lowered the mean insertion to 467 ps at SS by
       cloning the largest clock gate, clustering the gates over at most
       50 um and dropping the builder's delay chain. Its repair closed hold
       to -10 ps at FF, but with 17,674 hold buffers, 12,425 of them on scan
       inputs. The chains are stitched by location before the tree exists,
       so neighbours in a chain often hang on different clock gates or
       leaves and share little of the clock path. Since run R5 the tree
       stage puts each chain in the order of a walk through the clock tree
       (``flow/scan_restitch.tcl``): scan pairs across leaf nets fell from
       11,249 to 2,205 and the tree stage's hold chains from 14,642 to 5,606
       cells. Run R4 showed a second cause: the gated subtrees' wires read
       about twice as heavy on the global routes as the tree stage's
       estimate, so a capture clock below ``read_path_right.pipe_gate``
       arrived 157 ps later at FF and hold fell from -6.2 ps to -97.5 ps.
       Since run R6 the global route stage tops up hold with delay chains
       on its own estimate. On R2's routed
       layout 3,596 endpoints failed hold at FF. The routed ECO of run R3
       put a chain of delay cells (``HB1xp67`` to ``HB4xp67``) in front of
       each endpoint below a 10 ps margin, within its setup slack, and hold
       then read -3.0 ps at FF by R2's extraction before the ECO was
       routed. Since run R4 the tree stage repairs hold with the same
       chains, with a 15 ps margin, in place of ``repair_timing -hold``.
     - routed timing
   * - 3.6
     - The window read path is long. Each tap selects its two columns from
       all 24 window columns and its two rows from three, so the select trees
       spread well beyond the window region, and the longest path from a
       storage flop to a tap's sample register is 344.6 um by placement in
       R1, against 100 um.
     - medium
     - Open. Under the calibration rules tap k can only reach a band of the
       window columns that widens with k, so a select per tap over only that
       band would shorten the trees. This is reasoned from the rules and has
       not been built.
     - layout check
   * - 3.7
     - The RTL comparison of the sign-off cannot pair registers that Yosys
       merged (equal left and right copies, shared tap position bits) or
       removed as constants, and the second through-bus stage is stored
       inverted. With those registers listed as moved, every output is proved
       but the random runs differ in cycle 0, where the merged copies start
       from different values.
     - medium
     - Open. A synthesis script that keeps every register (a keep
       attribute on each flop after ``proc``, ``opt -noff``, ``wreduce``
       without flops, memories mapped without widening) passed the
       comparison with only ``through_bus.stage_b`` listed, on a netlist of
       103,977 cells (3.6% more). Trial X3 placed it and built the tree
       on it, and ``rtl``, ``equiv`` and ``structure`` passed on that tree
       database. The flow has used it since run R4, which has been placed
       but not routed.
     - sign-off ``rtl``
   * - 3.8
     - The scan shift simulation runs in Verilator, which has two states, so
       an unknown at ``scan_out`` shows only as a mismatch against the
       expected stream, from random flop start values.
     - low
     - Accepted. A broken or tied chain still fails, as the self-test shows.
     - scan shift self-test
   * - 3.9
     - Four mutants of the current draw survived the testbench. The right
       row buffer's ``complete_ahead`` is never set, because a whole frame
       can only be written ahead of the read when fewer than 13 rows are
       in it, and heights start at 16 (mutant 28). The reset value of
       ``limit_current`` is loaded again before any use, since the first
       frame after a core reset always starts with ``write_ahead`` at 0
       (mutant 97). The left planner's ``plan_fill`` term of ``busy``
       never decides the sweep controller's idle check (mutant 95). An
       inverted bit 5 of the right generator's ``previous_x`` flips on
       every gated clock edge and cancels whenever an odd number of edges
       pass between two nodes (mutant 34). Two edges pass between the
       first two nodes of a sweep when the node engine waits exactly one
       cycle for a free entry of the interval queue, and none of the runs
       then made that wait.
     - low
     - Mutants 28, 95 and 97 stay open (28, 98 and 100 of the draw since
       commit a8092f7). They need no test because no input reaches them,
       and the logic could be removed. The revised planner left two more
       survivors in that draw. Mutant 93 leaves out the fourth plan of a
       take that closes four, and writes over a waiting plan when five or
       more wait. The case ``plan_queue64`` of the ``clamp`` run fills the
       plan queue to five in every row, and the mutant changes 77 of its
       beats, so it is caught. Mutant 96 makes a reader one row below the
       next segment's base close the plan. On the grids of the runs it only
       adds fetches (4,955 to 4,971 in the workload). The one output change
       found is at a right sweep that ends on the second of two positions in
       column 15 of a segment, where that position lies one row below the
       first. The plan then closes at the sweep's last position, so the
       next sweep's first segments are fetched only once that position is
       in the window, and that sweep starts 4 or 5 cycles late. With
       W = 64, H = 16 and right nodes (dx, dy) of (58, 17) at node column 0
       and (-352, -7) elsewhere (a step of 0.6 pixels, y falling 0.023 rows
       a pixel), sweep 2 of rows 1 to 15 starts 4 cycles late. Every beat
       still equals the model. Two such sweep ends are never 16 pixels
       apart, because y would have to fall more than one row in 17 pixels,
       so a row of eight sweeps has at most four of them and loses at most
       20 cycles, against the 32 that the specification's 4 idle cycles a
       sweep allow. No check written from the specification catches the
       delay, and the mutant stays open. Mutant 34 is caught
       by the ``stalls`` run, which now ends with three 64 x 16 frames in
       which ``cost_tready`` is held low once a row, at beat 5 of group 2,
       for 16 to 31 cycles stepped by row. That hold-off delays the walk's start
       of the next row, for which the engine waits at node 1 of group 2,
       and in row 8 of every frame the wait is one cycle. The mutant fails
       the run at row 8, group 2 of the first such frame, and the draw
       gives 29 of 30 and 18 of 20 caught. Mutants 17 and 23 are
       caught since the ``reset_core`` and ``tall`` runs were extended.
     - ``stalls`` (mutant 34), mutants
   * - 3.10
     - A clamped run is read by more positions than the queue holds, so the
       planner closed the open segment early to avoid a deadlock, and
       positions taken after the close no longer lowered its base row. With
       dx = -576 at every node and dy = 17 at node column 0 and 15 elsewhere
       (W = 64, H = 16), beat (y, g, x) = (0, 0, 51) gave 30 where the model
       gives 29, and about half of the frames with clamped runs of 31 to 39
       pixels had wrong beats, at 16 and 12 taps.
     - high
     - Fixed. A position after an early close opens a new plan for the same
       segment (case 3.1).
     - ``clamp``, ``bench12``
   * - 3.11
     - A table read refused because a core reset began while its acknowledge
       crossed to ``pclk`` still loaded TABLE_RDATA, because the capture did
       not look at the link reset. A reset 23 to 27 ``clk`` cycles into the
       access phase gave ``apb_pslverr`` and the new word, at 5 or 6 of the
       offsets from 10 to 50 cycles.
     - medium
     - Fixed. The capture is gated with the link reset.
     - ``reset_core``, ``bench12``
   * - 3.12
     - The link reset was cleared asynchronously by either port reset, so an
       APB reset alone reached the running ``clk`` flops of the link at any
       moment, and a core reset alone the running ``pclk`` flops. A skew of
       one edge between ``request_sync`` and ``request_seen`` ran the last
       command again (a flag clear cleared a new frame_error), and one
       between ``apb_pready`` and ``apb_pslverr`` reported a cut table write
       as done.
     - high
     - Fixed. Each port reset reaches the other domain through a
       synchronizer that also asserts on a local edge. One domain's reset no
       longer clears the toggles, a core in reset answers requests with an
       error, and the held command is made void only while both domains are
       in reset.
     - ``link-reset``
   * - 3.13
     - The APB slave and the ``pclk`` end of the link synchronized the same
       rising edge of ``presetn`` in two synchronizers, so the slave could
       leave reset one edge before the link and refuse the first TABLE_CMD
       after the reset.
     - medium
     - Fixed. The link's ``pclk`` end takes the slave's own synchronizer
       output.
     - ``link-reset``
   * - 3.14
     - Since the window's two lead columns became registers of their own,
       the storage array kept 24 columns of which only 22 are written.
       Synthesis numbers the 176 stored bits of each row from the lead
       end, while the RTL comparison of the sign-off numbers the declared
       array, so the two sides' names of the right window's storage lie
       16 bits apart in a shift chain whose stages share one next-state
       function. Run R28's sign-off failed the comparison on 528 registers
       of that storage and of the right taps' sample registers, while the
       final netlist matched the synthesized one and the bench passed on
       both.
     - medium
     - Fixed. The array is declared with the columns that are written
       (one unused column where the window has only its two lead
       columns). That RTL synthesizes to the same netlist byte for byte,
       and R28's second sign-off run passed the comparison.
     - sign-off ``rtl``
   * - 4.1
     - The section gave no rule for when a plan's staging slot is freed. Read
       as "when the window has taken all 16 columns", the plans replaced by
       early closes never free their slots, and the right path deadlocks
       on a long run of held u < 0 pixels.
     - high
     - The RTL already frees a slot by this rule, which the specification
       now gives: a plan is fetched only when the newest pixel in the window
       belongs to one of the three plans before it. The u < 0 pixels are one
       queued position that issue repeats, so they never fill the queue.
     - ``clamp``, ``workload``
   * - 4.2
     - "The lead column and the one after it" could be read as the window's
       two newest columns, x0+1 and x0+2. Column x0 then keeps the old
       plan's rows, and with dx = -1280 and dy = -21 at node column 0 and 21
       elsewhere, pixel x = 40 of row 100 reads row 98 in place of 101.
     - medium
     - The RTL writes x0 and x0+1 again. The specification now names
       them.
     - ``clamp``
   * - 4.3
     - "A new plan is needed at most every 17 positions" is false. A close for
       a full queue can be followed four positions later by a close for the
       row span (dx = -1600 and dy = -8 at node 0, dx = -1216 and dy = 50 at
       node 1), and a close at column 15 costs two fetches, so the row
       buffer's "one fetch every 11 cycles" no longer held.
     - low
     - The specification bounds the two kinds of close apart, states that a
       clamped run can bring up to four fetches back to back, and shows that
       the ingress's two words cover the write's wait.
     - ``clamp``
   * - 4.4
     - A position at column 15 of the last segment would open a plan for a
       segment past the right edge of the row and fetch words that no row
       wrote.
     - low
     - The RTL already opens no plan past the last segment. The
       specification now says so.
     - ``edge128``, ``clamp``
   * - 4.5
     - Read as "every link flop takes the reset", the toggle synchronizers,
       the seen flops and the held command and reply would clear on a reset
       of one domain, so an APB reset alone would make the core run the last
       command again, or leave the link waiting for ever.
     - high
     - Not a fault of the RTL, in which none of them takes a one-domain
       reset. The specification now says so.
     - ``link-reset``
   * - 4.6
     - With ``clk`` slower than about 6 ns, the first register image after an
       APB reset reached a core end still in reset and was refused, and the
       slave never sent it again, so the engine kept enable = 1 and the first
       TABLE_CMD failed (36 of 40 release phases at a 10 ns ``clk``).
     - high
     - Fixed. The slave sends the image again when the core refuses it.
     - ``link-reset`` (``apb_reset_image``)
   * - 4.7
     - The core end gated commands with the asynchronously asserted core
       reset, so a reset on the edge of a table write could set the write
       enable and data while the address kept the previous word.
     - medium
     - Fixed. The core end takes the core reset through its own synchronizer
       that asserts on a ``clk`` edge.
     - ``link-reset`` (``core_reset_write``)
   * - 4.8
     - The acknowledge toggle has no reset value. In a four-state simulation
       whose resets overlap for fewer than five ``pclk`` edges after power-up
       it stays unknown, and so does the link.
     - medium
     - Both resets must be asserted together for at least eight ``pclk``
       cycles after power-up, as the interface now says. While the core end is
       in reset the acknowledge follows the request.
     - four-state reset check
   * - 4.9
     - The delayed clear of the request toggle could fall on the first free
       edge of the APB end and swallow a command loaded on that edge.
     - medium
     - Not a fault of the RTL. A command needs the APB end out of reset, and
       the clear happens only while it is in reset.
     - ``link-reset`` (``overlap``)
   * - 4.10
     - A STATUS write that clears a flag and completes just before an APB
       reset can be lost, because the core end is already in reset when the
       request arrives (29 of 40 phases with the reset 0.2 ns after the
       write's last edge).
     - low
     - Open. The interface says so and asks for a STATUS read after an APB
       reset.
     - none
   * - 4.11
     - A reset synchronizer that asserts on a sampling edge would miss a core
       reset of one ``clk`` cycle in most ``pclk`` phases.
     - low
     - Not a fault of the RTL. The synchronizer's first flops clear at once
       and hold the pulse until the edges that follow.
     - ``link-reset``
   * - 4.12
     - The 20 ns within which a cut TABLE_CMD can still complete normally rests
       on stage counts that the documents did not give.
     - low
     - The RTL's figure is 10 ns (directed simulation over 80 phases), inside
       the 20 ns that the interface gives.
     - ``reset_core``
