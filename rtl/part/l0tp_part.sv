// Partition of three links with reference merge, frontier and configuration relay.
module l0tp_part #(
  parameter int TRACK_SLOTS = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,

  // LINKS
  input  logic [2:0]  link_valid,
  input  logic [2:0]  link_sop,
  input  logic [2:0]  link_eop,
  input  logic [11:0] link_tag,
  input  logic [95:0] link_data,

  // REFERENCE STREAM
  output logic        ref_valid,
  output logic [31:0] ref_bin,
  output logic [7:0]  ref_fine,
  output logic [1:0]  ref_link,
  output logic [31:0] ref_watermark,
  input  logic        ref_credit,

  // FRONTIER
  output logic [25:0] front_oldest,
  output logic [25:0] front_newest,
  input  logic [25:0] front_global,

  // SEARCH
  input  logic        srch_valid,
  input  logic [31:0] srch_bin,
  input  logic [1:0]  srch_phase,
  input  logic [31:0] srch_watermark,
  output logic        res_valid,
  output logic [47:0] res_id,
  output logic [17:0] res_hits,

  // CONFIGURATION
  output logic        cfg_up_valid,
  output logic [15:0] cfg_up_addr,
  output logic [15:0] cfg_up_data,
  input  logic        cfg_up_credit,
  input  logic        cfg_dn_valid,
  input  logic [15:0] cfg_dn_addr,
  // The partition's registers use bits 11:0 of a broadcast write only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_dn_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  cfg_index,

  // EXPERIMENT TIME
  input  logic        burst_time_valid,
  input  logic [25:0] burst_now_frame,
  input  logic [25:0] burst_base,
  input  logic        burst_ts_reset,

  // STATUS
  input  logic        stat_snap,
  input  logic [4:0]  stat_sel,
  output logic [15:0] stat_value,

  // TEST
  // scan_en and scan_in reach the flops only after scan stitching.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  localparam int LINKS = 3;

  // The chains are stitched after placement and drive scan_out then
  assign scan_out = '0;

  // INPUT REGISTERS
  // test_mode goes straight to the clock gates, because a register would
  // lose its value during scan shift.
  logic        rst_q;
  logic [2:0]  link_valid_q;
  logic [2:0]  link_sop_q;
  logic [2:0]  link_eop_q;
  logic [11:0] link_tag_q;
  logic [95:0] link_data_q;
  logic        ref_credit_q;
  logic [25:0] front_global_q;
  logic        srch_valid_q;
  logic [31:0] srch_bin_q;
  logic [1:0]  srch_phase_q;
  logic [31:0] srch_watermark_q;
  logic        cfg_up_credit_q;
  logic        cfg_dn_valid_q;
  logic [15:0] cfg_dn_addr_q;
  logic [11:0] cfg_dn_data_q;
  logic [1:0]  cfg_index_q;
  logic        time_valid_q;
  logic [25:0] now_frame_q;
  logic [25:0] base_q;
  logic        ts_reset_q;
  logic        stat_snap_q;
  logic [4:0]  stat_sel_q;

  // The top registers the reset, and this copy keeps its tree inside
  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      link_valid_q <= '0;
      ref_credit_q <= 1'b0;
      srch_valid_q <= 1'b0;
      cfg_up_credit_q <= 1'b0;
      cfg_dn_valid_q <= 1'b0;
      time_valid_q <= 1'b0;
      ts_reset_q <= 1'b0;
      stat_snap_q <= 1'b0;
    end else begin
      link_valid_q <= link_valid;
      ref_credit_q <= ref_credit;
      srch_valid_q <= srch_valid;
      cfg_up_credit_q <= cfg_up_credit;
      cfg_dn_valid_q <= cfg_dn_valid;
      time_valid_q <= burst_time_valid;
      ts_reset_q <= burst_ts_reset;
      stat_snap_q <= stat_snap;
    end
  end

  always_ff @(posedge core_clk) begin
    link_sop_q <= link_sop;
    link_eop_q <= link_eop;
    link_tag_q <= link_tag;
    link_data_q <= link_data;
    front_global_q <= front_global;
    srch_bin_q <= srch_bin;
    srch_phase_q <= srch_phase;
    srch_watermark_q <= srch_watermark;
    cfg_dn_addr_q <= cfg_dn_addr;
    cfg_dn_data_q <= cfg_dn_data[11:0];
    cfg_index_q <= cfg_index;
    now_frame_q <= burst_now_frame;
    base_q <= burst_base;
    stat_sel_q <= stat_sel;
  end

  // PORT PHASE
  // srch_phase is registered once, so the phase inside runs two counts
  // ahead of that register.
  logic [1:0] phase;

  always_ff @(posedge core_clk) begin
    phase <= srch_phase_q + 2'd2;
  end

  // START
  logic [2:0]  clear_done;
  logic        started;
  logic        start;
  logic [25:0] start_frame;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      started <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= !started && (&clear_done) && time_valid_q;
      if (start) begin
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!started) begin
      start_frame <= now_frame_q - 26'd1;
    end
  end

  // CONFIGURATION
  logic        cfg_window;
  logic [3:0]  cfg_timeout;
  logic [2:0]  cfg_reference;
  logic [2:0]  link_cfg_valid;
  logic [15:0] link_cfg_addr [LINKS];
  logic [15:0] link_cfg_data [LINKS];
  logic        cfg_dropped;

  l0tp_cfg_relay u_relay (
    .clk           (core_clk),
    .rst_n         (rst_q),
    .link_valid    (link_cfg_valid),
    .link_addr     (link_cfg_addr),
    .link_data     (link_cfg_data),
    .up_credit     (cfg_up_credit_q),
    .up_valid      (cfg_up_valid),
    .up_addr       (cfg_up_addr),
    .up_data       (cfg_up_data),
    .dropped       (cfg_dropped),
    .dn_valid      (cfg_dn_valid_q),
    .dn_addr       (cfg_dn_addr_q),
    .dn_data       (cfg_dn_data_q),
    .index         (cfg_index_q),
    .cfg_window    (cfg_window),
    .cfg_timeout   (cfg_timeout),
    .cfg_reference (cfg_reference)
  );

  // LINKS
  logic [25:0] link_oldest [LINKS];
  logic [25:0] link_newest [LINKS];
  logic [2:0]  link_res_valid;
  logic [2:0]  link_ref_valid;
  logic [31:0] link_ref_bin [LINKS];
  logic [7:0]  link_ref_fine [LINKS];
  logic [2:0]  link_ref_ready;
  logic [31:0] link_ref_watermark [LINKS];
  logic [2:0]  link_ref_dropped;
  logic [8:0]  frame_now;
  logic [7:0]  frame_age;
  logic        newest_lagging;
  logic [3:0]  link_stat_sel;
  logic [2:0]  link_stat_clear;
  logic [15:0] link_stat_value [LINKS];

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    l0tp_link #(
      .TRACK_SLOTS (TRACK_SLOTS)
    ) u_link (
      .clk            (core_clk),
      .rst_n          (rst_q),
      .test_mode      (test_mode),
      .in_valid       (link_valid_q[l]),
      .in_sop         (link_sop_q[l]),
      .in_eop         (link_eop_q[l]),
      .in_tag         (link_tag_q[4*l +: 4]),
      .in_data        (link_data_q[32*l +: 32]),
      .clear_done     (clear_done[l]),
      .start          (start),
      .start_frame    (start_frame),
      .cfg_window     (cfg_window),
      .cfg_timeout    (cfg_timeout),
      .cfg_reference  (cfg_reference[l]),
      .now_frame      (now_frame_q),
      .time_valid     (time_valid_q),
      .base           (base_q),
      .ts_reset       (ts_reset_q),
      .front_global   (front_global_q),
      .oldest         (link_oldest[l]),
      .newest         (link_newest[l]),
      .part_newest    (front_newest[8:0]),
      .frame_now      (frame_now),
      .frame_age      (frame_age),
      .newest_lagging (newest_lagging),
      .phase          (phase),
      .srch_valid     (srch_valid_q),
      .srch_bin       (srch_bin_q),
      .srch_watermark (srch_watermark_q),
      .res_valid      (link_res_valid[l]),
      .res_id         (res_id[16*l +: 16]),
      .res_hits       (res_hits[6*l +: 6]),
      .ref_valid      (link_ref_valid[l]),
      .ref_bin        (link_ref_bin[l]),
      .ref_fine       (link_ref_fine[l]),
      .ref_ready      (link_ref_ready[l]),
      .ref_watermark  (link_ref_watermark[l]),
      .ref_dropped    (link_ref_dropped[l]),
      .cfg_valid      (link_cfg_valid[l]),
      .cfg_addr       (link_cfg_addr[l]),
      .cfg_data       (link_cfg_data[l]),
      .stat_snap      (link_stat_clear[l]),
      .stat_sel       (link_stat_sel),
      .stat_value     (link_stat_value[l])
    );
  end

  // RESULTS
  // The links' result registers drive the ports directly. All three run
  // on the same schedule, so link 0 gives the valid.
  assign res_valid = link_res_valid[0];

  // REFERENCE MERGE
  l0tp_part_merge u_merge (
    .clk            (core_clk),
    .rst_n          (rst_q),
    .start          (start),
    .link_valid     (link_ref_valid),
    .link_bin       (link_ref_bin),
    .link_fine      (link_ref_fine),
    .link_watermark (link_ref_watermark),
    .link_ready     (link_ref_ready),
    .credit         (ref_credit_q),
    .ref_valid      (ref_valid),
    .ref_bin        (ref_bin),
    .ref_fine       (ref_fine),
    .ref_link       (ref_link),
    .ref_watermark  (ref_watermark)
  );

  // FRONTIER
  l0tp_part_frontier u_frontier (
    .clk          (core_clk),
    .rst_n        (rst_q),
    .link_oldest  (link_oldest),
    .link_newest  (link_newest),
    .front_oldest (front_oldest),
    .now_frame      (now_frame_q[8:0]),
    .front_global   (front_global_q[8:0]),
    .front_newest   (front_newest),
    .frame_now      (frame_now),
    .frame_age      (frame_age),
    .newest_lagging (newest_lagging)
  );

  // STATUS
  l0tp_part_status u_status (
    .clk          (core_clk),
    .rst_n        (rst_q),
    .snap         (stat_snap_q),
    .sel          (stat_sel_q),
    .refs_dropped (link_ref_dropped),
    .cfg_dropped  (cfg_dropped),
    .link_sel     (link_stat_sel),
    .link_clear   (link_stat_clear),
    .link_value   (link_stat_value),
    .value        (stat_value)
  );

  // CHECKS
  a_results_aligned : assert property (@(posedge core_clk) disable iff (!rst_q) (link_res_valid == 3'b000) || (link_res_valid == 3'b111));

endmodule
