// Bunchberry-L0TP block: four partitions under the merge, masks and output.
module l0tp_top (
  // LINKS
  input  logic [11:0]  link_valid,
  input  logic [11:0]  link_sop,
  input  logic [11:0]  link_eop,
  input  logic [47:0]  link_tag,
  input  logic [383:0] link_data,
  // EXPERIMENT
  input  logic         exp_clk,
  input  logic         exp_rst_n,
  input  logic         exp_ts_reset,
  input  logic         exp_burst_start,
  input  logic         exp_burst_end,
  // TRIGGER OUTPUT
  output logic         trig_valid,
  output logic [63:0]  trig_data,
  input  logic         trig_ready,
  input  logic         trig_choke,
  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,
  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  // Chain 8 and the top's own segments are joined after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  import l0tp_pkg::*;

  // Bins in the top keep their low bits only, and the full bin is rebuilt
  // against the current internal bin where a port or a timestamp needs it
  localparam int NEAR_W = 16;

  // RESETS
  logic       core_reset_n;
  logic       exp_reset_n;
  logic       exp_ok;
  logic [3:0] part_reset_q;
  logic       fifo_reset_q;

  l0tp_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  l0tp_reset_sync u_exp_reset (
    .clk       (exp_clk),
    .rst_in_n  (exp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (exp_reset_n)
  );

  // The experiment reset seen in the core, asserted without delay
  l0tp_reset_sync u_exp_seen (
    .clk       (core_clk),
    .rst_in_n  (exp_rst_n),
    .test_mode (test_mode),
    .rst_out_n (exp_ok)
  );

  // Registered synchronous resets, one next to each partition and the FIFO
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      part_reset_q <= '0;
      fifo_reset_q <= 1'b0;
    end else begin
      part_reset_q <= '1;
      fifo_reset_q <= 1'b1;
    end
  end

  // EXPERIMENT DOMAIN
  logic [31:0] exp_time_gray;
  logic [31:0] exp_offset;
  logic [NEAR_W-1:0] exp_event_time;
  logic        exp_ts_toggle;
  logic        exp_start_toggle;
  logic        exp_end_toggle;

  l0tp_exp_timer #(
    .NEAR_W (NEAR_W)
  ) u_exp_timer (
    .clk          (exp_clk),
    .rst_n        (exp_reset_n),
    .ts_reset     (exp_ts_reset),
    .burst_start  (exp_burst_start),
    .burst_end    (exp_burst_end),
    .time_gray    (exp_time_gray),
    .offset       (exp_offset),
    .event_time   (exp_event_time),
    .ts_toggle    (exp_ts_toggle),
    .start_toggle (exp_start_toggle),
    .end_toggle   (exp_end_toggle)
  );

  // CROSSING AND FRAME NUMBERING
  logic [31:0] ext_time;
  logic        ext_valid;
  logic        remap;
  logic        ts_event;
  logic        start_event;
  logic        end_event;
  logic        queue_start;
  logic        queue_end;
  logic [NEAR_W-1:0] event_ts;
  logic        burst_time_valid;
  logic [25:0] burst_now_frame;
  logic [25:0] burst_base;
  logic        burst_ts_reset;
  logic [25:0] base;
  logic        base_taken;
  logic [31:0] now_bin;
  logic [NEAR_W-1:0] time_limit;
  logic [15:0] ts_reset_count;
  logic        ts_reset_clear;
  logic [25:0] front_global;
  logic [25:0] newest_max;
  logic        snap;

  l0tp_exp_cross #(
    .NEAR_W (NEAR_W)
  ) u_exp_cross (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .exp_ok       (exp_ok),
    .time_gray    (exp_time_gray),
    .offset       (exp_offset),
    .event_time   (exp_event_time),
    .ts_toggle    (exp_ts_toggle),
    .start_toggle (exp_start_toggle),
    .end_toggle   (exp_end_toggle),
    .ext_time     (ext_time),
    .ext_valid    (ext_valid),
    .remap        (remap),
    .ts_event     (ts_event),
    .start_event  (start_event),
    .end_event    (end_event),
    .event_ts     (event_ts)
  );

  l0tp_frame_map #(
    .NEAR_W (NEAR_W)
  ) u_frame_map (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .exp_ok           (exp_ok),
    .ext_time         (ext_time),
    .ext_valid        (ext_valid),
    .remap            (remap),
    .newest_max       (newest_max),
    .ts_event         (ts_event),
    .start_event      (start_event),
    .end_event        (end_event),
    .queue_start      (queue_start),
    .queue_end        (queue_end),
    .burst_time_valid (burst_time_valid),
    .burst_now_frame  (burst_now_frame),
    .burst_base       (burst_base),
    .burst_ts_reset   (burst_ts_reset),
    .base             (base),
    .base_taken       (base_taken),
    .now_bin          (now_bin),
    .time_limit       (time_limit),
    .ts_reset_clear   (ts_reset_clear),
    .ts_reset_count   (ts_reset_count)
  );

  // PARTITION PORTS
  // The top keeps the low bits of the partitions' bins
  logic [3:0]       ref_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][31:0] ref_bin;
  logic [3:0][31:0] ref_watermark;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][7:0]  ref_fine;
  logic [3:0][1:0]  ref_link;
  logic [3:0]       ref_credit;
  logic [3:0][25:0] front_oldest;
  logic [3:0][25:0] front_newest;
  logic             srch_valid;
  logic [31:0]      srch_bin;
  logic [1:0]       srch_phase;
  logic [31:0]      srch_watermark;
  logic [3:0]       res_valid;
  logic [3:0][47:0] res_id;
  logic [3:0][17:0] res_hits;
  logic [3:0]       cfg_up_valid;
  logic [3:0][15:0] cfg_up_addr;
  logic [3:0][15:0] cfg_up_data;
  logic [3:0]       cfg_up_credit;
  logic             cfg_dn_valid;
  logic [15:0]      cfg_dn_addr;
  logic [15:0]      cfg_dn_data;
  logic [3:0]       stat_snap;
  logic [4:0]       stat_sel;
  logic [3:0][15:0] stat_value;
  logic [3:0][7:0]  part_scan_in;
  logic [3:0][7:0]  part_scan_out;

  // Chain n runs through the partitions in order
  assign part_scan_in[0] = scan_in[7:0];

  for (genvar p = 1; p < PARTS; p++) begin : g_scan
    assign part_scan_in[p] = part_scan_out[p-1];
  end

  assign scan_out = {1'b0, part_scan_out[3]};

  l0tp_part u_part0 (
    .core_clk         (core_clk),
    .rst_n            (part_reset_q[0] | test_mode),
    .link_valid       (link_valid[0 +: 3]),
    .link_sop         (link_sop[0 +: 3]),
    .link_eop         (link_eop[0 +: 3]),
    .link_tag         (link_tag[0 +: 12]),
    .link_data        (link_data[0 +: 96]),
    .ref_valid        (ref_valid[0]),
    .ref_bin          (ref_bin[0]),
    .ref_fine         (ref_fine[0]),
    .ref_link         (ref_link[0]),
    .ref_watermark    (ref_watermark[0]),
    .ref_credit       (ref_credit[0]),
    .front_oldest     (front_oldest[0]),
    .front_newest     (front_newest[0]),
    .front_global     (front_global),
    .srch_valid       (srch_valid),
    .srch_bin         (srch_bin),
    .srch_phase       (srch_phase),
    .srch_watermark   (srch_watermark),
    .res_valid        (res_valid[0]),
    .res_id           (res_id[0]),
    .res_hits         (res_hits[0]),
    .cfg_up_valid     (cfg_up_valid[0]),
    .cfg_up_addr      (cfg_up_addr[0]),
    .cfg_up_data      (cfg_up_data[0]),
    .cfg_up_credit    (cfg_up_credit[0]),
    .cfg_dn_valid     (cfg_dn_valid),
    .cfg_dn_addr      (cfg_dn_addr),
    .cfg_dn_data      (cfg_dn_data),
    .cfg_index        (2'd0),
    .burst_time_valid (burst_time_valid),
    .burst_now_frame  (burst_now_frame),
    .burst_base       (burst_base),
    .burst_ts_reset   (burst_ts_reset),
    .stat_snap        (stat_snap[0]),
    .stat_sel         (stat_sel),
    .stat_value       (stat_value[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (part_scan_in[0]),
    .scan_out         (part_scan_out[0])
  );

  l0tp_part u_part1 (
    .core_clk         (core_clk),
    .rst_n            (part_reset_q[1] | test_mode),
    .link_valid       (link_valid[3 +: 3]),
    .link_sop         (link_sop[3 +: 3]),
    .link_eop         (link_eop[3 +: 3]),
    .link_tag         (link_tag[12 +: 12]),
    .link_data        (link_data[96 +: 96]),
    .ref_valid        (ref_valid[1]),
    .ref_bin          (ref_bin[1]),
    .ref_fine         (ref_fine[1]),
    .ref_link         (ref_link[1]),
    .ref_watermark    (ref_watermark[1]),
    .ref_credit       (ref_credit[1]),
    .front_oldest     (front_oldest[1]),
    .front_newest     (front_newest[1]),
    .front_global     (front_global),
    .srch_valid       (srch_valid),
    .srch_bin         (srch_bin),
    .srch_phase       (srch_phase),
    .srch_watermark   (srch_watermark),
    .res_valid        (res_valid[1]),
    .res_id           (res_id[1]),
    .res_hits         (res_hits[1]),
    .cfg_up_valid     (cfg_up_valid[1]),
    .cfg_up_addr      (cfg_up_addr[1]),
    .cfg_up_data      (cfg_up_data[1]),
    .cfg_up_credit    (cfg_up_credit[1]),
    .cfg_dn_valid     (cfg_dn_valid),
    .cfg_dn_addr      (cfg_dn_addr),
    .cfg_dn_data      (cfg_dn_data),
    .cfg_index        (2'd1),
    .burst_time_valid (burst_time_valid),
    .burst_now_frame  (burst_now_frame),
    .burst_base       (burst_base),
    .burst_ts_reset   (burst_ts_reset),
    .stat_snap        (stat_snap[1]),
    .stat_sel         (stat_sel),
    .stat_value       (stat_value[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (part_scan_in[1]),
    .scan_out         (part_scan_out[1])
  );

  l0tp_part u_part2 (
    .core_clk         (core_clk),
    .rst_n            (part_reset_q[2] | test_mode),
    .link_valid       (link_valid[6 +: 3]),
    .link_sop         (link_sop[6 +: 3]),
    .link_eop         (link_eop[6 +: 3]),
    .link_tag         (link_tag[24 +: 12]),
    .link_data        (link_data[192 +: 96]),
    .ref_valid        (ref_valid[2]),
    .ref_bin          (ref_bin[2]),
    .ref_fine         (ref_fine[2]),
    .ref_link         (ref_link[2]),
    .ref_watermark    (ref_watermark[2]),
    .ref_credit       (ref_credit[2]),
    .front_oldest     (front_oldest[2]),
    .front_newest     (front_newest[2]),
    .front_global     (front_global),
    .srch_valid       (srch_valid),
    .srch_bin         (srch_bin),
    .srch_phase       (srch_phase),
    .srch_watermark   (srch_watermark),
    .res_valid        (res_valid[2]),
    .res_id           (res_id[2]),
    .res_hits         (res_hits[2]),
    .cfg_up_valid     (cfg_up_valid[2]),
    .cfg_up_addr      (cfg_up_addr[2]),
    .cfg_up_data      (cfg_up_data[2]),
    .cfg_up_credit    (cfg_up_credit[2]),
    .cfg_dn_valid     (cfg_dn_valid),
    .cfg_dn_addr      (cfg_dn_addr),
    .cfg_dn_data      (cfg_dn_data),
    .cfg_index        (2'd2),
    .burst_time_valid (burst_time_valid),
    .burst_now_frame  (burst_now_frame),
    .burst_base       (burst_base),
    .burst_ts_reset   (burst_ts_reset),
    .stat_snap        (stat_snap[2]),
    .stat_sel         (stat_sel),
    .stat_value       (stat_value[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (part_scan_in[2]),
    .scan_out         (part_scan_out[2])
  );

  l0tp_part u_part3 (
    .core_clk         (core_clk),
    .rst_n            (part_reset_q[3] | test_mode),
    .link_valid       (link_valid[9 +: 3]),
    .link_sop         (link_sop[9 +: 3]),
    .link_eop         (link_eop[9 +: 3]),
    .link_tag         (link_tag[36 +: 12]),
    .link_data        (link_data[288 +: 96]),
    .ref_valid        (ref_valid[3]),
    .ref_bin          (ref_bin[3]),
    .ref_fine         (ref_fine[3]),
    .ref_link         (ref_link[3]),
    .ref_watermark    (ref_watermark[3]),
    .ref_credit       (ref_credit[3]),
    .front_oldest     (front_oldest[3]),
    .front_newest     (front_newest[3]),
    .front_global     (front_global),
    .srch_valid       (srch_valid),
    .srch_bin         (srch_bin),
    .srch_phase       (srch_phase),
    .srch_watermark   (srch_watermark),
    .res_valid        (res_valid[3]),
    .res_id           (res_id[3]),
    .res_hits         (res_hits[3]),
    .cfg_up_valid     (cfg_up_valid[3]),
    .cfg_up_addr      (cfg_up_addr[3]),
    .cfg_up_data      (cfg_up_data[3]),
    .cfg_up_credit    (cfg_up_credit[3]),
    .cfg_dn_valid     (cfg_dn_valid),
    .cfg_dn_addr      (cfg_dn_addr),
    .cfg_dn_data      (cfg_dn_data),
    .cfg_index        (2'd3),
    .burst_time_valid (burst_time_valid),
    .burst_now_frame  (burst_now_frame),
    .burst_base       (burst_base),
    .burst_ts_reset   (burst_ts_reset),
    .stat_snap        (stat_snap[3]),
    .stat_sel         (stat_sel),
    .stat_value       (stat_value[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (part_scan_in[3]),
    .scan_out         (part_scan_out[3])
  );

  // FRONTIER
  l0tp_frontier u_frontier (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .oldest       (front_oldest),
    .newest       (front_newest),
    .front_global (front_global),
    .newest_max   (newest_max)
  );

  // REFERENCE QUEUES
  logic [3:0]       head_valid;
  logic [3:0][NEAR_W+9:0] head_data;
  logic [3:0][NEAR_W-1:0] head_bin;
  logic [3:0][7:0]  head_fine;
  logic [3:0][1:0]  head_link;
  logic [3:0]       head_pop;
  logic [3:0][NEAR_W-1:0] watermark_q;

  for (genvar p = 0; p < PARTS; p++) begin : g_ref
    l0tp_credit_queue #(
      .WIDTH (NEAR_W + 10)
    ) u_queue (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .in_valid   (ref_valid[p]),
      .in_data    ({ref_bin[p][NEAR_W-1:0], ref_fine[p], ref_link[p]}),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .pop        (head_pop[p]),
      .credit     (ref_credit[p])
    );

    assign head_bin[p] = head_data[p][NEAR_W+9:10];
    assign head_fine[p] = head_data[p][9:2];
    assign head_link[p] = head_data[p][1:0];
  end

  // Low bits of the port bins for the merge's compares
  logic [3:0][NEAR_W-1:0] ref_bin_near;
  logic [3:0][NEAR_W-1:0] ref_watermark_near;

  for (genvar p = 0; p < PARTS; p++) begin : g_near
    assign ref_bin_near[p] = ref_bin[p][NEAR_W-1:0];
    assign ref_watermark_near[p] = ref_watermark[p][NEAR_W-1:0];
  end

  // The watermark is registered with the queue write, so both stay consistent
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      watermark_q <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        watermark_q[p] <= ref_watermark[p][NEAR_W-1:0];
      end
    end
  end

  // BURST EVENTS AND REMAPS
  logic        burst_valid;
  logic [1:0]  burst_kind;
  logic [NEAR_W-1:0] burst_bin;
  logic        burst_pop;

  l0tp_event_store #(
    .NEAR_W (NEAR_W)
  ) u_event_store (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .start_event (queue_start),
    .end_event   (queue_end),
    .event_ts    (event_ts),
    .base_taken  (base_taken),
    .base        (base[NEAR_W-7:0]),
    .time_limit  (time_limit),
    .time_valid  (burst_time_valid),
    .head_valid  (burst_valid),
    .head_kind   (burst_kind),
    .head_bin    (burst_bin),
    .pop         (burst_pop)
  );

  // MERGE AND BROADCAST
  logic [9:0]  fifo_level;
  logic        fifo_holding;
  logic        track_full;
  logic        status_done;
  logic        desc_valid;
  logic [1:0]  desc_kind;
  logic [NEAR_W-1:0] desc_value;
  logic [7:0]  desc_fine;
  logic [3:0]  desc_link;

  l0tp_merge #(
    .NEAR_W (NEAR_W)
  ) u_merge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .in_valid       (ref_valid),
    .in_bin         (ref_bin_near),
    .in_fine        (ref_fine),
    .in_watermark   (ref_watermark_near),
    .head_valid     (head_valid),
    .head_bin       (head_bin),
    .head_fine      (head_fine),
    .head_link      (head_link),
    .watermark      (watermark_q),
    .head_pop       (head_pop),
    .burst_valid    (burst_valid),
    .burst_kind     (burst_kind),
    .burst_bin      (burst_bin),
    .burst_pop      (burst_pop),
    .time_limit     (time_limit),
    .now_bin        (now_bin),
    .fifo_level     (fifo_level),
    .track_full     (track_full),
    .status_done    (status_done),
    .srch_valid     (srch_valid),
    .srch_bin       (srch_bin),
    .srch_phase     (srch_phase),
    .srch_watermark (srch_watermark),
    .desc_valid     (desc_valid),
    .desc_kind      (desc_kind),
    .desc_value     (desc_value),
    .desc_fine      (desc_fine),
    .desc_link      (desc_link)
  );

  // RESULTS
  logic              result_valid;
  logic [1:0]        result_kind;
  logic [NEAR_W-1:0] result_value;
  logic [7:0]        result_fine;
  logic [3:0]        result_link;

  l0tp_search_track #(
    .NEAR_W (NEAR_W)
  ) u_search_track (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .desc_valid (desc_valid),
    .desc_kind  (desc_kind),
    .desc_value (desc_value),
    .desc_fine  (desc_fine),
    .desc_link  (desc_link),
    .track_full (track_full),
    .res_valid  (res_valid),
    .out_valid  (result_valid),
    .out_kind   (result_kind),
    .out_value  (result_value),
    .out_fine   (result_fine),
    .out_link   (result_link)
  );

  // CONFIGURATION
  logic [15:0][11:0][15:0] mask_req;
  logic [15:0][11:0][15:0] mask_veto;
  logic [15:0][11:0][5:0]  mask_min;
  logic [15:0]             mask_enable;
  logic [15:0][15:0]       downscale;

  l0tp_cfg_broadcast u_config_broadcast (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .up_valid  (cfg_up_valid),
    .up_addr   (cfg_up_addr),
    .up_data   (cfg_up_data),
    .up_credit (cfg_up_credit),
    .dn_valid  (cfg_dn_valid),
    .dn_addr   (cfg_dn_addr),
    .dn_data   (cfg_dn_data)
  );

  l0tp_cfg_regs u_cfg_regs (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .wr_valid    (cfg_dn_valid),
    .wr_addr     (cfg_dn_addr),
    .wr_data     (cfg_dn_data),
    .mask_req    (mask_req),
    .mask_veto   (mask_veto),
    .mask_min    (mask_min),
    .mask_enable (mask_enable),
    .downscale   (downscale)
  );

  // MASKS AND DOWNSCALE
  logic        mask_valid;
  logic [25:0] mask_frame;
  logic [25:0] mask_base;
  logic [15:0] fired;

  l0tp_mask_eval #(
    .NEAR_W (NEAR_W)
  ) u_mask_eval (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .res_id      (res_id),
    .res_hits    (res_hits),
    .in_valid    (result_valid),
    .in_value    (result_value),
    .out_kind    (result_kind),
    .mask_req    (mask_req),
    .mask_veto   (mask_veto),
    .mask_min    (mask_min),
    .mask_enable (mask_enable),
    .downscale   (downscale),
    .now_bin     (now_bin),
    .out_valid   (mask_valid),
    .out_frame   (mask_frame),
    .out_base    (mask_base),
    .fired       (fired)
  );

  // TRIGGER WORDS AND STATUS
  logic        status_valid;
  logic [63:0] status_word;
  logic        word_valid;
  logic [63:0] word;
  logic [15:0] choked_count;
  logic [15:0] triggers_count;

  l0tp_trig_build u_trig_build (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .in_valid      (mask_valid),
    .in_kind       (result_kind),
    .in_bin        (result_value[5:0]),
    .in_frame      (mask_frame),
    .in_fine       (result_fine),
    .in_link       (result_link),
    .in_base       (mask_base),
    .fired         (fired),
    .status_valid  (status_valid),
    .status_word   (status_word),
    .trig_choke    (trig_choke),
    .word_valid    (word_valid),
    .word          (word),
    .snap           (snap),
    .counters_clear (status_done),
    .choked_count   (choked_count),
    .triggers_count (triggers_count)
  );

  l0tp_status_seq u_status_seq (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .snap           (snap),
    .fifo_level     (fifo_level),
    .fifo_holding   (fifo_holding),
    .choked_count   (choked_count),
    .ts_reset_count (ts_reset_count),
    .triggers_count (triggers_count),
    .stat_value     (stat_value),
    .stat_snap      (stat_snap),
    .stat_sel       (stat_sel),
    .word_valid     (status_valid),
    .word           (status_word),
    .ts_reset_clear (ts_reset_clear),
    .done           (status_done)
  );

  // OUTPUT FIFO
  l0tp_trig_fifo u_trig_fifo (
    .clk        (core_clk),
    .rst_n      (fifo_reset_q | test_mode),
    .clear_n    (core_reset_n),
    .test_mode  (test_mode),
    .in_valid   (word_valid),
    .in_data    (word),
    .level      (fifo_level),
    .holding    (fifo_holding),
    .trig_valid (trig_valid),
    .trig_data  (trig_data),
    .trig_ready (trig_ready)
  );

endmodule
