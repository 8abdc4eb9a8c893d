// Internal frame numbering, experiment time to the partitions and the burst state.
module l0tp_frame_map #(
  parameter int NEAR_W = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        exp_ok,
  input  logic [31:0] ext_time,
  input  logic        ext_valid,
  input  logic        remap,
  input  logic [25:0] newest_max,
  input  logic        ts_event,
  input  logic        start_event,
  input  logic        end_event,
  output logic        queue_start,
  output logic        queue_end,
  output logic        burst_time_valid,
  output logic [25:0] burst_now_frame,
  output logic [25:0] burst_base,
  output logic        burst_ts_reset,
  output logic [25:0] base,
  output logic        base_taken,
  output logic [31:0] now_bin,
  output logic [NEAR_W-1:0] time_limit,
  input  logic        ts_reset_clear,
  output logic [15:0] ts_reset_count
);

  logic        remap_q;
  logic        pending;
  logic [2:0]  pending_count;
  logic        commit;
  logic        commit_q;
  logic [25:0] newest_frame;
  logic [25:0] base_next;
  logic [5:0]  now_bin_low;
  logic        in_burst;
  logic        ts_reset_inc;

  // BASE
  // The base is two above the newest frame of any link or of the current
  // time, so internal frames never step back.
  function automatic logic precedes(input logic [25:0] a, input logic [25:0] b);
    return 1'((a - b) >> 25);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_frame <= '0;
    end else if (precedes(newest_max, burst_now_frame)) begin
      newest_frame <= burst_now_frame;
    end else begin
      newest_frame <= newest_max;
    end
  end

  assign base_next = newest_frame + 26'd2;

  // REMAP SEQUENCE
  // A frame opened at a link shows in newest_frame five cycles later, and the
  // remap pulse reaches the links three cycles after the remap, so the base
  // is taken eight cycles after the remap. Meanwhile the pulse has told the
  // links to open no frame at or above base_next on burst_base, and the
  // links apply the new mapping eight cycles after their pulse, together
  // with the base and the new time. A remap in the wait starts it again.
  assign commit = pending && pending_count == 3'd0 && !remap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_count <= '0;
    end else if (remap) begin
      pending <= 1'b1;
      pending_count <= 3'd7;
    end else if (commit) begin
      pending <= 1'b0;
    end else if (pending) begin
      pending_count <= pending_count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      remap_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      if (commit) begin
        base <= base_next;
      end
      remap_q <= remap;
      commit_q <= commit;
    end
  end

  // The new base goes to the event store in the cycle after the commit
  assign base_taken = commit_q;

  // BURST EVENTS
  // An event that the core sees while the base is pending carries a time of
  // the new mapping, so it waits for the new base before its bin is formed.
  logic start_held;
  logic end_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held <= 1'b0;
      end_held <= 1'b0;
    end else begin
      start_held <= (start_event | start_held) & (remap | pending);
      end_held <= (end_event | end_held) & (remap | pending);
    end
  end

  assign queue_start = (start_event | start_held) & ~remap & ~pending;
  assign queue_end = (end_event | end_held) & ~remap & ~pending;

  // PARTITION TIME PORTS
  // The time holds its last valid value while the experiment reset is seen
  // and while the base is pending, and is marked invalid in the wait, so
  // the links neither time out nor start on it. The new time, the new base
  // and the end of the wait reach the ports in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_time_valid <= 1'b0;
      burst_now_frame <= '0;
      now_bin_low <= '0;
      burst_base <= '0;
      burst_ts_reset <= 1'b0;
    end else begin
      burst_time_valid <= ext_valid & ~remap & ~pending;
      if (ext_valid & ~pending) begin
        burst_now_frame <= ext_time[31:6] + base;
        now_bin_low <= ext_time[5:0];
      end
      burst_base <= pending ? base_next : base;
      burst_ts_reset <= remap_q;
    end
  end

  // Current internal bin, the reference for every bin kept in low bits
  assign now_bin = {burst_now_frame, now_bin_low};

  // TIME LIMIT FOR THE MERGE
  // References stay four bins behind the time, so a burst event that has
  // not crossed yet is never overtaken by a later reference.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_limit <= '0;
    end else if (burst_time_valid) begin
      time_limit <= now_bin[NEAR_W-1:0] - NEAR_W'(4);
    end
  end

  // BURST STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
    end else if (!exp_ok | end_event) begin
      in_burst <= 1'b0;
    end else if (start_event) begin
      in_burst <= 1'b1;
    end
  end

  // TIMESTAMP RESETS IN BURST
  assign ts_reset_inc = ts_event & in_burst & (ts_reset_count != 16'hffff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_reset_count <= '0;
    end else if (ts_reset_clear) begin
      ts_reset_count <= {15'd0, ts_event & in_burst};
    end else if (ts_reset_inc) begin
      ts_reset_count <= ts_reset_count + 16'd1;
    end
  end

endmodule
