// One detector link: parser, tracking table, time buffer, window and scan.
module l0tp_link #(
  parameter int TRACK_SLOTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // LINK WORDS
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [3:0]  in_tag,
  input  logic [31:0] in_data,

  // START AND CONFIGURATION
  output logic        clear_done,
  input  logic        start,
  input  logic [25:0] start_frame,
  input  logic        cfg_window,
  input  logic [3:0]  cfg_timeout,
  input  logic        cfg_reference,

  // TIME AND FRONTIER
  input  logic [25:0] now_frame,
  input  logic        time_valid,
  input  logic [25:0] base,
  input  logic        ts_reset,
  input  logic [25:0] front_global,
  output logic [25:0] oldest,
  output logic [25:0] newest,
  input  logic [8:0]  part_newest,    // low bits of the partition's newest frame
  input  logic [8:0]  frame_now,      // low bits of the experiment frame
  input  logic [7:0]  frame_age,      // cycles since it changed
  input  logic        newest_lagging,

  // SEARCH
  input  logic [1:0]  phase,
  input  logic        srch_valid,
  input  logic [31:0] srch_bin,
  // The live range lets the retire compare use the low 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] srch_watermark,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        res_valid,
  output logic [15:0] res_id,
  output logic [5:0]  res_hits,

  // REFERENCES
  output logic        ref_valid,
  output logic [31:0] ref_bin,
  output logic [7:0]  ref_fine,
  input  logic        ref_ready,
  output logic [31:0] ref_watermark,
  output logic        ref_dropped,

  // CONFIGURATION WRITES
  output logic        cfg_valid,
  output logic [15:0] cfg_addr,
  output logic [15:0] cfg_data,

  // COUNTERS
  input  logic        stat_snap,
  input  logic [3:0]  stat_sel,
  output logic [15:0] stat_value
);

  localparam int QUEUE_DEPTH = 2;

  // START
  // The frontier and search watermark come back through the partition and
  // the top, so retirement and the scan wait until both have settled.
  logic       started;
  logic       ready;
  logic [3:0] settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      ready <= 1'b0;
      settle_count <= '0;
    end else begin
      if (start) begin
        started <= 1'b1;
      end
      if (started && !ready) begin
        settle_count <= settle_count + 4'd1;
        if (settle_count == 4'd15) begin
          ready <= 1'b1;
        end
      end
    end
  end

  // PARSER
  logic        head_valid;
  logic        head_count_zero;
  logic [31:0] word_data;
  logic        tag_error;

  l0tp_link_parser #(
    .TRACK_SLOTS (TRACK_SLOTS)
  ) u_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (started),
    .in_valid        (in_valid),
    .in_tag          (in_tag),
    .in_data         (in_data),
    .head_valid      (head_valid),
    .head_count_zero (head_count_zero),
    .word_data       (word_data),
    .tag_error       (tag_error)
  );

  // TRACKING TABLE
  logic        push_valid;
  logic [8:0]  push_row;
  logic        push_half;
  logic [31:0] push_data;
  logic [3:0]  search_index;
  logic        live_full;
  logic        window_busy;
  logic        probe_valid;
  logic [8:0]  probe_row;
  logic [3:0]  probe_gen;

  l0tp_track_table #(
    .TRACK_SLOTS (TRACK_SLOTS)
  ) u_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .start           (start),
    .start_frame     (start_frame),
    .started         (started),
    .ready           (ready),
    .cfg_timeout     (cfg_timeout),
    .now_frame       (now_frame),
    .time_valid      (time_valid),
    .base            (base),
    .ts_reset        (ts_reset && started),
    .srch_watermark  (srch_watermark[15:0]),
    .window_busy     (window_busy),
    .head_valid      (head_valid),
    .head_sop        (in_sop),
    .head_eop        (in_eop),
    .head_tag        (in_tag),
    .head_count_zero (head_count_zero),
    .word_data       (word_data),
    .tag_error       (tag_error),
    .push_valid      (push_valid),
    .push_row        (push_row),
    .push_half       (push_half),
    .push_data       (push_data),
    .oldest          (oldest),
    .newest          (newest),
    .search_index    (search_index),
    .live_full       (live_full),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .stat_snap       (stat_snap),
    .stat_sel        (stat_sel),
    .stat_value      (stat_value),
    .probe_valid     (probe_valid),
    .probe_row       (probe_row),
    .probe_gen       (probe_gen)
  );

  // WRITE QUEUE
  logic        write_valid;
  logic [8:0]  write_row;
  logic        write_half;
  logic [31:0] write_data;
  logic        write_pop;
  logic        scan_valid;
  logic [8:0]  scan_row;
  logic [3:0]  scan_gen;
  logic        scan_blocked;

  l0tp_write_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .push_valid   (push_valid),
    .push_row     (push_row),
    .push_half    (push_half),
    .push_data    (push_data),
    .pop          (write_pop),
    .head_valid   (write_valid),
    .head_row     (write_row),
    .head_half    (write_half),
    .head_data    (write_data),
    .scan_row     (scan_row),
    .scan_gen     (scan_gen),
    .scan_blocked (scan_blocked),
    .probe_valid  (probe_valid),
    .probe_row    (probe_row),
    .probe_gen    (probe_gen)
  );

  // WINDOW MATCHER
  logic        window_valid;
  logic [8:0]  window_row;
  logic [3:0]  window_gen;
  logic [63:0] read_data;

  l0tp_window_matcher u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (clear_done),
    .cfg_window   (cfg_window),
    .srch_valid   (srch_valid),
    .srch_bin     (srch_bin[13:0]),
    .window_valid (window_valid),
    .window_row   (window_row),
    .window_gen   (window_gen),
    .window_busy  (window_busy),
    .read_data    (read_data),
    .res_valid    (res_valid),
    .res_id       (res_id),
    .res_hits     (res_hits)
  );

  // SCAN
  logic        scan_grant;

  l0tp_scan u_scan (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .start         (start),
    .start_frame   (start_frame),
    .ready         (ready),
    .cfg_reference (cfg_reference),
    .front_global  (front_global),
    .newest        (part_newest),
    .frame_now     (frame_now),
    .frame_age     (frame_age),
    .newest_lagging (newest_lagging),
    .search_low    (srch_watermark[6:0]),
    .phase         (phase),
    .scan_blocked  (scan_blocked),
    .scan_valid    (scan_valid),
    .scan_row      (scan_row),
    .scan_gen      (scan_gen),
    .scan_grant    (scan_grant),
    .read_data     (read_data),
    .ref_valid     (ref_valid),
    .ref_bin       (ref_bin),
    .ref_fine      (ref_fine),
    .ref_ready     (ref_ready),
    .ref_watermark (ref_watermark),
    .ref_dropped   (ref_dropped)
  );

  // TIME BUFFER
  logic window_read;

  assign window_read = window_valid && (phase == 2'd0 || phase == 2'd1);

  l0tp_time_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .phase        (phase),
    .scrub_enable (started),
    .search_index (search_index),
    .live_full    (live_full),
    .window_valid (window_read),
    .window_row   (window_row),
    .write_valid  (write_valid),
    .write_row    (write_row),
    .write_half   (write_half),
    .write_data   (write_data),
    .write_pop    (write_pop),
    .scan_valid   (scan_valid),
    .scan_row     (scan_row),
    .scan_grant   (scan_grant),
    .read_data    (read_data),
    .clear_done   (clear_done)
  );

  // CHECKS
  // A search must meet port phase 0, where its two window reads begin.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!srch_valid || phase == 2'd0)
        else $error("search outside port phase 0");
    end
  end

  // Reads checked against writes still in the table or the queue
  assign probe_valid = (window_read && clear_done) || scan_grant;
  assign probe_row = scan_grant ? scan_row : window_row;
  assign probe_gen = scan_grant ? scan_gen : window_gen;

endmodule
