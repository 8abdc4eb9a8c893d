// Core side of the experiment-clock crossing: time, offset and burst events.
module l0tp_exp_cross #(
  parameter int NEAR_W = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        exp_ok,
  input  logic [31:0] time_gray,
  input  logic [31:0] offset,
  input  logic [NEAR_W-1:0] event_time,
  input  logic        ts_toggle,
  input  logic        start_toggle,
  input  logic        end_toggle,
  output logic [31:0] ext_time,
  output logic        ext_valid,
  output logic        remap,
  output logic        ts_event,
  output logic        start_event,
  output logic        end_event,
  output logic [NEAR_W-1:0] event_ts
);

  logic [2:0]  toggle_sync;
  logic [2:0]  toggle_seen;
  logic [2:0]  event_hit;
  logic [1:0]  settle;
  logic        settled;
  logic        detect;
  logic [31:0] gray_sync;
  logic [31:0] gray_prefix [6];
  logic [31:0] time_bin;
  logic        time_bin_valid;
  logic [31:0] offset_core;
  logic        mapped;
  logic        remap_pending;
  logic        valid_return;

  // SYNCHRONIZERS
  l0tp_sync #(
    .WIDTH (3)
  ) u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({end_toggle, start_toggle, ts_toggle}),
    .sync_out (toggle_sync)
  );

  l0tp_sync #(
    .WIDTH (32)
  ) u_time_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (time_gray),
    .sync_out (gray_sync)
  );

  // SETTLE AFTER CORE RESET
  // For three cycles after the core reset the seen registers only follow
  // the synchronizers, which restart from zero, so no old toggle reads as new.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = settle == 2'd3;

  // The experiment reset clears exp_ok asynchronously, ahead of any toggle
  // or Gray change that it causes, so it blocks both in time.
  assign detect = settled & exp_ok;

  // EVENT DETECTION
  assign event_hit = (toggle_sync ^ toggle_seen) & {3{detect}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= '0;
      ts_event <= 1'b0;
      start_event <= 1'b0;
      end_event <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      ts_event <= event_hit[0];
      start_event <= event_hit[1];
      end_event <= event_hit[2];
    end
  end

  // QUALIFIED DATA CAPTURE
  // Offset and event time were written with their toggle and stay stable
  // for at least eight experiment cycles, so they are read only on a seen toggle.
  // The offset outlives a core reset, so it is also read in the last settle
  // cycle and on every toggle change, detected or not. A read that meets an
  // offset write is followed by the change of its toggle and read again.
  logic offset_load;

  assign offset_load = (toggle_sync[0] ^ toggle_seen[0]) | (settle == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_core <= '0;
      event_ts <= '0;
    end else begin
      if (!exp_ok) begin
        offset_core <= '0;
      end else if (offset_load) begin
        offset_core <= offset;
      end
      if (event_hit[1] | event_hit[2]) begin
        event_ts <= event_time;
      end
    end
  end

  // GRAY TO BINARY
  assign gray_prefix[0] = gray_sync;

  for (genvar s = 0; s < 5; s++) begin : g_prefix
    assign gray_prefix[s+1] = gray_prefix[s] ^ (gray_prefix[s] >> (1 << s));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_bin <= '0;
      time_bin_valid <= 1'b0;
    end else begin
      time_bin <= gray_prefix[5];
      time_bin_valid <= detect;
    end
  end

  // EXTERNAL TIME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_time <= '0;
      ext_valid <= 1'b0;
    end else begin
      ext_time <= time_bin - offset_core;
      ext_valid <= time_bin_valid & exp_ok;
    end
  end

  // REMAP REQUESTS
  // A remap is requested in the cycle in which the new offset, or the time
  // after an experiment reset, enters the external time register.
  assign valid_return = detect & ~time_bin_valid & remap_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped <= 1'b0;
      remap_pending <= 1'b0;
      remap <= 1'b0;
    end else begin
      if (time_bin_valid) begin
        mapped <= 1'b1;
      end
      if (!exp_ok & mapped) begin
        remap_pending <= 1'b1;
      end else if (valid_return) begin
        remap_pending <= 1'b0;
      end
      remap <= event_hit[0] | valid_return;
    end
  end

endmodule
