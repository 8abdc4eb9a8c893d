// Four-way reference merge, burst pseudo-references and the search broadcast.
module l0tp_merge #(
  parameter int NEAR_W = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       in_valid,
  input  logic [3:0][NEAR_W-1:0] in_bin,
  input  logic [3:0][7:0]  in_fine,
  input  logic [3:0][NEAR_W-1:0] in_watermark,
  input  logic [3:0]       head_valid,
  input  logic [3:0][NEAR_W-1:0] head_bin,
  input  logic [3:0][7:0]  head_fine,
  input  logic [3:0][1:0]  head_link,
  input  logic [3:0][NEAR_W-1:0] watermark,
  output logic [3:0]       head_pop,
  input  logic             burst_valid,
  input  logic [1:0]       burst_kind,
  input  logic [NEAR_W-1:0] burst_bin,
  output logic             burst_pop,
  input  logic [NEAR_W-1:0] time_limit,
  input  logic [31:0]      now_bin,
  input  logic [9:0]       fifo_level,
  input  logic             track_full,
  input  logic             status_done,
  output logic             srch_valid,
  output logic [31:0]      srch_bin,
  output logic [1:0]       srch_phase,
  output logic [31:0]      srch_watermark,
  output logic             desc_valid,
  output logic [1:0]       desc_kind,
  output logic [NEAR_W-1:0] desc_value,
  output logic [7:0]       desc_fine,
  output logic [3:0]       desc_link
);

  import l0tp_pkg::*;

  logic [3:0]       next_valid;
  logic [3:0][NEAR_W-1:0] next_bin;
  logic [3:0][7:0]  next_fine;
  logic [3:0][3:0]  earlier;
  logic [3:0][3:0]  same;
  logic [3:0][3:0]  finer;
  logic [3:0][3:0]  above_mark;
  logic             burst_end;
  logic [3:0]       head_first;
  logic [3:0]       burst_first;
  logic [3:0]       burst_below_mark;
  logic [3:0]       head_in_time;
  logic             burst_in_time;
  logic [3:0]       valid_q;
  logic [3:0][3:0]  earlier_q;
  logic [3:0][3:0]  same_q;
  logic [3:0][3:0]  finer_q;
  logic [3:0][3:0]  above_mark_q;
  logic [3:0]       head_first_q;
  logic [3:0]       burst_first_q;
  logic [3:0]       head_in_time_q;
  logic             burst_valid_q;
  logic [3:0]       burst_below_mark_q;
  logic             burst_in_time_q;
  logic [3:0]       win;
  logic [3:0]       best;
  logic [3:0]       head_ready;
  logic             burst_win;
  logic             burst_ready;
  logic             almost_full;
  logic             track_full_q;
  logic             hold;
  logic             slot;
  logic [3:0]       pick;
  logic             emit_search;
  logic             emit_burst;
  logic [NEAR_W-1:0] pick_bin;
  logic [31:0]      pick_full;
  logic [7:0]       pick_fine;
  logic [3:0]       pick_link;
  logic [3:0][NEAR_W-1:0] lower_bound;
  logic [1:0][NEAR_W-1:0] lower_pair;
  logic [NEAR_W-1:0] lowest;
  logic [31:0]      lowest_full;

  // Bins are kept in their low bits and compared by the sign of their
  // difference, which is exact because every live bin lies within a
  // quarter of that range of every other.
  function automatic logic precedes(input logic [NEAR_W-1:0] a, input logic [NEAR_W-1:0] b);
    return 1'((a - b) >> (NEAR_W - 1));
  endfunction

  // HEADS OF THE NEXT CYCLE
  // The compares look at the head that each queue will hold in the next
  // cycle, its present head or else the reference arriving at the port,
  // together with the watermark at the port. A reference therefore meets
  // the slot in the cycle after it arrives. The compares ignore a pop, so
  // the merge register is stale in the cycle after one.
  for (genvar i = 0; i < 4; i++) begin : g_next
    assign next_valid[i] = head_valid[i] | in_valid[i];
    assign next_bin[i] = head_valid[i] ? head_bin[i] : in_bin[i];
    assign next_fine[i] = head_valid[i] ? head_fine[i] : in_fine[i];
  end

  // A remap goes ahead of references of its own bin, like a burst start
  assign burst_end = burst_kind == 2'd2;

  // PAIRWISE COMPARE
  // Each pair is compared once, and the mirrored entry is derived from it
  for (genvar i = 0; i < 4; i++) begin : g_row
    logic burst_same;

    for (genvar j = 0; j < 4; j++) begin : g_col
      if (i < j) begin : g_upper
        assign earlier[i][j] = precedes(next_bin[i], next_bin[j]);
        assign same[i][j] = next_bin[i] == next_bin[j];
        assign finer[i][j] = next_fine[i] <= next_fine[j];
      end else if (i > j) begin : g_lower
        assign earlier[i][j] = ~earlier[j][i] & ~same[j][i];
        assign same[i][j] = same[j][i];
        assign finer[i][j] = ~finer[j][i];
      end else begin : g_diagonal
        assign earlier[i][j] = 1'b0;
        assign same[i][j] = 1'b1;
        assign finer[i][j] = 1'b0;
      end
      assign above_mark[i][j] = precedes(next_bin[i], in_watermark[j]);
    end

    assign burst_same = burst_bin == next_bin[i];
    assign head_first[i] = precedes(next_bin[i], burst_bin) | (burst_valid & burst_same & burst_end);
    assign burst_first[i] = ~next_valid[i] | precedes(burst_bin, next_bin[i]) | (burst_same & ~burst_end);
    assign head_in_time[i] = precedes(next_bin[i], time_limit);
  end

  // BURST AGAINST THE WATERMARKS
  // A burst start goes ahead of references of its own bin, a burst end after them.
  for (genvar j = 0; j < 4; j++) begin : g_burst_mark
    assign burst_below_mark[j] = precedes(burst_bin, in_watermark[j]) | (~burst_end & (burst_bin == in_watermark[j]));
  end

  assign burst_in_time = precedes(burst_bin, time_limit);

  // MERGE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      earlier_q <= '0;
      same_q <= '0;
      finer_q <= '0;
      above_mark_q <= '0;
      head_first_q <= '0;
      burst_first_q <= '0;
      head_in_time_q <= '0;
      burst_valid_q <= 1'b0;
      burst_below_mark_q <= '0;
      burst_in_time_q <= 1'b0;
      almost_full <= 1'b0;
      track_full_q <= 1'b0;
    end else begin
      valid_q <= next_valid;
      earlier_q <= earlier;
      same_q <= same;
      finer_q <= finer;
      above_mark_q <= above_mark;
      head_first_q <= head_first;
      burst_first_q <= burst_first;
      head_in_time_q <= head_in_time;
      burst_valid_q <= burst_valid;
      burst_below_mark_q <= burst_below_mark;
      burst_in_time_q <= burst_in_time;
      almost_full <= fifo_level >= 10'(FIFO_ALMOST_FULL);
      track_full_q <= track_full;
    end
  end

  // WINNER
  // A head wins when no valid head and no pending burst event precedes it.
  // Without a pending event the event store gives its scan bin, below which
  // it holds none.
  // Heads of equal bin win together, and the one with the earliest fine
  // time, then the lowest link, gives the search its fine time and link.
  // A partition with an empty queue holds the winner back until its
  // watermark has passed the winner's bin.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      win[i] = valid_q[i] & head_first_q[i];
      best[i] = 1'b1;
      head_ready[i] = head_in_time_q[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          win[i] = win[i] & (~valid_q[j] | ~earlier_q[j][i]);
          best[i] = best[i] & ~(valid_q[j] & same_q[i][j] & finer_q[j][i]);
          head_ready[i] = head_ready[i] & (valid_q[j] | above_mark_q[i][j]);
        end
      end
    end
  end

  assign burst_win = burst_valid_q & (&burst_first_q);
  assign burst_ready = burst_in_time_q & (&(valid_q | burst_below_mark_q));

  // SEARCH SLOT
  // The broadcast register loads only when the port phase becomes 3. The
  // merge register is one cycle stale after a pop, which the four-cycle
  // slot spacing covers. The winner's head cannot change meanwhile, since
  // only a pop moves a valid head, so its fields are taken from the queue.
  assign slot = (srch_phase == 2'd2) & ~almost_full & ~hold & ~track_full_q;
  assign pick = best & win;
  assign emit_search = slot & (|(pick & head_ready));
  assign emit_burst = slot & burst_win & burst_ready;
  assign head_pop = win & {4{emit_search}};
  assign burst_pop = emit_burst;

  always_comb begin
    pick_bin = '0;
    pick_fine = '0;
    pick_link = '0;
    for (int i = 0; i < 4; i++) begin
      if (pick[i]) begin
        pick_bin = pick_bin | head_bin[i];
        pick_fine = pick_fine | head_fine[i];
        pick_link = pick_link | (4'(3 * i) + {2'd0, head_link[i]});
      end
    end
  end

  l0tp_bin_expand #(
    .NEAR_W (NEAR_W)
  ) u_pick_expand (
    .near      (pick_bin),
    .reference (now_bin),
    .full      (pick_full)
  );

  // BROADCAST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_phase <= '0;
      srch_valid <= 1'b0;
      srch_bin <= '0;
    end else begin
      srch_phase <= srch_phase + 2'd1;
      srch_valid <= emit_search;
      if (emit_search) begin
        srch_bin <= pick_full;
      end
    end
  end

  // SEARCH DESCRIPTOR
  // The search queue takes the descriptor in the cycle of the emission
  assign desc_valid = emit_search | emit_burst;
  assign desc_kind = emit_search ? 2'd0 : burst_kind;
  assign desc_value = emit_search ? pick_bin : burst_bin;
  assign desc_fine = pick_fine;
  assign desc_link = pick_link;

  // STATUS HOLD
  // After a burst end nothing is emitted until its status words are queued,
  // so they follow the burst-end word directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (emit_burst & burst_end) begin
      hold <= 1'b1;
    end else if (status_done) begin
      hold <= 1'b0;
    end
  end

  // SEARCH WATERMARK
  // The lowest bin that a partition can still send is its head, or its
  // watermark when its queue is empty. The minimum is registered over two
  // cycles, so it lags the broadcast of every popped head.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lower_bound[j] = head_valid[j] ? head_bin[j] : watermark[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_pair <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        lower_pair[p] <= precedes(lower_bound[2*p], lower_bound[2*p+1]) ? lower_bound[2*p] : lower_bound[2*p+1];
      end
    end
  end

  assign lowest = precedes(lower_pair[0], lower_pair[1]) ? lower_pair[0] : lower_pair[1];

  l0tp_bin_expand #(
    .NEAR_W (NEAR_W)
  ) u_lowest_expand (
    .near      (lowest),
    .reference (now_bin),
    .full      (lowest_full)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_watermark <= '0;
    end else begin
      srch_watermark <= lowest_full;
    end
  end

  // CHECKS
  // Checks start one cycle after reset, when the partitions' outputs are known
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checking) !(emit_search & emit_burst));
  assert property (@(posedge clk) disable iff (!checking) srch_valid |-> srch_phase == 2'd3);

endmodule
