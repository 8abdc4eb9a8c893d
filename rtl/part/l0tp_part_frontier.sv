// Oldest and newest frame over the partition's three links.
module l0tp_part_frontier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [25:0] link_oldest [3],
  input  logic [25:0] link_newest [3],
  output logic [25:0] front_oldest,
  output logic [25:0] front_newest,
  output logic [7:0]  newest_age      // cycles since front_newest last changed, saturating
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

  // NEWEST FRAME AGE
  // The age restarts in the cycle in which front_newest takes a new value,
  // so that no scan read sees the new frame with the old frame's age.
  always_ff @(posedge clk) begin
    if (!rst_n || newest_next[8:0] != front_newest[8:0]) begin
      newest_age <= '0;
    end else if (newest_age != 8'hff) begin
      newest_age <= newest_age + 8'd1;
    end
  end

endmodule
