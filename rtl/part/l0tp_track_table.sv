// Tracking slots by tag, packet checks, frontier and link error counters.
module l0tp_track_table #(
  parameter int TRACK_SLOTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // CONTROL
  input  logic        start,
  input  logic [25:0] start_frame,
  input  logic        started,
  input  logic        ready,
  input  logic [3:0]  cfg_timeout,
  input  logic [25:0] now_frame,
  input  logic        time_valid,
  input  logic [25:0] base,
  input  logic        ts_reset,
  input  logic [15:0] srch_watermark,   // low bits
  input  logic        window_busy,

  // WORD IN ITS ARRIVAL CYCLE
  input  logic        head_valid,
  input  logic        head_sop,
  input  logic        head_eop,
  input  logic [3:0]  head_tag,
  input  logic        head_count_zero,

  // WORD ONE CYCLE LATER
  input  logic [31:0] word_data,
  input  logic        tag_error,

  // WRITE QUEUE
  output logic        push_valid,
  output logic [8:0]  push_row,
  output logic        push_half,
  output logic [31:0] push_data,

  // FRONTIER
  output logic [25:0] oldest,
  output logic [25:0] newest,
  output logic [3:0]  search_index,
  output logic        live_full,       // next is 16 or more frames above the search frame

  // CONFIGURATION WRITES
  output logic        cfg_valid,
  output logic [15:0] cfg_addr,
  output logic [15:0] cfg_data,

  // COUNTERS
  input  logic        stat_snap,
  input  logic [3:0]  stat_sel,
  output logic [15:0] stat_value,

  // WRITE BEFORE READ CHECK
  input  logic        probe_valid,
  input  logic [8:0]  probe_row,
  input  logic [3:0]  probe_gen
);

  import l0tp_pkg::*;

  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_HEADER = 3'd1;
  localparam logic [2:0] ST_OPEN = 3'd2;
  localparam logic [2:0] ST_CONFIG = 3'd3;
  localparam logic [2:0] ST_DROP = 3'd4;

  // Slots and next, in groups of four
  localparam int TREE_GROUPS = (TRACK_SLOTS + 4) / 4;
  localparam int TREE_INPUTS = 4 * TREE_GROUPS;

  // SLOT STORAGE
  logic [2:0]  slot_state [TRACK_SLOTS];
  logic        slot_held_valid [TRACK_SLOTS];
  logic        slot_touched [TRACK_SLOTS];
  logic [8:0]  slot_frame [TRACK_SLOTS];     // low frame bits, within 256 of next
  logic [15:0] slot_remaining [TRACK_SLOTS];
  logic        slot_last_due [TRACK_SLOTS];
  logic        slot_sop_counted [TRACK_SLOTS];
  logic        slot_sop_below [TRACK_SLOTS];     // frame below next since the sop
  logic        slot_sop_span [TRACK_SLOTS];      // frame above the span at the sop
  logic [5:0]  slot_held_bin [TRACK_SLOTS];
  logic [15:0] slot_held_id [TRACK_SLOTS];
  logic [3:0]  slot_held_hits [TRACK_SLOTS];
  logic [7:0]  slot_held_fine [TRACK_SLOTS];

  // FRAME STATE
  // Only next and the span limit keep every frame bit. The search frame
  // and the current frame less T keep low bits, since every live frame lies
  // within 256 frames of next.
  logic [25:0] next_frame;
  logic [9:0]  search_frame;
  logic [25:0] span_limit;
  logic [8:0]  now_less;
  logic        base_pending;

  // REMAP WINDOW
  // The remap pulse opens a window of eight cycles, in which the top takes
  // the new base from every frame opened up to the pulse. The old mapping
  // stays in force until the cut at the end of the window, and meanwhile a
  // header opens only a frame below the base on the port, which the top
  // keeps two above the newest frame that it has seen. So every frame of
  // the old mapping lies below the new base. A pulse in the window starts
  // it again.
  logic        remap_window;
  logic [2:0]  remap_wait;
  logic        remap_cut;
  logic [25:0] map_base;        // base of the mapping in force

  assign remap_cut = remap_window && remap_wait == 3'd0 && !ts_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remap_window <= 1'b0;
      remap_wait <= '0;
    end else if (ts_reset) begin
      remap_window <= 1'b1;
      remap_wait <= 3'd7;
    end else if (remap_cut) begin
      remap_window <= 1'b0;
    end else if (remap_window) begin
      remap_wait <= remap_wait - 3'd1;
    end
  end

  // The base on the port is the new one from the cut on, and before the
  // start, when no pulse is taken, the port always holds the base in force.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_base <= '0;
    end else if (!started || remap_cut) begin
      map_base <= base;
    end
  end

  // ARRIVAL CYCLE: SLOT STATE
  // Only the state is read in the arrival cycle. The slot data are read
  // again in stages 1 and 2 by the registered select, because only the
  // write-back of a word changes them and the next word on the link comes
  // after that write-back.
  logic [TRACK_SLOTS-1:0] head_sel;
  logic [2:0]  read_state;
  logic        read_held_valid;
  logic        read_last_due;
  logic        head_busy;
  logic        head_close;

  always_comb begin
    read_state = ST_IDLE;
    read_held_valid = 1'b0;
    read_last_due = 1'b0;
    for (int k = 0; k < TRACK_SLOTS; k++) begin
      head_sel[k] = head_valid && head_tag == 4'(k);
      read_state = read_state | ({3{head_sel[k]}} & slot_state[k]);
      read_held_valid = read_held_valid | (head_sel[k] & slot_held_valid[k]);
      read_last_due = read_last_due | (head_sel[k] & slot_last_due[k]);
    end
  end

  // A word that ends its packet closes the slot at once, so the frontier
  // moves within four cycles.
  assign head_busy = read_state != ST_IDLE;
  assign head_close = head_busy && !head_sop && (head_eop || (read_state == ST_HEADER ? head_count_zero : read_last_due));

  // STAGE 1 REGISTERS
  logic        s1_valid;
  logic [TRACK_SLOTS-1:0] s1_sel;
  logic        s1_sop;
  logic        s1_eop;
  logic        s1_busy;
  logic        s1_close;
  logic        s1_kill;
  logic        s1_count_zero;
  logic [2:0]  s1_state;
  logic        s1_held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sel <= '0;
      s1_kill <= 1'b0;
    end else begin
      s1_valid <= head_valid;
      s1_sel <= head_sel;
      s1_kill <= remap_cut && !head_sop;
    end
  end

  always_ff @(posedge clk) begin
    s1_sop <= head_sop;
    s1_eop <= head_eop;
    s1_busy <= head_busy;
    s1_close <= head_close;
    s1_count_zero <= head_count_zero;
    s1_state <= read_state;
    s1_held_valid <= read_held_valid;
  end

  // STAGE 1: SLOT DATA
  logic        s1_sop_below;
  logic        s1_sop_span;
  logic [8:0]  s1_frame;
  logic [5:0]  s1_held_bin;
  logic [7:0]  s1_held_fine;

  always_comb begin
    s1_sop_below = 1'b0;
    s1_sop_span = 1'b0;
    s1_frame = '0;
    s1_held_bin = '0;
    s1_held_fine = '0;
    for (int k = 0; k < TRACK_SLOTS; k++) begin
      s1_sop_below = s1_sop_below | (s1_sel[k] & slot_sop_below[k]);
      s1_sop_span = s1_sop_span | (s1_sel[k] & slot_sop_span[k]);
      s1_frame = s1_frame | ({9{s1_sel[k]}} & slot_frame[k]);
      s1_held_bin = s1_held_bin | ({6{s1_sel[k]}} & slot_held_bin[k]);
      s1_held_fine = s1_held_fine | ({8{s1_sel[k]}} & slot_held_fine[k]);
    end
  end

  // STAGE 1: CHECKS
  logic [8:0]  frame_step;
  logic        frame_below_next;
  logic        frame_above_next;
  logic [7:0]  word_bin;

  // The sop compared its frame with next and the span limit on all bits,
  // and the round-robin check marks the slot once next has passed its
  // frame. An unmarked frame lies within 256 frames of next at its header.
  assign frame_step = s1_frame - next_frame[8:0];
  assign frame_below_next = s1_sop_below || $signed(frame_step) < 0;
  assign frame_above_next = !frame_below_next && frame_step != 9'd0;
  assign word_bin = word_data[15:8];

  // STAGE 2 REGISTERS
  logic        s2_valid;
  logic [TRACK_SLOTS-1:0] s2_sel;
  logic        s2_sop;
  logic        s2_eop;
  logic        s2_busy;
  logic        s2_close;
  logic        s2_kill;
  logic        s2_count_zero;
  logic [2:0]  s2_state;
  logic        s2_held_valid;
  logic [25:0] s2_word_frame;
  logic [8:0]  s2_frame_step;
  logic        s2_searched;
  logic        s2_skipped;
  logic        s2_bin_range;
  logic        s2_backwards;
  logic        s2_same;
  logic        s2_fine_less;     // word fine time below the held one
  logic        s2_at_base;       // frame at or above the base on the port
  logic        s2_past_timeout;  // slot frame below the current frame less T

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_sel <= '0;
      s2_kill <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_sel <= s1_sel;
      s2_kill <= s1_kill || remap_cut;
    end
  end

  always_ff @(posedge clk) begin
    s2_sop <= s1_sop;
    s2_eop <= s1_eop;
    s2_busy <= s1_busy;
    s2_close <= s1_close;
    s2_count_zero <= s1_count_zero;
    s2_state <= s1_state;
    s2_held_valid <= s1_held_valid;
    s2_word_frame <= word_data[31:6] + map_base;
    s2_frame_step <= frame_step;
    s2_searched <= frame_below_next;
    s2_skipped <= frame_above_next;
    s2_bin_range <= word_bin[7:6] != 2'd0;
    s2_backwards <= s1_held_valid && word_bin[5:0] < s1_held_bin;
    s2_same <= s1_held_valid && word_bin[5:0] == s1_held_bin;
    s2_fine_less <= word_data[7:0] < s1_held_fine;
    s2_at_base <= !frame_below_next && $signed(s1_frame - base[8:0]) >= 0;
    s2_past_timeout <= $signed(s1_frame - now_less) < 0;
  end

  // STAGE 2: SLOT DATA AND WORD FIELDS
  // The parser holds the word until the next one, so stage 2 takes its
  // fields from there.
  logic        s2_was_due;
  logic [15:0] s2_slot_remaining;
  logic [15:0] s2_remaining;
  logic        s2_last_due;
  logic        s2_sop_counted;
  logic        s2_sop_span;
  logic [8:0]  s2_frame;
  logic [5:0]  s2_held_bin;
  logic [15:0] s2_held_id;
  logic [3:0]  s2_held_hits;
  logic [7:0]  s2_held_fine;
  logic [3:0]  s2_type;
  logic [5:0]  s2_bin;
  logic [15:0] s2_id;
  logic [7:0]  s2_fine;

  always_comb begin
    s2_was_due = 1'b0;
    s2_slot_remaining = '0;
    s2_sop_counted = 1'b0;
    s2_sop_span = 1'b0;
    s2_frame = '0;
    s2_held_bin = '0;
    s2_held_id = '0;
    s2_held_hits = '0;
    s2_held_fine = '0;
    for (int k = 0; k < TRACK_SLOTS; k++) begin
      s2_was_due = s2_was_due | (s2_sel[k] & slot_last_due[k]);
      s2_slot_remaining = s2_slot_remaining | ({16{s2_sel[k]}} & slot_remaining[k]);
      s2_sop_counted = s2_sop_counted | (s2_sel[k] & slot_sop_counted[k]);
      s2_sop_span = s2_sop_span | (s2_sel[k] & slot_sop_span[k]);
      s2_frame = s2_frame | ({9{s2_sel[k]}} & slot_frame[k]);
      s2_held_bin = s2_held_bin | ({6{s2_sel[k]}} & slot_held_bin[k]);
      s2_held_id = s2_held_id | ({16{s2_sel[k]}} & slot_held_id[k]);
      s2_held_hits = s2_held_hits | ({4{s2_sel[k]}} & slot_held_hits[k]);
      s2_held_fine = s2_held_fine | ({8{s2_sel[k]}} & slot_held_fine[k]);
    end
  end

  assign s2_type = word_data[31:28];
  assign s2_bin = word_data[13:8];
  assign s2_id = word_data[31:16];
  assign s2_fine = word_data[7:0];

  // Remaining count
  logic s2_is_header;

  assign s2_is_header = s2_state == ST_HEADER && !s2_sop;
  assign s2_remaining = s2_is_header ? word_data[15:0] : s2_slot_remaining - 16'd1;
  assign s2_last_due = s2_is_header ? word_data[15:0] == 16'd1 : s2_slot_remaining == 16'd2;

  // STAGE 2: DECISION
  logic        wb_enable;
  logic        s2_late;
  logic [2:0]  s2_live_state;
  logic        s2_live_busy;
  logic        header_word;
  logic        data_word;
  logic        header_primitives;
  logic        header_config;
  logic        header_accept;
  logic        header_drop;
  logic        header_span;
  logic        take;
  logic        new_bin;
  logic        kill_now;
  logic [2:0]  wb_state;
  logic        wb_held_valid;
  logic [8:0]  wb_frame;
  logic        wb_sop_below;
  logic        wb_sop_span;
  logic        wb_sop_counted;
  logic [5:0]  wb_bin;
  logic [15:0] wb_id;
  logic [3:0]  wb_hits;
  logic [7:0]  wb_fine;
  logic        count_mismatch;

  // A word on an open packet past its timeout closes the packet as late
  // first, and is then a word on a closed tag, or a new packet's sop. The
  // check between words cannot close a packet that keeps sending at the link
  // rate, since its slot takes a word before every visit.
  assign s2_late = s2_valid && s2_state == ST_OPEN && s2_past_timeout && time_valid && started && !kill_now;
  assign s2_live_state = s2_late ? ST_IDLE : s2_state;
  assign s2_live_busy = s2_busy && !s2_late;

  assign header_word = s2_valid && s2_state == ST_HEADER && !s2_sop;
  assign data_word = s2_valid && !s2_sop && (s2_live_state == ST_OPEN || s2_live_state == ST_CONFIG || s2_live_state == ST_DROP);
  assign header_primitives = header_word && s2_type == PKT_PRIMITIVES;
  assign header_config = header_word && s2_type == PKT_CONFIG;
  // From the pulse until the words of the old mapping have left the pipeline
  // a frame at or above the base counts as beyond the span. A frame below
  // next lies below the base too, and only the others are compared with the
  // base on nine bits.
  assign header_span = s2_sop_span || ((remap_window || kill_now) && s2_at_base);
  assign header_drop = header_primitives && (header_span || s2_searched);
  assign header_accept = header_primitives && !header_drop;
  assign take = !s2_bin_range && !(s2_held_valid && s2_backwards);
  assign new_bin = take && !s2_same;
  assign kill_now = s2_kill || remap_cut;
  assign wb_enable = s2_valid && (s2_sop || s2_busy);

  always_comb begin
    wb_state = s2_live_state;
    if (s2_sop) begin
      wb_state = s2_eop ? ST_IDLE : ST_HEADER;
    end else if (header_word) begin
      if (header_accept) begin
        wb_state = ST_OPEN;
      end else if (header_config) begin
        wb_state = ST_CONFIG;
      end else begin
        wb_state = ST_DROP;
      end
    end
    if (s2_close || kill_now) begin
      wb_state = ST_IDLE;
    end
  end

  // Bins and primitives of the word
  assign wb_held_valid = !s2_sop && s2_live_state == ST_OPEN && (s2_held_valid || take);
  assign wb_frame = s2_sop ? s2_word_frame[8:0] : s2_frame;
  assign wb_sop_below = $signed(s2_word_frame - next_frame) < 0;
  assign wb_sop_span = s2_sop ? $signed(span_limit - s2_word_frame) < 0 : s2_sop_span;
  assign wb_sop_counted = s2_sop ? s2_live_busy : s2_sop_counted;
  assign wb_bin = new_bin ? s2_bin : s2_held_bin;
  assign wb_id = !take ? s2_held_id : s2_same ? s2_held_id | s2_id : s2_id;
  assign wb_hits = !take || (s2_same && s2_held_hits == 4'd15) ? s2_held_hits : s2_same ? s2_held_hits + 4'd1 : 4'd1;
  assign wb_fine = !take || (s2_same && !s2_fine_less) ? s2_held_fine : s2_fine;

  // Count mismatch, by word kind
  always_comb begin
    count_mismatch = 1'b0;
    if (s2_valid && s2_sop && s2_eop) begin
      count_mismatch = 1'b1;
    end else if (header_word) begin
      if (header_accept || header_config) begin
        count_mismatch = s2_eop != s2_count_zero;
      end else if (!header_primitives) begin
        count_mismatch = 1'b1;
      end
    end else if (data_word && s2_live_state != ST_DROP && s2_close) begin
      count_mismatch = s2_eop != s2_was_due;
    end
  end

  // QUEUE PUSH
  // Every primitive taken writes its bin as merged so far, and a later
  // primitive of the same bin writes it again. A packet therefore owes no
  // write once its last word is pushed, so a closed slot never holds the
  // frontier.
  assign push_valid = data_word && s2_live_state == ST_OPEN && take;
  assign push_row = {s2_frame[3:0], s2_bin[5:1]};
  assign push_half = s2_bin[0];
  assign push_data = {wb_id, wb_hits, wb_fine, s2_frame[7:4]};

  // TIMEOUTS AND BELOW MARKS
  logic [3:0]  check_index;
  logic [3:0]  check_index_c;    // slot of the third stage, two steps behind
  logic        check_open_b;
  logic        check_clean_b;    // no sop write-back pending at the read
  logic [8:0]  check_frame_b;
  logic        check_late_c;
  logic        check_below_c;
  logic [TRACK_SLOTS-1:0] check_sel_c;
  logic        late_close;
  logic        check_late_b;
  logic        check_below_b;

  // Open frames lie within 256 frames of the current frame
  assign check_late_b = $signed(check_frame_b - now_less[8:0]) < 0;

  // The same read marks a slot whose frame next has passed, so that a header
  // long after its sop still finds its frame below next. Next moves far less
  // than 256 frames in the two turns that a mark can take, so nine bits do.
  // A slot read with its sop write-back still to come is left to its next
  // turn, and a sop write-back in the cycle of the mark wins.
  assign check_below_b = $signed(check_frame_b - next_frame[8:0]) < 0;

  assign check_index_c = check_index >= 4'd2 ? check_index - 4'd2 : check_index + 4'(TRACK_SLOTS - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_index <= '0;
      check_open_b <= 1'b0;
      check_clean_b <= 1'b0;
      check_late_c <= 1'b0;
      check_below_c <= 1'b0;
    end else begin
      check_index <= check_index == 4'(TRACK_SLOTS - 1) ? 4'd0 : check_index + 4'd1;
      check_open_b <= 1'b0;
      check_clean_b <= 1'b0;
      for (int k = 0; k < TRACK_SLOTS; k++) begin
        if (check_index == 4'(k)) begin
          check_open_b <= slot_state[k] == ST_OPEN;
          check_clean_b <= !slot_touched[k];
        end
      end
      check_late_c <= check_open_b && check_late_b && time_valid && started;
      check_below_c <= check_clean_b && check_below_b;
    end
  end

  always_ff @(posedge clk) begin
    check_frame_b <= '0;
    for (int k = 0; k < TRACK_SLOTS; k++) begin
      if (check_index == 4'(k)) begin
        check_frame_b <= slot_frame[k];
      end
    end
  end

  always_comb begin
    late_close = 1'b0;
    for (int k = 0; k < TRACK_SLOTS; k++) begin
      check_sel_c[k] = check_index_c == 4'(k);
      if (check_sel_c[k] && slot_state[k] == ST_OPEN && !slot_touched[k]) begin
        late_close = check_late_c && !remap_cut && !head_sel[k] && !(wb_enable && s2_sel[k]) && !s2_late;
      end
    end
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    for (int k = 0; k < TRACK_SLOTS; k++) begin
      if (!rst_n) begin
        slot_state[k] <= ST_IDLE;
        slot_held_valid[k] <= 1'b0;
        slot_touched[k] <= 1'b0;
        slot_sop_below[k] <= 1'b0;
      end else begin
        if (head_sel[k]) begin
          if (head_sop) begin
            slot_state[k] <= head_eop ? ST_IDLE : ST_HEADER;
          end else if (head_close) begin
            slot_state[k] <= ST_IDLE;
          end
        end else if (wb_enable && s2_sel[k]) begin
          slot_state[k] <= wb_state;
        end else if (remap_cut) begin
          slot_state[k] <= ST_IDLE;
        end else if (late_close && check_sel_c[k]) begin
          slot_state[k] <= ST_IDLE;
        end

        if (wb_enable && s2_sel[k]) begin
          slot_held_valid[k] <= wb_held_valid;
        end

        if (head_sel[k]) begin
          slot_touched[k] <= 1'b1;
        end else if (check_index == 4'(k)) begin
          slot_touched[k] <= 1'b0;
        end

        // Below flag, set by the sop or by the mark
        if (s2_valid && s2_sop && s2_sel[k]) begin
          slot_sop_below[k] <= wb_sop_below;
        end else if (check_below_c && check_sel_c[k]) begin
          slot_sop_below[k] <= 1'b1;
        end
      end
    end
  end

  // SLOT DATA
  // Each slot's data registers sit behind one clock gate that opens only
  // for the write-back of a word on that slot.
  for (genvar k = 0; k < TRACK_SLOTS; k++) begin : g_slot
    logic slot_clk;
    logic slot_write;

    assign slot_write = wb_enable && s2_sel[k];

    l0tp_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    logic [8:0]  frame;
    logic [15:0] remaining;
    logic        last_due;
    logic        sop_counted;
    logic        sop_span;
    logic [5:0]  held_bin;
    logic [15:0] held_id;
    logic [3:0]  held_hits;
    logic [7:0]  held_fine;

    always_ff @(posedge slot_clk) begin
      frame <= wb_frame;
      remaining <= s2_remaining;
      last_due <= s2_last_due;
      sop_counted <= wb_sop_counted;
      sop_span <= wb_sop_span;
      held_bin <= wb_bin;
      held_id <= wb_id;
      held_hits <= wb_hits;
      held_fine <= wb_fine;
    end

    assign slot_frame[k] = frame;
    assign slot_remaining[k] = remaining;
    assign slot_last_due[k] = last_due;
    assign slot_sop_counted[k] = sop_counted;
    assign slot_sop_span[k] = sop_span;
    assign slot_held_bin[k] = held_bin;
    assign slot_held_id[k] = held_id;
    assign slot_held_hits[k] = held_hits;
    assign slot_held_fine[k] = held_fine;
  end

  // NEXT FRAME
  logic        base_above;
  logic        timeout_above;
  logic        next_follow;     // next moved by an opening, a timeout or a remap
  logic        raise_allowed;

  // A header checked against next in stage 1 sets next in stage 2, so next
  // must not move in between.
  assign raise_allowed = !s1_valid;

  // The base changes only in the remap window, so the port value serves
  // until next has reached it. The newest frame follows a remap too, so
  // that a link without packets stays within 256 frames of the others,
  // which the frontier compares assume.
  assign base_above = $signed(next_frame - base) < 0;
  assign timeout_above = $signed(next_frame[8:0] - now_less) < 0 && time_valid && started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_frame <= '0;
      base_pending <= 1'b0;
      newest <= '0;
      next_follow <= 1'b0;
      now_less <= '0;
    end else begin
      now_less <= now_frame[8:0] - {5'd0, cfg_timeout};
      if (next_follow) begin
        newest <= next_frame - 26'd1;
      end
      next_follow <= start || header_accept || (raise_allowed && (timeout_above || (base_pending && base_above)));
      if (remap_cut) begin
        base_pending <= 1'b1;
      end else if (base_pending && !base_above) begin
        base_pending <= 1'b0;
      end
      if (start) begin
        next_frame <= start_frame;
      end else if (header_accept) begin
        next_frame <= next_frame + {17'd0, s2_frame_step} + 26'd1;
      end else if (raise_allowed && base_pending && base_above) begin
        next_frame <= base;
      end else if (raise_allowed && timeout_above) begin
        next_frame <= now_frame - {22'd0, cfg_timeout};
      end
    end
  end

  // SEARCH FRAME
  logic [9:0]  search_next;
  logic        retire_reached;
  logic        retire_due;
  logic        retired_last;
  logic [4:0]  live_count;      // next less the search frame, in units of 16

  // The watermark lies within 512 frames of the search frame, so sixteen
  // bits of the bin difference give its sign. A frame retires as for W = 1
  // whatever W is, since a search at the next frame's first bin reads its
  // last bin once W has risen.
  assign search_next = search_frame + 10'd1;
  assign retire_reached = $signed(srch_watermark - {search_next, 6'd1}) >= 0;

  // The span limit moves with the search frame and keeps every bit,
  // because the frame of a sop is compared with it on all bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_frame <= '0;
      span_limit <= 26'd13;
      retire_due <= 1'b0;
      retired_last <= 1'b0;
      live_full <= 1'b0;
      live_count <= '0;
    end else begin
      retire_due <= ready && retire_reached;
      live_count <= 5'((next_frame[8:0] - search_frame[8:0]) >> 4);
      live_full <= live_count != 5'd0;
      retired_last <= 1'b0;
      if (start) begin
        search_frame <= start_frame[9:0];
        span_limit <= start_frame + 26'd13;
      end else if (retire_due && !retired_last && !window_busy) begin
        search_frame <= search_next;
        span_limit <= span_limit + 26'd1;
        retired_last <= 1'b1;
      end
    end
  end

  assign search_index = search_frame[3:0];

  // OLDEST INCOMPLETE FRAME
  // Up to sixteen inputs, a four-way minimum a cycle over two cycles, on the
  // low nine frame bits, since every live value lies within 256 frames of
  // next. The second cycle also restores the upper bits from next, which has
  // not fallen since and is never below the minimum. Next is always an
  // input, so some group is always valid.
  // Queued writes do not hold the frontier. The scan waits while the queue
  // holds a write of its row, and a window read comes too late to meet one.
  logic [TREE_INPUTS-1:0] tree_valid;
  logic [8:0]  tree_frame [TREE_INPUTS];
  logic [TREE_GROUPS-1:0] level_valid;
  logic [8:0]  level_frame [TREE_GROUPS];
  logic [3:0]  final_in_valid;
  logic [8:0]  final_in_frame [4];
  logic [3:0]  final_in_wraps;      // above next on nine bits, so a block below
  logic [3:0]  final_pick;
  logic [8:0]  minimum_frame;
  logic        minimum_wraps;
  logic        empty_close;
  logic [8:0]  tree_next;
  logic [16:0] next_block_below;

  function automatic logic earlier(input logic valid_a, input logic [8:0] frame_a, input logic valid_b, input logic [8:0] frame_b);
    return valid_a && (!valid_b || $signed(frame_a - frame_b) < 0);
  endfunction

  always_comb begin
    for (int k = 0; k < TREE_INPUTS; k++) begin
      tree_valid[k] = 1'b0;
      tree_frame[k] = '0;
    end
    for (int k = 0; k < TRACK_SLOTS; k++) begin
      tree_valid[k] = slot_state[k] == ST_OPEN;
      tree_frame[k] = slot_frame[k];
    end
    tree_valid[TRACK_SLOTS] = 1'b1;
    tree_frame[TRACK_SLOTS] = tree_next;
  end

  // A header that opens and ends its packet moves next in stage 2. The tree
  // takes that value a cycle early, so an empty packet is passed as soon as
  // one with primitives. Only such a header may do this, because a header
  // that leaves its slot open is counted from the next cycle.
  assign empty_close = header_accept && s2_close;
  assign tree_next = empty_close ? next_frame[8:0] + s2_frame_step + 9'd1 : next_frame[8:0];

  // Four-way minimum, lowest index wins a tie
  function automatic logic [3:0] pick4(input logic [3:0] valid, input logic [8:0] f0, input logic [8:0] f1, input logic [8:0] f2, input logic [8:0] f3);
    logic [3:0] pick;
    pick[0] = valid[0] && !earlier(valid[1], f1, 1'b1, f0) && !earlier(valid[2], f2, 1'b1, f0) && !earlier(valid[3], f3, 1'b1, f0);
    pick[1] = valid[1] && earlier(valid[1], f1, valid[0], f0) && !earlier(valid[2], f2, 1'b1, f1) && !earlier(valid[3], f3, 1'b1, f1);
    pick[2] = valid[2] && earlier(valid[2], f2, valid[0], f0) && earlier(valid[2], f2, valid[1], f1) && !earlier(valid[3], f3, 1'b1, f2);
    pick[3] = valid[3] && earlier(valid[3], f3, valid[0], f0) && earlier(valid[3], f3, valid[1], f1) && earlier(valid[3], f3, valid[2], f2);
    return pick;
  endfunction

  function automatic logic [9:0] minimum4(input logic [3:0] valid, input logic [8:0] f0, input logic [8:0] f1, input logic [8:0] f2, input logic [8:0] f3);
    logic [3:0] pick;
    logic [8:0] frame;
    pick = pick4(valid, f0, f1, f2, f3);
    frame = ({9{pick[0]}} & f0) | ({9{pick[1]}} & f1) | ({9{pick[2]}} & f2) | ({9{pick[3]}} & f3);
    return {valid != 4'd0, frame};
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < TREE_GROUPS; g++) begin
      {level_valid[g], level_frame[g]} <= minimum4(tree_valid[4*g +: 4], tree_frame[4*g], tree_frame[4*g + 1], tree_frame[4*g + 2], tree_frame[4*g + 3]);
    end
  end

  // Groups beyond the inputs are empty
  for (genvar g = 0; g < 4; g++) begin : g_final
    if (g < TREE_GROUPS) begin : g_used
      assign final_in_valid[g] = level_valid[g];
      assign final_in_frame[g] = level_frame[g];
    end else begin : g_empty
      assign final_in_valid[g] = 1'b0;
      assign final_in_frame[g] = '0;
    end
    assign final_in_wraps[g] = final_in_frame[g] > next_frame[8:0];
  end

  // The wrap of each input is compared beside the minimum and picked with it,
  // which keeps the compare with next off the path through the minimum.
  assign final_pick = pick4(final_in_valid, final_in_frame[0], final_in_frame[1], final_in_frame[2], final_in_frame[3]);
  assign minimum_frame = ({9{final_pick[0]}} & final_in_frame[0]) | ({9{final_pick[1]}} & final_in_frame[1]) | ({9{final_pick[2]}} & final_in_frame[2]) | ({9{final_pick[3]}} & final_in_frame[3]);
  assign minimum_wraps = (final_pick & final_in_wraps) != 4'd0;
  assign next_block_below = next_frame[25:9] - 17'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
    end else begin
      oldest <= {minimum_wraps ? next_block_below : next_frame[25:9], minimum_frame};
    end
  end

  // CONFIGURATION WRITES
  // Address and data stay until the next write, at least four cycles later,
  // so the relay reads them without a copy of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= data_word && s2_state == ST_CONFIG;
      if (data_word && s2_state == ST_CONFIG) begin
        cfg_addr <= word_data[31:16];
        cfg_data <= word_data[15:0];
      end
    end
  end

  // ERROR COUNTERS
  logic [LINK_COUNTERS-1:0] error_pulse;
  logic [LINK_COUNTERS-1:0] error_count_now;
  logic [15:0] error_count [LINK_COUNTERS];
  logic [LINK_COUNTERS-1:0] error_clear;
  logic        frame_errors_counted;

  assign frame_errors_counted = header_primitives && !s2_sop_counted;

  always_comb begin
    error_count_now = '0;
    error_count_now[CNT_TAG_RANGE] = tag_error;
    error_count_now[CNT_SOP_OPEN] = s2_valid && s2_sop && s2_live_busy;
    error_count_now[CNT_CLOSED_TAG] = s2_valid && !s2_sop && !s2_live_busy;
    error_count_now[CNT_COUNT_MISMATCH] = count_mismatch;
    error_count_now[CNT_BIN_RANGE] = data_word && s2_live_state == ST_OPEN && s2_bin_range;
    error_count_now[CNT_BIN_BACKWARDS] = data_word && s2_live_state == ST_OPEN && !s2_bin_range && s2_held_valid && s2_backwards;
    error_count_now[CNT_FRAME_SKIPPED] = frame_errors_counted && !header_drop && s2_skipped;
    error_count_now[CNT_FRAME_SEARCHED] = frame_errors_counted && !header_span && s2_searched;
    error_count_now[CNT_FRAME_SPAN] = frame_errors_counted && header_span;
    error_count_now[CNT_LATE_CLOSE] = late_close || s2_late;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pulse <= '0;
    end else begin
      error_pulse <= error_count_now;
    end
  end

  // Counters change rarely, so each sits behind a clock gate that opens for
  // its increment, its read with clear and the reset. The counter read in a
  // cycle with stat_snap restarts there, and an error of that cycle counts
  // toward the new period.
  for (genvar i = 0; i < LINK_COUNTERS; i++) begin : g_counter
    logic count_clk;

    assign error_clear[i] = stat_snap && stat_sel == 4'(i);

    l0tp_clock_gate u_gate (
      .clk       (clk),
      .enable    (error_pulse[i] || error_clear[i] || !rst_n),
      .test_mode (test_mode),
      .gated_clk (count_clk)
    );

    logic [15:0] count;

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (error_clear[i]) begin
        count <= {15'd0, error_pulse[i]};
      end else if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end

    assign error_count[i] = count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_value <= '0;
    end else begin
      stat_value <= '0;
      for (int i = 0; i < LINK_COUNTERS; i++) begin
        if (stat_sel == 4'(i)) begin
          stat_value <= error_count[i];
        end
      end
    end
  end

  // CHECKS
  // Three cycles after the cut every word of the old mapping has left the
  // pipeline, and no frame that it opened may lie at or above the new base.
  a_old_frames_below_base : assert property (@(posedge clk) disable iff (!rst_n) $past(remap_cut, 3) |-> $signed(next_frame - base) <= 0)
    else $error("frame %0d of the old mapping at or above the new base %0d", next_frame - 26'd1, base);

  // The bin that an open packet may still merge into must never be read.
  always_comb begin
    for (int k = 0; k < TRACK_SLOTS; k++) begin
      if (rst_n && probe_valid && slot_state[k] == ST_OPEN && slot_held_valid[k]) begin
        assert (!({slot_frame[k][3:0], slot_held_bin[k][5:1]} == probe_row && slot_frame[k][7:4] == probe_gen))
          else $error("read of row %0d while an open packet may still merge into it", probe_row);
      end
    end
  end

endmodule
