// Partition counters and the status select over the links' counters.
module l0tp_part_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        snap,             // registered stat_snap
  input  logic [4:0]  sel,              // registered stat_sel
  input  logic [2:0]  refs_dropped,     // one pulse a link
  input  logic        cfg_dropped,
  output logic [3:0]  link_sel,
  output logic [2:0]  link_clear,       // read and clear link_sel of one link
  input  logic [15:0] link_value [3],
  output logic [15:0] value
);

  // LINK SELECT
  // The links register their counter one cycle after link_sel, and the
  // group register below lines up with it.
  logic [1:0] group;
  logic [1:0] group_q;
  logic       top_low_q;                // 30 or 31
  logic       snap_q;

  always_comb begin
    if (sel >= 5'd30) begin
      group = 2'd3;
      link_sel = 4'd0;
    end else if (sel >= 5'd20) begin
      group = 2'd2;
      link_sel = 4'(sel - 5'd20);
    end else if (sel >= 5'd10) begin
      group = 2'd1;
      link_sel = 4'(sel - 5'd10);
    end else begin
      group = 2'd0;
      link_sel = sel[3:0];
    end
  end

  for (genvar l = 0; l < 3; l++) begin : g_clear
    assign link_clear[l] = snap && group == 2'(l);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_q <= 1'b0;
    end else begin
      snap_q <= snap && group == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    group_q <= group;
    top_low_q <= sel[0];
  end

  // PARTITION COUNTERS
  // A partition counter is read and cleared in the cycle in which the output
  // register takes it, one cycle after the links', and an event in that
  // cycle counts toward the new period.
  logic [2:0]  drop_pulse_q;
  logic        cfg_pulse_q;
  logic [1:0]  drop_events;
  logic [15:0] refs_count;
  logic [15:0] cfg_count;
  logic [16:0] refs_sum;
  logic [16:0] cfg_sum;
  logic        refs_clear;
  logic        cfg_clear;

  assign drop_events = {1'b0, drop_pulse_q[0]} + {1'b0, drop_pulse_q[1]} + {1'b0, drop_pulse_q[2]};
  assign refs_sum = {1'b0, refs_count} + {15'd0, drop_events};
  assign cfg_sum = {1'b0, cfg_count} + {16'd0, cfg_pulse_q};
  assign refs_clear = snap_q && !top_low_q;
  assign cfg_clear = snap_q && top_low_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pulse_q <= '0;
      cfg_pulse_q <= 1'b0;
      refs_count <= '0;
      cfg_count <= '0;
    end else begin
      drop_pulse_q <= refs_dropped;
      cfg_pulse_q <= cfg_dropped;
      if (refs_clear) begin
        refs_count <= {14'd0, drop_events};
      end else begin
        refs_count <= refs_sum[16] ? 16'hffff : refs_sum[15:0];
      end
      if (cfg_clear) begin
        cfg_count <= {15'd0, cfg_pulse_q};
      end else begin
        cfg_count <= cfg_sum[16] ? 16'hffff : cfg_sum[15:0];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    case (group_q)
      2'd0: value <= link_value[0];
      2'd1: value <= link_value[1];
      2'd2: value <= link_value[2];
      default: value <= top_low_q ? cfg_count : refs_count;
    endcase
  end

endmodule
