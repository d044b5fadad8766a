// Fetch planner and position queue

module dcf_fetch_plan #(
  parameter int TAPS        = 16,
  parameter int GROUPS      = 8,
  parameter int RIGHT       = 1,
  parameter int QUEUE_DEPTH = 48,
  parameter int PLAN_DEPTH  = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        frame_start,
  input  logic [10:0] cfg_width,

  input  logic        pos_take,
  input  logic [10:0] pos_lead,
  input  logic        pos_first,
  input  logic        pos_last,
  input  logic        pos_frame_first,
  input  logic        pos_next_segment,
  input  logic [3:0]  pos_frac_x,
  input  logic [9:0]  pos_row,
  input  logic [1:0]  pos_row_slot,
  input  logic [3:0]  pos_frac_y,
  input  logic [9:0]  pos_rect_row,
  output logic        stall,

  output logic        ready,
  input  logic        issue,
  output logic [3:0]  issue_frac_x,
  output logic [1:0]  issue_row_slot,
  output logic [3:0]  issue_frac_y,
  output logic [4:0]  issue_lead,
  output logic [4:0]  issue_segment,
  output logic        issue_first,

  input  logic [4:0]  staged_count,
  input  logic        stage_write,
  input  logic [4:0]  window_segment,

  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [9:0]  fetch_rect_row,
  output logic [9:0]  fetch_base_row,
  output logic [6:0]  fetch_segment,
  output logic [15:0] fetch_upper,
  output logic        busy
);

  localparam int QUEUE_W   = $clog2(QUEUE_DEPTH);
  localparam int LOOKAHEAD = 8;
  localparam int PLAN_W    = $clog2(PLAN_DEPTH);
  localparam int GROUP_W   = GROUPS > 1 ? $clog2(GROUPS) : 1;
  localparam int HELD      = RIGHT != 0 ? TAPS - 1 : 0;

  // A legal grid keeps x0 on the lead column, so the lead stands for it
  typedef struct packed {
    logic       frame_first;
    logic       single;
    logic       first;
    logic       next_segment;
    logic [4:0] segment;
    logic [4:0] lead;
    logic [3:0] frac_y;
    logic [1:0] row_slot;
    logic [3:0] frac_x;
  } entry_t;

  typedef struct packed {
    logic [9:0]  rect_row;
    logic [9:0]  base;
    logic [6:0]  segment;
    logic [15:0] upper;
  } plan_t;

  // Open plan: lowest raw row, whether a reader sits one row above it, and
  // per column whether the column's own lowest row equals it. A seeded plan
  // was opened again for the same columns while the taps still held
  // positions of the plan before it.
  typedef struct packed {
    logic        valid;
    logic        closed;
    logic        seeded;
    logic        high;
    logic [4:0]  tag;
    logic [6:0]  segment;
    logic [9:0]  rect_row;
    logic [9:0]  base;
    logic [15:0] equal;
    logic [15:0] touched;
  } open_t;

  // Column 0 of the next segment, read by positions at column 15
  typedef struct packed {
    logic       open;
    logic       closed;
    logic       high;
    logic [9:0] base;
  } next_t;

  // Rows of the positions that the taps still hold
  logic [9:0]         last_row;
  logic [4:0]         age [5];
  logic [4:0]         aged [5];
  logic [10:0]        row_delta;
  logic               held_below;
  logic               held_above;
  logic [9:0]         seed_base;
  logic               seed_high;

  // Accumulators
  open_t              current;
  next_t              following;
  logic [4:0]         tag_free;
  logic [4:0]         plan_tag;
  logic [4:0]         reopen_tag;
  open_t              start;
  next_t              start_following;
  logic               start_empty;
  logic               use_current;
  logic               use_following;
  logic [10:0]        current_step;
  logic [10:0]        following_step;
  logic               current_fits;
  logic               following_fits;
  open_t              added;
  open_t              reseeded;
  open_t              updated;
  next_t              updated_following;
  logic [3:0]         lead_column;
  logic [15:0]        reads;
  logic               reads_next;
  logic               crossing;
  logic               lower;
  logic               same;
  logic               fits;
  logic               follow_lower;
  logic               follow_same;
  logic               follow_fits;
  logic               split;

  // Plan pushes
  logic               push_old;
  logic               push_start;
  logic               push_start_following;
  logic               push_updated;
  logic               push_following;
  logic [4:0]         push_wanted;
  logic [2:0]         take_count;
  open_t              after_current;
  next_t              after_following;
  plan_t              plan_after;
  logic               force_close;
  logic               force_current;
  logic               force_following;
  logic [2:0]         push_count;
  plan_t              push_data [4];
  plan_t              push_candidates [5];
  plan_t              plan_old;
  plan_t              plan_start;
  plan_t              plan_start_following;
  plan_t              plan_updated;
  plan_t              plan_following;
  plan_t              plan_waiting;

  // Plan queue, written one cycle after the closes
  logic [2:0]         pending_count;
  plan_t              pending_data [4];
  logic [PLAN_W:0]    plan_fill;
  logic [PLAN_W:0]    plan_fill_next;
  plan_t              plans [PLAN_DEPTH];
  plan_t              plan_head;
  logic [PLAN_W-1:0]  plan_read;
  logic [PLAN_W-1:0]  plan_write;
  logic [PLAN_W:0]    plan_count;
  logic [PLAN_W:0]    plan_count_next;
  logic [4:0]         fetch_tag;
  logic               fetch_room;
  logic               fetch_accept;

  // Position queue
  entry_t             queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_read;
  logic [QUEUE_DEPTH-1:0] queue_write;
  logic [QUEUE_W:0]   queue_count;
  logic [QUEUE_W:0]   queue_count_next;
  entry_t             entry_in;
  entry_t             head;
  entry_t             second;
  entry_t             after;
  entry_t             peek;
  logic [4:0]         peek_need;
  logic               peek_waits;

  // Issue side
  logic [10:0]        width_last;
  logic [GROUP_W-1:0] next_group;
  logic [6:0]         next_shift;
  logic [GROUP_W-1:0] sweep_group;
  logic [6:0]         sweep_shift;
  logic [6:0]         head_hold;
  logic               repeat_active;
  logic [6:0]         repeat_count;
  logic               pop;
  logic [4:0]         need_after;
  logic [4:0]         staged_after;
  logic [4:0]         gap;
  logic               ready_next;

  // Locate the columns that the position reads, x0 and x0 + 1
  assign lead_column = pos_lead[3:0];
  assign reads       = (16'd1 << lead_column) | (lead_column == 4'd15 ? 16'd0 : 16'd2 << lead_column);
  assign reads_next  = lead_column == 4'd15 && pos_next_segment;
  assign crossing    = !pos_first && pos_lead[10:4] != current.segment;

  // Age of the last position at each row from two below the last row to two
  // above it. The taps hold the last HELD positions besides this one, and on
  // a legal grid their rows lie within one row of this position's.
  function automatic logic [4:0] older(input logic [4:0] value);
    return value == 5'd31 ? value : value + 5'd1;
  endfunction

  assign row_delta = {1'b0, pos_row} - {1'b0, last_row};

  always_comb begin
    held_below = 1'b0;
    held_above = 1'b0;
    for (int j = 0; j < 5; j++) begin
      aged[j] = 5'd31;
    end
    case (row_delta)
      11'h7FE: begin
        for (int j = 2; j < 5; j++) aged[j] = older(age[j - 2]);
      end
      11'h7FF: begin
        held_below = age[0] <= 5'(HELD);
        held_above = age[2] <= 5'(HELD);
        for (int j = 1; j < 5; j++) aged[j] = older(age[j - 1]);
      end
      11'h000: begin
        held_below = age[1] <= 5'(HELD);
        held_above = age[3] <= 5'(HELD);
        for (int j = 0; j < 5; j++) aged[j] = older(age[j]);
      end
      11'h001: begin
        held_below = age[2] <= 5'(HELD);
        held_above = age[4] <= 5'(HELD);
        for (int j = 0; j < 4; j++) aged[j] = older(age[j + 1]);
      end
      11'h002: begin
        for (int j = 0; j < 3; j++) aged[j] = older(age[j + 2]);
      end
      default: ;
    endcase
    if (pos_first) begin
      held_below = 1'b0;
      held_above = 1'b0;
      for (int j = 0; j < 5; j++) begin
        aged[j] = 5'd31;
      end
    end
    aged[2] = 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      last_row <= '0;
      for (int j = 0; j < 5; j++) begin
        age[j] <= 5'd31;
      end
    end else if (pos_take) begin
      last_row <= pos_row;
      for (int j = 0; j < 5; j++) begin
        age[j] <= aged[j];
      end
    end
  end

  assign seed_base = held_below ? pos_row - 10'd1 : pos_row;
  assign seed_high = held_below | held_above;

  // Open a plan at a sweep start, when the lead crosses into the next
  // segment, or again for the same columns after an early close. A plan
  // opened again reads the lead's columns into the window once more, so it
  // also covers the rows of the positions that the taps still hold.
  assign reopen_tag = current.tag + 5'd1 + 5'(following.open);

  always_comb begin
    start           = current;
    start_following = following;
    if (pos_first) begin
      start          = '0;
      start.valid    = 1'b1;
      start.tag      = tag_free;
      start.segment  = pos_lead[10:4];
      start.rect_row = pos_rect_row;
      start_following = '0;
    end else if (crossing && !following.closed) begin
      start          = '0;
      start.valid    = 1'b1;
      start.tag      = current.tag + 5'd1;
      start.segment  = pos_lead[10:4];
      start.rect_row = current.rect_row;
      start.high     = following.high;
      start.base     = following.base;
      start.equal    = {15'd0, following.open};
      start.touched  = {15'd0, following.open};
      start_following = '0;
    end else if (crossing || current.closed) begin
      start          = '0;
      start.valid    = 1'b1;
      start.seeded   = 1'b1;
      start.high     = seed_high;
      start.tag      = reopen_tag;
      start.segment  = pos_lead[10:4];
      start.rect_row = current.rect_row;
      start.base     = seed_base;
      start.equal    = reads;
      start.touched  = reads;
      start_following = '0;
    end
  end

  // Check that every reader of the plan keeps floor(y) within base and
  // base + 1, and the same for column 0 of the next segment. The rows are
  // compared with the stored bases beside the choice of plan, so the check
  // does not wait for it. A plan opened again already holds the position.
  assign use_current   = !pos_first && !crossing && !current.closed;
  assign use_following = !pos_first && crossing && !following.closed;
  assign current_step  = {1'b0, pos_row} - {1'b0, current.base};
  assign following_step = {1'b0, pos_row} - {1'b0, following.base};

  assign current_fits   = current.touched == '0 || current_step == 11'd0 || current_step == 11'd1 ||
                          (current_step == 11'h7FF && !current.high);
  assign following_fits = !following.open || following_step == 11'd0 || following_step == 11'd1 ||
                          (following_step == 11'h7FF && !following.high);

  always_comb begin
    if (use_current) begin
      start_empty = current.touched == '0;
      lower       = current_step[10];
      same        = current_step == 11'd0;
      fits        = current_fits;
      follow_fits = !reads_next || following_fits;
    end else if (use_following) begin
      start_empty = !following.open;
      lower       = following_step[10];
      same        = following_step == 11'd0;
      fits        = following_fits;
      follow_fits = 1'b1;
    end else begin
      start_empty = pos_first;
      lower       = 1'b0;
      same        = 1'b1;
      fits        = 1'b1;
      follow_fits = 1'b1;
    end
  end

  assign follow_lower = following_step[10];
  assign follow_same  = following_step == 11'd0;

  // A position that does not fit closes the plan and opens it again
  assign split = !(fits && follow_fits);

  always_comb begin
    added = start;
    if (start_empty || lower) begin
      added.base  = pos_row;
      added.equal = reads;
    end else if (same) begin
      added.equal = start.equal | reads;
    end
    added.high    = start_empty ? 1'b0 : (same ? start.high : 1'b1);
    added.touched = start.touched | reads;
  end

  always_comb begin
    reseeded         = '0;
    reseeded.valid   = 1'b1;
    reseeded.seeded  = 1'b1;
    reseeded.high    = seed_high;
    reseeded.tag     = start.tag + 5'd1 + 5'(start_following.open);
    reseeded.segment = start.segment;
    reseeded.rect_row = start.rect_row;
    reseeded.base    = seed_base;
    reseeded.equal   = reads;
    reseeded.touched = reads;
  end

  assign updated = split ? reseeded : added;

  always_comb begin
    updated_following = split ? '0 : start_following;
    if (reads_next) begin
      updated_following.open = 1'b1;
      if (split || !start_following.open) begin
        updated_following.base = updated.seeded ? seed_base : pos_row;
        updated_following.high = updated.seeded ? seed_high : 1'b0;
      end else begin
        if (follow_lower) begin
          updated_following.base = pos_row;
        end
        updated_following.high = follow_same ? start_following.high : 1'b1;
      end
    end
  end

  // State after the take, which an early close may still close
  always_comb begin
    after_current   = current;
    after_following = following;
    if (pos_take) begin
      after_current   = updated;
      after_following = updated_following;
      if (pos_last) begin
        after_current.valid = 1'b0;
        after_following     = '0;
      end
    end
  end

  // Plans {rect_row, base, segment, upper}: columns whose lowest row is
  // above the base keep rows b+1..b+3
  assign plan_old             = {current.rect_row, current.base, current.segment, current.touched & ~current.equal};
  assign plan_start           = {start.rect_row, start.base, start.segment, start.touched & ~start.equal};
  assign plan_start_following = {start.rect_row, start_following.base, start.segment + 7'd1, 16'd0};
  assign plan_updated         = {updated.rect_row, updated.base, updated.segment, updated.touched & ~updated.equal};
  assign plan_following       = {updated.rect_row, updated_following.base, updated.segment + 7'd1, 16'd0};
  assign plan_after           = {after_current.rect_row, after_current.base, after_current.segment,
                                 after_current.touched & ~after_current.equal};
  assign plan_waiting         = {after_current.rect_row, after_following.base, after_current.segment + 7'd1, 16'd0};

  assign push_old             = pos_take && crossing && current.valid && !current.closed;
  assign push_start           = pos_take && split;
  assign push_start_following = pos_take && split && start_following.open && !start_following.closed;
  assign push_updated         = pos_take && pos_last;
  assign push_following       = pos_take && pos_last && updated_following.open;

  // Close the open plans early when the generator is a full queue ahead
  // and a position a few places behind the head needs one of them. This
  // happens only on long runs at a clamped edge, where the lead stops
  // moving. It avoids a deadlock, and the lookahead hides the fetch latency.
  // The queue threshold keeps legal grids clear of it down to a step of 0.5.
  assign peek_need  = peek.segment + {4'd0, peek.next_segment};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      peek_waits <= 1'b0;
    end else begin
      peek_waits <= queue_count >= (QUEUE_W + 1)'(QUEUE_DEPTH - 3) && 5'(peek_need - plan_tag) < 5'd16;
    end
  end

  // The lookahead flag is one cycle old, so skip a cycle that follows a close
  assign push_wanted     = {push_following, push_updated, push_start_following, push_start, push_old};
  assign take_count      = 3'(push_wanted[0]) + 3'(push_wanted[1]) + 3'(push_wanted[2]) + 3'(push_wanted[3]) +
                           3'(push_wanted[4]);
  assign force_close     = peek_waits && pending_count == 3'd0 && take_count == 3'd0 &&
                           plan_fill <= (PLAN_W + 1)'(PLAN_DEPTH - 2);
  assign force_current   = force_close && after_current.valid && !after_current.closed;
  assign force_following = force_close && after_following.open && !after_following.closed;

  // Order the pushes by tag, at most four from one take
  assign push_candidates = '{plan_old, plan_start, plan_start_following, plan_updated, plan_following};

  always_comb begin
    logic [2:0] slot;
    slot = '0;
    for (int i = 0; i < 4; i++) begin
      push_data[i] = plan_waiting;
    end
    if (force_current || force_following) begin
      push_count   = 3'(force_current) + 3'(force_following);
      push_data[0] = force_current ? plan_after : plan_waiting;
    end else begin
      push_count = take_count;
      for (int i = 0; i < 5; i++) begin
        if (push_wanted[i] && slot < 3'd4) begin
          push_data[slot[1:0]] = push_candidates[i];
          slot = slot + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      current   <= '0;
      following <= '0;
      tag_free  <= '0;
      plan_tag  <= '0;
    end else begin
      plan_tag         <= plan_tag + 5'(push_count);
      current          <= after_current;
      current.closed   <= after_current.closed | force_current;
      following        <= after_following;
      following.closed <= after_following.closed | force_following;
      if (pos_take && pos_last) begin
        tag_free <= updated.tag + 5'd1 + 5'(updated_following.open);
      end
    end
  end

  // Fetch a plan once its staging slot is free. Four slots are needed: at a
  // sweep start the next pixel can need a segment three past the window's
  // (the old lead segment, the one after it and the new sweep's first two),
  // and fewer slots can deadlock.
  assign fetch_room   = 5'(fetch_tag - window_segment) < 5'd4;
  assign fetch_valid  = plan_count != '0 && fetch_room;
  assign fetch_accept = fetch_valid & fetch_ready;

  assign plan_head      = plans[plan_read];
  assign fetch_rect_row = plan_head.rect_row;
  assign fetch_base_row = plan_head.base;
  assign fetch_segment  = plan_head.segment;
  assign fetch_upper    = plan_head.upper;

  // Queue plans, up to four writes a cycle from the registered closes
  assign plan_count_next = plan_count + (PLAN_W + 1)'(pending_count) - (PLAN_W + 1)'(fetch_accept);
  assign plan_fill       = plan_count + (PLAN_W + 1)'(pending_count);
  assign plan_fill_next  = plan_count_next + (PLAN_W + 1)'(push_count);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pending_count <= '0;
    end else begin
      pending_count <= push_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pending_data[i] <= push_data[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      plan_read  <= '0;
      plan_write <= '0;
      plan_count <= '0;
      fetch_tag  <= '0;
    end else begin
      plan_write <= plan_write + PLAN_W'(pending_count);
      plan_count <= plan_count_next;
      if (fetch_accept) begin
        plan_read <= plan_read + PLAN_W'(1);
        fetch_tag <= fetch_tag + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < pending_count) begin
        plans[plan_write + PLAN_W'(i)] <= pending_data[i];
      end
    end
  end

  // Position queue: every entry on its own gated clock, read through a
  // one-hot pointer at the head, the entry after it and the lookahead
  assign entry_in = {pos_frame_first, pos_first & pos_last, pos_first, pos_next_segment, updated.tag, pos_lead[4:0],
                     pos_frac_y, pos_row_slot, pos_frac_x};

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    dcf_clock_gate entry_gate (
      .clk         (clk),
      .enable      ((pos_take & queue_write[i]) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_in;
    end

    assign queue[i] = stored;
  end

  always_comb begin
    logic [QUEUE_DEPTH-1:0] head_terms;
    logic [QUEUE_DEPTH-1:0] second_terms;
    logic [QUEUE_DEPTH-1:0] peek_terms;
    for (int b = 0; b < $bits(entry_t); b++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        head_terms[i]   = queue_read[i] & queue[i][b];
        second_terms[i] = queue_read[i] & queue[(i + 1) % QUEUE_DEPTH][b];
        peek_terms[i]   = queue_read[i] & queue[(i + LOOKAHEAD) % QUEUE_DEPTH][b];
      end
      head[b]   = |head_terms;
      second[b] = |second_terms;
      peek[b]   = |peek_terms;
    end
  end

  // Repeat a sweep's first position over the held pixels of the right
  // camera: TAPS * g of them, or the whole sweep when that reaches W - 1
  always_ff @(posedge clk) begin
    if (frame_start) begin
      width_last <= cfg_width - 11'd1;
    end
  end

  assign sweep_group = head.frame_first ? '0 : next_group;
  assign sweep_shift = head.frame_first ? '0 : next_shift;

  assign head_hold = RIGHT != 0 && head.first ? (head.single ? width_last[6:0] : sweep_shift) : 7'd0;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      next_group <= '0;
      next_shift <= '0;
    end else if (issue && !repeat_active && head.first) begin
      if (sweep_group == GROUP_W'(GROUPS - 1)) begin
        next_group <= '0;
        next_shift <= '0;
      end else begin
        next_group <= sweep_group + GROUP_W'(1);
        next_shift <= sweep_shift + 7'(TAPS);
      end
    end
  end

  assign pop = issue && (repeat_active ? repeat_count == 7'd1 : head_hold == 7'd0);

  assign queue_count_next = queue_count + (QUEUE_W + 1)'(pos_take) - (QUEUE_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_read    <= QUEUE_DEPTH'(1);
      queue_write   <= QUEUE_DEPTH'(1);
      queue_count   <= '0;
      repeat_active <= 1'b0;
      repeat_count  <= '0;
      stall         <= 1'b0;
    end else begin
      if (pos_take) begin
        queue_write <= {queue_write[QUEUE_DEPTH-2:0], queue_write[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count_next;
      if (issue) begin
        if (repeat_active) begin
          repeat_count  <= repeat_count - 7'd1;
          repeat_active <= repeat_count != 7'd1;
        end else begin
          repeat_count  <= head_hold;
          repeat_active <= head_hold != 7'd0;
        end
      end
      stall <= queue_count_next == (QUEUE_W + 1)'(QUEUE_DEPTH) ||
               plan_fill_next > (PLAN_W + 1)'(PLAN_DEPTH - 4);
    end
  end

  // Hand the head to the tap pipeline. A repeated position never restarts
  // the window.
  assign issue_frac_x   = head.frac_x;
  assign issue_row_slot = head.row_slot;
  assign issue_frac_y   = head.frac_y;
  assign issue_lead     = head.lead;
  assign issue_segment  = head.segment;
  assign issue_first    = head.first & ~repeat_active;

  // Ready for the next cycle: the head after this issue has its segments staged
  assign after        = pop ? second : head;
  assign need_after   = after.segment + {4'd0, after.next_segment};
  assign staged_after = staged_count + {4'd0, stage_write};
  assign gap          = staged_after - need_after;
  assign ready_next   = queue_count - (QUEUE_W + 1)'(pop) != '0 && gap != 5'd0 && !gap[4];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  assign busy = queue_count != '0 || plan_fill != '0 || current.valid || following.open || repeat_active;

endmodule
