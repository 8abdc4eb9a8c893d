module l0tp_part_probe (
  input logic        core_clk,
  input logic [1:0]  cfg_index,
  input logic [25:0] front_oldest,
  input logic        ref_valid,
  input logic [31:0] ref_bin
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [25:0] oldest_before;

  initial l0tp_tb.port_probe_attached = 1'b1;

  // Each event is timed at the first edge that sees it, as the bench times its own ports
  always @(posedge core_clk) begin
    if (front_oldest !== oldest_before) l0tp_tb.port_event(int'(cfg_index), 0, longint'(front_oldest));
    if (ref_valid === 1'b1) l0tp_tb.port_event(int'(cfg_index), 1, longint'(ref_bin));
    oldest_before = front_oldest;
  end

endmodule

bind l0tp_part l0tp_part_probe u_part_probe (.*);
