// Configuration writes from the partitions, taken round-robin and broadcast.
module l0tp_cfg_broadcast
  import l0tp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       up_valid,
  input  logic [3:0][15:0] up_addr,
  input  logic [3:0][15:0] up_data,
  output logic [3:0]       up_credit,
  output logic             dn_valid,
  output logic [15:0]      dn_addr,
  output logic [15:0]      dn_data
);

  // Queued addresses keep a space and an offset in it
  localparam logic [1:0] SPACE_CONTROL = 2'd0;    // CTRL, REF_LINKS, MASK_ENABLE
  localparam logic [1:0] SPACE_DOWNSCALE = 2'd1;
  localparam logic [1:0] SPACE_MASK = 2'd2;
  localparam logic [1:0] SPACE_NONE = 2'd3;       // decoded by no register

  logic [3:0][11:0] up_short;
  logic [3:0]       head_valid;
  logic [3:0][27:0] head_data;
  logic [3:0]       grant;
  logic [1:0]       last;
  logic [1:0]       pick;
  logic             any;
  logic [11:0]      pick_short;
  logic [15:0]      pick_addr;

  // ADDRESS SPACES
  // An address that no register decodes is queued as such and broadcast as
  // the last address, which is decoded nowhere either.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if ((up_addr[p][15:2] == 14'd0) && (up_addr[p][1:0] != 2'd3)) begin
        up_short[p] = {SPACE_CONTROL, 8'd0, up_addr[p][1:0]};
      end else if (up_addr[p][15:4] == ADDR_DOWNSCALE[15:4]) begin
        up_short[p] = {SPACE_DOWNSCALE, 6'd0, up_addr[p][3:0]};
      end else if (up_addr[p][15:10] == ADDR_MASK[15:10]) begin
        up_short[p] = {SPACE_MASK, up_addr[p][9:0]};
      end else begin
        up_short[p] = {SPACE_NONE, 10'd0};
      end
    end
  end

  // QUEUES
  for (genvar p = 0; p < 4; p++) begin : g_queue
    l0tp_credit_queue #(
      .WIDTH (28)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (up_valid[p]),
      .in_data    ({up_short[p], up_data[p]}),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .pop        (grant[p]),
      .credit     (up_credit[p])
    );
  end

  // ROUND-ROBIN
  always_comb begin
    pick = last;
    any = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (head_valid[2'(last + 2'(k))]) begin
        pick = 2'(last + 2'(k));
        any = 1'b1;
      end
    end
    grant = '0;
    grant[pick] = any;
  end

  // FULL ADDRESS
  assign pick_short = head_data[pick][27:16];

  always_comb begin
    case (pick_short[11:10])
      SPACE_CONTROL:   pick_addr = {14'd0, pick_short[1:0]};
      SPACE_DOWNSCALE: pick_addr = {ADDR_DOWNSCALE[15:4], pick_short[3:0]};
      SPACE_MASK:      pick_addr = {ADDR_MASK[15:10], pick_short[9:0]};
      default:         pick_addr = 16'hffff;
    endcase
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
      dn_valid <= 1'b0;
      dn_addr <= '0;
      dn_data <= '0;
    end else begin
      dn_valid <= any;
      if (any) begin
        last <= pick;
        dn_addr <= pick_addr;
        dn_data <= head_data[pick][15:0];
      end
    end
  end

endmodule
