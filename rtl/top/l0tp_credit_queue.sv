// Two-entry queue that returns one credit for each entry it frees.
module l0tp_credit_queue #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             credit
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             take_head;

  // Entry 0 is always the head, so its register drives the merge directly
  assign take_head = pop ? tail_valid : 1'b0;

  // ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= tail_valid | in_valid;
        tail_valid <= tail_valid & in_valid;
      end else if (head_valid) begin
        tail_valid <= tail_valid | in_valid;
      end else begin
        head_valid <= in_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_head) begin
      head_data <= tail_data;
    end else if (in_valid & (pop | ~head_valid)) begin
      head_data <= in_data;
    end
    if (in_valid & ((head_valid & ~pop) | (tail_valid & pop))) begin
      tail_data <= in_data;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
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

  // The sender holds two credits, so a third entry never arrives
  assert property (@(posedge clk) disable iff (!checking) !(in_valid & head_valid & tail_valid & ~pop));
  assert property (@(posedge clk) disable iff (!checking) !(pop & ~head_valid));

endmodule
