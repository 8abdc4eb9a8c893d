// Time-ordered scan of the buffer for references, with the link watermark.
module l0tp_scan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [25:0] start_frame,
  input  logic        ready,
  input  logic        cfg_reference,
  input  logic [25:0] front_global,
  input  logic [8:0]  newest,         // low bits of the partition's newest frame
  input  logic [8:0]  frame_now,      // low bits of the experiment frame
  input  logic [7:0]  frame_age,      // cycles since it changed
  input  logic        newest_lagging, // frames newest - 12 and newest - 11 were complete at its change
  input  logic [6:0]  search_low,     // low bits of the search watermark
  input  logic [1:0]  phase,
  input  logic        scan_blocked,   // a queued write is for the pointer's row
  output logic        scan_valid,
  output logic [8:0]  scan_row,
  output logic [3:0]  scan_gen,
  input  logic        scan_grant,
  input  logic [63:0] read_data,
  output logic        ref_valid,
  output logic [31:0] ref_bin,
  output logic [7:0]  ref_fine,
  input  logic        ref_ready,
  output logic [31:0] ref_watermark,
  output logic        ref_dropped
);

  // SCAN LIMIT
  // A bin b becomes a reference once b + 1 lies below the first bin of the
  // global frontier, so the limit is 64 * front_global - 1 whatever W is. A
  // reference taken under W = 0 can be searched after W has risen, and its
  // window must not reach an incomplete frame then. Only the pointer keeps
  // every bin bit. Queued bins, the bin in flight and the watermark keep
  // sixteen low bits, and the outputs take the upper bits from the pointer,
  // which lies within 256 frames of them.
  logic [25:0] limit_frame;
  logic [31:0] limit;
  logic [31:0] pointer;        // next bin to scan
  logic [15:0] pointer_step;   // row part of the low half plus one, with its carry
  logic [31:0] pointer_up;
  logic [14:0] limit_diff;     // the pointer stays within 256 frames of the limit
  logic        can_read;       // pointer below the limit
  logic        both_bins;      // pointer + 1 below the limit too
  logic        reference_mode;
  logic [2:0]  mode_age;
  logic        scan_settled;   // reference mode long enough for the flags
  logic [8:0]  newest_distance;
  logic        last_row;       // bins 62 and 63 of a frame
  logic [1:0]  behind;         // lower and upper bin of the row dropped

  assign limit_frame = front_global - 26'd1;
  assign limit = {limit_frame, 6'h3f};

  // SPAN DROP
  // A reference at bin b of frame F is dropped when F lies 13 or more frames
  // below the partition's newest frame N (14 for a frame's last bin) and
  // the search lags by whole frames, F + 1 and F + 2 having been complete
  // when N opened. A frame that a timeout completed late reaches 13 below N
  // without that, and keeps b while the search can pass F before links that
  // send after their frame open F + 14, when the experiment frame reaches
  // F + 15. From the read, the search takes at most eight cycles a bin from
  // the search watermark w to b, and the scan passes the rest of F at two
  // bins every four cycles, so b is dropped once frame_age + 8(b - w)
  // + 2(63 - j) reaches 160, with j its place in F and frame_age counted
  // only in frame F + 14. The 39 cycles left cover the crossing of the
  // experiment time, the search of b and the retire latency. At 13 below N,
  // F is the search frame, so b - w lies below 128.
  localparam int SPAN_BUDGET = 160;

  logic [8:0]  now_distance;
  logic [6:0]  search_spread;  // b - w for the lower bin
  logic [7:0]  span_base;
  logic [10:0] span_cost;      // cycles to pass F from the lower bin on
  logic        span_late;      // 13 below N with the search on time
  logic        span_gone;      // links may open F + 14

  assign newest_distance = newest[8:0] - pointer[14:6];
  assign now_distance = frame_now - pointer[14:6];
  assign last_row = pointer[5:1] == 5'h1f;
  assign search_spread = pointer[6:0] - search_low;
  assign span_base = now_distance == 9'd14 ? frame_age : 8'd0;
  assign span_cost = {3'd0, span_base} + {1'b0, search_spread, 3'b000} + {4'd0, ~pointer[5:0], 1'b0};
  assign span_late = newest_distance == 9'd13 && !newest_lagging;
  assign span_gone = $signed(now_distance) >= 9'sd15;

  // The difference is taken straight from the registered front_global, and
  // the flags decode its register, so a frontier step can meet a read in
  // the next cycle.
  assign can_read = !limit_diff[14] && limit_diff != 15'd0;
  assign both_bins = !limit_diff[14] && limit_diff[14:1] != 14'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_diff <= '0;
      behind <= '0;
    end else begin
      limit_diff <= {front_global[8:0], 6'd0} - pointer[14:0] - 15'd1;
      if (span_late) begin
        behind[0] <= span_gone || span_cost >= 11'(SPAN_BUDGET);
        behind[1] <= !last_row && (span_gone || span_cost + 11'd6 >= 11'(SPAN_BUDGET));
      end else begin
        behind[0] <= $signed(newest_distance) >= 9'sd13;
        behind[1] <= $signed(newest_distance) >= (last_row ? 9'sd14 : 9'sd13);
      end
    end
  end

  // ISSUE
  // The scan reads in phase 3, and in phase 1 when the window and the writes
  // leave it free. Reads are two cycles apart and return after three, so at
  // most two are in flight, and each read keeps room for two bins in the
  // reference queue. The queue holds six, so that the scan runs far enough
  // ahead of the search to cover rows without references at full load. A
  // held bin counts as a queue entry.
  localparam int QUEUE_DEPTH = 6;

  logic        inflight;
  logic [2:0]  return_stage;
  logic [15:0] issue_bin;
  logic [1:0]  issue_use;
  logic        issue_held;     // upper bin read ahead of the limit
  logic [1:0]  issue_behind;
  logic [15:0] return_bin;
  logic [1:0]  return_use;
  logic        return_held;
  logic [1:0]  return_behind;
  logic [2:0]  queue_count;
  logic [2:0]  queue_taken;
  logic        queue_room;
  logic        held_valid;

  assign inflight = return_stage != 3'd0;
  assign queue_taken = queue_count + {2'd0, held_valid};
  assign queue_room = inflight ? queue_taken <= 3'(QUEUE_DEPTH - 4) : queue_taken <= 3'(QUEUE_DEPTH - 2);
  assign scan_valid = scan_settled && ready && (phase == 2'd1 || phase == 2'd3) && can_read && queue_room && !scan_blocked;
  assign scan_row = pointer[9:1];
  assign scan_gen = pointer[13:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      return_stage <= '0;
    end else begin
      return_stage <= {return_stage[1:0], scan_grant};
      if (start) begin
        pointer <= {start_frame, 6'd0};
      end else if (scan_grant) begin
        pointer <= pointer_up;
      // front_global keeps its value from before the start until the start
      // settle ends, so the pointer waits for ready before it follows the limit.
      end else if (ready && !reference_mode && !cfg_reference && can_read) begin
        pointer <= limit;
      end
    end
  end

  // The limit flags, the behind flags and the low half of the increment take
  // one cycle from a pointer move. The pointer moves at most once in two
  // cycles while scanning, and the scan starts three cycles after the
  // pointer last followed the limit, so all are of the current pointer when
  // a read is issued. The upper half adds the carry at the move.
  always_ff @(posedge clk) begin
    pointer_step <= {1'b0, pointer[15:1]} + 16'd1;
  end

  assign pointer_up = {pointer[31:16] + {15'd0, pointer_step[15]}, pointer_step[14:0], 1'b0};

  // The issue registers hold the latest read and the return registers the
  // one before, which reaches the capture flop three cycles after its issue.
  always_ff @(posedge clk) begin
    if (scan_grant) begin
      issue_bin <= pointer[15:0];
      issue_use <= {pointer[0] || both_bins, !pointer[0]};
      issue_held <= !pointer[0] && !both_bins;
      issue_behind <= behind;
    end
    return_bin <= issue_bin;
    return_use <= issue_use;
    return_held <= issue_held;
    return_behind <= issue_behind;
  end

  // Whole bin of sixteen low bits that lie within 2^15 bins of the pointer.
  // The upper bits are the pointer's, stepped by one where the low bits
  // wrap.
  function automatic logic [31:0] full_bin(input logic [15:0] low, input logic [31:0] reference);
    logic below;
    logic borrow;
    logic carry;
    below = $signed(low - reference[15:0]) < 16'sd0;
    borrow = below && low > reference[15:0];
    carry = !below && low < reference[15:0];
    return {reference[31:16] - {15'd0, borrow} + {15'd0, carry}, low};
  endfunction

  // DECODE
  // The limit is odd, so only the last bin of a frame is ever read ahead of
  // it. Its row is complete, and the bin is kept in the held register until
  // the limit passes it, which spares a second read of the row at every
  // frontier step. A later read in flight shows that the limit has passed
  // already, and the bin is then pushed with the rest of its row.
  logic        found_low;
  logic        found_upper;
  logic        found_high;
  logic        keep_low;
  logic        keep_high;
  logic        hold_take;
  logic        held_release;
  logic [15:0] held_bin;
  logic [7:0]  held_fine;
  logic        drop_pending;

  assign found_low = return_stage[2] && return_use[0] && read_data[15:12] != 4'd0 && read_data[3:0] == return_bin[13:10];
  assign found_upper = return_stage[2] && (return_use[1] || return_held) && read_data[47:44] != 4'd0 && read_data[35:32] == return_bin[13:10];
  assign found_high = found_upper && (return_use[1] || return_stage[1:0] != 2'd0);
  assign keep_low = found_low && !return_behind[0];
  assign keep_high = found_high && !return_behind[1];
  assign hold_take = found_upper && !found_high && !return_behind[1];
  assign held_release = held_valid && can_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (hold_take) begin
      held_valid <= 1'b1;
    end else if (held_release) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_take) begin
      held_bin <= {return_bin[15:1], 1'b1};
      held_fine <= read_data[43:36];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_dropped <= 1'b0;
      drop_pending <= 1'b0;
    end else begin
      ref_dropped <= (return_behind[0] && found_low) || (return_behind[1] && found_upper) || drop_pending;
      drop_pending <= return_behind[0] && found_low && return_behind[1] && found_upper;
    end
  end

  // REFERENCE QUEUE
  logic [15:0] queue_bin [QUEUE_DEPTH];
  logic [7:0]  queue_fine [QUEUE_DEPTH];
  logic [2:0]  queue_read;
  logic [2:0]  queue_write;
  logic [2:0]  queue_write_next;    // entry after queue_write
  logic        queue_pop;
  logic [2:0]  queue_pushes;

  function automatic logic [2:0] queue_step(input logic [2:0] index);
    return index == 3'(QUEUE_DEPTH - 1) ? 3'd0 : index + 3'd1;
  endfunction

  assign queue_pop = ref_valid && ref_ready;
  assign queue_pushes = {2'd0, keep_low} + {2'd0, keep_high} + {2'd0, held_release};
  assign queue_write_next = queue_step(queue_write);

  // Each entry sits behind its own clock gate, open for a push into it
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic take_low;
    logic take_high;
    logic take_held;
    logic [15:0] bin;
    logic [7:0]  fine;

    assign take_low = keep_low && queue_write == 3'(i);
    assign take_high = keep_high && (keep_low ? queue_write_next : queue_write) == 3'(i);
    assign take_held = held_release && queue_write == 3'(i);

    l0tp_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_low || take_high || take_held),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take_held) begin
        bin <= held_bin;
        fine <= held_fine;
      end else begin
        bin <= {return_bin[15:1], !take_low};
        fine <= take_low ? read_data[11:4] : read_data[43:36];
      end
    end

    assign queue_bin[i] = bin;
    assign queue_fine[i] = fine;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pushes == 3'd2) begin
        queue_write <= queue_step(queue_write_next);
      end else if (queue_pushes == 3'd1) begin
        queue_write <= queue_write_next;
      end
      if (queue_pop) begin
        queue_read <= queue_step(queue_read);
      end
      queue_count <= queue_count + queue_pushes - {2'd0, queue_pop};
    end
  end

  assign ref_valid = queue_count != 3'd0;
  // Entries have no reset, so the outputs are held at zero while empty
  // Queued bins lie below the pointer and within 2^15 bins of it, so their
  // low half lies above the pointer's only when bit 15 is set in the bin and
  // clear in the pointer. The upper bits stepped down are formed beside
  // that test, which keeps the path to the merge short.
  logic [15:0] head_bin;
  logic [15:0] pointer_high_down;
  logic        head_wraps;

  assign head_bin = queue_bin[queue_read];
  assign pointer_high_down = pointer[31:16] - 16'd1;
  assign head_wraps = head_bin[15] && !pointer[15];
  assign ref_bin = {32{ref_valid}} & {head_wraps ? pointer_high_down : pointer[31:16], head_bin};
  assign ref_fine = {8{ref_valid}} & queue_fine[queue_read];

  // MODE AND WATERMARK
  // A link leaves reference mode only when nothing of its scan is pending,
  // so that the watermark never falls.
  assign scan_settled = reference_mode && mode_age == 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_age <= '0;
    end else if (!reference_mode) begin
      mode_age <= '0;
    end else if (mode_age != 3'd3) begin
      mode_age <= mode_age + 3'd1;
    end
  end

  logic [15:0] watermark_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_mode <= 1'b0;
      watermark_low <= '0;
    end else begin
      if (cfg_reference) begin
        reference_mode <= 1'b1;
      end else if (!inflight && !ref_valid && !held_valid) begin
        reference_mode <= 1'b0;
      end
      if (ref_valid) begin
        watermark_low <= head_bin;
      end else if (return_stage[2:1] != 2'd0) begin
        watermark_low <= return_bin;
      end else if (inflight) begin
        watermark_low <= issue_bin;
      end else if (held_valid) begin
        watermark_low <= held_bin;
      end else begin
        watermark_low <= pointer[15:0];
      end
    end
  end

  // The watermark lies within 2^15 bins of the pointer, so its upper bits
  // are the pointer's, stepped by the sign of the difference.
  assign ref_watermark = full_bin(watermark_low, pointer);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (4'(queue_count) + 4'(queue_pushes) <= 4'(QUEUE_DEPTH))
        else $error("reference queue overflow");
      assert (!(held_release && return_stage[2]))
        else $error("held bin released beside a read's bins");
    end
  end

endmodule
