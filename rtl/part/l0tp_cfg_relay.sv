// Configuration relay: link writes up to the top, broadcast writes decoded.
module l0tp_cfg_relay
  import l0tp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // LINK WRITES
  input  logic [2:0]  link_valid,
  input  logic [15:0] link_addr [3],    // held by the link until its next write
  input  logic [15:0] link_data [3],

  // UP TO THE TOP
  input  logic        up_credit,        // registered cfg_up_credit
  output logic        up_valid,
  output logic [15:0] up_addr,
  output logic [15:0] up_data,
  output logic        dropped,

  // DOWN FROM THE TOP, REGISTERED
  input  logic        dn_valid,
  input  logic [15:0] dn_addr,
  input  logic [11:0] dn_data,         // bits that the partition decodes
  input  logic [1:0]  index,

  // PARTITION REGISTERS
  output logic        cfg_window,
  output logic [3:0]  cfg_timeout,
  output logic [2:0]  cfg_reference
);

  localparam int DEPTH = 4;
  localparam logic [3:0] TIMEOUT_MAX = 4'd12;

  // HOLD FLAGS
  // A link gives at most one write in four cycles and holds its address and
  // data until the next. The arbiter takes one link a cycle, so each write
  // is taken within three cycles of its link register, before that register
  // changes.
  logic [2:0]  held;
  logic [2:0]  take;

  for (genvar l = 0; l < 3; l++) begin : g_hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[l] <= 1'b0;
      end else begin
        held[l] <= link_valid[l] || (held[l] && !take[l]);
      end
    end
  end

  // ROUND-ROBIN ARBITER
  logic [1:0] last;                     // link taken last

  always_comb begin
    take = 3'b000;
    case (last)
      2'd0: begin
        if (held[1]) take = 3'b010;
        else if (held[2]) take = 3'b100;
        else if (held[0]) take = 3'b001;
      end
      2'd1: begin
        if (held[2]) take = 3'b100;
        else if (held[0]) take = 3'b001;
        else if (held[1]) take = 3'b010;
      end
      default: begin
        if (held[0]) take = 3'b001;
        else if (held[1]) take = 3'b010;
        else if (held[2]) take = 3'b100;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd2;
    end else if (take[0]) begin
      last <= 2'd0;
    end else if (take[1]) begin
      last <= 2'd1;
    end else if (take[2]) begin
      last <= 2'd2;
    end
  end

  // ARBITER REGISTER
  // The taken word is registered before the queue, so the round-robin
  // choice does not reach the queue's write enables in the same cycle.
  logic        taken_valid;
  logic [31:0] taken_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= take != 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (take[0]) begin
      taken_word <= {link_addr[0], link_data[0]};
    end else if (take[1]) begin
      taken_word <= {link_addr[1], link_data[1]};
    end else begin
      taken_word <= {link_addr[2], link_data[2]};
    end
  end

  // QUEUE
  logic [31:0] queue [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        push;
  logic        send;
  logic [1:0]  credits;

  // A returned credit is spent in the cycle it arrives. The loop through the
  // top's queue then takes four cycles, so two credits carry one write every
  // two cycles, the rate of two links of configuration words.
  assign push = taken_valid && (count != 3'(DEPTH));
  assign send = (count != 3'd0) && (credits != 2'd0 || up_credit);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= taken_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 2'd2;
      dropped <= 1'b0;
      up_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, send};
      credits <= credits - {1'b0, send} + {1'b0, up_credit};
      dropped <= taken_valid && !push;
      up_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {up_addr, up_data} <= queue[read_pointer];
    end
  end

  // BROADCAST DECODE
  logic [3:0] timeout_field;

  assign timeout_field = dn_data[7:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_window <= 1'b0;
      cfg_timeout <= TIMEOUT_MAX;
      cfg_reference <= 3'b000;
    end else if (dn_valid) begin
      if (dn_addr == ADDR_CTRL) begin
        cfg_window <= dn_data[0];
        if ((timeout_field == 4'd0) || (timeout_field > TIMEOUT_MAX)) begin
          cfg_timeout <= TIMEOUT_MAX;
        end else begin
          cfg_timeout <= timeout_field;
        end
      end
      if (dn_addr == ADDR_REF_LINKS) begin
        cfg_reference <= dn_data[3 * index +: 3];
      end
    end
  end

  // CHECKS
  a_hold_free : assert property (@(posedge clk) disable iff (!rst_n) (link_valid & held & ~take) == 3'b000);
  a_credit_range : assert property (@(posedge clk) disable iff (!rst_n) !(up_credit && (credits == 2'd2) && !send));

endmodule
