// Searches in flight, matched in order with the partitions' results.
module l0tp_search_track #(
  parameter int DEPTH = 4,
  parameter int NEAR_W = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              desc_valid,
  input  logic [1:0]        desc_kind,
  input  logic [NEAR_W-1:0] desc_value,
  input  logic [7:0]        desc_fine,
  input  logic [3:0]        desc_link,
  output logic              track_full,
  input  logic [3:0]        res_valid,
  output logic              out_valid,
  output logic [1:0]        out_kind,
  output logic [NEAR_W-1:0] out_value,
  output logic [7:0]        out_fine,
  output logic [3:0]        out_link
);

  logic [DEPTH-1:0]  entry_valid;
  logic [1:0]        entry_kind [DEPTH];
  logic [NEAR_W-1:0] entry_value [DEPTH];
  logic [7:0]        entry_fine [DEPTH];
  logic [3:0]        entry_link [DEPTH];
  logic [DEPTH-1:0]  shifted_valid;
  logic [DEPTH-1:0]  write_here;
  logic              result_seen;
  logic              present;
  logic              presented;
  logic              pop;

  // Every partition returns its result a fixed time after the search, so
  // the first partition's result valid stands for all four. The mask stage
  // takes the head one cycle after its result, when the partial matches of
  // the result are registered, and a burst entry as soon as it is the head.
  // The head stays for the trigger word register in the next cycle and
  // then leaves.
  assign present = entry_valid[0] & ~presented & (result_seen | (entry_kind[0] != 2'd0));
  assign pop = presented;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_seen <= 1'b0;
      presented <= 1'b0;
    end else begin
      result_seen <= res_valid[0];
      presented <= present;
    end
  end
  assign track_full = entry_valid[DEPTH-1];

  // SHIFT QUEUE
  assign shifted_valid = pop ? (entry_valid >> 1) : entry_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i == 0) begin : g_first
      assign write_here[i] = desc_valid & ~shifted_valid[0];
    end else begin : g_next
      assign write_here[i] = desc_valid & shifted_valid[i-1] & ~shifted_valid[i];
    end

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid[i] <= 1'b0;
        end else if (write_here[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (pop) begin
          entry_valid[i] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (write_here[i]) begin
          entry_kind[i] <= desc_kind;
          entry_value[i] <= desc_value;
          entry_fine[i] <= desc_fine;
          entry_link[i] <= desc_link;
        end
      end
    end else begin : g_inner
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid[i] <= 1'b0;
        end else if (write_here[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (pop) begin
          entry_valid[i] <= entry_valid[i+1];
        end
      end

      always_ff @(posedge clk) begin
        if (write_here[i]) begin
          entry_kind[i] <= desc_kind;
          entry_value[i] <= desc_value;
          entry_fine[i] <= desc_fine;
          entry_link[i] <= desc_link;
        end else if (pop) begin
          entry_kind[i] <= entry_kind[i+1];
          entry_value[i] <= entry_value[i+1];
          entry_fine[i] <= entry_fine[i+1];
          entry_link[i] <= entry_link[i+1];
        end
      end
    end
  end

  // HEAD TO THE MASK STAGE AND THE WORD REGISTER
  assign out_valid = present;
  assign out_kind = entry_kind[0];
  assign out_value = entry_value[0];
  assign out_fine = entry_fine[0];
  assign out_link = entry_link[0];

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

  assert property (@(posedge clk) disable iff (!checking) res_valid[0] |-> entry_valid[0] & (entry_kind[0] == 2'd0));
  assert property (@(posedge clk) disable iff (!checking) result_seen |-> entry_valid[0] & (entry_kind[0] == 2'd0) & ~presented);
  assert property (@(posedge clk) disable iff (!checking) (res_valid == 4'h0) | (res_valid == 4'hf));
  assert property (@(posedge clk) disable iff (!checking) !(desc_valid & track_full & ~pop));

endmodule
