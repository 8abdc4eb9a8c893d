// Oldest and newest frame over the partition's three links.
module l0tp_part_frontier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [25:0] link_oldest [3],
  input  logic [25:0] link_newest [3],
  input  logic [8:0]  now_frame,
  input  logic [8:0]  front_global,
  output logic [25:0] front_oldest,
  output logic [25:0] front_newest,
  output logic [8:0]  frame_now,      // now_frame a cycle later
  output logic [7:0]  frame_age,      // cycles since frame_now changed, saturating
  output logic        newest_lagging  // the two frames above front_newest - 13 were complete at its change
);

  // Modulo order: a lies below b when their difference is negative. Live
  // frames lie within 256 of each other, so nine bits of the difference
  // give the same order.
  function automatic logic below(input logic [8:0] a, input logic [8:0] b);
    return $signed(a - b) < 9'sd0;
  endfunction

  // PAIRWISE COMPARES
  // The three compares run side by side and the select follows in the same
  // cycle, so the path holds one short subtraction and a three-way select.
  logic older_1_0;
  logic older_2_0;
  logic older_2_1;
  logic newer_1_0;
  logic newer_2_0;
  logic newer_2_1;

  assign older_1_0 = below(link_oldest[1][8:0], link_oldest[0][8:0]);
  assign older_2_0 = below(link_oldest[2][8:0], link_oldest[0][8:0]);
  assign older_2_1 = below(link_oldest[2][8:0], link_oldest[1][8:0]);
  assign newer_1_0 = below(link_newest[0][8:0], link_newest[1][8:0]);
  assign newer_2_0 = below(link_newest[0][8:0], link_newest[2][8:0]);
  assign newer_2_1 = below(link_newest[1][8:0], link_newest[2][8:0]);

  // SELECT AND PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!older_1_0 && !older_2_0) begin
      front_oldest <= link_oldest[0];
    end else if (!older_2_1) begin
      front_oldest <= link_oldest[1];
    end else begin
      front_oldest <= link_oldest[2];
    end
  end

  logic [25:0] newest_next;

  always_comb begin
    if (!newer_1_0 && !newer_2_0) begin
      newest_next = link_newest[0];
    end else if (!newer_2_1) begin
      newest_next = link_newest[1];
    end else begin
      newest_next = link_newest[2];
    end
  end

  always_ff @(posedge clk) begin
    front_newest <= newest_next;
  end

  // SPAN DROP STATE
  // Both are taken in the cycle in which their frame changes, so that no
  // scan read sees a new frame with the old age or flag.
  logic [8:0] frontier_ahead;

  assign frontier_ahead = front_global - newest_next[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_lagging <= 1'b0;
    end else if (newest_next[8:0] != front_newest[8:0]) begin
      newest_lagging <= $signed(frontier_ahead) >= -9'sd10;
    end
  end

  always_ff @(posedge clk) begin
    frame_now <= now_frame;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || now_frame != frame_now) begin
      frame_age <= '0;
    end else if (frame_age != 8'hff) begin
      frame_age <= frame_age + 8'd1;
    end
  end

endmodule
