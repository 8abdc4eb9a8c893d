// Global oldest incomplete frame and newest opened frame over the partitions.
module l0tp_frontier
  import l0tp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PARTS-1:0][FRAME_W-1:0] oldest,
  input  logic [PARTS-1:0][FRAME_W-1:0] newest,
  output logic [FRAME_W-1:0]            front_global,
  output logic [FRAME_W-1:0]            newest_max
);

  // Live frames lie within 256 of each other, so ten bits of the difference
  // order them exactly
  localparam int NEAR_FRAME_W = 10;

  logic [PARTS-1:0] oldest_pick;
  logic [PARTS-1:0] newest_pick;
  logic [FRAME_W-1:0] oldest_select;
  logic [FRAME_W-1:0] newest_select;

  function automatic logic precedes(input logic [NEAR_FRAME_W-1:0] a, input logic [NEAR_FRAME_W-1:0] b);
    return 1'((a - b) >> (NEAR_FRAME_W - 1));
  endfunction

  // SELECT
  // All pairs are compared at once. Partition i is picked when it is below
  // every lower-numbered partition and at or below every higher one, so
  // exactly one partition is picked for the minimum, and likewise for the
  // maximum.
  always_comb begin
    for (int i = 0; i < PARTS; i++) begin
      oldest_pick[i] = 1'b1;
      newest_pick[i] = 1'b1;
      for (int j = 0; j < PARTS; j++) begin
        if (j < i) begin
          oldest_pick[i] = oldest_pick[i] & precedes(oldest[i][NEAR_FRAME_W-1:0], oldest[j][NEAR_FRAME_W-1:0]);
          newest_pick[i] = newest_pick[i] & precedes(newest[j][NEAR_FRAME_W-1:0], newest[i][NEAR_FRAME_W-1:0]);
        end else if (j > i) begin
          oldest_pick[i] = oldest_pick[i] & ~precedes(oldest[j][NEAR_FRAME_W-1:0], oldest[i][NEAR_FRAME_W-1:0]);
          newest_pick[i] = newest_pick[i] & ~precedes(newest[i][NEAR_FRAME_W-1:0], newest[j][NEAR_FRAME_W-1:0]);
        end
      end
    end
  end

  always_comb begin
    oldest_select = '0;
    newest_select = '0;
    for (int i = 0; i < PARTS; i++) begin
      oldest_select = oldest_select | (oldest[i] & {FRAME_W{oldest_pick[i]}});
      newest_select = newest_select | (newest[i] & {FRAME_W{newest_pick[i]}});
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_global <= '0;
      newest_max <= '0;
    end else begin
      front_global <= oldest_select;
      newest_max <= newest_select;
    end
  end

endmodule
