// Three-way merge of the links' references by bin, with the partition watermark.
module l0tp_part_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  // LINK REFERENCES
  input  logic [2:0]  link_valid,
  input  logic [31:0] link_bin [3],
  input  logic [7:0]  link_fine [3],
  input  logic [31:0] link_watermark [3],
  output logic [2:0]  link_ready,

  // PARTITION STREAM
  input  logic        credit,           // registered ref_credit
  output logic        ref_valid,
  output logic [31:0] ref_bin,
  output logic [7:0]  ref_fine,
  output logic [1:0]  ref_link,
  output logic [31:0] ref_watermark
);

  // Pairs in the order (0,1), (0,2), (1,2)
  localparam int PAIRS = 3;
  localparam int FIRST [PAIRS] = '{0, 0, 1};
  localparam int SECOND [PAIRS] = '{1, 2, 2};

  // Modulo order: a lies below b when their difference is negative
  function automatic logic below(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 32'sd0;
  endfunction

  // Live bins lie within 256 frames (2^14 bins) of each other, so the low
  // 16 bits give the same order and equality as the whole bin. The logic
  // compares use them, and the checks the whole bin.
  function automatic logic near_below(input logic [15:0] a, input logic [15:0] b);
    return $signed(a - b) < 16'sd0;
  endfunction

  // COMPARE STAGE
  // Each link offers its head, or its watermark while it has none. Only
  // single compares are made here, and the decision is taken from their
  // registers in the next cycle.
  logic [31:0] key [3];
  logic [31:0] key_q [3];
  logic [2:0]  valid_q;
  logic [PAIRS-1:0] key_less_q;          // key of FIRST below key of SECOND
  logic [PAIRS-1:0] key_equal_q;
  logic [PAIRS-1:0] fine_less_q;         // fine of FIRST below fine of SECOND
  logic [PAIRS-1:0] fine_equal_q;

  for (genvar l = 0; l < 3; l++) begin : g_key
    assign key[l] = link_valid[l] ? link_bin[l] : link_watermark[l];
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge clk) begin
      key_less_q[p] <= near_below(key[FIRST[p]][15:0], key[SECOND[p]][15:0]);
      key_equal_q[p] <= key[FIRST[p]][15:0] == key[SECOND[p]][15:0];
      fine_less_q[p] <= link_fine[FIRST[p]] < link_fine[SECOND[p]];
      fine_equal_q[p] <= link_fine[FIRST[p]] == link_fine[SECOND[p]];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      key_q[l] <= key[l];
    end
    valid_q <= link_valid;
  end

  // DECISION
  // key_at_most[a][b]: key a is at or below key b
  logic [2:0] key_at_most [3];
  logic [2:0] fine_first [3];            // link a wins the tie against link b
  logic [2:0] lowest;                    // links that hold the smallest key
  logic [2:0] merged;
  logic [2:0] winner;
  logic       ready_to_send;
  logic       sent_last;                 // compares are one pop stale
  logic [1:0] credits;
  logic       send;
  logic [31:0] lowest_key;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      key_at_most[a] = 3'b111;
      fine_first[a] = 3'b111;
    end
    for (int p = 0; p < PAIRS; p++) begin
      key_at_most[FIRST[p]][SECOND[p]] = key_less_q[p] || key_equal_q[p];
      key_at_most[SECOND[p]][FIRST[p]] = !key_less_q[p];
      fine_first[FIRST[p]][SECOND[p]] = fine_less_q[p] || fine_equal_q[p] || !merged[SECOND[p]];
      fine_first[SECOND[p]][FIRST[p]] = (!fine_less_q[p] && !fine_equal_q[p]) || !merged[FIRST[p]];
    end
  end

  for (genvar l = 0; l < 3; l++) begin : g_lowest
    assign lowest[l] = &key_at_most[l];
    assign winner[l] = merged[l] && (&fine_first[l]);
  end

  // A lowest key that is only a watermark may still be matched by a later
  // reference of the same bin, so nothing is sent until it rises.
  assign merged = lowest & valid_q;
  assign ready_to_send = (merged != 3'b000) && ((lowest & ~valid_q) == 3'b000);
  assign send = ready_to_send && (credits != 2'd0) && !sent_last;
  assign link_ready = send ? merged : 3'b000;

  always_comb begin
    if (lowest[0]) begin
      lowest_key = key_q[0];
    end else if (lowest[1]) begin
      lowest_key = key_q[1];
    end else begin
      lowest_key = key_q[2];
    end
  end

  // OUTPUT REGISTERS
  logic [7:0] winner_fine;
  logic [1:0] winner_link;

  always_comb begin
    if (winner[0]) begin
      winner_fine = link_fine[0];
      winner_link = 2'd0;
    end else if (winner[1]) begin
      winner_fine = link_fine[1];
      winner_link = 2'd1;
    end else begin
      winner_fine = link_fine[2];
      winner_link = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      sent_last <= 1'b0;
      credits <= 2'd2;
    end else begin
      ref_valid <= send;
      sent_last <= send;
      credits <= credits - {1'b0, send} + {1'b0, credit};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ref_bin <= lowest_key;
      ref_fine <= winner_fine;
      ref_link <= winner_link;
    end
  end

  // WATERMARK
  // Every reference below the lowest key has been sent. The port register
  // only rises. Until the links' watermarks carry the start frame, it
  // follows the keys directly, because the value before start lies outside
  // the live range.
  logic [31:0] candidate;
  logic [2:0]  settle_count;
  logic        tracking;


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      tracking <= 1'b0;
    end else begin
      if (start || (settle_count != 3'd0)) begin
        settle_count <= settle_count + 3'd1;
      end
      if (settle_count == 3'd7) begin
        tracking <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
      ref_watermark <= '0;
    end else begin
      candidate <= lowest_key;
      if (!near_below(candidate[15:0], ref_watermark[15:0]) || !tracking) begin
        ref_watermark <= candidate;
      end
    end
  end

  // CHECKS
  a_credit_range : assert property (@(posedge clk) disable iff (!rst_n) !(credit && (credits == 2'd2) && !send));
  a_bin_rises : assert property (@(posedge clk) disable iff (!rst_n) (send && tracking) |-> !below(lowest_key, ref_watermark));
  a_one_winner : assert property (@(posedge clk) disable iff (!rst_n) send |-> $onehot(winner));

endmodule
