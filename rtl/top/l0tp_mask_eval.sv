// Trigger mask evaluation over the twelve links and per-mask downscaling.
module l0tp_mask_eval
  import l0tp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [1:0]                  in_kind,
  input  logic [31:0]                 in_value,
  input  logic [7:0]                  in_fine,
  input  logic [3:0]                  in_link,
  input  logic [LINKS-1:0][15:0]              in_id,
  input  logic [LINKS-1:0][HITS_W-1:0]        in_hits,
  input  logic [MASKS-1:0][LINKS-1:0][15:0]   mask_req,
  input  logic [MASKS-1:0][LINKS-1:0][15:0]   mask_veto,
  input  logic [MASKS-1:0][LINKS-1:0][5:0]    mask_min,
  input  logic [MASKS-1:0]                    mask_enable,
  input  logic [MASKS-1:0][15:0]              downscale,
  input  logic [FRAME_W-1:0]                  base,
  input  logic [FRAME_W-1:0]                  base_prev,
  output logic                        out_valid,
  output logic [1:0]                  out_kind,
  output logic [31:0]                 out_value,
  output logic [7:0]                  out_fine,
  output logic [3:0]                  out_link,
  output logic [25:0]                 out_base,
  output logic [15:0]                 fired
);

  logic [15:0]       match;
  logic [15:0]       match_q;
  logic              old_mapping;
  logic [15:0][15:0] count;
  logic [15:0]       at_zero;
  logic              physics;
  logic              restart;

  // MASK MATCH
  always_comb begin
    for (int m = 0; m < MASKS; m++) begin
      match[m] = mask_enable[m];
      for (int l = 0; l < LINKS; l++) begin
        match[m] = match[m]
                 & ~(|(mask_req[m][l] & ~in_id[l]))
                 & ~(|(mask_veto[m][l] & in_id[l]))
                 & (in_hits[l] >= mask_min[m][l]);
      end
    end
  end

  // Frames below the current base belong to the previous mapping. Burst
  // events carry internal bins too and are converted alike.
  function automatic logic precedes(input logic [25:0] a, input logic [25:0] b);
    return 1'((a - b) >> 25);
  endfunction

  assign old_mapping = precedes(in_value[31:6], base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      match_q <= '0;
    end else begin
      out_valid <= in_valid;
      match_q <= match;
    end
  end

  always_ff @(posedge clk) begin
    out_kind <= in_kind;
    out_value <= in_value;
    out_fine <= in_fine;
    out_link <= in_link;
    if (old_mapping) begin
      out_base <= base_prev;
    end else begin
      out_base <= base;
    end
  end

  // DOWNSCALE
  // Each mask counts its matches down from DOWNSCALE - 1 and fires at zero,
  // so it fires on matches 0, D, 2D and so on. A burst start restarts it.
  assign physics = out_valid & (out_kind == 2'd0);
  assign restart = out_valid & (out_kind == 2'd1);
  assign fired = match_q & at_zero & {16{physics}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      at_zero <= '1;
    end else begin
      for (int m = 0; m < MASKS; m++) begin
        if (restart) begin
          count[m] <= '0;
          at_zero[m] <= 1'b1;
        end else if (physics & match_q[m]) begin
          if (at_zero[m]) begin
            count[m] <= (downscale[m] > 16'd1) ? downscale[m] - 16'd1 : 16'd0;
            at_zero[m] <= downscale[m] <= 16'd1;
          end else begin
            count[m] <= count[m] - 16'd1;
            at_zero[m] <= count[m] == 16'd1;
          end
        end
      end
    end
  end

endmodule
