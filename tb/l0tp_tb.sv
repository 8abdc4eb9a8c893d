`timescale 1ns/1ps

module l0tp_tb;

  import l0tp_ref_model_pkg::*;
  import l0tp_scoreboard_pkg::*;

  localparam int TRACK_SLOTS = 4;         // the specification's present sizing
  localparam real EXP_PERIOD = 24.95;
  localparam real FRAME_NS = 64.0 * EXP_PERIOD;
  localparam int FIFO_FULL_LEVEL = 352;

  // LOOP BOUNDS
  // Variables, not constants, so that the bench compiler keeps each loop over
  // links, masks or passes as a loop instead of copying its body for every pass
  int link_count = 12;
  int mask_count = 16;
  int pass_count_2 = 2;
  int pass_count_4 = 4;
  int pass_count_5 = 5;
  int probe_count = 32;

  // PORTS
  logic          core_clk;
  logic          core_rst_n;
  logic          exp_clk;
  logic          exp_rst_n;
  logic          exp_ts_reset;
  logic          exp_burst_start;
  logic          exp_burst_end;
  logic [11:0]   link_valid;
  logic [11:0]   link_sop;
  logic [11:0]   link_eop;
  logic [47:0]   link_tag;
  logic [383:0]  link_data;
  logic          trig_valid;
  logic [63:0]   trig_data;
  logic          trig_ready;
  logic          trig_choke;
  logic          scan_en;
  logic          test_mode;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;

  l0tp_top dut (
    .link_valid      (link_valid),
    .link_sop        (link_sop),
    .link_eop        (link_eop),
    .link_tag        (link_tag),
    .link_data       (link_data),
    .exp_clk         (exp_clk),
    .exp_rst_n       (exp_rst_n),
    .exp_ts_reset    (exp_ts_reset),
    .exp_burst_start (exp_burst_start),
    .exp_burst_end   (exp_burst_end),
    .trig_valid      (trig_valid),
    .trig_data       (trig_data),
    .trig_ready      (trig_ready),
    .trig_choke      (trig_choke),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN SETTINGS
  real    core_period = 8.0;
  string  test_name = "workload";
  int     seed = 1;
  bit     debug = 0;
  real    exp_phase;

  // CHECKING
  l0tp_ref_model  models[2];
  l0tp_scoreboard board;
  string          failures[$];
  logic [63:0]    obs[$];
  realtime        obs_t[$];
  int             segments_checked;
  int             words_checked;
  bit             finished;

  function automatic void fail(string text);
    failures.push_back(text);
    if (failures.size() <= 20) $display("BENCH FAIL %s", text);
    if (failures.size() == 200) finish_run();
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    core_clk = 0;
    #1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    exp_clk = 0;
    #2;
    void'($urandom(seed * 7 + 3));
    exp_phase = real'($urandom_range(0, 2400)) / 100.0;
    void'($value$plusargs("exp_phase_ns=%f", exp_phase));
    if (debug) $display("exp_clk phase %0.2f ns", exp_phase);
    #(exp_phase);
    forever #(EXP_PERIOD / 2.0) exp_clk = ~exp_clk;
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // LINK DRIVER
  // Packed, and each queue is written by whole assignment: the simulator loses
  // push_back on an element of an array of queues
  typedef struct packed {
    bit        sop;
    bit        eop;
    bit [3:0]  tag;
    bit [31:0] data;
    longint    not_before;    // ps
  } link_word_t;

  link_word_t link_q[12][$];
  bit         link_hold[12];
  longint     last_word_cycle[12];
  realtime    last_eop_time[12];
  realtime    quiet_start = -1.0;
  realtime    quiet_end = -1.0;
  int         quiet_link = -1;     // a link that may send while the others are quiet
  int         words_sent;

  function automatic void model_word(int l, bit sop, bit eop, int tag, bit [31:0] data, realtime t);
    models[0].link_word(l, sop, eop, tag, data, t);
    models[1].link_word(l, sop, eop, tag, data, t);
  endfunction

  // Each process draws its own random numbers, so each is seeded from +seed
  bit driver_seeded;
  bit monitor_seeded;
  bit powered = 1'b0;             // the resets have fallen once since power-up

  always @(posedge core_clk) begin
    realtime t_port;
    if (!driver_seeded) void'($urandom(seed * 13 + 5));
    driver_seeded = 1;
    t_port = $realtime + core_period;
    for (int l = 0; l < link_count; l++) begin
      bit send;
      send = !link_hold[l] && link_q[l].size() > 0 && cycle + 1 - last_word_cycle[l] >= 4;
      if (send) send = link_q[l][0].not_before <= longint'($realtime * 1000.0);
      if (send && l != quiet_link && t_port >= quiet_start && t_port <= quiet_end) send = 0;
      if (send) begin
        link_word_t w;
        w = link_q[l][0];
        if (link_q[l].size() > 1) link_q[l] = link_q[l][1:$];
        else link_q[l] = {};
        link_valid[l] <= 1'b1;
        link_sop[l] <= w.sop;
        link_eop[l] <= w.eop;
        link_tag[4 * l +: 4] <= w.tag;
        link_data[32 * l +: 32] <= w.data;
        last_word_cycle[l] = cycle + 1;
        words_sent++;
        if (w.eop) last_eop_time[l] = t_port;
        if (debug) $display("%0.1f link %0d sop %0d eop %0d tag %0d data %h", t_port, l, w.sop, w.eop, w.tag, w.data);
        model_word(l, w.sop, w.eop, int'(w.tag), w.data, t_port);
      end else begin
        // Idle cycles carry noise that valid must mask
        link_valid[l] <= 1'b0;
        link_sop[l] <= 1'($urandom_range(0, 1));
        link_eop[l] <= 1'($urandom_range(0, 1));
        link_tag[4 * l +: 4] <= 4'($urandom_range(0, 15));
        link_data[32 * l +: 32] <= $urandom();
      end
    end
  end

  // OUTPUT MONITOR
  int      reset_cycles;
  int      ready_mode;            // 0 always ready, 1 random, 2 held low, 3 one cycle in eight
  bit      held;
  logic [63:0] held_word;
  bit      valid_before;
  realtime rise_time[$];
  logic [63:0] rise_word[$];
  bit      record_rises;
  int      burst_run;             // longest run of words taken on consecutive cycles
  int      current_run;

  always @(posedge core_clk) begin
    if (!monitor_seeded) void'($urandom(seed * 17 + 9));
    monitor_seeded = 1;
    // The specification gives no output behaviour in test mode, so nothing is judged there
    if (core_rst_n === 1'b1 && powered && test_mode === 1'b0) begin
      if ($isunknown(trig_valid)) fail($sformatf("trig_valid unknown at %0.1f ns", $realtime));
      if (held && !(trig_valid === 1'b1 && trig_data === held_word)) begin
        fail($sformatf("offered word %h withdrawn or changed at %0.1f ns", held_word, $realtime));
      end
      if (trig_valid === 1'b1 && !valid_before && debug) $display("%0.1f trig_valid rises with %h", $realtime, trig_data);
      if (trig_valid === 1'b1 && !valid_before && record_rises) begin
        rise_time.push_back($realtime);
        rise_word.push_back(trig_data);
      end
      if (trig_valid === 1'b1 && trig_ready === 1'b1) begin
        if (debug) $display("%0.1f word %h", $realtime, trig_data);
        if (debug && trig_data[63:60] == 4'd3 && trig_data[15:0] != 16'd0) begin
          $display("%0.1f status partition %0d link %0d counter %0d value %0d", $realtime, trig_data[59:56], trig_data[55:52], trig_data[51:48], trig_data[15:0]);
        end
        obs.push_back(trig_data);
        obs_t.push_back($realtime);
        current_run++;
        if (current_run > burst_run) burst_run = current_run;
      end else begin
        current_run = 0;
      end
      held = trig_valid === 1'b1 && trig_ready !== 1'b1;
      held_word = trig_data;
      valid_before = trig_valid === 1'b1 && trig_ready !== 1'b1;
      if (trig_valid === 1'b1 && trig_ready === 1'b1) valid_before = 0;
    end else begin
      held = 0;
      valid_before = 0;
      current_run = 0;
    end
    case (ready_mode)
      0: trig_ready <= 1'b1;
      1: trig_ready <= $urandom_range(0, 3) != 0;
      3: trig_ready <= cycle % 8 == 0;
      default: trig_ready <= 1'b0;
    endcase
  end

  // trig_valid must stay low while the core is in reset, which test_mode holds inactive
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0 && reset_cycles > 2 && trig_valid !== 1'b0) fail($sformatf("trig_valid not low in core reset at %0.1f ns", $realtime));
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n && test_mode === 1'b0) reset_cycles <= reset_cycles + 1;
    else reset_cycles <= 0;
  end

  // SEGMENT CHECK
  // A segment ends at a core reset (its tail is lost) or at the end of the run
  task automatic check_segment(bit truncated);
    int fails[2];
    models[0].build($realtime);
    models[1].build($realtime);
    fails[0] = board.compare(models[0], obs, obs_t, truncated, $realtime);
    if (fails[0] != 0) begin
      string first_error;
      first_error = board.errors[0];
      fails[1] = board.compare(models[1], obs, obs_t, truncated, $realtime);
      if (fails[1] != 0) begin
        fail($sformatf("segment %0d: %s", segments_checked, first_error));
        if (models[1].expected.size() != models[0].expected.size() || board.errors[0] != first_error) begin
          fail($sformatf("segment %0d, other write order: %s", segments_checked, board.errors[0]));
        end
      end
    end
    foreach (models[k]) begin
      foreach (models[k].issues[i]) begin
        if (i < 10) fail($sformatf("stimulus is not decided by the specification: %s", models[k].issues[i]));
      end
      models[k].issues.delete();
    end
    if (board.allow_skip) begin
      $display("segment %0d: %0d physics words removed, counted in top counter %0d", segments_checked, board.skipped_physics, board.skip_index);
    end
    if (board.droppable_physics > 0) begin
      $display("segment %0d: %0d searches whose references may be dropped, %0d of them dropped", segments_checked, board.droppable_physics, board.dropped_physics);
    end
    if (models[0].drops_required > 0) $display("segment %0d: %0d references dropped for certain", segments_checked, models[0].drops_required);
    if (models[0].span_promised > 0) begin
      $display("segment %0d: %0d packets sent after their frame passed a span check that the bounds left open", segments_checked, models[0].span_promised);
    end
    $display("segment %0d: %0d words compared, %0d physics, %0d primitives accepted, %0d packets opened",
             segments_checked, obs.size(), board.matched_physics, models[0].accepted_prims, models[0].packets_opened);
    words_checked += obs.size();
    segments_checked++;
    obs.delete();
    obs_t.delete();
  endtask

  // EXPERIMENT EVENTS
  realtime t_ts;               // experiment clock edge of the last timestamp reset
  realtime last_event_edge = -1.0e9;

  // Pulses one experiment input for one cycle, at least eight cycles after the last.
  // The pulse changes 1 ns after an edge: set at the edge, Verilator let the design take
  // it at that edge while the bench took the next one as the sampling edge.
  task automatic exp_pulse(int kind);
    realtime t_edge;
    while ($realtime < last_event_edge + 8.0 * EXP_PERIOD) @(posedge exp_clk);
    @(posedge exp_clk);
    #1;
    case (kind)
      0: exp_ts_reset = 1'b1;
      1: exp_burst_start = 1'b1;
      default: exp_burst_end = 1'b1;
    endcase
    @(posedge exp_clk);
    t_edge = $realtime;
    #1;
    exp_ts_reset = 1'b0;
    exp_burst_start = 1'b0;
    exp_burst_end = 1'b0;
    last_event_edge = t_edge;
    if (kind == 0) begin
      t_ts = t_edge;
      models[0].remap(t_edge, 1);
      models[1].remap(t_edge, 1);
    end else begin
      models[0].burst_event(kind == 1, t_edge);
      models[1].burst_event(kind == 1, t_edge);
    end
  endtask

  // Experiment time of the current moment
  function automatic longint exp_now();
    return longint'($floor(($realtime - t_ts) / EXP_PERIOD + 1.0e-6));
  endfunction

  function automatic longint ext_frame_now();
    return exp_now() / 64;
  endfunction

  function automatic realtime frame_start(longint ext_frame);
    return t_ts + real'(ext_frame) * FRAME_NS;
  endfunction

  task automatic wait_until(realtime t);
    while ($realtime < t) @(posedge core_clk);
  endtask

  // Timestamp reset with the links quiet and every packet closed
  task automatic ts_reset_quiet();
    wait_links_idle();
    quiet_start = $realtime;
    quiet_end = $realtime + 8.0 * EXP_PERIOD + 2.0 * SYNC_LAG_MAX + 200.0;
    exp_pulse(0);
  endtask

  task automatic wait_links_idle();
    bit busy;
    do begin
      @(posedge core_clk);
      busy = 0;
      for (int l = 0; l < link_count; l++) if (link_q[l].size() != 0) busy = 1;
    end while (busy);
    repeat (8) @(posedge core_clk);
  endtask

  // RESETS
  task automatic core_reset_assert();
    #($urandom_range(1, 700) / 100.0);
    core_rst_n = 1'b0;
    for (int l = 0; l < link_count; l++) link_q[l] = {};
    check_segment(1);
    models[0].core_reset($realtime);
    models[1].core_reset($realtime);
  endtask

  task automatic core_reset_release();
    #($urandom_range(1, 700) / 100.0);
    core_rst_n = 1'b1;
    models[0].core_release($realtime);
    models[1].core_release($realtime);
  endtask

  task automatic exp_reset_assert();
    #($urandom_range(1, 2400) / 100.0);
    exp_rst_n = 1'b0;
    models[0].exp_reset_assert($realtime);
    models[1].exp_reset_assert($realtime);
  endtask

  // The release edge stands in for time 0 until the timestamp reset that follows
  task automatic exp_reset_release();
    @(posedge exp_clk);
    #1;
    exp_rst_n = 1'b1;
    @(posedge exp_clk);
    t_ts = $realtime;
    models[0].exp_reset_release($realtime);
    models[1].exp_reset_release($realtime);
  endtask

  // PACKETS
  typedef struct {
    bit [15:0] id;
    int        bin;
    bit [7:0]  fine;
  } prim_t;

  int  next_tag[12];
  bit  forbid_bin[longint];    // internal bins no reference may use, at burst events

  function automatic bit [15:0] random_id();
    bit [15:0] id;
    id = 16'd1 << $urandom_range(0, 15);
    if ($urandom_range(0, 2) == 0) id = id | (16'd1 << $urandom_range(0, 15));
    return id;
  endfunction

  int  tag_reserved[12];       // tag of a packet left open on purpose, else -1

  function automatic int take_tag(int l);
    int tag;
    if (next_tag[l] == tag_reserved[l]) next_tag[l] = (next_tag[l] + 1) % TRACK_SLOTS;
    tag = next_tag[l];
    next_tag[l] = (next_tag[l] + 1) % TRACK_SLOTS;
    return tag;
  endfunction

  function automatic void push_word(int l, bit sop, bit eop, int tag, bit [31:0] data, realtime not_before);
    link_word_t w;
    w.sop = sop;
    w.eop = eop;
    w.tag = 4'(tag);
    w.data = data;
    w.not_before = longint'(not_before * 1000.0);
    link_q[l] = {link_q[l], w};
  endfunction

  // Primitive packet; with keep_last the last word is returned instead of queued
  // The words are queued by one call in a loop, since the bench compiler copies a
  // function into every place that calls it
  function automatic void push_packet(int l, int tag, longint ext_frame, prim_t prims[$], realtime not_before);
    bit [31:0] words[$];
    words.push_back(32'(ext_frame * 64));
    words.push_back({4'd0, 12'd0, 16'(prims.size())});
    foreach (prims[i]) words.push_back({prims[i].id, 8'(prims[i].bin), prims[i].fine});
    foreach (words[i]) push_word(l, i == 0, i != 0 && i == words.size() - 1, tag, words[i], not_before);
  endfunction

  function automatic void push_config(int l, bit [15:0] addr[$], bit [15:0] data[$], realtime not_before);
    int tag;
    tag = take_tag(l);
    if (debug) foreach (addr[i]) $display("%0.1f config on link %0d: %h = %h", $realtime, l, addr[i], data[i]);
    begin
      bit [31:0] words[$];
      words.push_back($urandom());
      words.push_back({4'd1, 12'd0, 16'(addr.size())});
      foreach (addr[i]) words.push_back({addr[i], data[i]});
      foreach (words[i]) push_word(l, i == 0, i != 0 && i == words.size() - 1, tag, words[i], not_before);
    end
  endfunction

  // Random primitives in sorted bins; reference links avoid the bins of burst events
  function automatic void random_prims(int l, longint ext_frame, int count, output prim_t prims[$]);
    int bins_list[$];
    prims.delete();
    for (int i = 0; i < count; i++) bins_list.push_back($urandom_range(0, 63));
    bins_list.sort();
    foreach (bins_list[i]) begin
      prim_t p;
      longint internal;
      internal = (ext_frame + models[0].base) * 64 + bins_list[i];
      if (models[0].cfg().ref_links[l] && forbid_bin.exists(internal)) continue;
      p.id = random_id();
      p.bin = bins_list[i];
      p.fine = 8'($urandom_range(0, 255));
      prims.push_back(p);
    end
  endfunction

  // Distinct bins drawn from a set, in order
  function automatic void prims_from_bins(int l, longint ext_frame, int bins_list[$], output prim_t prims[$]);
    prims.delete();
    bins_list.sort();
    foreach (bins_list[i]) begin
      prim_t p;
      longint internal;
      internal = (ext_frame + models[0].base) * 64 + bins_list[i];
      if (models[0].cfg().ref_links[l] && forbid_bin.exists(internal)) continue;
      p.id = random_id();
      p.bin = bins_list[i];
      p.fine = 8'($urandom_range(0, 255));
      prims.push_back(p);
    end
  endfunction

  // CONFIGURATION
  bit [15:0] cfg_addr[$];
  bit [15:0] cfg_data[$];

  function automatic void cfg_add(int addr, int data);
    cfg_addr.push_back(16'(addr));
    cfg_data.push_back(16'(data));
  endfunction

  function automatic int mask_addr(int m, int l, int k);
    return 'h1000 + 64 * m + 4 * l + k;
  endfunction

  // Mask 0 fires on every search; the others get random conditions
  function automatic void random_masks(int masks_used, bit allow_downscale);
    bit [15:0] enable;
    enable = 16'd1;
    for (int m = 1; m < masks_used; m++) begin
      int l;
      if ($urandom_range(0, 3) != 0) enable[m] = 1'b1;
      l = $urandom_range(0, 11);
      cfg_add(mask_addr(m, l, 0), 16'd1 << $urandom_range(0, 15));
      if ($urandom_range(0, 1) == 0) begin
        l = $urandom_range(0, 11);
        cfg_add(mask_addr(m, l, 1), 16'd1 << $urandom_range(0, 15));
      end
      if ($urandom_range(0, 1) == 0) begin
        l = $urandom_range(0, 11);
        cfg_add(mask_addr(m, l, 2), $urandom_range(1, 3));
      end
      if (allow_downscale && $urandom_range(0, 1) == 0) cfg_add('h0100 + m, $urandom_range(2, 5));
    end
    cfg_add('h0002, enable);
  endfunction

  // Writes the collected registers, split over links 0 and 6 at once, and waits for them
  task automatic write_config(bit two_links);
    bit [15:0] a0[$];
    bit [15:0] d0[$];
    bit [15:0] a1[$];
    bit [15:0] d1[$];
    foreach (cfg_addr[i]) begin
      // Control and reference links first, on link 0, so the masks cannot see older values
      if (two_links && i >= 2 && i % 2 == 1 && cfg_addr[i] != 16'h0002) begin
        a1.push_back(cfg_addr[i]);
        d1.push_back(cfg_data[i]);
      end else begin
        a0.push_back(cfg_addr[i]);
        d0.push_back(cfg_data[i]);
      end
    end
    if (a0.size() > 0) push_config(0, a0, d0, $realtime);
    if (a1.size() > 0) push_config(6, a1, d1, $realtime);
    cfg_addr.delete();
    cfg_data.delete();
    wait_links_idle();
    repeat (80) @(posedge core_clk);
  endtask

  // BRING-UP
  longint next_ext[12];

  // Both resets, then the experiment reset ends, a timestamp reset, and the core reset ends
  task automatic power_up();
    // A random start can hold the reset synchronizers' outputs low already.
    // An asynchronous reset acts in simulation only on a falling edge, so the
    // registers behind them would keep their random values. Both resets
    // therefore stay inactive until the synchronizers have released, and then
    // fall. Until then the design's assertions and the output monitor judge
    // nothing.
    $assertoff(0, dut);
    exp_ts_reset = 1'b0;
    exp_burst_start = 1'b0;
    exp_burst_end = 1'b0;
    trig_choke = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    link_valid = '0;
    link_sop = '0;
    link_eop = '0;
    link_tag = '0;
    link_data = '0;
    core_rst_n = 1'b1;
    exp_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    repeat (4) @(posedge exp_clk);
    #0.5;
    core_rst_n = 1'b0;
    exp_rst_n = 1'b0;
    powered = 1'b1;
    models[0].exp_reset_assert(0);
    models[1].exp_reset_assert(0);
    repeat (6) @(posedge exp_clk);
    exp_reset_release();
    repeat (4) @(posedge exp_clk);
    exp_pulse(0);
    repeat (20) @(posedge core_clk);
    $asserton(0, dut);
    core_reset_release();
    wait_started();
  endtask

  // Waits out the start window and one more frame, then sets every link's first frame
  task automatic wait_started();
    realtime t_release;
    t_release = $realtime;
    wait_until(t_release + START_MAX + 16.0);
    wait_until(frame_start(ext_frame_now() + 1) + 40.0);
    for (int l = 0; l < link_count; l++) next_ext[l] = ext_frame_now();
  endtask

  task automatic setup(int window, int timeout, bit [11:0] ref_links, int masks_used, bit allow_downscale);
    cfg_add('h0000, window | (timeout << 4));
    cfg_add('h0001, ref_links);
    random_masks(masks_used, allow_downscale);
    write_config(1);
  endtask

  // TRAFFIC
  int  prims_per_packet = 8;
  int  ref_bins_per_frame = 0;
  bit  link_active[12];
  int  stall_link = -1;
  longint stall_frame = -1;
  int  stall_frames = 0;
  link_word_t stalled_word;
  bit  stall_pending;
  realtime stall_release_time;
  bit  edge_hits;                // hits at bins 0 and 63 on every link
  int  extra_ref_bins[$];        // bins that the reference links also hit
  int  extra_ref_frames = 0;     // frames that still get them
  bit  refs_quiet;               // reference links send empty packets

  // Sends one packet for frame E on each active link during frame E+1
  task automatic traffic(int frames);
    for (int k = 0; k < frames; k++) begin
      wait_until(frame_start(next_ext[0] + 1) + 8.0);
      traffic_frame();
    end
  endtask

  // The packets of one frame, a function so that the bench compiler keeps
  // one copy of it instead of one at every call of the timed task above
  function automatic void traffic_frame();
    longint e;
    int ref_set[$];
    if (ref_bins_per_frame > 0) begin
      int pool[$];
      for (int b = 0; b < 64; b++) pool.push_back(b);
      pool.shuffle();
      for (int b = 0; b < ref_bins_per_frame; b++) ref_set.push_back(pool[b]);
    end
    for (int l = 0; l < link_count; l++) begin
      prim_t prims[$];
      int tag;
      if (!link_active[l]) continue;
      e = next_ext[l];
      if (refs_quiet && models[0].cfg().ref_links[l]) begin
        push_packet(l, take_tag(l), e, prims, $realtime);
        next_ext[l] = e + 1;
        continue;
      end
      if (ref_set.size() > 0 && models[0].cfg().ref_links[l]) begin
        int mine[$];
        int first_ref;
        int ref_count;
        first_ref = 0;
        for (int r = 0; r < l; r++) if (models[0].cfg().ref_links[r]) first_ref++;
        ref_count = $countones(models[0].cfg().ref_links);
        // Two reference links share the set so that together they cover it, and more
        // reference links split it into separate bins
        for (int b = 0; b < ref_set.size(); b++) begin
          if (ref_count > 2) begin
            if (b * ref_count / ref_set.size() == first_ref) mine.push_back(ref_set[b]);
          end
          else if (ref_set.size() <= prims_per_packet) mine.push_back(ref_set[b]);
          else if (first_ref % 2 == 0 && b < prims_per_packet) mine.push_back(ref_set[b]);
          else if (first_ref % 2 == 1 && b >= ref_set.size() - prims_per_packet) mine.push_back(ref_set[b]);
        end
        prims_from_bins(l, e, mine, prims);
      end else if (extra_ref_frames > 0 && models[0].cfg().ref_links[l]) begin
        int mine[$];
        for (int i = 0; i < prims_per_packet; i++) mine.push_back($urandom_range(0, 63));
        foreach (extra_ref_bins[i]) mine.push_back(extra_ref_bins[i]);
        prims_from_bins(l, e, mine, prims);
      end else begin
        random_prims(l, e, prims_per_packet, prims);
      end
      if (edge_hits) begin
        prim_t p0;
        prim_t p63;
        p0.id = random_id();
        p0.bin = 0;
        p0.fine = 8'($urandom_range(0, 255));
        p63.id = random_id();
        p63.bin = 63;
        p63.fine = 8'($urandom_range(0, 255));
        prims.push_front(p0);
        prims.push_back(p63);
      end
      tag = take_tag(l);
      push_packet(l, tag, e, prims, $realtime);
      if (l == stall_link && e == stall_frame) begin
        // The last word waits, so this link holds the frontier
        stalled_word = link_q[l][link_q[l].size() - 1];
        tag_reserved[l] = tag;
        if (link_q[l].size() > 1) link_q[l] = link_q[l][0:$-1];
    else link_q[l] = {};
        stall_pending = 1;
      end
      if (stall_pending && l == stall_link && e == stall_frame + stall_frames) begin
        stalled_word.not_before = longint'($realtime * 1000.0);
        link_q[l] = {stalled_word, link_q[l]};
        tag_reserved[l] = -1;
        stall_pending = 0;
        stall_release_time = $realtime;
      end
      next_ext[l] = e + 1;
    end
    if (extra_ref_frames > 0) extra_ref_frames--;
  endfunction

  // Empty packets that close the next frames on every link, so the frontier passes the present
  task automatic flush(int frames);
    prim_t none[$];
    for (int k = 0; k < frames; k++) begin
      for (int l = 0; l < link_count; l++) begin
        push_packet(l, take_tag(l), next_ext[l], none, $realtime);
        next_ext[l]++;
      end
    end
    wait_links_idle();
  endtask

  // Waits until the output has been quiet for a while
  task automatic drain(int quiet_cycles);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge core_clk);
      if (trig_valid === 1'b1) quiet = 0;
      else quiet++;
    end
  endtask

  // Burst event at a time that no reference bin may share
  task automatic burst_pulse(bit start);
    longint stamp;
    while ($realtime < last_event_edge + 8.0 * EXP_PERIOD) @(posedge exp_clk);
    stamp = exp_now() + 2;
    for (longint s = stamp - 1; s <= stamp + 2; s++) forbid_bin[models[0].base * 64 + s] = 1;
    exp_pulse(start ? 1 : 2);
  endtask

  task automatic end_of_run_drain();
    flush(3);
    drain(2000);
  endtask

  // MODEL TIME
  // With model_ticks the models follow the time every 100 cycles, not only at link words,
  // because a timeout moves the frontier in the quiet part of a frame, and a packet that
  // opens the frame below the current one meets the span limit of that frontier.
  bit model_ticks;

  always @(posedge core_clk) begin
    if (model_ticks && cycle % 100 == 0) begin
      models[0].advance($realtime + core_period);
      models[1].advance($realtime + core_period);
    end
  end

  // TESTS
  // Mean cycles between physics words while the search is saturated
  real search_interval;
  bit  expect_skips;

  task automatic measure_interval(realtime t_from);
    int first;
    int last;
    int count;
    first = -1;
    last = -1;
    count = 0;
    foreach (obs[i]) begin
      if (obs_t[i] < t_from) continue;
      if (obs[i][63:60] == 4'd2) break;
      if (obs[i][63:60] != 4'd0) continue;
      if (first < 0) first = i;
      last = i;
      count++;
    end
    if (count < 100) begin
      fail($sformatf("only %0d physics words in the saturated window", count));
      return;
    end
    search_interval = (obs_t[last] - obs_t[first]) / core_period / real'(count - 1);
    $display("saturated window: %0d physics words from %0.1f to %0.1f ns", count, obs_t[first], obs_t[last]);
    $display("FIGURE search_interval_cycles %0.3f", search_interval);
    if (search_interval > 4.0) fail($sformatf("search interval %0.3f cycles is above 4.0", search_interval));
  endtask

  // WORKLOAD
  // Links 0 and 1 (both in partition 0) carry 50 references a frame together for 28
  // frames, a little above the operating limit of one every four cycles (49.9 a frame).
  // Link 11 holds one frame open for seven frames, so the search then runs with a
  // backlog that the references refill a little faster than it drains.
  task automatic test_workload();
    setup(1, 10, 12'b0000_0000_0011, 16, 1);
    prims_per_packet = 46;
    ref_bins_per_frame = 50;
    burst_pulse(1);
    traffic(2);
    stall_link = 11;
    stall_frame = next_ext[11] + 2;
    stall_frames = 7;
    traffic(24);
    burst_pulse(0);
    traffic(2);
    end_of_run_drain();
    measure_interval(stall_release_time + 400.0);
  endtask

  // LATENCY
  // One reference a frame on link 3, at bin 0, so that the scan already waits at its row
  // when the frame completes. Links 9, 10 and 11 of partition 3 take turns to send the last
  // packet of each frame, about 100 cycles into the next frame, after every other link.
  // Eight frames first let the scan reach the present. Sixteen frames then end with each
  // closing shape, its last word once in each cycle of the four-cycle schedule. Link 3
  // itself then completes four frames with its reference in the last word. A train
  // follows under search load: link 3 sends 40 references in one frame and then ends four
  // packets, each holding one bin, in four consecutive words, each last word in a new bin.
  // Last, W falls from 1 to 0 four times while the scan of link 3 holds back bin 63 of a
  // completed frame, with the configuration word in each cycle of the schedule. The scan
  // limit does not depend on W, so the bin must wait for the next frame.
  localparam int SHAPE_EMPTY = 0;
  localparam int SHAPE_ONE = 1;
  localparam int SHAPE_MERGE = 2;
  localparam int SHAPE_NEW_BIN = 3;
  localparam int SHAPE_REFERENCE = 4;
  localparam int SHAPE_TRAIN = 5;
  localparam int SHAPE_COUNT = 6;
  int shape_count = 5;          // the shapes without contention, as a variable loop bound
  int close_range = 64;         // closes tried at the block's ports

  // Port registers and fixed steps, in cycles, from the Partition interface
  // Input register and front_oldest register around the link unit
  localparam int CLOSE_PORT_CYCLES = 2;
  // Link reference at the merge 4 cycles after its scan read, and ref_valid 2 after that
  localparam int SCAN_TO_REF_VALID = 6;

  // The block's ports show neither the close nor the scan read, and no input moves the
  // scan limit but a frontier step, so the counts at the block's ports rest on two path
  // lengths without the close. The first scan read comes in the first scan cycle at least
  // FRONT_TO_READ cycles after front_oldest steps: top minimum, front_global register,
  // scan limit register. Scan cycles are every other cycle, two of them in the trigger
  // word's cycle of four. The trigger word comes in the first cycle of its own cycle of
  // four at least READ_TO_TRIGGER cycles after the read. Where the probe is built in, the
  // run checks both on every sample.
  localparam int FRONT_TO_READ = 3;
  localparam int READ_TO_TRIGGER = 18;

  typedef struct {
    int      shape;
    int      link;
    longint  frame;          // internal frame that the last word completes
    realtime eop;            // edge that samples the last word at the block port
    realtime trigger;        // first edge that sees its trigger word, 0 for none
  } close_sample_t;

  close_sample_t close_samples[$];

  // Partition port events, reported only by the probe of the simulator regression,
  // because the sign-off bench may not reach inside the design
  bit      port_probe_attached;
  bit      port_record;
  realtime port_time[$];
  int      port_part[$];
  int      port_kind[$];       // 0 front_oldest changed, 1 ref_valid
  longint  port_value[$];

  function automatic void port_event(int part, int kind, longint value);
    if (!port_record) return;
    port_time.push_back($realtime);
    port_part.push_back(part);
    port_kind.push_back(kind);
    port_value.push_back(value);
  endfunction

  function automatic longint edge_index(realtime t);
    return longint'($floor(t / core_period + 0.5));
  endfunction

  // First front_oldest of the partition past the frame, at or after the last word
  function automatic int port_close(int part, longint frame, realtime eop);
    foreach (port_time[i]) begin
      if (port_time[i] < eop || port_kind[i] != 0 || port_part[i] != part) continue;
      if ($signed(26'(port_value[i] - frame)) > 0) return int'(edge_index(port_time[i]) - edge_index(eop));
    end
    return -1;
  endfunction

  // Scan read of a reference bin, from its ref_valid at the partition port
  function automatic longint port_scan_read(int part, longint bin, realtime after);
    foreach (port_time[i]) begin
      if (port_time[i] < after || port_kind[i] != 1 || port_part[i] != part) continue;
      if (32'(port_value[i]) == 32'(bin)) return edge_index(port_time[i]) - SCAN_TO_REF_VALID;
    end
    return -1;
  endfunction

  // Waits for a word that ends a packet on the link, and returns its edge
  task automatic wait_eop(int l, output realtime t);
    realtime seen;
    seen = last_eop_time[l];
    while (last_eop_time[l] == seen) @(negedge core_clk);
    t = last_eop_time[l];
  endtask

  // Returns at a falling edge after which a packet, its words four cycles apart, ends in
  // the given cycle of four
  task automatic wait_phase(int phase);
    do @(negedge core_clk);
    while (int'((cycle + 9) % 4) != phase);
  endtask

  // First trigger word after an edge, and the count of them
  function automatic realtime trigger_after(realtime t, output int count);
    realtime first;
    count = 0;
    first = 0.0;
    foreach (rise_time[i]) begin
      if (rise_time[i] <= t) continue;
      if (count == 0) first = rise_time[i];
      count++;
    end
    return first;
  endfunction

  // W RISES WHILE THE SCAN WAITS
  // Link 3 has scanned up to the frontier when W = 1 takes effect, so its next bin
  // lies one above the new scan limit. Every bin that it hits in the three frames
  // after that must still give a search. Only mask 0 is enabled, so the wider
  // window changes no trigger word.
  task automatic window_rise();
    cfg_add('h0000, 1 | (4 << 4));
    write_config(0);
    traffic(3);
  endtask

  // Frames whose last packet has one of the closing shapes
  task automatic latency_shapes();
    prim_t none[$];
    for (int k = 0; k < 24; k++) begin
      longint e;
      prim_t one[$];
      prim_t last[$];
      prim_t p;
      int m;
      int shape;
      int closer;
      int count;
      close_sample_t s;
      m = k - 8;
      e = next_ext[0];
      closer = 9 + k % 3;
      shape = (m < 0) ? SHAPE_ONE : m / 4;
      wait_until(frame_start(e + 1) + 8.0);
      rise_time.delete();
      rise_word.delete();
      record_rises = 1;
      for (int l = 0; l < link_count; l++) begin
        p.id = random_id();
        p.bin = (l == 3) ? 0 : $urandom_range(0, 63);
        p.fine = 8'($urandom_range(0, 255));
        one.delete();
        one.push_back(p);
        if (l == 3) push_packet(l, take_tag(l), e, one, $realtime);
        else if (l != closer) push_packet(l, take_tag(l), e, none, $realtime);
        next_ext[l] = e + 1;
      end
      last.delete();
      p.id = random_id();
      p.bin = $urandom_range(0, 62);
      p.fine = 8'($urandom_range(0, 255));
      if (shape != SHAPE_EMPTY) last.push_back(p);
      if (shape == SHAPE_NEW_BIN) p.bin = $urandom_range(p.bin + 1, 63);
      p.id = random_id();
      p.fine = 8'($urandom_range(0, 255));
      if (shape == SHAPE_MERGE || shape == SHAPE_NEW_BIN) last.push_back(p);

      // Every word is four cycles after the one before, so the last word falls in the cycle of four
      // that the first would
      wait_until($realtime + 800.0);
      if (m >= 0) wait_phase(m % 4);
      push_packet(closer, take_tag(closer), e, last, $realtime);
      wait_eop(closer, s.eop);
      wait_links_idle();
      repeat (60) @(posedge core_clk);
      if (m < 0) continue;
      s.shape = shape;
      s.link = closer;
      s.frame = e + models[0].base;
      s.trigger = trigger_after(s.eop, count);
      if (count != 1 || rise_word[0][63:60] != 4'd0) fail($sformatf("frame %0d gave %0d trigger words instead of one", e, count));
      close_samples.push_back(s);
    end
    record_rises = 0;
  endtask

  // Link 3 completes frame e last with its reference in bin 0 in the last word, once in
  // each cycle of the schedule. Its packet of e + 1, opened ahead, ends four cycles later
  // with a primitive in bin 0 of e + 1. The scan then reaches the row of frame e while the
  // write of e + 1 waits alone in the write queue, and only a queued write of its own row
  // may hold it back.
  task automatic latency_reference_close();
    prim_t none[$];
    for (int k = 0; k < pass_count_4; k++) begin
      longint e;
      int tags[2];
      int count;
      close_sample_t s;
      e = next_ext[0];
      wait_until(frame_start(e + 1) + 8.0);
      rise_time.delete();
      rise_word.delete();
      record_rises = 1;
      for (int l = 0; l < link_count; l++) begin
        if (l == 3) continue;
        push_packet(l, take_tag(l), e, none, $realtime);
        push_packet(l, take_tag(l), e + 1, none, $realtime);
        next_ext[l] = e + 2;
      end
      for (int f = 0; f < 2; f++) begin
        tags[f] = take_tag(3);
        push_word(3, 1, 0, tags[f], 32'((e + f) * 64), $realtime);
        push_word(3, 0, 0, tags[f], {4'd0, 12'd0, 16'd1}, $realtime);
      end
      next_ext[3] = e + 2;

      wait_until($realtime + 800.0);
      wait_phase(k);
      for (int f = 0; f < 2; f++) push_word(3, 0, 1, tags[f], {random_id(), 8'd0, 8'($urandom_range(0, 255))}, $realtime);
      wait_eop(3, s.eop);
      wait_links_idle();
      repeat (100) @(posedge core_clk);
      s.shape = SHAPE_REFERENCE;
      s.link = 3;
      s.frame = e + models[0].base;
      s.trigger = trigger_after(s.eop, count);
      if (count != 2 || rise_word[0][63:60] != 4'd0) fail($sformatf("frames %0d and %0d gave %0d trigger words instead of two", e, e + 1, count));
      close_samples.push_back(s);
    end
    record_rises = 0;
  endtask

  // Four packets of link 3 end in consecutive words while its 40 references of the frame
  // before keep a search in every four cycles
  task automatic latency_train();
    prim_t none[$];
    prim_t many[$];
    prim_t held[4][$];
    int    tags[4];
    longint e;
    int bins_list[$];
    e = next_ext[0];
    wait_until(frame_start(e + 1) + 8.0);
    for (int l = 0; l < link_count; l++) begin
      if (l == 3) continue;
      for (int f = 0; f < 5; f++) push_packet(l, take_tag(l), e + f, none, $realtime);
      next_ext[l] = e + 5;
    end
    for (int b = 0; b < 64; b++) bins_list.push_back(b);
    bins_list.shuffle();
    bins_list = bins_list[0:39];
    prims_from_bins(3, e, bins_list, many);
    push_packet(3, take_tag(3), e, many, $realtime);
    for (int f = 0; f < 4; f++) begin
      prim_t p;
      bit [31:0] words[$];
      p.id = random_id();
      p.bin = $urandom_range(0, 31);
      p.fine = 8'($urandom_range(0, 255));
      tags[f] = take_tag(3);
      push_word(3, 1, 0, tags[f], 32'((e + 1 + f) * 64), $realtime);
      push_word(3, 0, 0, tags[f], {4'd0, 12'd0, 16'd2}, $realtime);
      push_word(3, 0, 0, tags[f], {p.id, 8'(p.bin), p.fine}, $realtime);
      p.id = random_id();
      p.bin = $urandom_range(p.bin + 1, 63);
      p.fine = 8'($urandom_range(0, 255));
      held[f].push_back(p);
    end
    foreach (held[f]) push_word(3, 0, 1, tags[f], {held[f][0].id, 8'(held[f][0].bin), held[f][0].fine}, $realtime);
    next_ext[3] = e + 5;
    for (int f = 0; f < 5; f++) begin
      close_sample_t s;
      wait_eop(3, s.eop);
      if (f == 0) continue;
      s.shape = SHAPE_TRAIN;
      s.link = 3;
      s.frame = e + f + models[0].base;
      s.trigger = 0.0;
      close_samples.push_back(s);
    end
    wait_links_idle();
    drain(100);
  endtask

  // W falls from 1 to 0 while the scan holds back bin 63 of a completed frame, and no
  // trigger word may leave until the next frame completes
  task automatic latency_window_fall();
    prim_t none[$];
    cfg_add('h0000, 1 | (4 << 4));
    write_config(0);
    for (int k = 0; k < 4; k++) begin
      longint e;
      prim_t one[$];
      prim_t p;
      bit [15:0] addr[$];
      bit [15:0] data[$];
      realtime t;
      int count;
      e = next_ext[0];
      wait_until(frame_start(e + 1) + 8.0);
      p.id = random_id();
      p.bin = 63;
      p.fine = 8'($urandom_range(0, 255));
      one.push_back(p);
      for (int l = 0; l < link_count; l++) begin
        if (l == 3) push_packet(l, take_tag(l), e, one, $realtime);
        else push_packet(l, take_tag(l), e, none, $realtime);
        next_ext[l] = e + 1;
      end
      wait_links_idle();
      // The word of the bin held in the round before, which this frame released
      repeat (60) @(posedge core_clk);
      rise_time.delete();
      rise_word.delete();
      record_rises = 1;
      repeat (40) @(posedge core_clk);
      addr.push_back(16'h0000);
      data.push_back(16'(4 << 4));
      wait_phase(k);
      push_config(0, addr, data, $realtime);
      wait_eop(0, t);
      repeat (60) @(posedge core_clk);
      record_rises = 0;
      void'(trigger_after(t, count));
      if (rise_time.size() != 0) begin
        fail($sformatf("bin 63 of frame %0d gave %0d trigger words after W fell, %0d before, with frame %0d open", e, count, rise_time.size() - count, e + 1));
      end
      if (k < 3) begin
        cfg_add('h0000, 1 | (4 << 4));
        write_config(0);
      end
    end
  endtask

  task automatic test_latency();
    bit close_exact[SHAPE_COUNT];
    int close_most[SHAPE_COUNT];
    int close_least[SHAPE_COUNT];
    int top_close[SHAPE_COUNT];
    int trigger_phase;
    int trigger_most;
    int trigger_top;
    int close_figure;
    int close_top;
    setup(0, 4, 12'b0000_0000_1000, 1, 0);
    burst_pulse(1);
    port_record = 1;
    latency_shapes();
    latency_reference_close();
    latency_train();
    latency_window_fall();
    port_record = 0;
    window_rise();
    burst_pulse(0);
    end_of_run_drain();

    // Cycle of four of the trigger words, which every sample without contention shares
    trigger_phase = -1;
    foreach (close_samples[i]) begin
      int phase;
      if (close_samples[i].shape == SHAPE_TRAIN) continue;
      phase = int'(edge_index(close_samples[i].trigger) % 4);
      if (trigger_phase < 0) trigger_phase = phase;
      else if (phase != trigger_phase) fail($sformatf("trigger words in cycles %0d and %0d of four", trigger_phase, phase));
    end

    // Closes at the block's ports: a close C fits a sample when the path lengths above
    // give its trigger word from its last word
    foreach (top_close[h]) top_close[h] = -1;
    for (int h = 0; h < shape_count; h++) begin
      bit fits[64];
      bit any_sample;
      int loosest;
      any_sample = 0;
      for (int c = 0; c < close_range; c++) fits[c] = 1;
      loosest = -1;
      foreach (close_samples[i]) begin
        close_sample_t s;
        bit fits_one[64];
        s = close_samples[i];
        if (s.shape != h) continue;
        any_sample = 1;
        for (int c = 0; c < close_range; c++) begin
          fits_one[c] = trigger_edge(scan_read_edge(edge_index(s.eop) + CLOSE_PORT_CYCLES + c, trigger_phase), trigger_phase) == edge_index(s.trigger);
          if (fits_one[c] && c > loosest) loosest = c;
          fits[c] = fits[c] & fits_one[c];
        end
        $display("%0s on link %0d, last word in cycle %0d of four: trig_valid after %0d cycles", shape_text(h), s.link,
                 int'(edge_index(s.eop) % 4), int'(edge_index(s.trigger) - edge_index(s.eop)));
      end
      if (!any_sample) continue;
      // One close fits every sample of a shape whose close does not depend on the
      // cycle of four. Otherwise the largest that fits any sample bounds it.
      for (int c = 0; c < close_range; c++) if (fits[c]) top_close[h] = c;
      close_exact[h] = top_close[h] >= 0;
      if (top_close[h] < 0) begin
        top_close[h] = loosest;
        $display("%0s: no one close fits all samples, bound from each alone", shape_text(h));
      end
      if (top_close[h] < 0) fail($sformatf("no frame close fits the trigger times of %0s", shape_text(h)));
      $display("%0s: frame close %0d cycles at the block's ports", shape_text(h), top_close[h]);
    end
    close_top = 0;
    foreach (top_close[h]) if (top_close[h] > close_top) close_top = top_close[h];

    // Both shapes end with one primitive, and the scan waits only for a queued write of its
    // own row, so the write of another row behind the last word must not change the close
    if (!close_exact[SHAPE_REFERENCE] || top_close[SHAPE_REFERENCE] != top_close[SHAPE_ONE]) begin
      fail($sformatf("%0s: frame close %0d cycles at the block's ports, against %0d after %0s", shape_text(SHAPE_REFERENCE),
                     top_close[SHAPE_REFERENCE], top_close[SHAPE_ONE], shape_text(SHAPE_ONE)));
    end

    // Scan read to trig_valid at the block's ports, from each sample's close
    trigger_top = 0;
    foreach (close_samples[i]) begin
      close_sample_t s;
      int cycles;
      s = close_samples[i];
      if (s.shape == SHAPE_TRAIN || top_close[s.shape] < 0) continue;
      cycles = int'(edge_index(s.trigger) - scan_read_edge(edge_index(s.eop) + CLOSE_PORT_CYCLES + top_close[s.shape], trigger_phase));
      if (cycles > trigger_top) trigger_top = cycles;
    end

    // Closes and scan reads at the partition ports
    close_figure = close_top;
    trigger_most = trigger_top;
    if (port_probe_attached) begin
      foreach (close_most[h]) begin
        close_most[h] = -1;
        close_least[h] = 1000;
      end
      trigger_most = 0;
      foreach (close_samples[i]) begin
        close_sample_t s;
        int close;
        s = close_samples[i];
        close = port_close(s.link / 3, s.frame, s.eop);
        if (close < 0) begin
          fail($sformatf("no frontier step at partition %0d after %0s on link %0d", s.link / 3, shape_text(s.shape), s.link));
          continue;
        end
        close = close - CLOSE_PORT_CYCLES;
        if (close > close_most[s.shape]) close_most[s.shape] = close;
        if (close < close_least[s.shape]) close_least[s.shape] = close;
        if (s.shape != SHAPE_TRAIN) begin
          longint read;
          longint front;
          read = port_scan_read(1, s.frame * 64, s.eop);
          front = edge_index(s.eop) + CLOSE_PORT_CYCLES + close;
          if (read < 0) fail($sformatf("no reference of frame %0d at partition 1", s.frame));
          else begin
            longint first_read;
            // The two path lengths that the counts at the block's ports rest on. The write
            // behind a reference in the last word may take the first scan cycle where that
            // is phase 1, in which writes go first, and the read then takes the next.
            first_read = scan_read_edge(front, trigger_phase);
            if (read != first_read && !(s.shape == SHAPE_REFERENCE && read == first_read + 2)) begin
              fail($sformatf("scan read %0d cycles after the frontier step, where %0d are taken", read - front, first_read - front));
            end
            if (edge_index(s.trigger) != trigger_edge(read, trigger_phase)) begin
              fail($sformatf("trig_valid %0d cycles after the scan read, where %0d are taken", edge_index(s.trigger) - read, trigger_edge(read, trigger_phase) - read));
            end
            if (int'(edge_index(s.trigger) - read) > trigger_most) trigger_most = int'(edge_index(s.trigger) - read);
          end
        end
      end
      close_figure = 0;
      for (int h = 0; h <= shape_count; h++) begin
        $display("%0s: frame close %0d to %0d cycles at the link unit", shape_text(h), close_least[h], close_most[h]);
        if (close_most[h] > close_figure) close_figure = close_most[h];
        // The two ways of counting rest on different port registers, so each checks the other
        if (h != SHAPE_TRAIN && (close_exact[h] ? top_close[h] != close_most[h] : top_close[h] < close_most[h])) begin
          fail($sformatf("a close of %0d cycles at the block's ports against %0d at the partition ports after %0s", top_close[h], close_most[h], shape_text(h)));
        end
      end
      $display("scan read to trig_valid at most %0d cycles at the partition ports, %0d at the block's ports", trigger_most, trigger_top);
      if (trigger_most != trigger_top) fail($sformatf("trigger latency %0d cycles at the partition ports against %0d at the block's ports", trigger_most, trigger_top));
    end
    $display("FIGURE trigger_latency_cycles %0d", trigger_most);
    $display("FIGURE frame_close_cycles %0d", close_figure);
    if (trigger_most > 22) fail($sformatf("trigger latency %0d cycles is above 22", trigger_most));
    if (close_figure > 4) fail($sformatf("frame close %0d cycles is above 4", close_figure));

    // End-to-end spread of each shape without contention
    for (int h = 0; h < shape_count; h++) begin
      int least;
      int most;
      least = 1000;
      most = 0;
      foreach (close_samples[i]) begin
        int cycles;
        if (close_samples[i].shape != h) continue;
        cycles = int'(edge_index(close_samples[i].trigger) - edge_index(close_samples[i].eop));
        if (cycles < least) least = cycles;
        if (cycles > most) most = cycles;
      end
      $display("%0s to trig_valid: %0d to %0d cycles", shape_text(h), least, most);
      if (most - least > 3) fail($sformatf("latency spread %0d to %0d cycles after %0s without contention", least, most, shape_text(h)));
    end
  endtask

  // First scan read after a frontier step at the partition ports
  function automatic longint scan_read_edge(longint front, int phase);
    longint read;
    read = front + FRONT_TO_READ;
    if ((read - phase) % 2 != 0) read++;
    return read;
  endfunction

  // Trigger word of a scan read
  function automatic longint trigger_edge(longint read, int phase);
    longint t;
    t = read + READ_TO_TRIGGER;
    while (t % 4 != phase) t++;
    return t;
  endfunction

  function automatic string shape_text(int shape);
    case (shape)
      SHAPE_EMPTY: return "an empty packet";
      SHAPE_ONE: return "one primitive";
      SHAPE_MERGE: return "a last primitive into the held bin";
      SHAPE_NEW_BIN: return "a last primitive in a new bin";
      SHAPE_REFERENCE: return "a reference in the last word with a write behind it";
      default: return "a train of four packets under search load";
    endcase
  endfunction

  // LINK ERRORS
  // Every error of the specification's list once or twice, each on a link of its own,
  // then clean frames, a burst end and a second burst whose counters must read zero.
  task automatic normal_packet(int l, longint e);
    prim_t prims[$];
    random_prims(l, e, prims_per_packet, prims);
    push_packet(l, take_tag(l), e, prims, $realtime);
  endtask

  // One frame in which every link makes the error of its own kind, shifted by six links
  // in the second round, so that every error meets two partitions
  task automatic error_frame(int round);
    longint e;
    int tag;
    prim_t prims[$];
    prim_t none[$];
    e = next_ext[0];
    wait_until(frame_start(e + 1) + 8.0);
    for (int l = 0; l < link_count; l++) begin
      // a tag of TRACK_SLOTS or more on every link, then the error of this round
      push_word(l, 1'b0, 1'b0, 4 + (l + round) % 12, $urandom(), $realtime);
      case ((l + 6 * round) % 12)
        2: begin
          // seventeen primitives in bin 40, whose hit count saturates at 15
          random_prims(l, e, 4, prims);
          for (int i = 0; i < prims.size(); i++) begin
            if (prims[i].bin == 40) begin
              prims.delete(i);
              i--;
            end
          end
          for (int i = 0; i < 17; i++) begin
            prim_t p;
            p.id = random_id();
            p.bin = 40;
            p.fine = 8'($urandom_range(0, 255));
            prims.push_back(p);
          end
          // a hit at bin 21, where the dropped primitive of bin 85 on link 7 would land
          for (int i = 0; i < prims.size(); i++) begin
            if (prims[i].bin == 21) begin
              prims.delete(i);
              i--;
            end
          end
          begin
            prim_t p;
            p.id = random_id();
            p.bin = 21;
            p.fine = 8'($urandom_range(0, 255));
            prims.push_back(p);
          end
          prims.sort() with (item.bin);
          push_packet(l, take_tag(l), e, prims, $realtime);
        end
        0: begin
          // tag_range, twice
          normal_packet(l, e);
          push_word(l, 1'b0, 1'b0, 14, $urandom(), $realtime);
          push_word(l, 1'b1, 1'b1, 15, 32'(e * 64), $realtime);
        end
        1: begin
          // sop_open: the first packet is closed with its bins kept
          tag = take_tag(l);
          random_prims(l, e, 3, prims);
          push_word(l, 1'b1, 1'b0, tag, 32'(e * 64), $realtime);
          push_word(l, 1'b0, 1'b0, tag, 32'd5, $realtime);
          foreach (prims[i]) push_word(l, 1'b0, 1'b0, tag, {prims[i].id, 8'(prims[i].bin), prims[i].fine}, $realtime);
          random_prims(l, e + 1, 3, prims);
          push_packet(l, tag, e + 1, prims, $realtime);
          next_ext[l] = e + 1;
        end
        3: begin
          // closed_tag, on the tag after the packet's own
          normal_packet(l, e);
          push_word(l, 1'b0, 1'b0, next_tag[l], $urandom(), $realtime);
        end
        4: begin
          // count_mismatch: eop before the count
          tag = take_tag(l);
          random_prims(l, e, 2, prims);
          push_word(l, 1'b1, 1'b0, tag, 32'(e * 64), $realtime);
          push_word(l, 1'b0, 1'b0, tag, 32'd4, $realtime);
          foreach (prims[i]) push_word(l, 1'b0, i == prims.size() - 1, tag, {prims[i].id, 8'(prims[i].bin), prims[i].fine}, $realtime);
        end
        5: begin
          // count_mismatch: count reached without eop, then closed_tag for the late eop
          tag = take_tag(l);
          random_prims(l, e, 3, prims);
          push_word(l, 1'b1, 1'b0, tag, 32'(e * 64), $realtime);
          push_word(l, 1'b0, 1'b0, tag, 32'd2, $realtime);
          foreach (prims[i]) push_word(l, 1'b0, i == prims.size() - 1, tag, {prims[i].id, 8'(prims[i].bin), prims[i].fine}, $realtime);
        end
        6: begin
          // count_mismatch: unknown packet type, dropped, its words not counted
          tag = take_tag(l);
          push_word(l, 1'b1, 1'b0, tag, 32'(e * 64), $realtime);
          push_word(l, 1'b0, 1'b0, tag, {4'd5, 12'd0, 16'd2}, $realtime);
          push_word(l, 1'b0, 1'b0, tag, $urandom(), $realtime);
          push_word(l, 1'b0, 1'b1, tag, $urandom(), $realtime);
          normal_packet(l, e);
        end
        7: begin
          // bin_range and bin_backwards. Bin 85 lies above the held bin in its low six
          // bits, so it must be dropped by its range alone.
          tag = take_tag(l);
          push_word(l, 1'b1, 1'b0, tag, 32'(e * 64), $realtime);
          push_word(l, 1'b0, 1'b0, tag, 32'd5, $realtime);
          push_word(l, 1'b0, 1'b0, tag, {random_id(), 8'd20, 8'd7}, $realtime);
          push_word(l, 1'b0, 1'b0, tag, {random_id(), 8'd70, 8'd7}, $realtime);
          push_word(l, 1'b0, 1'b0, tag, {random_id(), 8'd85, 8'd7}, $realtime);
          push_word(l, 1'b0, 1'b0, tag, {random_id(), 8'd10, 8'd7}, $realtime);
          push_word(l, 1'b0, 1'b1, tag, {random_id(), 8'd30, 8'd7}, $realtime);
        end
        8: begin
          // frame_skipped: frame e is not sent
          normal_packet(l, e + 1);
          next_ext[l] = e + 1;
        end
        9: begin
          // frame_searched, then frame_span, then the frame itself
          push_packet(l, take_tag(l), e - 1, none, $realtime);
          random_prims(l, e + 20, 2, prims);
          push_packet(l, take_tag(l), e + 20, prims, $realtime);
          normal_packet(l, e);
        end
        10: begin
          // late_close: this packet never ends
          tag = take_tag(l);
          tag_reserved[l] = tag;
          random_prims(l, e, 2, prims);
          push_word(l, 1'b1, 1'b0, tag, 32'(e * 64), $realtime);
          push_word(l, 1'b0, 1'b0, tag, 32'd6, $realtime);
          foreach (prims[i]) push_word(l, 1'b0, 1'b0, tag, {prims[i].id, 8'(prims[i].bin), prims[i].fine}, $realtime);
        end
        11: begin
          // an empty packet is no error, and a sop with eop is a packet without word 1
          push_packet(l, take_tag(l), e, none, $realtime);
          push_word(l, 1'b1, 1'b1, take_tag(l), 32'(e * 64), $realtime);
        end
        default: normal_packet(l, e);
      endcase
      next_ext[l] = next_ext[l] + 1;
    end
  endtask

  task automatic test_errors();
    setup(0, 6, 12'b0000_0000_0100, 8, 1);
    // Masks 14 and 15 need 15 and 16 hits on reference link 2, so only a saturated bin
    // fires mask 14 and none fires mask 15
    cfg_add(mask_addr(14, 2, 2), 15);
    cfg_add(mask_addr(15, 2, 2), 16);
    // Mask 13 fires when link 7 has a hit in the window, which shows a bin that it wrote
    cfg_add(mask_addr(13, 7, 2), 1);
    cfg_add('h0002, models[0].cfg().enable | 16'he000);
    write_config(0);
    prims_per_packet = 6;
    for (int error_pass = 0; error_pass < pass_count_2; error_pass++) begin
      burst_pulse(1);
      traffic(3);
      error_frame(error_pass);
      traffic(10);
      burst_pulse(0);
      traffic(3);
    end
    burst_pulse(1);
    traffic(3);
    burst_pulse(0);
    end_of_run_drain();
  endtask

  // Pushes the tail of a packet later, after its timeout
  task automatic push_later(int l, link_word_t words[$], realtime t);
    fork
      begin
        wait_until(t);
        foreach (words[i]) begin
          link_word_t w;
          w = words[i];
          w.not_before = longint'($realtime * 1000.0);
          link_q[l] = {link_q[l], w};
        end
        while (link_q[l].size() != 0) @(posedge core_clk);
        tag_reserved[l] = -1;
      end
    join_none
  endtask

  // Moves the last n queued words of a link to a later time
  task automatic hold_tail(int l, int n, realtime t);
    link_word_t tail[$];
    tag_reserved[l] = int'(link_q[l][link_q[l].size() - 1].tag);
    for (int i = 0; i < n; i++) begin
      tail.push_front(link_q[l][link_q[l].size() - 1]);
      if (link_q[l].size() > 1) link_q[l] = link_q[l][0:$-1];
      else link_q[l] = {};
    end
    push_later(l, tail, t);
  endtask

  // PACKET THAT SENDS PAST ITS TIMEOUT
  // Every link sends one primitive packet of frame n at the link rate for about nine
  // frames, under a timeout of two frames. Each must close as late once the current frame
  // exceeds n + 2. Its later words count closed_tag, and its bins before the close stay,
  // which mask 15 shows on links 0, 3, 6 and 9. The ports do not show the phase of a word
  // against the design's cycles, so all links use tag 1, and each partition's links start
  // a cycle after those of the partition before.
  function automatic bit [15:0] stream_id(int l);
    return 16'h0010 << (l / 3);
  endfunction

  task automatic stream_past_timeout();
    int timeout;
    int prims_total;
    int zone_first;
    int zone_last;
    int pre_words;
    int tag;
    longint n;
    realtime word_time;
    realtime t_start;
    realtime t_close;
    timeout = 2;
    tag = 1;
    wait_links_idle();
    cfg_add('h0000, int'(models[0].cfg().window) | (timeout << 4));
    for (int l = 0; l < link_count; l += 3) cfg_add(mask_addr(15, l, 0), stream_id(l));
    cfg_add('h0002, models[0].cfg().enable | 16'h8000);
    write_config(0);
    burst_pulse(1);

    // Every link closes frame n - 1 at the start of frame n
    n = ext_frame_now() + 1;
    for (int l = 0; l < link_count; l++) if (next_ext[l] >= n) n = next_ext[l] + 1;
    idle_until(frame_start(n) - 1000.0);
    align_links(n);

    // The specification does not fix the close against a word within the interval in
    // which the core sees the new frame. Words near it merge into bin 31, saturated by
    // then, with the same ID and a later fine time, so that only closed_tag shows on
    // which side of the close they fell, and the model allows either.
    word_time = 4.0 * core_period;
    t_start = frame_start(n) + 200.0;
    t_close = frame_start(n + timeout + 1);
    prims_total = int'((frame_start(n + 9) - t_start) / word_time) - 2;
    zone_first = int'((t_close - PIPE_LEAD_MAX - 160.0 - t_start) / word_time) - 2;
    zone_last = int'((t_close + SYNC_LAG_MAX + 160.0 - t_start) / word_time) - 2;
    pre_words = zone_first - 16;
    for (int l = 0; l < link_count; l++) begin
      realtime t_link;
      t_link = t_start + real'(l / 3) * core_period;
      link_active[l] = 0;
      push_word(l, 1'b1, 1'b0, tag, 32'(n * 64), t_link);
      push_word(l, 1'b0, 1'b0, tag, {4'd0, 12'd0, 16'(prims_total)}, t_link);
      for (int j = 0; j < prims_total; j++) begin
        bit [15:0] id;
        int bin;
        bit [7:0] fine;
        id = stream_id(l);
        fine = 8'($urandom_range(0, 254));
        if (j < pre_words) begin
          bin = j * 31 / pre_words;
        end else if (j <= zone_last) begin
          bin = 31;
        end else begin
          bin = 32 + (j - zone_last - 1) * 32 / (prims_total - zone_last - 1);
          id = random_id();
        end
        if (j >= zone_first && j <= zone_last) fine = 8'd255;
        push_word(l, 1'b0, j == prims_total - 1, tag, {id, 8'(bin), fine}, t_link);
      end
    end

    wait_until(frame_start(n + 10) + 8.0);
    wait_links_idle();
    for (int l = 0; l < link_count; l++) begin
      link_active[l] = 1;
      next_ext[l] = n + 10;
    end
    traffic(2);
    burst_pulse(0);
  endtask

  // LATE CHECK BESIDE A WORD IN FLIGHT
  // Under a timeout of one frame every link sends a packet of frame n + j across its
  // timeout at the link rate, one pass a frame for j = 0 to 31, on tag j / 8. The late
  // check visits one slot a cycle and must skip a slot that a word has just reached,
  // since that word closes the packet itself. Neither the cycle of the check nor the
  // cycle in which the core sees the frame pass shows at the ports. Pass j therefore
  // starts its words in cycle j mod 4 of a count of core cycles, so each tag meets the
  // check in each cycle of its turn twice, and a frame lasts 199.6 cycles, so the two
  // meet the close in different cycles. Each close counts late_close once.
  task automatic stream_phases();
    int passes;
    int words;
    int timeout;
    longint n;
    longint cycle_ref;
    realtime edge_ref;
    passes = 32;
    timeout = 1;
    wait_links_idle();
    cfg_add('h0000, int'(models[0].cfg().window) | (timeout << 4));
    write_config(0);
    burst_pulse(1);

    // Two clean frames keep the first close clear of the burst end before
    traffic(2);
    n = next_ext[0] + 1;
    align_links(n);
    for (int l = 0; l < link_count; l++) link_active[l] = 0;

    // The driver reads cycle_ref at the edge of edge_ref, one more at each later edge
    @(negedge core_clk);
    cycle_ref = cycle;
    edge_ref = $realtime + core_period / 2.0;

    // Eighteen words fill bin 31 before the close may come, and the words in the interval
    // of the close merge into it without a change, so only closed_tag shows their side
    words = int'((PIPE_LEAD_MAX + SYNC_LAG_MAX + 320.0) / (4.0 * core_period)) + 20;
    for (int j = 0; j < passes; j++) begin
      longint f;
      longint first;
      int tag;
      realtime t_close;
      realtime t_open;
      realtime t_first;
      f = n + j;
      t_close = frame_start(f + timeout + 1);
      t_open = t_close - FRAME_NS + SYNC_LAG_MAX + 320.0;
      first = cycle_ref + longint'($ceil((t_close - PIPE_LEAD_MAX - 160.0 - 18.0 * 4.0 * core_period - edge_ref) / core_period));
      while (first % 4 != j % 4) first++;
      t_first = edge_ref + real'(first - cycle_ref) * core_period - 1.0;
      tag = j / 8;
      for (int l = 0; l < link_count; l++) begin
        push_word(l, 1'b1, 1'b0, tag, 32'(f * 64), t_open);
        push_word(l, 1'b0, 1'b0, tag, {4'd0, 12'd0, 16'(words)}, t_open);
        for (int i = 0; i < words; i++) push_word(l, 1'b0, i == words - 1, tag, {stream_id(l), 8'd31, 8'd255}, t_first);
      end
    end

    // Next follows the current frame less the timeout, so the next packets wait until
    // the core sees the frame for certain
    idle_until(frame_start(n + passes + timeout + 1) + SYNC_LAG_MAX + 160.0);
    wait_links_idle();
    for (int l = 0; l < link_count; l++) begin
      link_active[l] = 1;
      next_ext[l] = n + passes + timeout;
      next_tag[l] = 0;
    end
    traffic(2);
    burst_pulse(0);
  endtask

  // PACKET THAT ENDS AT ITS TIMEOUT
  // A packet sends at the link rate across its timeout and ends with an eop before its
  // count. Its closing word counts count_mismatch before the late close, or late_close
  // and closed_tag after it, never both. The ports do not show which word comes first
  // past the timeout, so pass p moves the eop p words further into that interval, one
  // pass every two frames. Words before the eop merge into a saturated bin.
  task automatic close_past_timeout();
    int timeout;
    int zone_words;
    int pre_words;
    longint n;
    realtime word_time;
    timeout = 2;
    wait_links_idle();
    cfg_add('h0000, int'(models[0].cfg().window) | (timeout << 4));
    write_config(0);
    burst_pulse(1);

    n = ext_frame_now() + 1;
    for (int l = 0; l < link_count; l++) if (next_ext[l] >= n) n = next_ext[l] + 1;
    idle_until(frame_start(n) - 1000.0);
    align_links(n);
    for (int l = 0; l < link_count; l++) link_active[l] = 0;

    word_time = 4.0 * core_period;
    zone_words = int'((PIPE_LEAD_MAX + SYNC_LAG_MAX + 320.0) / word_time) + 1;
    pre_words = 18;
    for (int p = 0; p < zone_words; p++) begin
      longint f;
      realtime t_start;
      f = n + 2 * p;
      t_start = frame_start(f + timeout + 1) - PIPE_LEAD_MAX - 160.0 - real'(pre_words) * word_time;
      for (int l = 0; l < link_count; l++) begin
        realtime t_link;
        bit [31:0] data;
        t_link = real'(l / 3) * core_period;
        data = {16'h0001 << (p % 16), 8'd31, 8'd255};
        push_word(l, 1'b1, 1'b0, p % 4, 32'(f * 64), frame_start(f) + 200.0 + t_link);
        push_word(l, 1'b0, 1'b0, p % 4, 32'd100, frame_start(f) + 200.0 + t_link);
        for (int j = 0; j <= pre_words + p; j++) push_word(l, 1'b0, j == pre_words + p, p % 4, data, t_start + t_link);
      end
    end

    wait_until(frame_start(n + 2 * zone_words + timeout + 2) + 8.0);
    wait_links_idle();
    for (int l = 0; l < link_count; l++) begin
      link_active[l] = 1;
      next_ext[l] = n + 2 * zone_words + timeout + 2;
    end
    traffic(2);
    burst_pulse(0);
  endtask

  // SOP ON A TAG PAST ITS TIMEOUT
  // Every link leaves a packet of frame n open and idle on a tag other than 1, and the
  // next word on that tag is the sop of frame n + 1. Links 0, 3, 6 and 9 send it once
  // the late close is certain, so it counts no sop_open. The other eight send it 36 ns
  // apart across the interval in which the core may see the current frame pass n + T,
  // where the model allows sop_open or late_close, exactly one of the two. Both packets
  // hit the same bins on every link, and references on links 0 and 6 search them: mask
  // 15 needs the bins of links 0, 3, 6 and 9, and mask 14 those of the other eight.
  function automatic int late_sop_tag(int l, int pass);
    int tags[3] = '{2, 3, 0};
    return tags[(l + pass) % 3];
  endfunction

  function automatic bit [15:0] late_sop_id(int l);
    return (l % 3 == 0) ? stream_id(l) : 16'h0100;
  endfunction

  task automatic sop_past_timeout(int timeout, int pass);
    int old_bins[2] = '{4, 20};
    int new_bins[4] = '{12, 28, 44, 60};
    int sweep;
    longint n;
    realtime t_open;
    realtime t_close;

    // Clean frames first, so that the burst end before is taken without a count near it
    traffic(3);
    wait_links_idle();
    cfg_add('h0000, int'(models[0].cfg().window) | (timeout << 4));
    for (int l = 0; l < link_count; l++) if (l % 3 != 0) cfg_add(mask_addr(14, l, 0), late_sop_id(l));
    cfg_add('h0002, models[0].cfg().enable | 16'hc000);
    write_config(0);
    burst_pulse(1);
    traffic(1);
    n = next_ext[0] + 1;
    align_links(n);

    // Old packets, left open
    t_open = frame_start(n) + 200.0;
    for (int l = 0; l < link_count; l++) begin
      int tag;
      tag = late_sop_tag(l, pass);
      push_word(l, 1'b1, 1'b0, tag, 32'(n * 64), t_open);
      push_word(l, 1'b0, 1'b0, tag, {4'd0, 12'd0, 16'd8}, t_open);
      foreach (old_bins[i]) push_word(l, 1'b0, 1'b0, tag, {late_sop_id(l) | random_id(), 8'(old_bins[i]), 8'($urandom_range(0, 255))}, t_open);
    end

    // New packets of frame n + 1, which is next on every link once the old packet closes
    t_close = frame_start(n + timeout + 1);
    sweep = 0;
    for (int l = 0; l < link_count; l++) begin
      int tag;
      realtime t_sop;
      tag = late_sop_tag(l, pass);
      if (l % 3 == 0) begin
        t_sop = t_close + SYNC_LAG_MAX + 80.0 + real'(l / 3) * core_period;
      end else begin
        // The driver puts a word on the port one to two cycles after its time
        t_sop = t_close - PIPE_LEAD_MAX - core_period + 4.0 + 18.0 * real'(pass) + 36.0 * real'(sweep);
        sweep++;
      end
      push_word(l, 1'b1, 1'b0, tag, 32'((n + 1) * 64), t_sop);
      push_word(l, 1'b0, 1'b0, tag, {4'd0, 12'd0, 16'd4}, t_sop);
      foreach (new_bins[i]) push_word(l, 1'b0, i == 3, tag, {late_sop_id(l) | random_id(), 8'(new_bins[i]), 8'($urandom_range(0, 255))}, t_sop);
    end
    idle_until(t_close - 1000.0);
    wait_links_idle();

    // Frames n + 2 to n + T + 1 close at once, before next can pass n + 2
    for (int l = 0; l < link_count; l++) next_ext[l] = n + 2;
    flush(timeout);
    traffic(2);
    burst_pulse(0);
  endtask

  // DEAD AND LATE LINKS, R1
  task automatic test_timeouts();
    longint e;
    prim_t prims[$];
    setup(0, 5, 12'b0000_0100_0001, 8, 1);
    model_ticks = 1;
    prims_per_packet = 5;
    burst_pulse(1);
    traffic(2);

    // Dead link
    link_active[5] = 0;
    traffic(8);
    link_active[5] = 1;
    next_ext[5] = next_ext[0];

    // Late link: three words arrive two frames after the timeout
    traffic(1);
    hold_tail(7, 3, frame_start(next_ext[7] - 1 + 5 + 3));
    traffic(10);
    burst_pulse(0);
    traffic(2);

    // Timeout fields of 0 and 15 both stand for 12 frames. Link 5 is dead for 14 frames
    // under each, so the search trails the other links by 12 frames, and a timeout of 15
    // would drop their packets beyond the span. The reference links send no primitives
    // meanwhile, nor in the frame before, whose bin 63 waits for the timeout too, because
    // the models know the moment of a drop decision only within three frames, in which
    // the newest frame moves on (the dead link run checks them).
    for (int k = 0; k < 2; k++) begin
      cfg_add('h0000, (k == 0) ? 'h00 : 'hf0);
      write_config(0);
      refs_quiet = 1;
      traffic(1);
      link_active[5] = 0;
      traffic(14);
      link_active[5] = 1;
      next_ext[5] = next_ext[0];
      traffic(2);
      refs_quiet = 0;
    end
    cfg_add('h0000, 5 << 4);
    write_config(0);
    traffic(1);

    // Every link holds an empty open packet on each of its TRACK_SLOTS tags, frames e to
    // e + 3, and each closes as late in its own frame. No word follows on these tags until
    // frame e + 19. The packets sent then lie beyond the span unless the late check has
    // closed every slot, since only a word on its tag closes a slot that the check skips.
    e = next_ext[0];
    wait_until(frame_start(e + 1) + 8.0);
    for (int l = 0; l < link_count; l++) begin
      for (int k = 0; k < TRACK_SLOTS; k++) begin
        push_word(l, 1'b1, 1'b0, k, 32'((e + k) * 64), $realtime);
        push_word(l, 1'b0, 1'b0, k, 32'd2, $realtime);
      end
    end
    idle_until(frame_start(e + TRACK_SLOTS + 15) + 8.0);
    for (int l = 0; l < link_count; l++) begin
      next_ext[l] = ext_frame_now() - 1;
      next_tag[l] = 0;
    end
    traffic(2);

    // R1: link 8 holds TRACK_SLOTS open packets from frame e, so S is e - 1. Link 6 fills
    // the span up to S + 13, and links 10 and 11 open packets 14 and 13 frames ahead,
    // which must be dropped
    burst_pulse(1);
    traffic(1);
    wait_links_idle();
    repeat (600) @(posedge core_clk);
    e = next_ext[0];
    for (int k = 0; k < TRACK_SLOTS; k++) begin
      push_word(8, 1'b1, 1'b0, k, 32'((e + k) * 64), $realtime);
      push_word(8, 1'b0, 1'b0, k, 32'd2, $realtime);
    end
    repeat (4 * 2 * TRACK_SLOTS + 8) @(posedge core_clk);
    // The rows of frames e and e + 1 are read at a moment that the ports do not show,
    // while the newest frame moves on, so reference links send no primitives there
    for (int k = 0; k < 13; k++) begin
      random_prims(6, e + k, 2, prims);
      if (k < 2) prims.delete();
      push_packet(6, k % TRACK_SLOTS, e + k, prims, $realtime);
    end
    prims.delete();
    for (int i = 0; i < 2; i++) begin
      prim_t p;
      p.id = 16'hffff;
      p.bin = 10 + i;
      p.fine = 8'd0;
      prims.push_back(p);
    end
    push_packet(10, 0, e + 14, prims, $realtime);
    push_packet(11, 0, e + 13, prims, $realtime);
    wait_links_idle();
    for (int k = 0; k < TRACK_SLOTS; k++) begin
      random_prims(8, e + k, 2, prims);
      while (prims.size() < 2) begin
        prim_t p;
        p.id = random_id();
        p.bin = 63;
        p.fine = 8'd1;
        prims.push_back(p);
      end
      push_word(8, 1'b0, 1'b0, k, {prims[0].id, 8'(prims[0].bin), prims[0].fine}, $realtime);
      push_word(8, 1'b0, 1'b1, k, {prims[1].id, 8'(prims[1].bin), prims[1].fine}, $realtime);
    end
    wait_links_idle();
    for (int l = 0; l < link_count; l++) begin
      int first;
      int frames;
      first = (l == 8) ? TRACK_SLOTS : (l == 6) ? 13 : 0;
      frames = (l == 10) ? 15 : (l == 11) ? 14 : 13;
      for (int k = first; k < frames; k++) begin
        random_prims(l, e + k, 2, prims);
        if (k < 2 && models[0].cfg().ref_links[l]) prims.delete();
        push_packet(l, k % TRACK_SLOTS, e + k, prims, $realtime);
      end
    end
    wait_links_idle();
    for (int l = 0; l < link_count; l++) begin
      next_ext[l] = (l == 10) ? e + 15 : (l == 11) ? e + 14 : e + 13;
      next_tag[l] = 0;
    end
    repeat (400) @(posedge core_clk);
    burst_pulse(0);
    stream_past_timeout();
    stream_phases();
    close_past_timeout();
    sop_past_timeout(3, 0);
    sop_past_timeout(6, 1);
    end_of_run_drain();
  endtask

  // BURSTS AND TIMESTAMP RESETS, R5 R6 R8
  task automatic restart_frames();
    for (int l = 0; l < link_count; l++) next_ext[l] = 0;
  endtask

  // Hits with every ID bit, from bin first in steps of step
  function automatic void marker_prims(int first, int step, output prim_t prims[$], output int bins_list[$]);
    prims.delete();
    bins_list.delete();
    for (int b = first; b < 64; b += step) begin
      prim_t p;
      p.id = 16'hffff;
      p.bin = b;
      p.fine = 8'd0;
      prims.push_back(p);
      bins_list.push_back(b);
    end
  endfunction

  // TIMESTAMP RESET WHILE A LINK OPENS FRAMES AHEAD
  // Link l opens frames n + 1 and n + 2 of the current frame n, interleaved, with its
  // first word at core edge k after the edge that samples the reset (edge 1 is the first
  // after it) and the others every four cycles. The reset takes effect at edge 17 or 18
  // and its remap window starts at edge 8 or 9, so no word 1 lands on edge 8 and no word
  // on edges 16 to 18. A word on edge 17 was kept in the four-state simulator and lost
  // in Verilator, which is not explained, so both keep clear of it. The reset comes at least 400 ns from a frame boundary, so the current
  // frame is known. Hits of the old packets must never share an internal frame with the
  // new frames 0 and 1, where the reference links then hit every bin that they carry.
  // With beyond, link l opens nothing, and every link instead sends an empty packet of
  // frame n + 2, whose word 1 lands at edge k + 4, in the middle of the window.
  // Link, first edge, all-links and beyond flags of the five placements in the bursts run
  localparam int OPENING_LINK [5] = '{7, 1, 10, 2, 2};
  localparam int OPENING_OFFSET [5] = '{-5, -1, 3, 11, 9};
  localparam bit OPENING_ALL [5] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
  localparam bit OPENING_BEYOND [5] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1};

  task automatic ts_reset_opening(int l, int k, bit all_links, bit beyond);
    realtime t_event;
    realtime t_first;
    realtime edge_one;
    longint n;
    int tag_a;
    int tag_b;
    prim_t hits_a[$];
    prim_t hits_b[$];
    int bins_a[$];
    int bins_b[$];
    wait_links_idle();
    while ($realtime < last_event_edge + 8.0 * EXP_PERIOD) @(posedge exp_clk);
    // exp_pulse, called four edges later, raises the pulse at the next edge, and the
    // edge after samples it
    do begin
      @(posedge exp_clk);
      t_event = $realtime + 6.0 * EXP_PERIOD;
    end while (longint'($floor((t_event - t_ts) / EXP_PERIOD + 1.0e-6)) % 64 < 16 ||
               longint'($floor((t_event - t_ts) / EXP_PERIOD + 1.0e-6)) % 64 > 48);
    n = longint'($floor((t_event - t_ts) / EXP_PERIOD + 1.0e-6)) / 64;
    marker_prims(10, 20, hits_a, bins_a);
    marker_prims(20, 20, hits_b, bins_b);
    tag_a = take_tag(l);
    tag_b = take_tag(l);
    // Core rising edges lie at 1 + period / 2 + m * period
    edge_one = 1.0 + core_period / 2.0 + core_period * ($floor((t_event - 1.0 - core_period / 2.0) / core_period) + 1.0);
    t_first = edge_one + real'(k - 1) * core_period - core_period - 0.5;
    if (beyond) begin
      prim_t none[$];
      for (int m = 0; m < link_count; m++) push_packet(m, take_tag(m), n + 2, none, t_first);
    end else begin
      push_word(l, 1'b1, 1'b0, tag_a, 32'((n + 1) * 64), t_first);
      push_word(l, 1'b1, 1'b0, tag_b, 32'((n + 2) * 64), t_first);
      push_word(l, 1'b0, 1'b0, tag_a, {4'd0, 12'd0, 16'(hits_a.size())}, t_first);
      push_word(l, 1'b0, 1'b0, tag_b, {4'd0, 12'd0, 16'(hits_b.size())}, t_first);
      for (int i = 0; i < hits_a.size() || i < hits_b.size(); i++) begin
        if (i < hits_a.size()) push_word(l, 1'b0, i == hits_a.size() - 1, tag_a, {hits_a[i].id, 8'(hits_a[i].bin), hits_a[i].fine}, t_first);
        if (i < hits_b.size()) push_word(l, 1'b0, i == hits_b.size() - 1, tag_b, {hits_b[i].id, 8'(hits_b[i].bin), hits_b[i].fine}, t_first);
      end
    end
    // Every other link may open its next frame with its word 1 in the window, at most 1
    // above the current frame, which must be taken
    if (all_links && !beyond) begin
      for (int m = 0; m < 12; m++) begin
        prim_t prims[$];
        if (m == l) continue;
        random_prims(m, next_ext[m], 1, prims);
        push_packet(m, take_tag(m), next_ext[m], prims, t_first + 4.0 * core_period);
      end
    end
    quiet_link = all_links ? -1 : l;
    quiet_start = all_links ? -1.0 : $realtime;
    quiet_end = all_links ? -1.0 : t_event + 8.0 * EXP_PERIOD + 2.0 * SYNC_LAG_MAX + 200.0;
    repeat (4) @(posedge exp_clk);
    exp_pulse(0);
    if (t_ts > t_event + 0.01 || t_ts < t_event - 0.01) fail($sformatf("reset edge at %0.2f ns, planned at %0.2f ns", t_ts, t_event));
    while (link_q[l].size() != 0) @(posedge core_clk);
    if (!beyond && last_eop_time[l] < edge_one + real'(k + 35) * core_period - 0.5) fail($sformatf("link %0d words of the reset at %0.2f ns left early", l, t_event));
    quiet_link = -1;
    restart_frames();
    extra_ref_bins = {bins_a, bins_b};
    extra_ref_frames = 2;
    traffic(2);
  endtask

  // BURST EVENT ON A REFERENCE BIN
  // Link 4 hits the burst event's own bin and the bins three below and above it, and
  // link 9 (partition 3) hits the event's bin too. A burst start goes ahead of the
  // references of its bin and a burst end after them. Mask 15 fires on every other match
  // after a start, so the search three bins after a start shows where the restart fell,
  // and the next burst's triggers count shows which burst took the search at an end.
  task automatic burst_on_reference(bit start);
    longint m;
    longint stamp;
    int center;
    wait_links_idle();
    m = ext_frame_now() + 1;
    align_links(m);
    wait_until(frame_start(m) + 850.0);
    exp_pulse(start ? 1 : 2);
    stamp = models[0].stamp_of(last_event_edge);
    center = int'(stamp - 64 * m);
    if (center < 24 || center > 52) fail($sformatf("burst event at bin %0d of frame %0d, planned near 35", center, m));
    wait_until(frame_start(m + 1) + 8.0);
    for (int l = 0; l < link_count; l++) begin
      prim_t prims[$];
      for (int b = center - 3; b <= center + 3; b++) begin
        prim_t p;
        if (!(l == 4 && (b - center) % 3 == 0) && !(l == 9 && b == center)) continue;
        p.id = random_id();
        p.bin = b;
        p.fine = 8'($urandom_range(0, 255));
        prims.push_back(p);
      end
      push_packet(l, take_tag(l), m, prims, $realtime);
      next_ext[l] = m + 1;
    end
    wait_links_idle();
  endtask

  // REFERENCE 12 FRAMES BELOW THE NEWEST AT A BURST END'S BIN
  // Link 3 opens frames m to m + 12 early in frame m, up to S + 13, so partition 1's
  // newest frame lies 12 above m. Its references of frame m lie at the drop threshold
  // and must be searched. A burst then ends in frame m, and link 4 hits exactly the
  // end's bin, link 9 (partition 3) two bins below it. Both physics words belong to the
  // burst that the end closes. Partition 1 must have no reference in the three frames
  // before m, which the model
  // could still be searching when the newest frame jumps. Link 3 stays 12 frames ahead,
  // so the other links close three more frames and the drain waits until the model's
  // slowest search has passed frame m, which keeps the drain's frames of link 3 inside
  // the span.
  task automatic drop_at_burst_end();
    longint m;
    longint stamp;
    int center;
    prim_t none[$];
    wait_links_idle();
    m = ext_frame_now() + 1;
    align_links(m);
    for (longint f = m; f <= m + 12; f++) push_packet(3, take_tag(3), f, none, $realtime);
    next_ext[3] = m + 13;
    wait_until(frame_start(m) + 850.0);
    exp_pulse(2);
    stamp = models[0].stamp_of(last_event_edge);
    center = int'(stamp - 64 * m);
    if (center < 24 || center > 52) fail($sformatf("burst end at bin %0d of frame %0d, planned near 35", center, m));
    wait_until(frame_start(m + 1) + 8.0);
    for (int l = 0; l < link_count; l++) begin
      prim_t prims[$];
      prim_t p;
      if (l == 3) continue;
      p.id = random_id();
      p.bin = l == 4 ? center : center - 2;
      p.fine = 8'($urandom_range(0, 255));
      if (l == 4 || l == 9) prims.push_back(p);
      push_packet(l, take_tag(l), m, prims, $realtime);
      next_ext[l] = m + 1;
    end
    wait_links_idle();
    for (int l = 0; l < link_count; l++) begin
      if (l == 3) continue;
      for (int k = 0; k < 3; k++) push_packet(l, take_tag(l), next_ext[l] + k, none, $realtime);
      next_ext[l] += 3;
    end
    wait_links_idle();
    wait_until(frame_start(m + 5));
  endtask

  task automatic test_bursts();
    prim_t prims[$];
    prim_t far_hits[$];
    int far_bins[$];
    longint old_frame;
    setup(1, 4, 12'b0010_0001_0000, 10, 1);
    // Mask 15 on every search, downscaled by 2
    cfg_add('h010f, 2);
    cfg_add('h0002, models[0].cfg().enable | 16'h8000);
    write_config(0);
    prims_per_packet = 8;
    traffic(2);
    repeat ($urandom_range(0, 190)) @(posedge core_clk);
    burst_pulse(1);
    traffic(5);
    repeat ($urandom_range(0, 190)) @(posedge core_clk);
    burst_pulse(0);
    traffic(2);

    // Between bursts
    ts_reset_quiet();
    restart_frames();
    traffic(3);
    burst_pulse(1);
    traffic(15);

    // Inside a burst, then a packet of a frame that now lies beyond the span
    old_frame = next_ext[2] - 1;
    repeat ($urandom_range(0, 100)) @(posedge core_clk);
    ts_reset_quiet();
    restart_frames();
    wait_until(quiet_end + 50.0);
    random_prims(2, old_frame, 3, prims);
    push_packet(2, take_tag(2), old_frame, prims, $realtime);

    // Frames 19 blocks of 256 above the new frames 0 and 1, on a reference link and on
    // another, count frame_span and must leave no hit where the reference links then
    // hit every bin that they carry
    marker_prims(2, 4, far_hits, far_bins);
    push_packet(4, take_tag(4), 4864, far_hits, $realtime);
    push_packet(7, take_tag(7), 4865, far_hits, $realtime);
    extra_ref_bins = far_bins;
    extra_ref_frames = 2;
    traffic(4);
    repeat ($urandom_range(0, 190)) @(posedge core_clk);
    burst_pulse(0);
    traffic(2);

    // More phases of the core clock
    for (int k = 0; k < 2; k++) begin
      repeat ($urandom_range(0, 50)) @(posedge core_clk);
      ts_reset_quiet();
      restart_frames();
      traffic(2);
    end

    // A reset inside a burst while link 5 holds three frames of references back. The
    // words of the earlier bins keep their external timestamps and precede the burst end,
    // and the held last word, sent after the reset, counts closed_tag.
    burst_pulse(1);
    traffic(1);
    stall_link = 5;
    stall_frame = next_ext[5];
    stall_frames = 1000;
    traffic(3);
    ts_reset_quiet();
    wait_until(quiet_end + 50.0);
    stalled_word.not_before = longint'($realtime * 1000.0);
    link_q[5] = {stalled_word};
    while (link_q[5].size() != 0) @(posedge core_clk);
    tag_reserved[5] = -1;
    stall_pending = 0;
    stall_link = -1;
    restart_frames();
    traffic(2);
    burst_pulse(0);
    // The counters are read up to three frames after a burst end
    traffic(4);

    // Frames opened around a reset: both words 1 before the remap window, the later one
    // in it, both in it, and both after the reset, then a burst whose end reads the
    // counters
    for (int opening = 0; opening < pass_count_5; opening++) begin
      ts_reset_opening(OPENING_LINK[opening], OPENING_OFFSET[opening], OPENING_ALL[opening], OPENING_BEYOND[opening]);
    end

    // Burst words on reference bins, then a burst that ends on a reference at the drop
    // threshold
    for (int k = 0; k < pass_count_2; k++) burst_on_reference(k == 0);
    burst_pulse(1);
    refs_quiet = 1;
    traffic(3);
    refs_quiet = 0;
    drop_at_burst_end();
    end_of_run_drain();
  endtask

  // Words that waited when trig_ready rose: they leave faster than one search in four
  // cycles, so the count ends at the first interval of four cycles or more
  realtime ready_rise;

  task automatic waiting_words();
    int first;
    int count;
    first = -1;
    foreach (obs_t[i]) begin
      if (obs_t[i] > ready_rise) begin
        first = i;
        break;
      end
    end
    count = 0;
    if (first >= 0) begin
      count = 1;
      for (int i = first + 1; i < obs_t.size(); i++) begin
        if (obs_t[i] - obs_t[i - 1] >= 4.0 * core_period - 0.5) break;
        count++;
      end
    end
    $display("FIGURE fifo_words_released %0d", count);
    if (count < FIFO_FULL_LEVEL) fail($sformatf("only %0d words were waiting when trig_ready rose, searches stop at %0d", count, FIFO_FULL_LEVEL));
    if (count > 514) fail($sformatf("%0d words were waiting, more than the FIFO and output stage hold", count));
  endtask

  // OUTPUT FIFO AND CHOKE, R9
  task automatic test_fifo();
    setup(0, 8, 12'b0000_0100_0001, 6, 1);
    prims_per_packet = 24;
    ref_bins_per_frame = 46;
    board.allow_skip = 1;
    board.skip_index = T_CHOKED;
    burst_pulse(1);
    traffic(1);

    // trig_ready low past FIFO full and across a burst end
    ready_mode = 2;
    traffic(9);
    burst_pulse(0);
    traffic(2);
    ready_rise = $realtime;
    ready_mode = 0;
    traffic(3);
    waiting_words();

    // Random ready, then choke for one frame
    burst_pulse(1);
    ready_mode = 1;
    traffic(2);
    ready_mode = 0;
    trig_choke = 1'b1;
    traffic(1);
    trig_choke = 1'b0;
    traffic(2);
    burst_pulse(0);
    end_of_run_drain();
    expect_skips = 1;
  endtask

  // CORE RESET, R7
  // Each reset comes k core cycles after an experiment event, mid-packet, with frames
  // ahead already written on reference link 5; after restart those frames carry fewer hits.
  task automatic test_reset_core();
    int phases[$];
    prim_t prims[$];
    for (int k = 0; k < 8; k++) phases.push_back(k);
    phases.shuffle();
    for (int r = 0; r < 4; r++) begin
      longint e;
      int length;
      setup(0, 6, 12'b0001_0010_0010, 8, 1);
      prims_per_packet = 6;
      if (r == 0 || r == 2) burst_pulse(1);
      traffic(6);

      // Frames ahead with many hits on a reference link
      e = next_ext[5];
      for (int k = 0; k < 8; k++) begin
        random_prims(5, e + k, 30, prims);
        push_packet(5, take_tag(5), e + k, prims, $realtime);
      end
      next_ext[5] = e + 8;
      traffic(1);
      repeat ($urandom_range(20, 300)) @(posedge core_clk);

      // Event, then the reset k cycles after its edge
      case (r)
        0: exp_pulse(2);
        1: exp_pulse(1);
        2: begin
          quiet_start = $realtime;
          quiet_end = $realtime + 1.0e6;
          exp_pulse(0);
        end
        default: exp_pulse(2);
      endcase
      repeat (phases[r]) @(posedge core_clk);
      core_reset_assert();
      quiet_start = -1.0;
      quiet_end = -1.0;
      length = (r == 1) ? 16 + $urandom_range(0, 40) : 16;
      repeat (length) @(posedge core_clk);
      core_reset_release();

      // An access in the first cycle after the reset: a word that would count as closed_tag
      push_word(3, 1'b0, 1'b0, 2, $urandom(), $realtime);
      ready_mode = 1;
      wait_started();
      ready_mode = 0;
      for (int l = 0; l < link_count; l++) next_tag[l] = 0;
    end

    // A core reset at 16 cycles in each of the eight core cycles after the edge that
    // samples a timestamp reset, each followed by a burst of two frames whose words
    // must all arrive before the next reset
    for (int k = 0; k < 8; k++) begin
      wait_links_idle();
      quiet_start = $realtime;
      quiet_end = $realtime + 1.0e6;
      exp_pulse(0);
      repeat (k) @(posedge core_clk);
      core_reset_assert();
      quiet_start = -1.0;
      quiet_end = -1.0;
      repeat (16) @(posedge core_clk);
      core_reset_release();
      wait_started();
      for (int l = 0; l < link_count; l++) next_tag[l] = 0;
      setup(0, 6, 12'b0001_0010_0010, 2, 0);
      burst_pulse(1);
      traffic(2);
      burst_pulse(0);
      flush(1);
      drain(400);
    end
    traffic(3);
    burst_pulse(0);
    traffic(2);
    end_of_run_drain();
  endtask

  // EXPERIMENT RESET, R7 R8
  task automatic exp_reset_cycle(int length);
    exp_reset_assert();
    repeat (length) @(posedge exp_clk);
    quiet_start = $realtime;
    quiet_end = $realtime + 1.0e6;
    exp_reset_release();
    // An access in the first cycle after the reset ends
    #1;
    exp_ts_reset = 1'b1;
    @(posedge exp_clk);
    last_event_edge = $realtime;
    #1;
    exp_ts_reset = 1'b0;
    repeat (2) @(posedge exp_clk);
    exp_pulse(0);
    quiet_end = $realtime + 2.0 * SYNC_LAG_MAX + 100.0;
    restart_frames();
  endtask

  task automatic test_reset_exp();
    setup(0, 5, 12'b0000_1000_0001, 8, 1);
    prims_per_packet = 6;
    burst_pulse(1);
    traffic(3);

    // Alone, mid-traffic and mid-packet, at the minimum length
    wait_until(frame_start(next_ext[0] + 1) + 8.0);
    traffic(1);
    repeat ($urandom_range(10, 150)) @(posedge core_clk);
    exp_reset_cycle(4);
    traffic(3);
    burst_pulse(1);
    traffic(3);

    // Alone, longer, between bursts
    burst_pulse(0);
    traffic(5);
    exp_reset_cycle(4 + $urandom_range(0, 20));
    traffic(2);
    burst_pulse(1);
    traffic(2);
    burst_pulse(0);
    traffic(5);

    // Both resets together at their minimum lengths
    repeat ($urandom_range(0, 100)) @(posedge core_clk);
    core_reset_assert();
    exp_reset_assert();
    repeat (16) @(posedge core_clk);
    exp_reset_release();
    exp_pulse(0);
    core_reset_release();
    wait_started();
    for (int l = 0; l < link_count; l++) next_tag[l] = 0;
    setup(0, 5, 12'b0000_1000_0001, 8, 1);
    burst_pulse(1);
    traffic(3);
    burst_pulse(0);
    end_of_run_drain();
  endtask

  // DROPS DURING THE COUNTER READ
  // The hold link keeps frames j and j + 1 open while every link completes j + 2 and
  // j + 3 and the ahead link opens every frame up to j + 12, and the reference link, in
  // the ahead link's partition, hits bins 50 to 62 of j + 1. A burst ends in frame j.
  // Timed from the burst-end word at the output, the ahead link opens j + 13, the hold
  // link closes j + 1, which moves the frontier to j + 4, and the ahead link opens
  // j + 14. The 13 references then lie 13 frames below the newest frame with the two
  // frames above theirs complete, so the partition drops them on nearly consecutive
  // cycles, across the reads of refs_dropped and cfg_dropped in the status words.
  task automatic drops_at_counter_read(int hold_link, int ref_link, int ahead_link);
    longint j;
    longint stamp;
    int seen;
    int hold_tag[2];
    realtime t_seen;
    prim_t none[$];
    prim_t prims[$];

    // Links and search up to the present
    // The model follows the timeouts of the quiet links only with its ticks on. The
    // search passes an empty frame in about 70 cycles, so eight frames at the frame
    // rate let it reach the newest frame before the ahead link opens frames ahead.
    model_ticks = 1;
    wait_links_idle();
    repeat (250) @(posedge core_clk);
    for (int l = 0; l < link_count; l++) if (next_ext[l] < ext_frame_now() - 8) next_ext[l] = ext_frame_now() - 8;
    flush(int'(ext_frame_now() - 1 - next_ext[0]));
    repeat (8) begin
      wait_until(frame_start(next_ext[0] + 1) + 8.0);
      flush(1);
    end
    j = next_ext[0] + 1;
    wait_until(frame_start(j) + 8.0);
    flush(1);

    // Frames j to j + 3, with j and j + 1 held, and the ahead link once the search has
    // reached j - 1
    for (int k = 0; k < 2; k++) begin
      hold_tag[k] = take_tag(hold_link);
      push_word(hold_link, 1'b1, 1'b0, hold_tag[k], 32'((j + k) * 64), $realtime);
      push_word(hold_link, 1'b0, 1'b0, hold_tag[k], 32'd1, $realtime);
    end
    for (longint f = j + 2; f <= j + 3; f++) push_packet(hold_link, take_tag(hold_link), f, none, $realtime);
    for (int b = 50; b <= 62; b++) begin
      prim_t p;
      p.id = random_id();
      p.bin = b;
      p.fine = 8'($urandom_range(0, 255));
      prims.push_back(p);
    end
    for (int l = 0; l < link_count; l++) begin
      if (l == hold_link) continue;
      push_packet(l, take_tag(l), j, none, $realtime);
      push_packet(l, take_tag(l), j + 1, l == ref_link ? prims : none, $realtime);
      push_packet(l, take_tag(l), j + 2, none, $realtime);
      push_packet(l, take_tag(l), j + 3, none, $realtime);
      next_ext[l] = j + 4;
    end
    for (longint f = j + 4; f <= j + 12; f++) push_packet(ahead_link, take_tag(ahead_link), f, none, frame_start(j) + 1000.0);
    next_ext[ahead_link] = j + 13;
    next_ext[hold_link] = j + 4;

    // Burst end in frame j
    wait_until(frame_start(j) + 600.0);
    seen = obs.size();
    exp_pulse(2);
    stamp = models[0].stamp_of(last_event_edge);
    push_word(hold_link, 1'b0, 1'b1, hold_tag[0], {random_id(), 8'd63, 8'd0}, $realtime);
    do begin
      @(posedge core_clk);
      while (seen < obs.size() && !(obs[seen][63:60] == 4'd2 && obs[seen][31:0] == 32'(stamp))) seen++;
    end while (seen >= obs.size());
    t_seen = $realtime;

    // Drops timed from the burst-end word
    // refs_dropped is read 126 cycles after the word. The drops then start about
    // 5 cycles before that read, and the case still meets the read when they come
    // 6 cycles earlier or later.
    wait_until(t_seen + 400.0);
    push_packet(ahead_link, take_tag(ahead_link), j + 13, none, $realtime);
    wait_until(t_seen + 54.0 * core_period);
    push_word(hold_link, 1'b0, 1'b1, hold_tag[1], {random_id(), 8'd63, 8'd0}, $realtime);
    wait_until($realtime + 320.0);
    push_packet(ahead_link, take_tag(ahead_link), j + 14, none, $realtime);
    next_ext[ahead_link] = j + 15;
    wait_links_idle();

    // Burst that counts the later drops, and the other links up to the ahead link
    wait_until(frame_start(j + 2) + 8.0);
    burst_pulse(1);
    burst_pulse(0);
    for (longint f = j + 4; f <= j + 14; f++) begin
      for (int l = 0; l < link_count; l++) if (l != ahead_link) push_packet(l, take_tag(l), f, none, $realtime);
    end
    for (int l = 0; l < link_count; l++) next_ext[l] = j + 15;
    wait_links_idle();
  endtask

  // OVERLOAD, R2
  // Links 0, 3, 6 and 9, one in each partition, give 64 references a frame in 16 bins
  // each, and a stall of link 11 first builds a backlog near the span, so references
  // must be dropped and counted. A second burst ends while the drops go on.
  task automatic test_overload();
    setup(0, 11, 12'b0010_0100_1001, 1, 0);
    prims_per_packet = 32;
    ref_bins_per_frame = 64;
    board.allow_skip = 1;
    board.skip_index = T_REFS_DROPPED;
    board.drop_split = 1;
    models[0].drops_free = 1;
    models[1].drops_free = 1;
    burst_pulse(1);
    traffic(2);
    stall_link = 11;
    stall_frame = next_ext[11] + 1;
    stall_frames = 10;
    traffic(20);
    burst_pulse(0);
    traffic(2);
    burst_pulse(1);
    traffic(14);
    burst_pulse(0);
    traffic(2);

    // While references are dropped, the search frame moves at the pace of the drops, so
    // frames opened ahead of it at the link rate meet an open span check. The empty
    // frames of the drain therefore come one a frame.
    prims_per_packet = 0;
    ref_bins_per_frame = 0;
    traffic(3);
    wait_links_idle();
    drain(2000);
    burst_pulse(1);
    drops_at_counter_read(1, 9, 10);
    burst_pulse(1);
    drops_at_counter_read(4, 0, 2);
    drain(2000);
    expect_skips = 1;
  endtask

  // FRAME BOUNDARY, R3
  task automatic test_boundary();
    setup(1, 3, 12'b0100_0010_0010, 6, 1);
    prims_per_packet = 6;
    edge_hits = 1;
    burst_pulse(1);
    traffic(3);
    hold_tail(7, 2, frame_start(next_ext[7] - 1 + 3 + 3));
    traffic(2);
    hold_tail(7, 1, frame_start(next_ext[7] - 1 + 3 + 3));
    traffic(8);
    burst_pulse(0);
    traffic(2);
    end_of_run_drain();
  endtask

  // LIMITS OF THE TRACKING, THE SPAN AND THE BUFFER
  // Reference links are all twelve and mask 0 alone is enabled, so every search gives one
  // physics word. The run holds five cases: every buffer row written in 16 frames and read
  // again 256 frames later, where the generation repeats; a timeout while another tag of
  // the same link sends at the link rate; a burst word right after a run of references;
  // references on both sides of the span drop threshold; and a packet beyond S + 13 while
  // a burst end reads the counters.
  int     pass_count_16 = 16;
  longint alias_first;

  // Every link hits every even bin of 16 frames, so every row of every buffer holds an entry
  task automatic fill_rows();
    alias_first = next_ext[0];
    for (int k = 0; k < pass_count_16; k++) begin
      longint e;
      e = next_ext[0];
      wait_until(frame_start(e + 1) + 8.0);
      for (int l = 0; l < link_count; l++) begin
        prim_t prims[$];
        for (int b = 0; b < probe_count; b++) begin
          prim_t p;
          p.id = random_id();
          p.bin = 2 * b;
          p.fine = 8'($urandom_range(0, 255));
          prims.push_back(p);
        end
        push_packet(l, take_tag(l), e, prims, $realtime);
        next_ext[l] = e + 1;
      end
    end
    wait_links_idle();
  endtask

  // Long waits without link words still move the models' timeouts and frontier, which
  // otherwise follow only the link words
  task automatic idle_until(realtime t);
    while ($realtime < t) begin
      repeat (100) @(posedge core_clk);
      models[0].advance($realtime);
      models[1].advance($realtime);
    end
  endtask

  // Every link closes frame n - 1 at the start of frame n, so next is n on every link
  task automatic align_links(longint n);
    prim_t none[$];
    wait_until(frame_start(n) + 8.0);
    for (int l = 0; l < link_count; l++) begin
      push_packet(l, take_tag(l), n - 1, none, $realtime);
      next_ext[l] = n;
    end
  endtask

  // TIMEOUT BESIDE A BUSY TAG
  // Links 0, 3, 6 and 9 leave tag 0 open on frame f with one primitive and send tag 3
  // words at the link rate from 1,000 ns before the timeout to 1,200 ns after it, each
  // link one cycle later than the one before. Tag 0 must close as late all the same, so
  // its word 600 ns after the timeout counts closed_tag. The primitive stays in the slot
  // until the late check closes the packet, and its bin, a reference of its own, must
  // then be written while the stream's words pass through the table.
  task automatic late_beside_stream();
    longint f;
    int timeout;
    int stream_words;
    int late_word;
    timeout = models[0].cfg().timeout();
    wait_links_idle();
    f = ext_frame_now() + 1;
    align_links(f);
    stream_words = 69;
    late_word = 50;
    for (int l = 0; l < link_count; l += 3) begin
      realtime t_stream;
      push_word(l, 1'b1, 1'b0, 0, 32'(f * 64), $realtime);
      push_word(l, 1'b0, 1'b0, 0, 32'd2, $realtime);
      push_word(l, 1'b0, 1'b0, 0, {random_id(), 8'(8 + l / 3), 8'($urandom_range(0, 255))}, $realtime);
      push_word(l, 1'b1, 1'b0, 3, 32'((f + 1) * 64), $realtime);
      push_word(l, 1'b0, 1'b0, 3, 32'(stream_words - 1), $realtime);
      t_stream = frame_start(f + timeout + 1) - 1000.0 + real'(l / 3) * core_period;
      for (int i = 0; i < stream_words; i++) begin
        if (i == late_word) begin
          push_word(l, 1'b0, 1'b0, 0, {random_id(), 8'd20, 8'd5}, t_stream);
        end else begin
          int k;
          k = (i < late_word) ? i : i - 1;
          push_word(l, 1'b0, i == stream_words - 1, 3, {random_id(), 8'(k * 64 / stream_words), 8'($urandom_range(0, 255))}, t_stream);
        end
      end
      next_ext[l] = f + 2;
    end
    wait_links_idle();
  endtask

  // BURST WORD AFTER A RUN OF REFERENCES
  // Link 1 hits the 18 bins before the burst event and 8 after it, so searches run back
  // to back up to the burst word and go on after it.
  task automatic packed_burst(bit start);
    longint m;
    longint stamp;
    int center;
    prim_t none[$];
    wait_links_idle();
    m = ext_frame_now() + 1;
    align_links(m);
    wait_until(frame_start(m) + 850.0);
    exp_pulse(start ? 1 : 2);
    stamp = models[0].stamp_of(last_event_edge);
    center = int'(stamp - 64 * m);
    if (center < 24 || center > 52) fail($sformatf("burst event at bin %0d of frame %0d, planned near 35", center, m));
    wait_until(frame_start(m + 1) + 8.0);
    for (int l = 0; l < link_count; l++) begin
      prim_t prims[$];
      if (l == 1) begin
        for (int b = center - 20; b <= center + 10; b++) begin
          prim_t p;
          if (b > center - 3 && b < center + 3) continue;
          p.id = random_id();
          p.bin = b;
          p.fine = 8'($urandom_range(0, 255));
          prims.push_back(p);
        end
      end
      push_packet(l, take_tag(l), m, prims, $realtime);
      next_ext[l] = m + 1;
    end
    wait_links_idle();
  endtask

  // REFERENCES AT THE SPAN DROP
  // Link 0 holds frame n open, so S is n - 1, while link 3 (partition 1) and link 7
  // (partition 2) open every frame up to n + 12, and links 4 and 8 hit eight bins of
  // frames n and n + 1. When link 0 closes n, the references of frame n lie 12 frames
  // below their partition's newest frame, the most that is kept, and those of n + 1 lie
  // 11 below. All must be searched. Frame n + 12 has bits 7 and 2 of its internal number
  // set. The far frames wait 5 us, while the scans read the rows of the frames that the
  // timeout passed, so that the search frame has reached n - 1.
  task automatic drop_bound();
    longint n;
    longint top;
    int hold_tag;
    prim_t none[$];
    wait_links_idle();
    n = ext_frame_now() + 1;
    top = n + models[0].base + 12;
    while (top % 256 < 128 || top % 8 < 4) begin
      n++;
      top++;
    end
    align_links(n);
    hold_tag = take_tag(0);
    push_word(0, 1'b1, 1'b0, hold_tag, 32'(n * 64), $realtime);
    push_word(0, 1'b0, 1'b0, hold_tag, 32'd1, $realtime);
    for (int l = 1; l < link_count; l++) begin
      for (int k = 0; k < pass_count_2; k++) begin
        prim_t prims[$];
        if (l == 4 || l == 8) begin
          for (int b = 0; b < 8; b++) begin
            prim_t p;
            p.id = random_id();
            p.bin = 8 * b + 3;
            p.fine = 8'($urandom_range(0, 255));
            prims.push_back(p);
          end
        end
        push_packet(l, take_tag(l), n + k, prims, $realtime);
      end
      next_ext[l] = n + 2;
    end
    wait_until($realtime + 5000.0);
    for (int l = 3; l < link_count; l += 4) begin
      for (int k = 2; k <= 12; k++) push_packet(l, take_tag(l), n + k, none, $realtime);
      next_ext[l] = n + 13;
    end
    wait_links_idle();
    repeat (40) @(posedge core_clk);
    push_word(0, 1'b0, 1'b1, hold_tag, {random_id(), 8'd0, 8'd0}, $realtime);
    push_packet(0, take_tag(0), n + 1, none, $realtime);
    next_ext[0] = n + 2;
    wait_links_idle();
  endtask

  // REFERENCES PAST THE SPAN DROP
  // Follows drop_bound, which leaves links 3, 7 and 11 at n + 12, the others at n + 1 and
  // the search frame at n + 1. With f = n + 2, every link below f opens f, f + 1 and
  // f + 2, and link 8 hits bins 0 to 62 of f and closes it first. Link 7 then opens
  // f + 11 and f + 12, and 60 cycles after the close f + 13, whose internal number has
  // bit 7 set. The search frame has moved to f after the first searches, so f + 13
  // opens, and every reference of f lies 13 frames below partition 2's newest frame
  // with the frontier at f + 3 when that frame opened, so the search lags by whole
  // frames. The references that the scan reads after the opening must be dropped, and
  // the earlier ones may go either way. The models judge the references of drop_bound
  // against the newest frame up to three frames after they became references, so link
  // 8 closes f only after that.
  //
  // The searches of f come at most one every four cycles from the close, and the scan
  // reads a bin at most SCAN_LEAD references ahead of its search (six in the link's
  // queue, two in the top's queue for the partition and the merge registers between).
  // So bin b is read no earlier than 4 * (b - SCAN_LEAD) cycles after the close. The
  // newest frame and the frontier reach the scan at most NEWEST_DELAY cycles after the
  // port. The models take a bin as dropped for certain where f + 13 had opened by that
  // bound, and as either where f + 13 may have opened before the read.
  task automatic drop_past_bound();
    longint f;
    int hit_bins;
    realtime t_close;
    prim_t none[$];
    prim_t hits[$];
    f = next_ext[8];
    if (next_ext[6] != f || next_ext[7] != f + 11) fail($sformatf("drop_past_bound at frame %0d: links 6 and 7 at %0d and %0d", f, next_ext[6], next_ext[7]));
    if ((f + 13 + models[0].base) % 256 < 128) fail($sformatf("drop_past_bound: frame %0d has bit 7 of its internal number clear", f + 13));
    hit_bins = 63;
    for (int b = 0; b < hit_bins; b++) begin
      prim_t p;
      p.id = random_id();
      p.bin = b;
      p.fine = 8'($urandom_range(0, 255));
      hits.push_back(p);
    end
    wait_until(last_eop_time[0] + 3.0 * FRAME_NS - 1000.0);
    for (int l = 0; l < link_count; l++) begin
      if (next_ext[l] != f) continue;
      push_packet(l, take_tag(l), f, l == 8 ? hits : none, $realtime);
      for (int k = 1; k <= 2; k++) push_packet(l, take_tag(l), f + k, none, $realtime);
      next_ext[l] = f + 3;
    end
    wait_eop(8, t_close);
    for (int k = 11; k <= 12; k++) push_packet(7, take_tag(7), f + k, none, $realtime);
    push_packet(7, take_tag(7), f + 13, none, t_close + 60.0 * core_period);
    next_ext[7] = f + 14;
    foreach (models[k]) begin
      for (int b = 0; b < hit_bins; b++) begin
        models[k].scan_after[8][(f + models[k].base) * 64 + b] = t_close + real'(4 * (b - SCAN_LEAD) - NEWEST_DELAY) * core_period;
      end
    end
    wait_links_idle();
  endtask

  // REFERENCES PAST THE SPAN DROP IN PARTITIONS 0, 1 AND 3
  // Follows drop_past_bound, which covers partition 2, once for each of these
  // partitions, with link 3p as the partition's newest link and link 3p + 1 as its
  // reference link, on the first frame g above the newest link's next whose g + 13 has
  // bit 2 of its internal number set. Every link below g first closes the frames up to
  // g - 1, and the kept link (link 4, or link 1 after partition 0) hits bin 0 of its
  // first one. The newest link then opens g to g + 12, every other link below g + 3
  // closes the frames up to g + 2, the reference link hits bins 0 to 62 of g and closes
  // it after every other link, and 60 cycles after the close the newest link opens
  // g + 13. Every reference of g then lies 13 frames below the partition's newest frame
  // with the frontier at g + 3 when it opened, and those read after the opening must be
  // dropped, as in drop_past_bound. The experiment frame lies far below g + 14 and the
  // scan at most 14 bins ahead of the search, so the second case of the rule would keep
  // the upper bins, and only the first drops them.
  //
  // The scans read the empty rows of the frames up to g - 1 at one row in four cycles at
  // least, and the search frame follows them, so the wait allows 128 cycles a frame
  // before g + 12 opens. The kept reference follows the dropped ones of the step before,
  // which the models would let pass the bins in between at two every four cycles and so
  // hold the search frame below g.
  //
  // Frame g is sent no earlier than its own start. The merge takes a reference only four
  // bins behind the experiment time (Top level microarchitecture, Merge rule), so a frame
  // sent ahead would hold the search frame at g - 1 past the opening of g + 13, which
  // would then count frame_span.
  task automatic drop_past_newest(int part);
    int newest_link;
    int ref_link;
    int kept_link;
    longint g;
    longint first_frame;
    int hit_bins;
    realtime t_close;
    prim_t none[$];
    prim_t hits[$];
    prim_t first_hit;
    newest_link = 3 * part;
    ref_link = newest_link + 1;
    kept_link = (part == 0) ? 4 : 1;
    g = next_ext[newest_link] + 1;
    while ((g + 13 + models[0].base) % 8 < 4) g++;
    first_frame = next_ext[kept_link];
    if (first_frame >= g || next_ext[ref_link] > g || next_ext[ref_link + 1] > g) begin
      fail($sformatf("drop_past_newest in partition %0d at frame %0d: links %0d, %0d and %0d at %0d, %0d and %0d", part, g,
                     ref_link, ref_link + 1, kept_link, next_ext[ref_link], next_ext[ref_link + 1], first_frame));
    end
    first_hit.id = random_id();
    first_hit.bin = 0;
    first_hit.fine = 8'($urandom_range(0, 255));
    for (int l = 0; l < link_count; l++) begin
      for (longint k = next_ext[l]; k < g; k++) push_packet(l, take_tag(l), k, (l == kept_link && k == first_frame) ? '{first_hit} : none, $realtime);
      if (next_ext[l] < g) next_ext[l] = g;
    end
    wait_links_idle();
    wait_until($realtime + real'(g - first_frame) * 128.0 * core_period + 1000.0);
    wait_until(frame_start(g) + 8.0);

    hit_bins = 63;
    for (int b = 0; b < hit_bins; b++) begin
      prim_t p;
      p.id = random_id();
      p.bin = b;
      p.fine = 8'($urandom_range(0, 255));
      hits.push_back(p);
    end
    for (int l = 0; l < link_count; l++) begin
      if (l == newest_link || next_ext[l] > g + 2) continue;
      for (longint k = next_ext[l]; k <= g + 2; k++) push_packet(l, take_tag(l), k, (l == ref_link && k == g) ? hits : none, $realtime);
      next_ext[l] = g + 3;
    end
    for (int k = 0; k <= 12; k++) push_packet(newest_link, take_tag(newest_link), g + k, none, $realtime);
    wait_eop(ref_link, t_close);
    push_packet(newest_link, take_tag(newest_link), g + 13, none, t_close + 60.0 * core_period);
    next_ext[newest_link] = g + 14;
    foreach (models[k]) begin
      for (int b = 0; b < hit_bins; b++) begin
        models[k].scan_after[ref_link][(g + models[k].base) * 64 + b] = t_close + real'(4 * (b - SCAN_LEAD) - NEWEST_DELAY) * core_period;
      end
    end
    wait_links_idle();
  endtask

  // Highest next over the links, which the experiment frame passes before they align
  function automatic longint highest_next();
    longint n;
    n = next_ext[0];
    for (int l = 1; l < link_count; l++) if (next_ext[l] > n) n = next_ext[l];
    return n;
  endfunction

  // PACKET BEYOND THE SPAN BEFORE THE COUNTER READ
  // Every link closes the frames up to m - 2 in frame m - 8 and the frames up to m in
  // frame m - 5, each step within the span that the scans have reached. Link 0 then holds
  // m + 1 open, so S is m, and link 10 hits 32 bins of each of m + 1 and m + 2. Early in
  // frame m link 9 (partition 3) opens every frame up to m + 14. Frame m + 13 is S + 13
  // and opens, m + 14 counts frame_span. The references of link 10 lie 12 and 11 frames
  // below partition 3's newest frame and must be searched. A burst then ends in frame m,
  // and link 0 closes m + 1 when the 64th status word leaves, so the searches come while
  // the counters are read and cleared.
  task automatic drops_at_snapshot();
    longint m;
    longint stamp;
    int end_index;
    int hold_tag;
    prim_t none[$];
    wait_links_idle();
    m = ext_frame_now() + 9;
    align_links(m - 8);
    for (int l = 0; l < link_count; l++) begin
      for (longint f = m - 8; f <= m - 2; f++) push_packet(l, take_tag(l), f, none, $realtime);
    end
    wait_until(frame_start(m - 5) + 8.0);
    for (int l = 0; l < link_count; l++) begin
      for (longint f = m - 1; f <= m; f++) push_packet(l, take_tag(l), f, none, $realtime);
      next_ext[l] = m + 1;
    end
    hold_tag = take_tag(0);
    push_word(0, 1'b1, 1'b0, hold_tag, 32'((m + 1) * 64), $realtime);
    push_word(0, 1'b0, 1'b0, hold_tag, 32'd1, $realtime);
    for (int l = 1; l < link_count; l++) begin
      if (l == 9) continue;
      for (int k = 1; k <= pass_count_2; k++) begin
        prim_t prims[$];
        if (l == 10) begin
          for (int b = 0; b < probe_count; b++) begin
            prim_t p;
            p.id = random_id();
            p.bin = 32 + b;
            p.fine = 8'($urandom_range(0, 255));
            prims.push_back(p);
          end
        end
        push_packet(l, take_tag(l), m + k, prims, $realtime);
      end
      next_ext[l] = m + 3;
    end
    wait_until(frame_start(m) + 100.0);
    for (int k = 1; k <= 14; k++) push_packet(9, take_tag(9), m + k, none, $realtime);
    next_ext[9] = m + 15;
    wait_links_idle();
    wait_until(frame_start(m) + 1150.0);
    exp_pulse(2);
    stamp = models[0].stamp_of(last_event_edge);
    end_index = -1;
    while (end_index < 0) begin
      @(posedge core_clk);
      foreach (obs[i]) begin
        if (obs[i][63:60] == 4'd2 && obs[i][31:0] == 32'(stamp)) end_index = i;
      end
    end
    while (obs.size() < end_index + 65) @(posedge core_clk);
    push_word(0, 1'b0, 1'b1, hold_tag, {random_id(), 8'd0, 8'd0}, $realtime);
    next_ext[0] = m + 3;
    wait_links_idle();
  endtask

  // WORD 1 LONG AFTER ITS SOP
  // Every link opens tag 2 again on the frame that it opened last, and word 1 follows
  // about 260 frames later, when next lies more than 256 frames above that frame. The
  // frame is below next both at the sop and at word 1, so the packet must be dropped and
  // counted as frame_searched. Word 1 alone compares the frame on its low bits, which
  // wrap after 256 frames, so only the flag that the sop takes of its frame keeps it
  // below.
  //
  // With +word1_gap_at_next the sop carries frame next itself, which is not below next
  // until later packets open frames above it. The packet has no word 1 yet, so it is
  // neither an open primitive packet for the timeout nor an opening, and word 1 must
  // still count frame_searched.
  longint old_frame;

  task automatic reopen_last_frame();
    old_frame = $test$plusargs("word1_gap_at_next") ? next_ext[0] : next_ext[0] - 1;
    for (int l = 0; l < link_count; l++) begin
      push_word(l, 1'b1, 1'b0, 2, 32'(old_frame * 64), $realtime);
      tag_reserved[l] = 2;
    end
    wait_links_idle();
  endtask

  task automatic late_word_one();
    idle_until(frame_start(old_frame + 256 + models[0].cfg().timeout() + 4));
    burst_pulse(1);
    for (int l = 0; l < link_count; l++) begin
      push_word(l, 1'b0, 1'b0, 2, 32'd1, $realtime);
      push_word(l, 1'b0, 1'b1, 2, {random_id(), 8'd20, 8'd7}, $realtime);
      tag_reserved[l] = -1;
    end
    wait_links_idle();
    idle_until(frame_start(ext_frame_now() + 2));
    burst_pulse(0);

    // With every link idle the burst end is taken only once the timeout has passed its frame
    idle_until(frame_start(ext_frame_now() + models[0].cfg().timeout() + 6));
  endtask

  task automatic test_limits();
    setup(0, 6, 12'hfff, 1, 0);
    prims_per_packet = 0;
    burst_pulse(1);
    fill_rows();
    reopen_last_frame();
    late_beside_stream();
    packed_burst(0);
    packed_burst(1);
    // The search frame's internal number reaches 128 here
    idle_until(frame_start(alias_first + 120));
    drop_bound();
    drop_past_bound();
    for (int part = 0; part < pass_count_4; part++) begin
      if (part != 2) drop_past_newest(part);
    end
    idle_until(frame_start(highest_next() + 6));
    drops_at_snapshot();
    idle_until(frame_start(ext_frame_now() + 4));
    burst_pulse(1);
    idle_until(frame_start(ext_frame_now() + 2));
    burst_pulse(0);
    // Frames alias_first + 256 on reuse the generation of the filled rows, which must
    // have been scrubbed. The drain waits until the search has passed them.
    late_word_one();
    idle_until(frame_start(alias_first + 256 + pass_count_16 + 12));
    for (int l = 0; l < link_count; l++) next_ext[l] = ext_frame_now() - 1;
    end_of_run_drain();
  endtask

  // CONFIGURATION MID-TRAFFIC AND ON TWO LINKS AT ONCE
  task automatic test_config();
    bit [15:0] a[$];
    bit [15:0] d[$];
    bit [15:0] enable;
    setup(0, 6, 12'b0001_0000_0100, 8, 0);
    prims_per_packet = 8;
    burst_pulse(1);
    traffic(2);

    // A disabled mask is written on a reference link between its packets, then enabled
    a = '{16'(mask_addr(9, 3, 0)), 16'(mask_addr(9, 4, 2))};
    d = '{16'd1 << $urandom_range(0, 15), 16'd1};
    push_config(2, a, d, $realtime);
    traffic(2);
    enable = models[0].cfg().enable | 16'h0200;
    a = '{16'h0002};
    d = '{enable};
    push_config(2, a, d, $realtime);
    traffic(2);

    // Writes to addresses without a register change nothing. Each value would show in
    // the searches if its address were taken for a nearby register.
    a = '{16'h0003, 16'h0004, 16'h00ff, 16'h0110, 16'h0200, 16'h0fff, 16'(mask_addr(0, 0, 3)),
          16'(mask_addr(0, 12, 0)), 16'(mask_addr(0, 15, 2)), 16'h1400, 16'h2000, 16'hffff};
    d = '{16'h0001, 16'h0001, 16'hffff, 16'h0003, 16'h0003, 16'hffff, 16'h003f,
          16'hffff, 16'h003f, 16'hffff, 16'hffff, 16'hffff};
    push_config(3, a, d, $realtime);
    traffic(2);

    // One address from two links at once
    a = '{16'(mask_addr(1, 6, 1))};
    d = '{16'h0001};
    push_config(4, a, d, $realtime);
    d = '{16'h0100};
    push_config(7, a, d, $realtime);
    traffic(2);

    // Different addresses from two links at once, then the mask is enabled
    a = '{16'(mask_addr(10, 0, 0))};
    d = '{16'd1 << $urandom_range(0, 15)};
    push_config(5, a, d, $realtime);
    a = '{16'(mask_addr(10, 1, 2))};
    d = '{16'd1};
    push_config(6, a, d, $realtime);
    traffic(1);
    enable = models[0].cfg().enable | 16'h0400;
    a = '{16'h0002};
    d = '{enable};
    push_config(11, a, d, $realtime);
    traffic(2);
    relay_order();
    traffic(2);

    // Two links of one partition at full rate, with every write harmless: no write may be lost
    a.delete();
    d.delete();
    for (int k = 0; k < 24; k++) begin
      a.push_back(16'(mask_addr(12 + k % 4, k / 4, 0)));
      d.push_back(16'h0000);
    end
    push_config(4, a, d, $realtime);
    push_config(5, a, d, $realtime);
    traffic(3);
    burst_pulse(0);
    traffic(2);

    // Every link at once, in a second burst
    burst_pulse(1);
    config_all_links();
    traffic(2);
    burst_pulse(0);
    end_of_run_drain();
    probe_results();

    // Every condition register of every mask and link, in a third burst
    // One call in a loop, since the bench compiler inlines a timed task at every call
    burst_pulse(1);
    for (int probe_pass = 0; probe_pass < pass_count_4; probe_pass++) begin
      register_probe(probe_pass % 2, probe_pass >= 2);
    end
    burst_pulse(0);
    end_of_run_drain();
  endtask

  // RELAY ORDER IN ONE PARTITION
  // Link 0 writes an address without a register alone, and four cycles later links 0
  // and 1 write MASK_ENABLE in one cycle. The relay takes them round-robin after the
  // link taken last (Partition interface, Configuration relay and registers), so link 1
  // goes first and the value of link 0 stays. That of link 1 would turn off mask 0,
  // which fires on every search. No search is due while the writes land.
  task automatic relay_order();
    bit [15:0] a[$];
    bit [15:0] d[$];
    bit [15:0] enable;
    realtime   t_pair;
    wait_links_idle();
    repeat (200) @(posedge core_clk);
    enable = models[0].cfg().enable;
    t_pair = $realtime + 2.5 * core_period;
    a = '{16'h0003, 16'h0002};
    d = '{16'h0000, enable};
    push_config(0, a, d, t_pair);
    a = '{16'h0002};
    d = '{enable & ~16'h0001};
    push_config(1, a, d, t_pair + 4.0 * core_period);
    wait_links_idle();
    repeat (200) @(posedge core_clk);
    models[0].drop_config(1, 16'h0002, t_pair, 0);
    models[1].drop_config(1, 16'h0002, t_pair, 0);
  endtask

  // MASK CONDITIONS OF EVERY MASK AND LINK
  // MASK_REQ[m][l] (kind 0) or MASK_VETO[m][l] (kind 1) holds bit (m + l) % 16 alone, or
  // with cold set every bit but that one, and the other kind is cleared. For MASK_REQ
  // the links other than the probed link l0 carry every bit, for MASK_VETO none, and
  // reference link 2 then carries ID 0. Without cold, probe (l0, j) puts bits j and
  // j + 8 on link l0, so for MASK_REQ only masks (j - l0) % 16 and (j + 8 - l0) % 16
  // fire, and for MASK_VETO every mask but those two: 96 probes. With cold, probe
  // (l0, j) puts every bit but j on link l0 for MASK_REQ and bit j alone for MASK_VETO,
  // so only mask (j - l0) % 16 fires: 192 probes. Each frame carries 32 probes.
  task automatic register_probe(int kind, bit cold);
    l0tp_cfg c;
    c = models[0].cfg();
    for (int m = 0; m < mask_count; m++) begin
      for (int l = 0; l < link_count; l++) begin
        bit [15:0] value;
        value = 16'd1 << ((m + l) % 16);
        if (cold) value = ~value;
        if (kind == 0) begin
          if (c.veto[m][l] != 0) cfg_add(mask_addr(m, l, 1), 0);
          cfg_add(mask_addr(m, l, 0), value);
        end else begin
          if (c.req[m][l] != 0) cfg_add(mask_addr(m, l, 0), 0);
          cfg_add(mask_addr(m, l, 1), value);
        end
        if (c.min_hits[m][l] != 0) cfg_add(mask_addr(m, l, 2), 0);
      end
      if (c.downscale[m] != 0) cfg_add('h0100 + m, 0);
    end
    if (c.enable != 16'hffff) cfg_add('h0002, 'hffff);
    // In batches that two links of two partitions take at the link rate
    while (cfg_addr.size() > 0) begin
      bit [15:0] rest_addr[$];
      bit [15:0] rest_data[$];
      while (cfg_addr.size() > 48) begin
        rest_addr.push_front(cfg_addr.pop_back());
        rest_data.push_front(cfg_data.pop_back());
      end
      write_config(1);
      cfg_addr = rest_addr;
      cfg_data = rest_data;
    end
    // The writes take longer than the timeout, so every link resumes at the present
    // frame and counts one frame_skipped
    for (int l = 0; l < link_count; l++) next_ext[l] = ext_frame_now();
    for (int f = 0; f < (cold ? 6 : 3); f++) begin
      longint e;
      e = next_ext[0];
      wait_until(frame_start(e + 1) + 8.0);
      for (int l = 0; l < link_count; l++) begin
        prim_t prims[$];
        for (int b = 0; b < probe_count; b++) begin
          int probe;
          int l0;
          int j;
          prim_t p;
          probe = 32 * f + b;
          l0 = cold ? probe / 16 : probe / 8;
          j = cold ? probe % 16 : probe % 8;
          p.bin = 2 * b;
          p.fine = 8'($urandom_range(0, 255));
          if (l == l0 && !cold) p.id = (16'd1 << j) | (16'd1 << (j + 8));
          else if (l == l0 && kind == 0) p.id = ~(16'd1 << j);
          else if (l == l0) p.id = 16'd1 << j;
          else if (kind == 0) p.id = 16'hffff;
          else if (l == 2) p.id = 16'h0000;
          else continue;
          prims.push_back(p);
        end
        push_packet(l, take_tag(l), e, prims, $realtime);
        next_ext[l] = e + 1;
      end
    end
    traffic(1);
  endtask

  // CONFIGURATION ON ALL TWELVE LINKS AT ONCE
  // With every mask enabled and cleared, each link writes MASK_VETO[m][l] = 0x8000 for
  // masks 1 to 15 at the link rate, 180 writes in 60 cycles. The Interface specification
  // gives the relay no rate, so each write must take effect or be counted in cfg_dropped.
  // A probe frame then gives one search for each link l with bit 15 on link l alone, and
  // mask m fires there only if the write of link l to mask m was lost.
  realtime storm_time;
  longint  probe_frame;

  task automatic config_all_links();
    bit [15:0] a[$];
    bit [15:0] d[$];
    l0tp_cfg   c;
    c = models[0].cfg();
    for (int m = 0; m < mask_count; m++) begin
      for (int l = 0; l < link_count; l++) begin
        if (c.req[m][l] != 0) cfg_add(mask_addr(m, l, 0), 0);
        if (c.veto[m][l] != 0) cfg_add(mask_addr(m, l, 1), 0);
        if (c.min_hits[m][l] != 0) cfg_add(mask_addr(m, l, 2), 0);
      end
      if (c.downscale[m] != 0) cfg_add('h0100 + m, 0);
    end
    cfg_add('h0002, 'hffff);
    write_config(0);
    traffic(1);
    wait_links_idle();
    repeat (200) @(posedge core_clk);

    // The storm, with no search due until the probe frame
    storm_time = $realtime;
    for (int l = 0; l < link_count; l++) begin
      a.delete();
      d.delete();
      for (int m = 1; m < mask_count; m++) begin
        a.push_back(16'(mask_addr(m, l, 1)));
        d.push_back(16'h8000);
      end
      push_config(l, a, d, $realtime);
    end
    wait_links_idle();
    repeat (200) @(posedge core_clk);

    // Probe frame: reference link 2 hits bins 4 to 48, link l hits bin 4l + 4 with bit 15
    probe_frame = next_ext[0];
    wait_until(frame_start(probe_frame + 1) + 8.0);
    for (int l = 0; l < link_count; l++) begin
      prim_t prims[$];
      if (l == 2) begin
        for (int k = 0; k < 12; k++) begin
          prim_t p;
          p.id = (k == 2) ? 16'h8001 : 16'h0001;
          p.bin = 4 * k + 4;
          p.fine = 8'($urandom_range(0, 255));
          prims.push_back(p);
        end
      end else begin
        prim_t p;
        p.id = 16'h8000;
        p.bin = 4 * l + 4;
        p.fine = 8'($urandom_range(0, 255));
        prims.push_back(p);
      end
      push_packet(l, take_tag(l), probe_frame, prims, $realtime);
      next_ext[l] = probe_frame + 1;
    end
  endtask

  // Each mask that fired in a probe search marks a write that took no effect
  function automatic void probe_results();
    int lost;
    lost = 0;
    for (int l = 0; l < link_count; l++) begin
      logic [31:0] stamp;
      int found;
      stamp = 32'(probe_frame * 64 + 4 * l + 4);
      found = -1;
      foreach (obs[i]) begin
        if (obs[i][63:60] == 4'd0 && obs[i][31:0] == stamp) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("no word of the probe search for link %0d (timestamp %h)", l, stamp));
        continue;
      end
      for (int m = 1; m < mask_count; m++) begin
        if (obs[found][44 + m]) begin
          models[0].drop_config(l, 16'(mask_addr(m, l, 1)), storm_time);
          models[1].drop_config(l, 16'(mask_addr(m, l, 1)), storm_time);
          lost++;
        end
      end
    end
    $display("configuration on twelve links: %0d of 180 writes took effect, %0d must be counted in cfg_dropped", 180 - lost, lost);
  endfunction

  // SATURATION OF CFG_DROPPED
  // Links 0, 1 and 2 write an address without a register at the link rate, in packets of
  // flood_writes words, while the other partitions stay quiet. The relay sends at most one
  // write in two cycles (Partition interface, Configuration relay and registers), so of
  // W writes in L cycles at least W - L / 2 - 8 are dropped. The flood is long enough for
  // that to pass 65,535, where the sum over the partitions saturates.
  int flood_packets = 280;
  int flood_writes = 240;
  int counter_max = 65535;

  task automatic config_flood();
    bit [15:0] a[$];
    bit [15:0] d[$];
    realtime   t_first;
    longint    first_cycle;
    longint    writes;
    longint    dropped_min;
    for (int k = 0; k < flood_writes; k++) begin
      a.push_back(16'h0003);
      d.push_back(16'(k));
    end
    wait_links_idle();
    t_first = $realtime;
    first_cycle = cycle;
    for (int p = 0; p < flood_packets; p++) begin
      while (link_q[0].size() > flood_writes) @(posedge core_clk);
      for (int l = 0; l < 3; l++) push_config(l, a, d, $realtime);
    end
    wait_links_idle();
    writes = 3 * longint'(flood_packets) * longint'(flood_writes);
    dropped_min = writes - (cycle - first_cycle) / 2 - 8;
    $display("configuration flood: %0d writes in %0d cycles, at least %0d dropped", writes, cycle - first_cycle, dropped_min);
    if (dropped_min < longint'(counter_max)) fail($sformatf("the flood drops only %0d writes for certain", dropped_min));
    models[0].count_many(-1, T_CFG_DROPPED, t_first, counter_max);
    models[1].count_many(-1, T_CFG_DROPPED, t_first, counter_max);
  endtask

  task automatic test_saturation();
    setup(0, 12, 12'b0000_0000_1000, 4, 0);
    model_ticks = 1;
    prims_per_packet = 8;
    burst_pulse(1);
    traffic(2);
    config_flood();
    for (int l = 0; l < link_count; l++) next_ext[l] = ext_frame_now();
    traffic(2);
    burst_pulse(0);
    traffic(2);
    end_of_run_drain();
  endtask

  // CONFIGURATION STORE
  // The searches of this run read only the masks' words for links 8 and 9. Mask 0 fires
  // on every search. Masks 1 to 3 test MASK_REQ and masks 4 to 6 MASK_VETO on the IDs of
  // link 8, masks 7 to 9 test MASK_MIN on the hits of link 9, mask 10 follows a DOWNSCALE
  // chain, mask 11 keeps one DOWNSCALE through each burst, and masks 12 to 15 have no
  // condition, so their fired bits show MASK_ENABLE.
  localparam int STORE_REF_LINK = 2;
  localparam int STORE_ID_LINK = 8;
  localparam int STORE_HIT_LINK = 9;
  localparam int STORE_CLOSER = 11;
  localparam int STORE_WRITER = 1;
  localparam int STORE_FIRST_BIN = 8;
  localparam int CFG_EFFECT_CYCLES = 64;     // Interface specification, Configuration

  int store_train = 20;        // searches of the frame that the sweep lands in
  int store_after = 8;         // searches of the frame that completes 64 cycles after it
  int store_lead = 32;         // cycles from the closing eop to the first write of the sweep
  int store_blocks = 4;
  int store_trials = 4;
  int store_sweep_writes = 5;
  int store_block_writes = 3;  // on each of four links
  int store_trial_count;
  int store_switch_seen[4];    // sweeps whose MASK_ENABLE write met the train, by offset mod 4

  function automatic bit [15:0] store_id();
    case ($urandom_range(0, 2))
      0: return 16'($urandom()) & 16'($urandom());
      1: return 16'($urandom()) | 16'($urandom());
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic bit [15:0] two_bits();
    return (16'd1 << $urandom_range(0, 15)) | (16'd1 << $urandom_range(0, 15));
  endfunction

  // A new value for word kind (0 MASK_REQ, 1 MASK_VETO, 2 MASK_MIN) of mask m, unlike the old
  function automatic bit [15:0] store_value(int kind, int m);
    l0tp_cfg   c;
    bit [15:0] old;
    bit [15:0] value;
    c = models[0].cfg();
    old = (kind == 0) ? c.req[m][STORE_ID_LINK] : (kind == 1) ? c.veto[m][STORE_ID_LINK] : 16'(c.min_hits[m][STORE_HIT_LINK]);
    do begin
      if (kind == 2) value = 16'($urandom_range(0, 3));
      else value = two_bits();
    end while (value == old);
    return value;
  endfunction

  function automatic int store_addr(int kind, int m);
    return mask_addr(m, (kind == 2) ? STORE_HIT_LINK : STORE_ID_LINK, kind);
  endfunction

  // The packets of one frame on every link but the closer: a reference on link 2 in each
  // of the first bins, random IDs on link 8 and zero to two hits on link 9 in the same bins.
  // Returns the words that link 9 queued.
  function automatic int store_frame(longint e, int searches);
    int hit_words;
    hit_words = 0;
    for (int l = 0; l < link_count; l++) begin
      prim_t prims[$];
      if (l == STORE_CLOSER) continue;
      for (int i = 0; i < searches; i++) begin
        prim_t p;
        int hits;
        p.bin = STORE_FIRST_BIN + i;
        p.fine = 8'($urandom_range(0, 255));
        if (l == STORE_REF_LINK) begin
          if (forbid_bin.exists((e + models[0].base) * 64 + p.bin)) fail($sformatf("reference bin %0d of frame %0d meets a burst event", p.bin, e));
          p.id = random_id();
          prims.push_back(p);
        end else if (l == STORE_ID_LINK) begin
          p.id = store_id();
          prims.push_back(p);
        end else if (l == STORE_HIT_LINK) begin
          hits = $urandom_range(0, 2);
          for (int h = 0; h < hits; h++) begin
            p.id = random_id();
            prims.push_back(p);
          end
        end
      end
      if (l == STORE_HIT_LINK) hit_words = prims.size() + 2;
      push_packet(l, take_tag(l), e, prims, $realtime);
    end
    return hit_words;
  endfunction

  // The closer's empty packet of frame e, its eop driven at the edge t_edge
  function automatic void store_close(longint e, realtime t_edge);
    int tag;
    tag = take_tag(STORE_CLOSER);
    push_word(STORE_CLOSER, 1'b1, 1'b0, tag, 32'(e * 64), t_edge - 4.0 * core_period - 1.0);
    push_word(STORE_CLOSER, 1'b0, 1'b1, tag, 32'd0, t_edge - 1.0);
  endfunction

  // Configuration packet whose writes are driven at the edges given
  function automatic void store_config_at(int l, bit [15:0] addr[$], bit [15:0] data[$], realtime edges[$]);
    int tag;
    tag = take_tag(l);
    push_word(l, 1'b1, 1'b0, tag, $urandom(), $realtime);
    push_word(l, 1'b0, 1'b0, tag, {4'd1, 12'd0, 16'(addr.size())}, $realtime);
    foreach (addr[i]) push_word(l, 1'b0, i == addr.size() - 1, tag, {addr[i], data[i]}, edges[i] - 1.0);
  endfunction

  // BACK-TO-BACK WRITES
  // Links 1, 4, 7 and 10, one in each partition, send three writes each in the same
  // cycles, so the top takes one write in every cycle: new values of MASK_REQ, MASK_VETO
  // and MASK_MIN of masks 1 to 9, MASK_ENABLE, the start of the DOWNSCALE chain of mask 10
  // and the DOWNSCALE of mask 11. No search runs until the next burst start has restarted
  // the downscale counts.
  task automatic store_back_to_back();
    realtime t_start;
    wait_links_idle();
    @(posedge core_clk);
    t_start = $realtime;
    for (int p = 0; p < pass_count_4; p++) begin
      bit [15:0] a[$];
      bit [15:0] d[$];
      for (int j = 0; j < store_block_writes; j++) begin
        if (p < 3) begin
          a.push_back(16'(store_addr(p, 1 + 3 * p + j)));
          d.push_back(store_value(p, 1 + 3 * p + j));
        end else if (j == 0) begin
          a.push_back(16'h0002);
          d.push_back({4'($urandom()), 12'hfff});
        end else begin
          a.push_back(16'('h0100 + 9 + j));
          d.push_back((j == 1) ? 16'd8 : 16'($urandom_range(2, 5)));
        end
      end
      push_config(3 * p + 1, a, d, t_start);
    end
    wait_links_idle();
    repeat (150) @(posedge core_clk);
  endtask

  // SWEEP
  // Frame e holds a reference in each of its first store_train bins, so once the closer
  // completes it a search runs in every fourth cycle. Link 1 sends five writes four
  // cycles apart into that train: MASK_REQ, MASK_VETO and MASK_MIN of one mask of each
  // kind, MASK_ENABLE with new bits 15:12, and DOWNSCALE of mask 10 at half its value.
  // One link keeps their order, so the model's versions hold every state that a search
  // can see. The closing edge lies on a fixed cycle of four, so four offsets put each
  // write in each cycle of the search schedule. Frame e + 1 completes exactly 64 cycles
  // after the last write's link word, so its searches must use every new word.
  //
  // The Interface specification does not say which match takes a new DOWNSCALE, and the
  // count under way may end under the old value. Halving it keeps that count on
  // multiples of the new value, and at least eight matches follow the write in the
  // train, so the count under the old value ends before frame e + 1.
  task automatic store_trial(int offset);
    longint    e;
    realtime   t_edge;
    longint    edge_cycle;
    int        wait_cycles;
    realtime   t_close;
    realtime   edges[$];
    bit [15:0] a[$];
    bit [15:0] d[$];
    bit [15:0] enable_old;
    bit [15:0] enable_new;
    l0tp_cfg   c;
    int        hit_words;
    int        m;
    e = next_ext[0];
    wait_until(frame_start(e + 1) + 8.0);
    hit_words = store_frame(e, store_train);
    void'(store_frame(e + 1, store_after));

    // Closing edge on cycle 0 of four, after link 9 has sent frame e
    @(posedge core_clk);
    t_edge = $realtime;
    edge_cycle = cycle;
    wait_cycles = 4 * hit_words + 8;
    if (wait_cycles < 120) wait_cycles = 120;
    while ((edge_cycle + wait_cycles) % 4 != 0) wait_cycles++;
    t_close = t_edge + real'(wait_cycles) * core_period;
    store_close(e, t_close);

    c = models[0].cfg();
    m = store_trial_count % 3;
    enable_old = c.enable;
    do enable_new = {4'($urandom()), 12'hfff}; while (enable_new == enable_old);
    for (int k = 0; k < 3; k++) begin
      a.push_back(16'(store_addr(k, 1 + 3 * k + m)));
      d.push_back(store_value(k, 1 + 3 * k + m));
    end
    a.push_back(16'h0002);
    d.push_back(enable_new);
    a.push_back(16'h010a);
    d.push_back(16'(c.downscale[10] / 2));
    for (int i = 0; i < store_sweep_writes; i++) edges.push_back(t_close + real'(store_lead + offset + 4 * i) * core_period);
    store_config_at(STORE_WRITER, a, d, edges);
    store_close(e + 1, edges[edges.size() - 1] + real'(CFG_EFFECT_CYCLES) * core_period);
    for (int l = 0; l < link_count; l++) next_ext[l] = e + 2;
    wait_links_idle();
    repeat (120) @(posedge core_clk);
    store_train_check(e, enable_old, enable_new, offset);
    store_train_check(e + 1, enable_new, enable_new, -1);
    store_trial_count++;
  endtask

  // The train's words leave one every four cycles, and the fired bits of masks 12 to 15
  // go from the old MASK_ENABLE to the new one inside the train, where the model offers both
  function automatic void store_train_check(longint e, bit [15:0] enable_old, bit [15:0] enable_new, int offset);
    int        phase;
    int        found[$];
    int        searches;
    int        first_new;
    phase = (offset < 0) ? -1 : offset % 4;
    searches = (phase < 0) ? store_after : store_train;
    for (int i = 0; i < searches; i++) begin
      logic [31:0] stamp;
      stamp = 32'(e * 64 + STORE_FIRST_BIN + i);
      foreach (obs[j]) begin
        if (obs[j][63:60] == 4'd0 && obs[j][31:0] == stamp) begin
          found.push_back(j);
          break;
        end
      end
    end
    if (found.size() != searches) begin
      fail($sformatf("frame %0d: %0d words of %0d searches", e, found.size(), searches));
      return;
    end
    first_new = -1;
    foreach (found[i]) begin
      logic [63:0] w;
      w = obs[found[i]];
      if (i > 0 && (obs_t[found[i]] - obs_t[found[i - 1]] < 3.5 * core_period || obs_t[found[i]] - obs_t[found[i - 1]] > 4.5 * core_period)) begin
        fail($sformatf("frame %0d: search %0d left %0.1f ns after the one before, not four cycles", e, i, obs_t[found[i]] - obs_t[found[i - 1]]));
      end
      if (w[59:56] == enable_new[15:12] && first_new < 0) first_new = i;
      if (w[59:56] != (first_new < 0 ? enable_old[15:12] : enable_new[15:12])) begin
        fail($sformatf("frame %0d: search %0d shows MASK_ENABLE bits %h, neither the old %h nor the new %h in order", e, i, w[59:56], enable_old[15:12], enable_new[15:12]));
      end
    end
    if (phase < 0) return;
    $display("frame %0d: sweep at offset %0d, MASK_ENABLE new from search %0d of %0d", e, offset, first_new, searches);
    // The writes before MASK_ENABLE need searches before them in the train, and DOWNSCALE
    // after it needs eight matches after it
    if (first_new < 4 || first_new > searches - 9) begin
      fail($sformatf("frame %0d: the sweep's MASK_ENABLE write met search %0d of %0d, outside the train", e, first_new, searches));
    end else begin
      store_switch_seen[phase]++;
    end
  endfunction

  // TEST MODE AND RESET
  // One frame of store_train searches whose words must all fire exactly the masks given,
  // or, with none, give no word at all
  task automatic store_probe(bit [15:0] masks);
    longint  e;
    realtime t_edge;
    e = next_ext[0];
    wait_until(frame_start(e + 1) + 8.0);
    void'(store_frame(e, store_train));
    @(posedge core_clk);
    t_edge = $realtime;
    store_close(e, t_edge + 200.0 * core_period);
    for (int l = 0; l < link_count; l++) next_ext[l] = e + 1;
    wait_links_idle();
    repeat (120) @(posedge core_clk);
    for (int i = 0; i < store_train; i++) begin
      logic [31:0] stamp;
      bit          seen;
      stamp = 32'(e * 64 + STORE_FIRST_BIN + i);
      seen = 0;
      foreach (obs[j]) begin
        if (obs[j][63:60] == 4'd0 && obs[j][31:0] == stamp) begin
          seen = 1;
          if (obs[j][59:44] != masks) fail($sformatf("after test mode and reset, search %0d fired masks %h, not %h", i, obs[j][59:44], masks));
        end
      end
      if (!seen && masks != 0) fail($sformatf("after test mode and reset, no word for search %0d", i));
    end
  endtask

  // Every word must read its reset value: with REF_LINKS alone no mask fires, since
  // MASK_ENABLE is clear, and with MASK_ENABLE written too every mask fires on every
  // search, since every condition and DOWNSCALE is clear
  task automatic store_reset_probes();
    for (int k = 0; k < pass_count_2; k++) begin
      if (k == 1) begin
        cfg_add('h0002, 'hffff);
        write_config(0);
      end
      store_probe((k == 1) ? 16'hffff : 16'h0000);
    end
  endtask

  // Configuration packets on links 1, 4, 7 and 10 while test_mode holds every clock gate
  // open, and scan_en with shift, which the RTL leaves to the scan stitching. The core
  // reset falls while test_mode still holds it inactive and acts when test_mode falls.
  // With shift the experiment reset follows it too, since scan shift also moves the
  // experiment domain's chain. Test mode takes every register out of its function, so the
  // design's own assertions and the output monitor judge nothing until the reset has
  // been released. The segment ends complete before it, and the models ignore the links
  // from there to the release.
  task automatic store_test_mode(bit shift);
    drain(300);
    check_segment(0);
    models[0].core_reset($realtime);
    models[1].core_reset($realtime);
    $assertoff(0, dut);
    @(posedge core_clk);
    #1;
    test_mode = 1'b1;
    scan_en = shift;
    for (int p = 0; p < pass_count_4; p++) begin
      bit [15:0] a[$];
      bit [15:0] d[$];
      for (int j = 0; j < store_block_writes; j++) begin
        int kind;
        kind = $urandom_range(0, 4);
        if (kind < 3) a.push_back(16'(mask_addr($urandom_range(0, 15), $urandom_range(0, 11), kind)));
        else if (kind == 3) a.push_back(16'('h0100 + $urandom_range(0, 15)));
        else a.push_back(16'h0002);
        d.push_back(16'($urandom_range(1, 65535)));
      end
      push_config(3 * p + 1, a, d, $realtime);
    end
    wait_links_idle();
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #1;
    if (shift) begin
      exp_rst_n = 1'b0;
      models[0].exp_reset_assert($realtime);
      models[1].exp_reset_assert($realtime);
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    repeat (20) @(posedge core_clk);
    if (shift) begin
      exp_reset_release();
      repeat (4) @(posedge exp_clk);
      exp_pulse(0);
      repeat (20) @(posedge core_clk);
    end
    $asserton(0, dut);
    core_reset_release();
    wait_started();
  endtask

  // Four bursts of sweeps, each opened by back-to-back writes. Then twice: test mode and a
  // reset, a burst of reset probes, and a burst of sweeps on a new configuration. Burst b
  // of the first four turns the offsets by b, so that each step of the DOWNSCALE chain
  // meets every cycle of four. One call of each timed task, since the bench compiler
  // copies a timed task into every place that calls it.
  task automatic test_cfg_store();
    // No search here waits behind others, so later writes are not offered to it
    models[0].search_wait = 4000.0;
    models[1].search_wait = 4000.0;
    cfg_add('h0000, 6 << 4);
    cfg_add('h0001, 1 << STORE_REF_LINK);
    write_config(0);
    prims_per_packet = 0;
    for (int b = 0; b < store_blocks + 2 * pass_count_2; b++) begin
      bit probes;
      probes = b >= store_blocks && (b - store_blocks) % 2 == 0;
      if (probes) begin
        store_test_mode((b - store_blocks) / 2);
        cfg_add('h0001, 1 << STORE_REF_LINK);
        write_config(0);
      end
      for (int k = 0; k < (probes ? 1 : 2); k++) begin
        traffic(1);
        if (k == 0 && !probes) store_back_to_back();
      end
      burst_pulse(1);
      traffic(1);
      if (probes) begin
        store_reset_probes();
      end else begin
        for (int t = 0; t < ((b < store_blocks) ? store_trials : 2); t++) begin
          store_trial((b < store_blocks) ? (t + b) % 4 + 4 * (b % 2) : t);
        end
      end
      burst_pulse(0);
      traffic(2);
      if (b == store_blocks - 1) begin
        $display("sweeps that met the train, by offset mod 4: %0d %0d %0d %0d", store_switch_seen[0], store_switch_seen[1], store_switch_seen[2], store_switch_seen[3]);
        for (int p = 0; p < pass_count_4; p++) begin
          if (store_switch_seen[p] < store_blocks) fail($sformatf("only %0d sweeps met the train at offset %0d mod 4", store_switch_seen[p], p));
        end
      end
    end
    end_of_run_drain();
  endtask

  // START AT A FRAME WITH BIT 8 SET
  // The core reset is released in an experiment frame of 257 to 275, then in one of
  // 300 to 319, so each start frame has bit 8 set. Links 1 and 7 carry the references
  // and mask 15 alone fires on every search, which must come as after any other start.
  task automatic test_start_frame();
    longint release_low[2] = '{257, 300};
    longint release_high[2] = '{275, 319};
    for (int k = 0; k < pass_count_2; k++) begin
      longint release_frame;
      core_reset_assert();
      release_frame = longint'($urandom_range(int'(release_low[k]), int'(release_high[k])));
      wait_until(frame_start(release_frame) + real'($urandom_range(0, 1500)));
      core_reset_release();
      wait_started();
      $display("core reset released in experiment frame %0d", release_frame);
      for (int l = 0; l < link_count; l++) next_tag[l] = 0;
      cfg_add('h0000, $urandom_range(0, 1) | (6 << 4));
      cfg_add('h0001, 12'b0000_1000_0010);
      cfg_add('h0002, 'h8000);
      write_config(0);
      prims_per_packet = 6;
      burst_pulse(1);
      traffic(4);
      burst_pulse(0);
      traffic(2);
      flush(2);
      drain(1000);
    end
  endtask

  // DEAD LINK UNDER THE LONGEST TIMEOUT
  // CTRL keeps its reset value, whose timeout reads as 12, and link 5 sends nothing for
  // 16 frames while the other links send each frame's packet right after the frame ends.
  // The search then runs 12 frames late and every reference of link 0 (partition 0) must
  // still be searched, so the models expect no drop. The case repeats with T = 12 written.

  task automatic test_dead_link();
    models[0].drop_mode = DROPS_NONE;
    models[1].drop_mode = DROPS_NONE;
    model_ticks = 1;
    cfg_add('h0001, 12'b0000_0000_0001);
    cfg_add('h0002, 'h8000);
    for (int k = 0; k < pass_count_2; k++) begin
      if (k == 1) cfg_add('h0000, 12 << 4);
      write_config(0);
      prims_per_packet = 2;
      burst_pulse(1);
      traffic(2);
      link_active[5] = 0;
      traffic(16);
      link_active[5] = 1;
      next_ext[5] = next_ext[0];
      traffic(2);
      burst_pulse(0);
      traffic(2);
    end
    end_of_run_drain();
  endtask

  // DEAD LINK UNDER THE OPERATING LIMIT
  // Link 5 (partition 1) sends nothing while reference link 0 (partition 0) alternates
  // frames of 58 and 36 references in separate bins, 94 in any two frames, and the other
  // links send six primitives a frame. Every live link starts each packet within four
  // cycles after its frame ends. Mask 15 fires on every search, and the models expect
  // every reference searched. Link 5 rejoins once the timeout has completed the loaded
  // frames, so each case drains before its burst ends. The cases are T = 12 with W = 0
  // and 1, then 64 and 34 references (98 in two frames) at T = 12, then T = 11 and T = 6.
  localparam int LOAD_CASES = 5;
  localparam int LOAD_WINDOW [LOAD_CASES] = '{0, 1, 0, 1, 0};
  localparam int LOAD_TIMEOUT [LOAD_CASES] = '{0, 0, 0, 11, 6};
  localparam int LOAD_EVEN [LOAD_CASES] = '{58, 58, 64, 58, 58};
  localparam int LOAD_ODD [LOAD_CASES] = '{36, 36, 34, 36, 36};
  localparam int LOAD_REF_LINK = 0;
  localparam int LOAD_DEAD_LINK = 5;
  int load_frames = 24;
  int load_cases = LOAD_CASES;

  // A 58-primitive packet takes about 240 cycles, longer than a frame, so the new
  // packet's sop and word 1 go ahead of the words still owed and the rest of the two
  // packets alternate.
  function automatic void push_packet_ahead(int l, longint ext_frame, prim_t prims[$]);
    link_word_t owed[$];
    link_word_t fresh[$];
    int i;
    int j;
    owed = link_q[l];
    link_q[l] = {};
    push_packet(l, take_tag(l), ext_frame, prims, $realtime);
    fresh = link_q[l];
    link_q[l] = fresh[0:1];
    i = 2;
    j = 0;
    while (i < fresh.size() || j < owed.size()) begin
      if (j < owed.size()) link_q[l] = {link_q[l], owed[j]};
      if (i < fresh.size()) link_q[l] = {link_q[l], fresh[i]};
      i++;
      j++;
    end
  endfunction

  // One frame of every live link, ref_count references on the reference link and
  // other_count primitives on each of the others
  function automatic void load_frame(int ref_count, int other_count);
    for (int l = 0; l < link_count; l++) begin
      prim_t prims[$];
      longint e;
      if (!link_active[l]) continue;
      e = next_ext[l];
      if (l == LOAD_REF_LINK) begin
        int pool[$];
        int chosen[$];
        for (int b = 0; b < 64; b++) pool.push_back(b);
        pool.shuffle();
        for (int b = 0; b < ref_count; b++) chosen.push_back(pool[b]);
        prims_from_bins(l, e, chosen, prims);
        push_packet_ahead(l, e, prims);
      end else begin
        random_prims(l, e, other_count, prims);
        push_packet(l, take_tag(l), e, prims, $realtime);
      end
      next_ext[l] = e + 1;
    end
  endfunction

  task automatic test_dead_link_load();
    models[0].drop_mode = DROPS_NONE;
    models[1].drop_mode = DROPS_NONE;
    model_ticks = 1;
    cfg_add('h0001, 1 << LOAD_REF_LINK);
    cfg_add('h0002, 'h8000);
    write_config(0);
    for (int c = 0; c < load_cases; c++) begin
      int timeout;
      cfg_add('h0000, LOAD_WINDOW[c] | (LOAD_TIMEOUT[c] << 4));
      write_config(0);
      timeout = models[0].cfg().timeout();
      burst_pulse(1);
      prims_per_packet = 6;
      traffic(2);
      while (next_ext[0] < ext_frame_now()) traffic(1);

      // Load, then light frames until the timeout has completed every loaded frame
      link_active[LOAD_DEAD_LINK] = 0;
      for (int k = 0; k < load_frames + timeout + 1; k++) begin
        wait_until(frame_start(next_ext[0] + 1) + 8.0);
        if (k < load_frames) load_frame(k % 2 == 0 ? LOAD_EVEN[c] : LOAD_ODD[c], 6);
        else load_frame(2, 2);
      end
      $display("dead link load case %0d: W = %0d, T = %0d, %0d and %0d references a frame", c, LOAD_WINDOW[c], timeout, LOAD_EVEN[c], LOAD_ODD[c]);

      link_active[LOAD_DEAD_LINK] = 1;
      next_ext[LOAD_DEAD_LINK] = next_ext[0];
      prims_per_packet = 2;
      traffic(2);
      burst_pulse(0);
      traffic(2);
    end
    end_of_run_drain();
  endtask

  // DEAD LINK UNDER STRESS
  // Link 5 (partition 1) is silent through each case at T = 12 while every other link
  // sends each frame's packet after the frame has ended, so the search runs 12 frames
  // late and every frame completes by the timeout. REF_LINKS holds links 0 and 1 in
  // every case, and link 1 sends empty packets where a case has one reference link.
  // Mask 15 fires on every search. The three cases, one burst each:
  //  * skew: links 0 and 1 give merged references of 64, 64, 64 and 20 in separate bins,
  //    partition 0 starts each packet 40 cycles after its frame ends and the others
  //    within 4 cycles. Drops may come, each counted.
  //  * throttle: link 0 gives 48 references a frame while trig_ready is high one cycle
  //    in eight, so the FIFO fills and the search slows to one every eight cycles.
  //    Drops may come, each counted. The references take every bin but bins 0, 4, 8
  //    and so on, bin 63 among them. The place of the last kept bins decides whether a
  //    search slower than one in four cycles still retires the frame in time, and
  //    random bins reach the late case only with some seeds.
  //  * comeback: link 0 alternates 34 and 64 references and the loaded frames end on a
  //    frame F of 64. Link 5 sends a packet of F + 13 ten cycles after partition 0 opened
  //    F + 13, which skips its frames up to F + 12 and moves the frontier past F + 2 while
  //    the search is still in F. The frontier at the opening decides, so no reference may
  //    be dropped.
  // The later frames are light, so each case drains before link 5 rejoins and its burst
  // ends. A packet sent after its frame has ended passes the span check, which the
  // models take as given where their bounds leave it open.
  localparam int STRESS_CASES = 3;
  localparam int STRESS_DEAD_LINK = 5;
  localparam int STRESS_SKEW_CYCLES = 40;
  localparam int STRESS_COMEBACK_CYCLES = 10;
  localparam int STRESS_LOAD [STRESS_CASES] = '{16, 32, 8};
  localparam int STRESS_MODE [STRESS_CASES] = '{DROPS_LOOSE, DROPS_LOOSE, DROPS_NONE};
  int stress_cases = STRESS_CASES;

  function automatic int stress_refs(int c, int k);
    int skew_refs [4] = '{64, 64, 64, 20};
    if (c == 0) return skew_refs[k % 4];
    if (c == 1) return 48;
    return (STRESS_LOAD[2] - 1 - k) % 2 == 0 ? 64 : 34;
  endfunction

  // One frame of every live link: ref_count references spread over the reference links
  // of the case in separate bins, other_count primitives on each of the others
  function automatic void stress_frame(int c, int ref_count, int other_count);
    int pool[$];
    int mine[2][$];
    for (int b = 0; b < 64; b++) begin
      if (!(c == 1 && ref_count == 48 && b % 4 == 0)) pool.push_back(b);
    end
    if (c != 1 || ref_count != 48) pool.shuffle();
    for (int b = 0; b < ref_count; b++) begin
      if (c == 0) mine[b % 2].push_back(pool[b]);
      else mine[0].push_back(pool[b]);
    end
    for (int l = 0; l < link_count; l++) begin
      prim_t prims[$];
      longint e;
      realtime start;
      if (!link_active[l]) continue;
      e = next_ext[l];
      start = (c == 0 && l < 3) ? frame_start(e + 1) + real'(STRESS_SKEW_CYCLES) * core_period : $realtime;
      if (l < 2) begin
        prims_from_bins(l, e, mine[l], prims);
        if (c != 0 && l == 0) push_packet_ahead(l, e, prims);
        else push_packet(l, take_tag(l), e, prims, start);
      end else begin
        random_prims(l, e, other_count, prims);
        push_packet(l, take_tag(l), e, prims, start);
      end
      next_ext[l] = e + 1;
    end
  endfunction

  // Link 5 comes back with a packet of the frame that partition 0 has just opened
  task automatic stress_comeback(longint e);
    realtime t_open;
    prim_t prims[$];
    while (models[0].newest_reached(0, e + models[0].base) < 0) @(posedge core_clk);
    t_open = models[0].newest_reached(0, e + models[0].base);
    random_prims(STRESS_DEAD_LINK, e, 2, prims);
    push_packet(STRESS_DEAD_LINK, take_tag(STRESS_DEAD_LINK), e, prims, t_open + real'(STRESS_COMEBACK_CYCLES - 1) * core_period);
    next_ext[STRESS_DEAD_LINK] = e + 1;
    link_active[STRESS_DEAD_LINK] = 1;
    $display("stress comeback: partition 0 opened frame %0d at %0.1f ns, link %0d sends it from %0.1f ns",
             e + models[0].base, t_open, STRESS_DEAD_LINK, t_open + real'(STRESS_COMEBACK_CYCLES) * core_period);
  endtask

  // Counts of every burst's status words, for the record of the run
  function automatic void stress_counts();
    int burst;
    burst = 0;
    foreach (obs[i]) begin
      string spans;
      int dropped;
      int skipped;
      if (obs[i][63:60] != 4'd2) continue;
      spans = "";
      dropped = -1;
      skipped = -1;
      for (int k = i + 1; k < obs.size() && k <= i + STATUS_WORDS; k++) begin
        if (obs[k][63:60] != 4'd3) break;
        if (obs[k][59:56] == 4'd15 && obs[k][51:48] == 4'(T_REFS_DROPPED)) dropped = int'(obs[k][15:0]);
        if (obs[k][59:56] != 4'd15 && obs[k][51:48] == 4'(C_FRAME_SPAN) && obs[k][15:0] != 16'd0) begin
          spans = {spans, $sformatf(" link %0d: %0d", obs[k][55:52], obs[k][15:0])};
        end
        if (obs[k][59:56] != 4'd15 && obs[k][55:52] == 4'(STRESS_DEAD_LINK) && obs[k][51:48] == 4'(C_FRAME_SKIPPED)) skipped = int'(obs[k][15:0]);
      end
      $display("stress burst %0d: refs_dropped %0d, frame_span%s, frame_skipped of link %0d %0d", burst, dropped,
               spans == "" ? " 0 on every link" : spans, STRESS_DEAD_LINK, skipped);
      burst++;
    end
  endfunction

  task automatic test_dead_link_stress();
    model_ticks = 1;
    foreach (models[k]) models[k].late_promise = 1;
    cfg_add('h0000, 0);
    cfg_add('h0001, 12'b0000_0000_0011);
    cfg_add('h0002, 'h8000);
    write_config(0);
    for (int c = 0; c < stress_cases; c++) begin
      int timeout;
      int promised;
      longint last_loaded;
      timeout = models[0].cfg().timeout();
      promised = models[0].span_promised;
      foreach (models[k]) models[k].drop_mode = STRESS_MODE[c];
      burst_pulse(1);
      prims_per_packet = 2;
      traffic(2);
      while (next_ext[0] < ext_frame_now()) traffic(1);

      // Load, then light frames until the search has passed every loaded frame
      link_active[STRESS_DEAD_LINK] = 0;
      if (c == 1) ready_mode = 3;
      last_loaded = next_ext[0] + STRESS_LOAD[c] - 1;
      for (int k = 0; k < STRESS_LOAD[c] + timeout + 3; k++) begin
        wait_until(frame_start(next_ext[0] + 1) + 8.0);
        if (k < STRESS_LOAD[c]) stress_frame(c, stress_refs(c, k), 6);
        else stress_frame(c, 2, 2);
        if (c == 2 && next_ext[0] == last_loaded + 14) stress_comeback(last_loaded + 13);
      end
      $display("stress case %0d: %0d loaded frames up to external frame %0d, T = %0d, %0d span checks passed on the promise", c,
               STRESS_LOAD[c], last_loaded, timeout, models[0].span_promised - promised);
      ready_mode = 0;

      if (!link_active[STRESS_DEAD_LINK]) begin
        link_active[STRESS_DEAD_LINK] = 1;
        next_ext[STRESS_DEAD_LINK] = next_ext[0];
      end
      traffic(2);
      burst_pulse(0);
      traffic(2);
    end
    end_of_run_drain();
    stress_counts();
  endtask

  // W RISES AFTER A FRAME HAS BEEN SEARCHED
  // Link 7 hits bin 63 of frame f with ID 0x0100 and bin 1 of f + 1 with 0x0200, and
  // every link closes f, while reference link 3 holds f + 1 open. W goes from 0 to 1,
  // and 300 cycles later link 3 ends f + 1 with a primitive in bin 0. That search reads
  // bins 63 of f to 1 of f + 1, so it fires masks 0, 1 and 15.
  task automatic test_window_edge();
    longint f;
    int hold_tag;
    bit [15:0] a[$];
    bit [15:0] d[$];
    logic [31:0] stamp;
    int found;
    prim_t none[$];
    cfg_add('h0000, 6 << 4);
    cfg_add('h0001, 1 << 3);
    cfg_add(mask_addr(0, 7, 0), 'h0100);
    cfg_add(mask_addr(1, 7, 0), 'h0200);
    cfg_add('h0002, 'h8003);
    write_config(0);
    prims_per_packet = 4;
    traffic(2);
    wait_links_idle();

    f = next_ext[0];
    wait_until(frame_start(f + 1) + 8.0);
    hold_tag = take_tag(3);
    tag_reserved[3] = hold_tag;
    for (int l = 0; l < link_count; l++) begin
      prim_t hit[$];
      prim_t p;
      p.fine = 8'($urandom_range(0, 255));
      if (l == 7) begin
        p.id = 16'h0100;
        p.bin = 63;
        hit.push_back(p);
      end
      push_packet(l, take_tag(l), f, hit, $realtime);
      if (l == 3) begin
        push_word(3, 1'b1, 1'b0, hold_tag, 32'((f + 1) * 64), $realtime);
        push_word(3, 1'b0, 1'b0, hold_tag, 32'd1, $realtime);
      end else begin
        hit.delete();
        if (l == 7) begin
          p.id = 16'h0200;
          p.bin = 1;
          hit.push_back(p);
        end
        push_packet(l, take_tag(l), f + 1, hit, $realtime);
      end
      next_ext[l] = f + 2;
    end
    wait_links_idle();
    repeat (200) @(posedge core_clk);

    a = '{16'h0000};
    d = '{16'h0001 | (6 << 4)};
    push_config(9, a, d, $realtime);
    while (link_q[9].size() != 0) @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    push_word(3, 1'b0, 1'b1, hold_tag, {random_id(), 8'd0, 8'($urandom_range(0, 255))}, $realtime);
    wait_links_idle();
    tag_reserved[3] = -1;
    traffic(2);
    end_of_run_drain();

    stamp = 32'((f + 1) * 64);
    found = 0;
    foreach (obs[i]) begin
      if (obs[i][63:60] == 4'd0 && obs[i][31:0] == stamp) begin
        found++;
        if (obs[i][59:44] != 16'h8003) fail($sformatf("search at bin 0 of frame %0d after W rose fired masks %h, not 8003", f + 1, obs[i][59:44]));
      end
    end
    if (found != 1) fail($sformatf("%0d words for the search at bin 0 of frame %0d, not one", found, f + 1));
  endtask

  // FIVE BURST EVENTS BEHIND A HELD FRAME
  // Link 11 holds its packet of frame e open for two frames, so the search waits, and
  // start, end, start, end and start come 9 to 20 experiment cycles apart in frame e + 1.
  // Every event must give its word in bin order, each end with its status words.
  task automatic test_burst_events();
    setup(0, 6, 12'b0000_0001_0010, 1, 0);
    prims_per_packet = 6;
    traffic(2);
    stall_link = 11;
    stall_frame = next_ext[11];
    stall_frames = 2;
    traffic(1);
    for (int k = 0; k < 5; k++) begin
      repeat ($urandom_range(0, 10)) @(posedge exp_clk);
      burst_pulse(k % 2 == 0);
    end
    traffic(3);
    stall_link = -1;
    burst_pulse(0);
    traffic(2);
    end_of_run_drain();
  endtask

  // THREE TIMESTAMP RESETS WHILE THE OUTPUT WAITS
  // trig_ready stays low until the searches stop at the FIFO level with references
  // still waiting, then three timestamp resets come about a frame apart. Every physics
  // word must carry the external timestamp of its own bin once trig_ready rises.
  task automatic test_ts_resets();
    setup(0, 8, 12'b0000_0100_0001, 1, 0);
    prims_per_packet = 24;
    ref_bins_per_frame = 46;
    traffic(1);
    ready_mode = 2;
    traffic(9);
    for (int k = 0; k < 3; k++) begin
      ts_reset_quiet();
      restart_frames();
      traffic(1);
    end
    ready_rise = $realtime;
    ready_mode = 0;
    traffic(3);
    waiting_words();
    end_of_run_drain();
  endtask

  // CORE RESET AGAINST AN OFFERED WORD
  // A word waits with trig_ready low, and core_rst_n falls at a falling edge of core_clk
  // together with a rise of trig_ready. trig_valid must already be low at the next
  // rising edge, or the receiver takes a word while the core is in reset.
  task automatic test_reset_ready();
    for (int k = 0; k < pass_count_2; k++) begin
      if (k == 1) begin
        repeat (16) @(posedge core_clk);
        core_reset_release();
        wait_started();
        for (int l = 0; l < link_count; l++) next_tag[l] = 0;
      end
      setup(0, 6, 12'b0000_0001_0010, 1, 0);
      prims_per_packet = 4;
      traffic(2);
      wait_links_idle();
      drain(200);
      if (k == 1) break;

      ready_mode = 2;
      traffic(1);
      do @(posedge core_clk); while (trig_valid !== 1'b1);
      repeat (2) @(posedge core_clk);
      @(negedge core_clk);
      if (trig_valid !== 1'b1 || trig_ready !== 1'b0) fail("no word waited with trig_ready low before the core reset");
      core_rst_n = 1'b0;
      trig_ready = 1'b1;
      ready_mode = 0;
      for (int l = 0; l < link_count; l++) link_q[l] = {};
      #(core_period / 2.0 - 0.1);
      if (trig_valid !== 1'b0) fail($sformatf("trig_valid %b with trig_ready high at the first rising edge after core_rst_n fell, %0.1f ns", trig_valid, $realtime + 0.1));
      check_segment(1);
      models[0].core_reset($realtime);
      models[1].core_reset($realtime);
    end
    end_of_run_drain();
  endtask

  // EVENTS AT THE CORE RESET'S RELEASE
  // A core reset alone is released with the experiment time at 1,024 bins or more, and
  // an event is sampled lead ns after core_rst_n rises (before it for a negative lead),
  // at the first or second exp_clk edge after the rise. Burst starts come first, then
  // timestamp resets, each followed by traffic and a burst in the new time.
  task automatic release_with_event(int kind, real lead);
    realtime t_edge;
    realtime t_rise;
    realtime t_set;
    core_reset_assert();
    repeat (16) @(posedge core_clk);
    @(posedge exp_clk);
    t_rise = $realtime + 2.0 * EXP_PERIOD - lead;
    t_set = $realtime + EXP_PERIOD + 1.0;
    fork
      begin
        #(t_rise - $realtime);
        core_rst_n = 1'b1;
      end
      begin
        #(t_set - $realtime);
        if (kind == 0) exp_ts_reset = 1'b1;
        else exp_burst_start = 1'b1;
        @(posedge exp_clk);
        t_edge = $realtime;
        #1;
        exp_ts_reset = 1'b0;
        exp_burst_start = 1'b0;
      end
    join
    last_event_edge = t_edge;
    $display("core_rst_n rose at %0.2f ns, %s sampled %0.2f ns after it", t_rise, kind == 0 ? "timestamp reset" : "burst start", t_edge - t_rise);

    // Models in time order
    if (t_edge >= t_rise) begin
      models[0].core_release(t_rise);
      models[1].core_release(t_rise);
    end
    if (kind == 0) begin
      t_ts = t_edge;
      models[0].remap(t_edge, 1);
      models[1].remap(t_edge, 1);
    end else begin
      models[0].burst_event(1'b1, t_edge);
      models[1].burst_event(1'b1, t_edge);
    end
    if (t_edge < t_rise) begin
      models[0].core_release(t_rise);
      models[1].core_release(t_rise);
    end

    wait_started();
    for (int l = 0; l < link_count; l++) next_tag[l] = 0;
    setup(0, 6, 12'b0000_0001_0010, 2, 0);
    prims_per_packet = 6;
    if (kind == 0) burst_pulse(1);
    traffic(2);
    burst_pulse(0);
    traffic(1);
    flush(1);
    drain(400);
  endtask

  task automatic test_release_events();
    real leads[$] = '{-15.0, -5.0, 0.5, 3.0, 6.0, 9.0, 12.0, 15.0, 18.0, 21.0, 24.0, 27.0, 28.0, 29.3};
    real ts_leads[$] = '{-15.0, -5.0, 2.0, 27.0};
    wait_until(t_ts + real'(1700 + $urandom_range(0, 12)) * EXP_PERIOD);
    foreach (leads[k]) release_with_event(1, leads[k] + real'($urandom_range(0, 40)) / 100.0);
    foreach (ts_leads[k]) begin
      wait_until(t_ts + real'(1100 + $urandom_range(0, 12)) * EXP_PERIOD);
      release_with_event(0, ts_leads[k] + real'($urandom_range(0, 200)) / 100.0);
    end
    end_of_run_drain();
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    limit_us = (test_name == "limits" || test_name == "start_frame") ? 700.0 : (test_name == "saturation") ? 2600.0 :
               (test_name == "timeouts" || test_name == "dead_link_load") ? 500.0 : 400.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going at %0.0f us", test_name, limit_us));
    finish_run();
  end

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("checked %0d segments, %0d words, %0d link words sent, run ended at %0.1f us", segments_checked, words_checked, words_sent, $realtime / 1000.0);
    if (failures.size() == 0 && segments_checked > 0 && words_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      if (words_checked == 0) $display("BENCH FAIL no trigger word was checked");
      $display("BENCH FAIL %0d failures in run %s", failures.size(), test_name);
    end
    $finish(0);
  endfunction

  // TEST PROCESSES
  // One process for each test, because the bench compiler copies every timed
  // task into its caller and one routine holding all tests compiled for an hour
  bit test_started;
  bit test_ended;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "timeouts") begin
      test_timeouts();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bursts") begin
      test_bursts();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fifo") begin
      test_fifo();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_exp") begin
      test_reset_exp();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "overload") begin
      test_overload();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "boundary") begin
      test_boundary();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "config") begin
      test_config();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "limits") begin
      test_limits();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "saturation") begin
      test_saturation();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cfg_store") begin
      test_cfg_store();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "start_frame") begin
      test_start_frame();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "dead_link") begin
      test_dead_link();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "dead_link_load") begin
      test_dead_link_load();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "dead_link_stress") begin
      test_dead_link_stress();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "window_edge") begin
      test_window_edge();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "burst_events") begin
      test_burst_events();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ts_resets") begin
      test_ts_resets();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_ready") begin
      test_reset_ready();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "release_events") begin
      test_release_events();
      test_ended = 1;
    end
  end

  // MAIN
  initial begin
    #1;
    void'($urandom(seed));
    board = new();
    models[0] = new("model", TRACK_SLOTS, EXP_PERIOD, 0);
    models[1] = new("model with the other write order", TRACK_SLOTS, EXP_PERIOD, 1);
    for (int l = 0; l < link_count; l++) begin
      link_active[l] = 1;
      last_word_cycle[l] = -10;
      next_tag[l] = 0;
      tag_reserved[l] = -1;
    end
    ready_mode = 0;
    trig_ready = 1'b1;
    #2;
    power_up();
    if (test_name inside {"workload", "latency", "errors", "timeouts", "bursts", "fifo", "reset_core",
                          "reset_exp", "overload", "boundary", "config", "limits", "saturation", "cfg_store",
                          "start_frame", "dead_link", "window_edge", "burst_events", "ts_resets",
                          "reset_ready", "release_events", "dead_link_load", "dead_link_stress"}) begin
      test_started = 1;
      wait (test_ended);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    check_segment(0);
    if (expect_skips && board.skipped_physics == 0) fail("no physics word was removed, so the counted removal was not tested");
    finish_run();
  end

endmodule
