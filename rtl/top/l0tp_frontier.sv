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

  logic [1:0][FRAME_W-1:0] oldest_pair;
  logic [1:0][FRAME_W-1:0] newest_pair;

  // Frames are compared by the sign of their difference modulo 2^26
  function automatic logic precedes(input logic [FRAME_W-1:0] a, input logic [FRAME_W-1:0] b);
    return 1'((a - b) >> (FRAME_W - 1));
  endfunction

  // PAIRS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_pair <= '0;
      newest_pair <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        oldest_pair[p] <= precedes(oldest[2*p], oldest[2*p+1]) ? oldest[2*p] : oldest[2*p+1];
        newest_pair[p] <= precedes(newest[2*p], newest[2*p+1]) ? newest[2*p+1] : newest[2*p];
      end
    end
  end

  // FINAL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_global <= '0;
      newest_max <= '0;
    end else begin
      front_global <= precedes(oldest_pair[0], oldest_pair[1]) ? oldest_pair[0] : oldest_pair[1];
      newest_max <= precedes(newest_pair[0], newest_pair[1]) ? newest_pair[1] : newest_pair[0];
    end
  end

endmodule
