// Burst start and end events waiting to enter the merge as pseudo-references.
module l0tp_burst_queue #(
  parameter int DEPTH = 4,
  parameter int NEAR_W = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start_event,
  input  logic              end_event,
  input  logic [NEAR_W-1:0] event_ts,
  input  logic [NEAR_W-7:0] base,
  output logic              head_valid,
  output logic              head_end,
  output logic [NEAR_W-1:0] head_bin,
  input  logic              pop
);

  logic              push;
  logic              push_end;
  logic [NEAR_W-1:0] push_bin;
  logic [DEPTH-1:0]  entry_valid;
  logic [DEPTH-1:0]  entry_end;
  logic [NEAR_W-1:0] entry_bin [DEPTH];
  logic [DEPTH-1:0]  shifted_valid;
  logic [DEPTH-1:0]  write_here;

  // INTERNAL BIN
  // Only the low bits of the internal bin are kept, like every bin in the merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_end <= 1'b0;
      push_bin <= '0;
    end else begin
      push <= start_event | end_event;
      push_end <= end_event;
      if (start_event | end_event) begin
        push_bin <= event_ts + {base, 6'd0};
      end
    end
  end

  // SHIFT QUEUE
  // Entry 0 is the head. A push into a full queue is lost, which takes five
  // burst events within one search lag.
  assign shifted_valid = pop ? (entry_valid >> 1) : entry_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_write
    if (i == 0) begin : g_first
      assign write_here[i] = push & ~shifted_valid[0];
    end else begin : g_next
      assign write_here[i] = push & shifted_valid[i-1] & ~shifted_valid[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_end <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_bin[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_here[i]) begin
          entry_valid[i] <= 1'b1;
          entry_end[i] <= push_end;
          entry_bin[i] <= push_bin;
        end else if (pop) begin
          if (i == DEPTH - 1) begin
            entry_valid[i] <= 1'b0;
          end else begin
            entry_valid[i] <= entry_valid[i+1];
            entry_end[i] <= entry_end[i+1];
            entry_bin[i] <= entry_bin[i+1];
          end
        end
      end
    end
  end

  assign head_valid = entry_valid[0];
  assign head_end = entry_end[0];
  assign head_bin = entry_bin[0];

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
  assert property (@(posedge clk) disable iff (!checking) !(pop & ~entry_valid[0]));

endmodule
