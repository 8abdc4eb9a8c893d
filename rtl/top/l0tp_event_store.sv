// Burst events and remaps stored by bin until the merge takes them in bin order.
module l0tp_event_store #(
  parameter int NEAR_W = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              start_event,
  input  logic              end_event,
  input  logic [NEAR_W-1:0] event_ts,
  input  logic              base_taken,
  input  logic [NEAR_W-7:0] base,
  input  logic [NEAR_W-1:0] time_limit,
  input  logic              time_valid,
  output logic              head_valid,
  output logic [1:0]        head_kind,
  output logic [NEAR_W-1:0] head_bin,
  input  logic              pop
);

  // Each group of eight bins holds at most one burst event, since events
  // come at least eight bins apart. The store spans 1,024 bins (16 frames)
  // above the scan bin, a group word a group and a remap flag a frame.
  localparam int GROUPS = 128;
  localparam int FRAMES = 16;

  // Bins are compared by the sign of their difference, as in the merge
  function automatic logic precedes(input logic [NEAR_W-1:0] a, input logic [NEAR_W-1:0] b);
    return 1'((a - b) >> (NEAR_W - 1));
  endfunction

  // An offset from the scan bin below 1,024
  function automatic logic in_reach(input logic [NEAR_W-1:0] bin, input logic [NEAR_W-1:0] from);
    logic [NEAR_W-1:0] distance;
    distance = bin - from;
    return distance[NEAR_W-1:10] == '0;
  endfunction

  logic [NEAR_W-1:0] scan_bin;      // lowest bin not yet scanned
  logic [6:0]        scan_group;
  logic [3:0]        scan_frame;

  assign scan_group = scan_bin[9:3];
  assign scan_frame = scan_bin[9:6];

  // SCAN START
  // After a core reset an event can reach the event register before the
  // time limit is valid. The empty store's scan bin takes the first valid
  // time limit even while an event is held, and the event waits in its
  // register until then.
  logic limit_seen;
  logic scan_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_seen <= 1'b0;
      scan_loaded <= 1'b0;
    end else begin
      limit_seen <= limit_seen | time_valid;
      scan_loaded <= scan_loaded | limit_seen;
    end
  end

  // EVENT REGISTER
  // Only the low bits of the internal bin are kept, like every bin in the merge
  logic              push;
  logic              push_end;
  logic [NEAR_W-1:0] push_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_end <= 1'b0;
      push_bin <= '0;
    end else begin
      push <= start_event | end_event | (push & !scan_loaded);
      if (start_event | end_event) begin
        push_end <= end_event;
        push_bin <= event_ts + {base, 6'd0};
      end
    end
  end

  // REMAP FLAGS
  // A new base starts its mapping at the first bin of its frame
  logic [FRAMES-1:0] remap_flag;
  logic              remap_write;
  logic              take_remap;

  assign remap_write = base_taken & in_reach({base, 6'd0}, scan_bin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remap_flag <= '0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        if (remap_write && (base[3:0] == 4'(f))) begin
          remap_flag[f] <= 1'b1;
        end else if (take_remap && (scan_frame == 4'(f))) begin
          remap_flag[f] <= 1'b0;
        end
      end
    end
  end

  // GROUP WORDS
  // Each word is {valid, end, offset in the group} in latches behind its own
  // clock gate, written from one data register. A cycle writes one word at
  // most: an event, or the clear of the word that the head takes, which
  // waits while an event is written.
  logic              event_write;
  logic              take_event;
  logic              word_write;
  logic [6:0]        write_group;
  logic [4:0]        latch_data;
  logic [GROUPS-1:0][4:0] group_word;
  logic [GROUPS-1:0] group_valid;

  assign event_write = push & scan_loaded & in_reach(push_bin, scan_bin);
  assign word_write = event_write | take_event;
  assign write_group = push ? push_bin[9:3] : scan_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_data <= '0;
    end else begin
      latch_data <= {push, push_end, push_bin[2:0]};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic word_clk;

    l0tp_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_write & (write_group == 7'(g))),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    l0tp_latch #(
      .WIDTH (5)
    ) u_word_latch (
      .gate     (word_clk),
      .rst_n    (rst_n),
      .data_in  (latch_data),
      .data_out (group_word[g])
    );

    assign group_valid[g] = group_word[g][4];
  end

  // SCAN
  // The scan bin follows the time limit while the store is empty, and
  // otherwise steps a group a cycle through groups that lie wholly below the
  // time limit. Every event still on its way has a bin at or above the time
  // limit, and the scan holds while one is in the event register.
  logic [4:0]        scan_word;
  logic              remap_here;
  logic              stored;
  logic              held;
  logic              load;
  logic [NEAR_W-1:0] next_group_bin;
  logic [NEAR_W-1:0] scan_next;

  assign scan_word = group_word[scan_group];
  assign remap_here = remap_flag[scan_frame] & (scan_bin[5:0] == 6'd0);
  assign stored = (|group_valid) | (|remap_flag);
  assign held = push | start_event | end_event;
  assign next_group_bin = {scan_bin[NEAR_W-1:3] + 1'b1, 3'd0};

  assign load = (!head_valid || pop) && !held;
  assign take_remap = load & remap_here;
  assign take_event = load & !remap_here & scan_word[4];

  always_comb begin
    scan_next = scan_bin;
    if (!scan_loaded && !stored) begin
      scan_next = time_limit;
    end else if (load && !remap_here) begin
      if (scan_word[4]) begin
        scan_next = next_group_bin;
      end else if (!stored) begin
        scan_next = time_limit;
      end else if (!precedes(time_limit, next_group_bin)) begin
        scan_next = next_group_bin;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_bin <= '0;
    end else begin
      scan_bin <= scan_next;
    end
  end

  // HEAD
  // Kinds as in the search queue: 1 burst start, 2 burst end, 3 remap.
  // Without an event the head bin is the scan bin, so the merge compares
  // flops alike in both cases.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_kind <= '0;
      head_bin <= '0;
    end else if (pop || !head_valid) begin
      head_valid <= take_remap | take_event;
      head_kind <= take_remap ? 2'd3 : (scan_word[3] ? 2'd2 : 2'd1);
      if (take_remap) begin
        head_bin <= scan_bin;
      end else if (take_event) begin
        head_bin <= {scan_bin[NEAR_W-1:3], scan_word[2:0]};
      end else begin
        head_bin <= scan_next;
      end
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

  assert property (@(posedge clk) disable iff (!checking) !(start_event & end_event));
  assert property (@(posedge clk) disable iff (!checking) !(push & !scan_loaded & (start_event | end_event)));
  assert property (@(posedge clk) disable iff (!checking) !(pop & ~head_valid));
  assert property (@(posedge clk) disable iff (!checking) event_write |-> !group_valid[push_bin[9:3]]);
  assert property (@(posedge clk) disable iff (!checking) take_event |-> !precedes({scan_bin[NEAR_W-1:3], scan_word[2:0]}, scan_bin));

endmodule
