// Configuration writes from the partitions, taken round-robin and broadcast.
module l0tp_cfg_broadcast (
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

  logic [3:0]       head_valid;
  logic [3:0][31:0] head_data;
  logic [3:0]       grant;
  logic [1:0]       last;
  logic [1:0]       pick;
  logic             any;

  // QUEUES
  for (genvar p = 0; p < 4; p++) begin : g_queue
    l0tp_credit_queue #(
      .WIDTH (32)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (up_valid[p]),
      .in_data    ({up_addr[p], up_data[p]}),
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
        dn_addr <= head_data[pick][31:16];
        dn_data <= head_data[pick][15:0];
      end
    end
  end

endmodule
