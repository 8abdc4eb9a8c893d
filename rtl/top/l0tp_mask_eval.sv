// Trigger mask evaluation over the twelve links and per-mask downscaling.
module l0tp_mask_eval
  import l0tp_pkg::*;
#(
  parameter int NEAR_W = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PARTS-1:0][3*16-1:0]          res_id,
  input  logic [PARTS-1:0][3*HITS_W-1:0]      res_hits,
  input  logic                        in_valid,
  input  logic [NEAR_W-1:0]           in_value,
  input  logic [1:0]                  out_kind,
  input  logic [MASKS-1:0][LINKS-1:0][15:0]   mask_req,
  input  logic [MASKS-1:0][LINKS-1:0][15:0]   mask_veto,
  input  logic [MASKS-1:0][LINKS-1:0][5:0]    mask_min,
  input  logic [MASKS-1:0]                    mask_enable,
  input  logic [MASKS-1:0][15:0]              downscale,
  input  logic [31:0]                         now_bin,
  output logic                        out_valid,
  output logic [FRAME_W-1:0]          out_frame,
  output logic [FRAME_W-1:0]          out_base,
  output logic [15:0]                 fired
);

  logic [PARTS-1:0][MASKS-1:0] partial;
  logic [PARTS-1:0][MASKS-1:0] partial_q;
  logic [15:0]       match;
  logic [15:0]       match_q;
  // The low bits of a bin come with the search queue's head
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]       value_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0]       bin_base;
  logic [15:0][15:0] count;
  logic [15:0]       at_zero;
  logic              physics;
  logic              restart;

  // PARTIAL MATCH REGISTER
  // The partitions drive their results from flops, so each partition's
  // three links are tested straight from its ports and the partial result
  // of every mask is registered next to it.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int m = 0; m < MASKS; m++) begin
        partial[p][m] = 1'b1;
        for (int k = 0; k < PART_LINKS; k++) begin
          partial[p][m] = partial[p][m]
                        & ~(|(mask_req[m][PART_LINKS*p+k] & ~res_id[p][16*k +: 16]))
                        & ~(|(mask_veto[m][PART_LINKS*p+k] & res_id[p][16*k +: 16]))
                        & (res_hits[p][HITS_W*k +: HITS_W] >= mask_min[m][PART_LINKS*p+k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
  end

  // MASK MATCH
  always_comb begin
    for (int m = 0; m < MASKS; m++) begin
      match[m] = mask_enable[m];
      for (int p = 0; p < PARTS; p++) begin
        match[m] = match[m] & partial_q[p][m];
      end
    end
  end

  // MAPPING OF THE BIN
  // A bin belongs to the newest mapping whose base lies at or below its
  // frame. Each remap enters the search queue at the first bin of its base,
  // ahead of every reference of that bin, so the entries pass here in bin
  // order and the last remap that passed gives the base of every later one.
  // Burst events carry internal bins too and are converted alike.
  l0tp_bin_expand #(
    .NEAR_W (NEAR_W)
  ) u_value_expand (
    .near      (in_value),
    .reference (now_bin),
    .full      (value_full)
  );

  // The remap's frame is taken from the frame register in the cycle after
  // it, which is still ahead of the next entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_base <= '0;
    end else if (out_valid && (out_kind == 2'd3)) begin
      bin_base <= out_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      match_q <= '0;
    end else begin
      out_valid <= in_valid;
      match_q <= match;
    end
  end

  // The search queue keeps the head for the next cycle, so only the bin's
  // internal frame and the base of its mapping are registered with the
  // match.
  always_ff @(posedge clk) begin
    out_frame <= value_full[31:6];
    out_base <= bin_base;
  end

  // DOWNSCALE
  // Each mask counts its matches down from DOWNSCALE - 1 and fires at zero,
  // so it fires on matches 0, D, 2D and so on. A burst start restarts it.
  assign physics = out_valid & (out_kind == 2'd0);
  assign restart = out_valid & (out_kind == 2'd1);
  assign fired = match_q & at_zero & {16{physics}};

  always_comb begin
    for (int m = 0; m < MASKS; m++) begin
      at_zero[m] = count[m] == 16'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int m = 0; m < MASKS; m++) begin
        if (restart) begin
          count[m] <= '0;
        end else if (physics & match_q[m]) begin
          if (at_zero[m]) begin
            count[m] <= (downscale[m] > 16'd1) ? downscale[m] - 16'd1 : 16'd0;
          end else begin
            count[m] <= count[m] - 16'd1;
          end
        end
      end
    end
  end

endmodule
