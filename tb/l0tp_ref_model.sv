package l0tp_ref_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINKS = 12;
  localparam int MASKS = 16;
  localparam int SLOTS_MAX = 16;
  localparam int LINK_COUNTERS = 10;
  localparam int TOP_COUNTERS = 5;
  localparam int STATUS_WORDS = LINKS * LINK_COUNTERS + TOP_COUNTERS;

  // LINK COUNTER INDICES
  localparam int C_TAG_RANGE = 0;
  localparam int C_SOP_OPEN = 1;
  localparam int C_CLOSED_TAG = 2;
  localparam int C_COUNT_MISMATCH = 3;
  localparam int C_BIN_RANGE = 4;
  localparam int C_BIN_BACKWARDS = 5;
  localparam int C_FRAME_SKIPPED = 6;
  localparam int C_FRAME_SEARCHED = 7;
  localparam int C_FRAME_SPAN = 8;
  localparam int C_LATE_CLOSE = 9;

  // TOP COUNTER INDICES
  localparam int T_CHOKED = 0;
  localparam int T_REFS_DROPPED = 1;
  localparam int T_TS_RESET_IN_BURST = 2;
  localparam int T_CFG_DROPPED = 3;
  localparam int T_TRIGGERS = 4;

  // TIME GUARDS IN NS
  localparam real CORE_PERIOD = 8.0;
  localparam real SYNC_LAG_MAX = 240.0;    // experiment time seen late in the core
  localparam real PIPE_LEAD_MAX = 64.0;    // link word decided after its port cycle
  localparam real CFG_EFFECT_MAX = 512.0;  // 64 cycles from link word to register
  localparam real SEARCH_WAIT_MAX = 20000.0;  // frame complete to its search, bench bound
  localparam real START_MIN = 500.0 * 8.0;
  localparam real START_MAX = 610.0 * 8.0;
  localparam real RELEASE_EITHER = 10.0;   // an event this close before the release may be taken or not

  // SCAN BOUNDS IN CYCLES
  localparam int SCAN_LEAD = 14;           // references read by the scan ahead of their search
  localparam int NEWEST_DELAY = 12;        // word 1 at the port to the newest frame at the scan
  localparam int DROP_SUM = 160;           // s + 8d + 2r at which a reference 13 frames below drops

  // SPAN DROP MODES
  localparam int DROPS_BY_RULE = 0;        // certain drops required, undecided references reported
  localparam int DROPS_NONE = 1;           // the stimulus keeps every reference, a certain drop is reported
  localparam int DROPS_LOOSE = 2;          // references the bounds leave open may go either way

  typedef struct packed {
    logic [15:0] id;
    logic [3:0]  hits;
    logic [7:0]  fine;
    logic [31:0] ext;
  } bin_entry_t;

  typedef enum int {
    ITEM_PHYSICS,
    ITEM_BURST_START,
    ITEM_BURST_END,
    ITEM_STATUS
  } item_kind_e;

  typedef enum int {
    EV_BURST_START,
    EV_BURST_END,
    EV_TS_RESET
  } event_kind_e;

  // EXPECTED TRIGGER WORD
  class l0tp_item;
    item_kind_e  kind;
    longint      bin;
    logic [63:0] word[$];    // one candidate for each configuration version from vmin on
    bit          none[$];    // the version gives no word
    int          vmin;
    int          top_index;  // top counter index of a status word, else -1
    int          burst;      // burst-end count in the segment before this item
    int          slack;      // a status count may be this much higher
    int          either;     // counts that fall to this counter or to late_close of the link
    bit          optional;   // a burst word that may be missing
    bit          droppable;  // a search whose reference may be dropped behind the span
    string       note;
    realtime     t_ready;    // frame complete, for a search; -1 when unknown
    function new(item_kind_e kind_in, longint bin_in);
      kind = kind_in;
      bin = bin_in;
      vmin = 0;
      top_index = -1;
      burst = 0;
      slack = 0;
      either = 0;
      optional = 0;
      droppable = 0;
      t_ready = -1.0;
    endfunction
  endclass

  // REGISTERS
  class l0tp_cfg;
    bit          window;
    int          timeout_raw;
    bit [11:0]   ref_links;
    bit [15:0]   enable;
    int          downscale[MASKS];
    bit [15:0]   req[MASKS][LINKS];
    bit [15:0]   veto[MASKS][LINKS];
    int          min_hits[MASKS][LINKS];
    realtime     t_write;
    int          last_link[int];     // link of the last write to each address
    realtime     last_time[int];

    function new();
      window = 0;
      timeout_raw = 0;
      ref_links = '0;
      enable = '0;
      t_write = 0;
      for (int m = 0; m < MASKS; m++) begin
        downscale[m] = 0;
        for (int l = 0; l < LINKS; l++) begin
          req[m][l] = '0;
          veto[m][l] = '0;
          min_hits[m][l] = 0;
        end
      end
    endfunction

    function l0tp_cfg copy();
      l0tp_cfg c = new();
      c.window = window;
      c.timeout_raw = timeout_raw;
      c.ref_links = ref_links;
      c.enable = enable;
      c.t_write = t_write;
      c.last_link = last_link;
      c.last_time = last_time;
      for (int m = 0; m < MASKS; m++) begin
        c.downscale[m] = downscale[m];
        for (int l = 0; l < LINKS; l++) begin
          c.req[m][l] = req[m][l];
          c.veto[m][l] = veto[m][l];
          c.min_hits[m][l] = min_hits[m][l];
        end
      end
      return c;
    endfunction

    function int timeout();
      if (timeout_raw == 0 || timeout_raw > 12) return 12;
      return timeout_raw;
    endfunction

    // Returns 1 when the address is a register
    function bit write(bit [15:0] addr, bit [15:0] data);
      int offset;
      int m;
      int l;
      int k;
      if (addr == 16'h0000) begin
        window = data[0];
        timeout_raw = int'(data[7:4]);
        return 1;
      end
      if (addr == 16'h0001) begin
        ref_links = data[11:0];
        return 1;
      end
      if (addr == 16'h0002) begin
        enable = data;
        return 1;
      end
      if (addr >= 16'h0100 && addr < 16'h0110) begin
        downscale[addr - 16'h0100] = int'(data);
        return 1;
      end
      if (addr >= 16'h1000 && addr < 16'h1400) begin
        offset = int'(addr) - 'h1000;
        m = offset / 64;
        l = (offset % 64) / 4;
        k = offset % 4;
        if (l >= LINKS || k == 3) return 0;
        if (k == 0) req[m][l] = data;
        if (k == 1) veto[m][l] = data;
        if (k == 2) min_hits[m][l] = int'(data[5:0]);
        return 1;
      end
      return 0;
    endfunction

    function bit masks_equal(l0tp_cfg other, int m);
      if (enable[m] != other.enable[m]) return 0;
      if (downscale[m] != other.downscale[m]) return 0;
      for (int l = 0; l < LINKS; l++) begin
        if (req[m][l] != other.req[m][l]) return 0;
        if (veto[m][l] != other.veto[m][l]) return 0;
        if (min_hits[m][l] != other.min_hits[m][l]) return 0;
      end
      return 1;
    endfunction
  endclass

  // BURST AND TIMESTAMP EVENT
  class l0tp_event;
    event_kind_e kind;
    realtime     t;        // experiment clock edge that sampled the pulse
    longint      stamp;    // experiment time of that edge
    longint      bin;      // internal bin
    realtime     t_pass;   // latest time the core can take it in the merge
    bit          optional; // sampled just before the core reset's release
    function new(event_kind_e kind_in, realtime t_in, longint stamp_in, longint bin_in);
      kind = kind_in;
      optional = 0;
      t = t_in;
      stamp = stamp_in;
      bin = bin_in;
      t_pass = 0;
    endfunction
  endclass

  class l0tp_ref_model;

    // SETUP
    int      track_slots;
    real     exp_period;
    int      tie_break;          // 1: of two close writes to one address the earlier stays
    int      backlog_frames;     // search lag the current test allows
    realtime search_wait;        // frame complete to its search, bound of the current test
    string   name;

    // CONFIGURATION VERSIONS
    l0tp_cfg versions[$];

    // TIME
    bit      started;
    realtime t_release;
    realtime t_ts;               // edge of the last timestamp reset, time 0
    bit      time_valid;
    longint  base;
    bit      in_burst;
    realtime t_remap;            // last remap as the core sees it

    // REMAP WINDOW
    // A timestamp reset takes effect in a core cycle 16 to 18 cycles after the edge that
    // samples it, and the ten cycles that end there form the remap window. Words are
    // taken at the edge that samples them at the port, so the window starts at an edge
    // 7 to 9 cycles after the sampling edge.
    bit      rm_pending;
    realtime rm_edge;
    bit      rm_counted;
    bit      rm_in_burst;
    bit      rm_snapped;         // base and bounds taken at the start of the window
    bit      rm_optional;        // sampled just before the core reset's release
    longint  rm_base;
    longint  rm_cur_lo;          // current internal frame, held in the window
    realtime t_now;

    // LINKS
    longint  next_lo[LINKS];
    longint  next_hi[LINKS];
    bit      s_open[LINKS][SLOTS_MAX];
    bit      s_drop[LINKS][SLOTS_MAX];
    bit      s_config[LINKS][SLOTS_MAX];
    bit      s_header[LINKS][SLOTS_MAX];
    bit      s_sop_counted[LINKS][SLOTS_MAX];
    bit      s_sop_either[LINKS][SLOTS_MAX];   // sop_open or late_close, unsure which
    longint  s_frame[LINKS][SLOTS_MAX];
    longint  s_ext[LINKS][SLOTS_MAX];
    int      s_count[LINKS][SLOTS_MAX];
    int      s_seen[LINKS][SLOTS_MAX];
    int      s_prev_bin[LINKS][SLOTS_MAX];
    realtime s_sop_time[LINKS][SLOTS_MAX];
    bin_entry_t link_bins[LINKS][longint];

    // COUNTERS, EVENTS AND FRONTIER HISTORY
    realtime cnt_time[$];
    int      cnt_link[$];
    int      cnt_index[$];
    bit      cnt_loose[$];       // a link count that may not happen
    bit      cnt_either[$];      // one of a pair with late_close
    int      top_ts_reset_time_index[$];
    l0tp_event events[$];
    realtime front_time[$];
    longint  front_value[$];
    realtime front_hi_time[$];   // highest frontier the design can hold, and the frame_hi it assumed
    longint  front_hi_value[$];
    longint  front_hi_frame[$];

    // SLOWEST SEARCH THE SPECIFICATION ALLOWS
    realtime server_time;
    longint  served_bin;
    bit      served_dropped;     // the last bin passed held a dropped reference
    int      ref_bins[longint];  // partitions of each reference bin, one bit each
    bit      drops_free;         // the run lets dropped references go uncounted by the model
    int      drop_mode;          // mode given to the references written from now on
    int      ref_mode[longint];  // mode of each reference bin
    bit      late_promise;       // a packet sent after its frame has ended passes the span check
    int      span_promised;      // packets that passed the span check on that promise alone
    int      drops_required;     // references of the segment dropped for certain
    realtime newest_time[$];     // newest frame of each partition, as a history
    realtime scan_after[LINKS][longint];   // earliest scan read of a bin less NEWEST_DELAY, where the bench bounds it
    int      newest_part[$];
    longint  newest_value[$];

    // CONFIGURATION LOG
    // Every write of the segment, so that writes the relay dropped can be taken out
    int      log_link[$];
    bit [15:0] log_addr[$];
    bit [15:0] log_data[$];
    realtime log_time[$];
    bit      log_dropped[$];

    // OUTPUT
    l0tp_item expected[$];
    string   issues[$];
    int      accepted_prims;
    int      packets_opened;

    function new(string name_in, int track_slots_in, real exp_period_in, int tie_break_in);
      name = name_in;
      track_slots = track_slots_in;
      exp_period = exp_period_in;
      tie_break = tie_break_in;
      backlog_frames = 2;
      search_wait = SEARCH_WAIT_MAX;
      drops_free = 0;
      drop_mode = DROPS_BY_RULE;
      late_promise = 0;
      t_ts = 0;
      time_valid = 1;
      core_reset(0);
    endfunction

    function void issue(string text);
      issues.push_back($sformatf("%s at %0.1f ns: %s", name, t_now, text));
    endfunction

    function l0tp_cfg cfg();
      return versions[versions.size() - 1];
    endfunction

    // A core reset starts a new segment with cleared registers
    function void core_reset(realtime t);
      l0tp_cfg c = new();
      versions.delete();
      versions.push_back(c);
      started = 0;
      base = 0;
      t_now = t;
      server_time = 0;
      served_bin = -64'sd1000000000;
      served_dropped = 0;
      ref_bins.delete();
      newest_time.delete();
      newest_part.delete();
      newest_value.delete();
      t_remap = -1.0e9;
      // A timestamp reset still waiting restarts the experiment time all the same
      if (rm_pending) t_ts = rm_edge;
      rm_pending = 0;
      for (int l = 0; l < LINKS; l++) begin
        for (int s = 0; s < SLOTS_MAX; s++) begin
          s_open[l][s] = 0;
          s_drop[l][s] = 0;
          s_config[l][s] = 0;
          s_header[l][s] = 0;
          s_sop_counted[l][s] = 0;
          s_sop_either[l][s] = 0;
        end
        link_bins[l].delete();
        scan_after[l].delete();
        next_lo[l] = 0;
        next_hi[l] = 0;
      end
      log_link.delete();
      log_addr.delete();
      log_data.delete();
      log_time.delete();
      log_dropped.delete();
      cnt_time.delete();
      cnt_link.delete();
      cnt_index.delete();
      cnt_loose.delete();
      cnt_either.delete();
      events.delete();
      front_time.delete();
      front_value.delete();
      front_hi_time.delete();
      front_hi_value.delete();
      front_hi_frame.delete();
      ref_mode.delete();
      span_promised = 0;
      expected.delete();
      accepted_prims = 0;
      packets_opened = 0;
    endfunction

    // Release of the core reset: the start frame is known only within the start window.
    // Events sampled in the reset are dropped, or kept as optional close to the release.
    function void core_release(realtime t);
      longint first_lo;
      longint first_hi;
      for (int i = events.size() - 1; i >= 0; i--) begin
        if (events[i].t < t - RELEASE_EITHER) events.delete(i);
        else events[i].optional = 1;
      end
      if (rm_pending && rm_edge < t - RELEASE_EITHER) begin
        rm_pending = 0;
        t_ts = rm_edge;
        t_remap = rm_edge;
      end
      if (rm_pending) rm_optional = 1;
      remap_step(t);
      t_release = t;
      started = 1;
      first_lo = frame_at(t + START_MIN) - 1;
      first_hi = frame_at(t + START_MAX) - 1;
      for (int l = 0; l < LINKS; l++) begin
        next_lo[l] = first_lo;
        next_hi[l] = first_hi;
      end
    endfunction

    // EXPERIMENT TIME
    function longint exp_time(realtime t);
      real cycles;
      cycles = (t - t_ts) / exp_period;
      return longint'($floor(cycles + 1.0e-6));
    endfunction

    function longint floor_div(longint value, longint divisor);
      if (value >= 0) return value / divisor;
      return -((-value + divisor - 1) / divisor);
    endfunction

    function longint frame_at(realtime t);
      return base + floor_div(exp_time(t), 64);
    endfunction

    function longint stamp_of(realtime t_edge);
      return longint'($floor((t_edge - t_ts) / exp_period + 0.5));
    endfunction

    // Frames the core can see for a word that meets the port at t
    function longint frame_lo(realtime t);
      realtime tl = t - SYNC_LAG_MAX;
      if (tl < t_remap + SYNC_LAG_MAX) tl = t_remap + SYNC_LAG_MAX;
      if (tl > t) tl = t;
      return frame_at(tl);
    endfunction

    function longint frame_hi(realtime t);
      return frame_at(t + PIPE_LEAD_MAX);
    endfunction

    // FRONTIER
    function longint link_oldest(int l, bit high);
      longint oldest = high ? next_hi[l] : next_lo[l];
      for (int s = 0; s < SLOTS_MAX; s++) begin
        if (s_open[l][s] && !s_drop[l][s] && !s_config[l][s] && s_header[l][s]) begin
          if (s_frame[l][s] < oldest) oldest = s_frame[l][s];
        end
      end
      return oldest;
    endfunction

    function longint global_front(bit high);
      longint g = link_oldest(0, high);
      for (int l = 1; l < LINKS; l++) begin
        longint o = link_oldest(l, high);
        if (o < g) g = o;
      end
      return g;
    endfunction

    // Highest frontier the design can hold at t: a slot that the timeout may have closed
    // by then does not hold its link
    function longint global_front_hi(realtime t);
      longint g = 64'sh7fffffffffffffff;
      longint f_hi = frame_hi(t);
      int timeout = cfg().timeout();
      for (int l = 0; l < LINKS; l++) begin
        longint oldest = next_hi[l];
        for (int s = 0; s < SLOTS_MAX; s++) begin
          if (s_open[l][s] && !s_drop[l][s] && !s_config[l][s] && s_header[l][s] && s_frame[l][s] + timeout >= f_hi) begin
            if (s_frame[l][s] < oldest) oldest = s_frame[l][s];
          end
        end
        if (oldest < g) g = oldest;
      end
      return g;
    endfunction

    function void note_front(realtime t);
      longint g = global_front(0);
      longint g_hi = global_front_hi(t);
      longint f_hi = frame_hi(t);
      int last = front_hi_value.size() - 1;
      if (front_value.size() == 0 || front_value[front_value.size() - 1] != g) begin
        front_time.push_back(t);
        front_value.push_back(g);
      end
      if (last < 0 || front_hi_value[last] != g_hi || front_hi_frame[last] != f_hi) begin
        front_hi_time.push_back(t);
        front_hi_value.push_back(g_hi);
        front_hi_frame.push_back(f_hi);
      end
    endfunction

    // Bound on the frontier that the design holds at t. A record holds until the next one
    // while the current frame stays below the timeouts it assumed. Otherwise a timeout
    // may have moved the frontier before the next record, which is taken instead.
    function longint front_hi_at(realtime t);
      int k = -1;
      for (int i = 0; i < front_hi_time.size(); i++) begin
        if (front_hi_time[i] <= t) k = i;
      end
      if (k >= 0 && frame_hi(t) <= front_hi_frame[k]) return front_hi_value[k];
      if (k + 1 < front_hi_time.size()) return front_hi_value[k + 1];
      return global_front_hi(t);
    endfunction

    // First time the certain frontier reached frame f
    function realtime front_reached(longint f);
      for (int i = 0; i < front_value.size(); i++) begin
        if (front_value[i] >= f) return front_time[i];
      end
      return -1.0;
    endfunction

    // Counts stay in time order, and link -1 stands for a top counter
    function void count(int l, int index, realtime t, bit loose = 0, bit either = 0);
      int k = cnt_time.size();
      while (k > 0 && cnt_time[k - 1] > t) k--;
      cnt_time.insert(k, t);
      cnt_link.insert(k, l);
      cnt_index.insert(k, index);
      cnt_loose.insert(k, loose);
      cnt_either.insert(k, either);
    endfunction

    // n counts at one moment, where the bench knows only that a counter saturates
    function void count_many(int l, int index, realtime t, int n);
      for (int i = 0; i < n; i++) count(l, index, t);
    endfunction

    // TIMEOUTS
    // Closes packets whose timeout is certain and raises next, at the core's earliest view of t
    function void advance(realtime t);
      longint f_lo;
      longint f_hi;
      int timeout;
      remap_step(t);
      t_now = t;
      if (!started || !time_valid) return;
      if (rm_pending && t >= rm_edge + 7.0 * CORE_PERIOD) return;
      f_lo = frame_lo(t);
      f_hi = frame_hi(t);
      timeout = cfg().timeout();
      for (int l = 0; l < LINKS; l++) begin
        for (int s = 0; s < SLOTS_MAX; s++) begin
          if (s_open[l][s] && s_header[l][s] && !s_drop[l][s] && !s_config[l][s]) begin
            if (f_lo > s_frame[l][s] + timeout) begin
              s_open[l][s] = 0;
              count(l, C_LATE_CLOSE, t);
            end
          end
        end
        if (f_lo - timeout > next_lo[l]) begin
          next_lo[l] = f_lo - timeout;
          note_newest(l / 3, next_lo[l] - 1, t);
        end
        if (f_hi - timeout > next_hi[l]) next_hi[l] = f_hi - timeout;
        if (next_lo[l] > next_hi[l]) next_hi[l] = next_lo[l];
      end
      note_front(t);
      serve(t);
    endfunction

    function void note_newest(int p, longint f, realtime t);
      newest_time.push_back(t);
      newest_part.push_back(p);
      newest_value.push_back(f);
    endfunction

    function longint newest_at(int p, realtime t);
      longint n = -64'sd1000000000;
      for (int i = 0; i < newest_time.size(); i++) begin
        if (newest_part[i] == p && newest_time[i] <= t && newest_value[i] > n) n = newest_value[i];
      end
      return n;
    endfunction

    // Frontier the certain history held at time t
    function longint front_at(realtime t);
      longint g;
      if (front_value.size() == 0) return global_front(0);
      g = front_value[0];
      for (int i = 0; i < front_value.size(); i++) begin
        if (front_time[i] <= t) g = front_value[i];
      end
      return g;
    endfunction

    // First time the partition's newest frame reached f or more, else -1
    function realtime newest_reached(int p, longint f);
      realtime since = -1.0;
      for (int i = 0; i < newest_time.size(); i++) begin
        if (newest_part[i] == p && newest_value[i] >= f && (since < 0 || newest_time[i] < since)) since = newest_time[i];
      end
      return since;
    endfunction

    // Latest time at which the design's experiment frame can reach internal frame f. A
    // frame below the current base was passed by the last remap at the latest.
    function realtime exp_reached_late(longint f);
      if (f < base) return t_remap + 18.0 * CORE_PERIOD + SYNC_LAG_MAX;
      return t_ts + real'(f - base) * 64.0 * exp_period + SYNC_LAG_MAX;
    endfunction

    // The frontier that the partition takes when its newest frame becomes F + 13: 1 when
    // it lies at F + 3 or above for certain, 0 when below for certain, 2 when unsure. The
    // newest frame and the frontier reach the scan 0 to NEWEST_DELAY cycles after the port.
    function int lag_state(int p, longint f);
      realtime t_n = newest_reached(p, f + 13);
      realtime delay = real'(NEWEST_DELAY) * CORE_PERIOD;
      if (t_n < 0) return 0;
      if (front_at(t_n - delay) >= f + 3) return 1;
      if (front_hi_at(t_n + delay) <= f + 2) return 0;
      return 2;
    endfunction

    // Certain drop of a reference at bin b of frame F, for a scan read no earlier than
    // t + NEWEST_DELAY cycles. The design takes the newest frame and the frontier up to
    // NEWEST_DELAY cycles after the model notes them, so both are read at t. At 13 frames
    // below the newest frame the drop is certain when the frontier was at F + 3 or above
    // for certain when that frame became the newest, or when the experiment frame can
    // only be F + 15 or above at the read, or when s + 2r reaches DROP_SUM with the
    // least s that the crossing of the experiment time allows (d taken as 0).
    function bit drop_certain(int p, longint key, realtime t);
      longint f = floor_div(key, 64);
      longint j = key - 64 * f;
      longint n = newest_at(p, t);
      realtime t_read = t + real'(NEWEST_DELAY) * CORE_PERIOD;
      real s;
      if (n >= f + 14) return 1;
      if (n != f + 13 || j == 63) return 0;
      if (lag_state(p, f) == 1) return 1;
      if (t_read >= exp_reached_late(f + 15)) return 1;
      s = (t_read - exp_reached_late(f + 14)) / CORE_PERIOD;
      return s + 2.0 * real'(63 - j) >= real'(DROP_SUM);
    endfunction

    // A drop is possible once the newest frame noted by t lies 13 frames above F, or 14
    // for the last bin of F
    function bit drop_possible(int p, longint key, realtime t);
      longint f = floor_div(key, 64);
      longint j = key - 64 * f;
      return newest_at(p, t) >= f + (j == 63 ? 14 : 13);
    endfunction

    // The third case of the rule may decide the reference: b is not the last bin of F,
    // the newest frame may stand 13 above F in the bracket, and the frontier may have
    // been below F + 3 when it got there
    function bit drop_by_sum(int p, longint key, realtime t_lo, realtime t_hi);
      longint f = floor_div(key, 64);
      longint j = key - 64 * f;
      return j != 63 && newest_at(p, t_lo) <= f + 13 && newest_at(p, t_hi) >= f + 13 && lag_state(p, f) != 1;
    endfunction

    // A bin becomes a reference once the frontier lies above the frame of b + 1, at either W
    function longint ref_frame(longint key);
      return floor_div(key + 1, 64);
    endfunction

    // Searches at one every four cycles, the slowest rate the specification allows. While
    // it drops references the search passes two bins every four cycles, so a dropped
    // reference, and the first kept one after it, wait for every bin since the last one.
    // A bin counts as dropped only when every partition that holds it drops it for
    // certain at the earliest scan that this pace allows.
    function void serve(realtime t);
      longint key;
      longint gap;
      realtime te;
      realtime ts;
      realtime step;
      bit dropped;
      while (ref_bins.first(key)) begin
        te = front_reached(ref_frame(key) + 1);
        if (te < 0) break;
        if (te > server_time) server_time = te;
        ts = server_time - real'(4 * SCAN_LEAD + NEWEST_DELAY) * CORE_PERIOD;
        dropped = 1;
        for (int p = 0; p < LINKS / 3; p++) begin
          if (ref_bins[key][p] && !drop_certain(p, key, ts)) dropped = 0;
        end
        gap = key - served_bin;
        if (gap > 1024) gap = 1024;
        step = (dropped || served_dropped) ? 2.0 * CORE_PERIOD * real'(gap) : 0.0;
        if (server_time + step + 332.0 > t) break;
        server_time += step;
        if (!dropped) server_time += 4.0 * CORE_PERIOD;
        served_bin = key;
        served_dropped = dropped;
        ref_bins.delete(key);
      end
    endfunction

    // Oldest frame that the search can still hold at time t. A window can read the frame
    // below the frontier at either W, and the bin below a reference still to be searched.
    function longint search_frame_lo(realtime t);
      longint s = front_at(t - 300.0) - 1;
      longint key;
      if (ref_bins.first(key)) begin
        if (floor_div(key - 1, 64) < s) s = floor_div(key - 1, 64);
      end
      return s;
    endfunction

    function bit timeout_unsure(int l, int s, realtime t);
      int timeout = cfg().timeout();
      if (!s_header[l][s] || s_drop[l][s] || s_config[l][s]) return 0;
      return frame_hi(t) > s_frame[l][s] + timeout && frame_lo(t) <= s_frame[l][s] + timeout;
    endfunction

    // A primitive that merges into a saturated bin without a new ID bit or an earlier
    // fine time, and does not end its packet, leaves every bin as it was
    function bit unseen_primitive(int l, int s, bit eop, bit [31:0] data);
      int bin = int'(data[15:8]);
      longint key = s_frame[l][s] * 64 + bin;
      bin_entry_t entry;
      if (eop || !s_header[l][s] || s_drop[l][s] || s_config[l][s]) return 0;
      if (s_seen[l][s] + 1 >= s_count[l][s]) return 0;
      if (bin > 63 || bin < s_prev_bin[l][s] || !link_bins[l].exists(key)) return 0;
      entry = link_bins[l][key];
      return entry.hits == 4'd15 && (entry.id | data[31:16]) == entry.id && data[7:0] >= entry.fine;
    endfunction

    // An eop before the count that merges into a saturated bin as above counts
    // count_mismatch before the late close and late_close after it
    function bit unseen_close(int l, int s, bit eop, bit [31:0] data);
      int bin = int'(data[15:8]);
      longint key = s_frame[l][s] * 64 + bin;
      bin_entry_t entry;
      if (!eop || !s_header[l][s] || s_drop[l][s] || s_config[l][s]) return 0;
      if (s_seen[l][s] + 1 >= s_count[l][s]) return 0;
      if (bin > 63 || bin < s_prev_bin[l][s] || !link_bins[l].exists(key)) return 0;
      entry = link_bins[l][key];
      return entry.hits == 4'd15 && (entry.id | data[31:16]) == entry.id && data[7:0] >= entry.fine;
    endfunction

    // LINK WORD
    function void link_word(int l, bit sop, bit eop, int tag, bit [31:0] data, realtime t);
      bit late_unsure = 0;
      advance(t);
      if (!started) return;
      if (t < t_release + START_MAX) begin
        if (t >= t_release + START_MIN) issue($sformatf("link %0d word inside the start window", l));
        return;
      end
      if (rm_pending && t >= rm_edge + 17.0 * CORE_PERIOD && (sop || (tag < track_slots && s_open[l][tag]))) begin
        issue($sformatf("link %0d word at the cycle of a timestamp reset", l));
      end
      if (tag >= track_slots) begin
        count(l, C_TAG_RANGE, t);
        return;
      end
      // The current frame reaches the core within an interval, so a word in that
      // interval around its packet's timeout may come before or after the late close.
      // The model keeps such a word when it cannot change a bin, and lets closed_tag
      // count it or not. A sop there opens its packet either way and counts sop_open
      // before the close or late_close after it.
      if (s_open[l][tag] && timeout_unsure(l, tag, t)) begin
        if (sop) late_unsure = 1;
        else if (unseen_primitive(l, tag, eop, data)) count(l, C_CLOSED_TAG, t, 1);
        else if (unseen_close(l, tag, eop, data)) begin
          count(l, C_COUNT_MISMATCH, t, 0, 1);
          count(l, C_LATE_CLOSE, t, 0, 1);
          count(l, C_CLOSED_TAG, t, 1);
          s_open[l][tag] = 0;
          note_front(t);
          return;
        end
        else issue($sformatf("link %0d tag %0d word near its timeout", l, tag));
      end
      if (sop) begin
        s_sop_either[l][tag] = late_unsure;
        if (late_unsure) begin
          count(l, C_SOP_OPEN, t, 0, 1);
          count(l, C_LATE_CLOSE, t, 0, 1);
          s_sop_counted[l][tag] = 0;
        end else if (s_open[l][tag]) begin
          count(l, C_SOP_OPEN, t);
          s_sop_counted[l][tag] = 1;
        end else begin
          s_sop_counted[l][tag] = 0;
        end
        s_open[l][tag] = 1;
        s_drop[l][tag] = 0;
        s_config[l][tag] = 0;
        s_header[l][tag] = 0;
        s_ext[l][tag] = longint'(data[31:6]);
        s_frame[l][tag] = longint'(data[31:6]) + base;
        s_count[l][tag] = 0;
        s_seen[l][tag] = 0;
        s_prev_bin[l][tag] = 0;
        s_sop_time[l][tag] = t;
        if (eop) begin
          count_once(l, tag, C_COUNT_MISMATCH, t);
          s_open[l][tag] = 0;
        end
        note_front(t);
        return;
      end
      if (!s_open[l][tag]) begin
        count(l, C_CLOSED_TAG, t);
        return;
      end
      if (!s_header[l][tag]) begin
        header_word(l, tag, eop, data, t);
        note_front(t);
        return;
      end
      s_seen[l][tag]++;
      if (!s_drop[l][tag]) begin
        if (s_config[l][tag]) config_write(l, data[31:16], data[15:0], t);
        else add_primitive(l, tag, data, t);
      end
      if (eop) begin
        if (s_seen[l][tag] != s_count[l][tag] && !s_drop[l][tag]) count(l, C_COUNT_MISMATCH, t);
        s_open[l][tag] = 0;
      end else if (s_seen[l][tag] == s_count[l][tag]) begin
        if (!s_drop[l][tag]) count(l, C_COUNT_MISMATCH, t);
        s_open[l][tag] = 0;
      end
      note_front(t);
    endfunction

    // Counts an error of a packet unless its sop_open was counted
    function void count_once(int l, int tag, int index, realtime t);
      if (s_sop_either[l][tag]) issue($sformatf("link %0d tag %0d error after a sop near its timeout", l, tag));
      if (!s_sop_counted[l][tag]) count(l, index, t);
    endfunction

    function void header_word(int l, int tag, bit eop, bit [31:0] data, realtime t);
      int kind = int'(data[31:28]);
      longint f = s_frame[l][tag];
      longint s_lo;
      longint s_hi;
      longint span_lo;
      longint span_hi;
      bit span_drop;
      bit searched;
      bit skipped;
      s_header[l][tag] = 1;
      s_count[l][tag] = int'(data[15:0]);
      if (kind == 1) begin
        s_config[l][tag] = 1;
      end else if (kind != 0) begin
        count_once(l, tag, C_COUNT_MISMATCH, t);
        s_drop[l][tag] = 1;
      end else begin
        // Span and next are read between the sop and this word
        s_hi = global_front(1) - 1;
        s_lo = search_frame_lo(t);
        span_hi = s_hi + 13;
        span_lo = s_lo + 13;
        // The drop rule retires a frame before a link that sends after its frame has ended
        // can open the frame 14 above it (Interface specification, Window search). A run
        // with late_promise takes such a packet as accepted where the bounds on S leave
        // the check open, and reports one that they put beyond the span.
        span_drop = f > span_hi;
        if (f > span_lo && f <= span_hi) begin
          if (late_promise && frame_at(s_sop_time[l][tag]) > f) begin
            span_drop = 0;
            span_promised++;
          end else begin
            issue($sformatf("link %0d frame %0d at the span limit (S %0d to %0d, front %0d)", l, f, s_lo, s_hi, front_at(t - 300.0)));
          end
        end
        if (span_drop && late_promise && frame_at(s_sop_time[l][tag]) > f) begin
          issue($sformatf("link %0d frame %0d sent after its frame beyond the span (S at most %0d)", l, f, s_hi));
        end
        if (rm_pending && t >= rm_edge + 7.0 * CORE_PERIOD) begin
          window_rule(l, f, t, span_drop);
        end
        if (!span_drop && (f < next_hi[l]) != (f < next_lo[l])) issue($sformatf("link %0d frame %0d against an unsure next", l, f));
        if (!span_drop && (f > next_hi[l]) != (f > next_lo[l])) issue($sformatf("link %0d frame %0d skip unsure", l, f));
        searched = f < next_hi[l];
        skipped = f > next_hi[l];
        if (span_drop) begin
          count_once(l, tag, C_FRAME_SPAN, t);
          s_drop[l][tag] = 1;
        end else if (searched) begin
          count_once(l, tag, C_FRAME_SEARCHED, t);
          s_drop[l][tag] = 1;
        end else begin
          if (skipped) count_once(l, tag, C_FRAME_SKIPPED, t);
          next_lo[l] = f + 1;
          next_hi[l] = f + 1;
          note_newest(l / 3, f, t);
          packets_opened++;
        end
      end
      if (eop) begin
        if (s_count[l][tag] != 0 && !s_drop[l][tag]) count(l, C_COUNT_MISMATCH, t);
        s_open[l][tag] = 0;
      end else if (s_count[l][tag] == 0) begin
        if (!s_drop[l][tag]) count(l, C_COUNT_MISMATCH, t);
        s_open[l][tag] = 0;
      end
    endfunction

    function void add_primitive(int l, int tag, bit [31:0] data, realtime t);
      int bin = int'(data[15:8]);
      longint key;
      bin_entry_t entry;
      if (bin > 63) begin
        count(l, C_BIN_RANGE, t);
        return;
      end
      if (bin < s_prev_bin[l][tag]) begin
        count(l, C_BIN_BACKWARDS, t);
        return;
      end
      s_prev_bin[l][tag] = bin;
      key = s_frame[l][tag] * 64 + bin;
      if (link_bins[l].exists(key)) begin
        entry = link_bins[l][key];
        entry.id = entry.id | data[31:16];
        if (entry.hits != 4'd15) entry.hits = entry.hits + 4'd1;
        if (data[7:0] < entry.fine) entry.fine = data[7:0];
      end else begin
        entry.id = data[31:16];
        entry.hits = 4'd1;
        entry.fine = data[7:0];
        entry.ext = 32'(s_ext[l][tag] * 64 + bin);
      end
      link_bins[l][key] = entry;
      if (cfg().ref_links[l]) begin
        if (ref_bins.exists(key)) ref_bins[key] = ref_bins[key] | (1 << (l / 3));
        else ref_bins[key] = 1 << (l / 3);
        ref_mode[key] = drop_mode;
      end
      accepted_prims++;
    endfunction

    // CONFIGURATION
    function void config_write(int l, bit [15:0] addr, bit [15:0] data, realtime t);
      log_link.push_back(l);
      log_addr.push_back(addr);
      log_data.push_back(data);
      log_time.push_back(t);
      log_dropped.push_back(0);
      apply_write(l, addr, data, t);
    endfunction

    // Takes out a write that the relay dropped: the versions are built again without
    // it, and cfg_dropped counts it at its link word. Without counted the write was
    // overwritten at once by a write that the relay's order puts after it.
    function void drop_config(int l, bit [15:0] addr, realtime t_from, bit counted = 1);
      l0tp_cfg c = new();
      int found = -1;
      foreach (log_link[i]) begin
        if (log_link[i] == l && log_addr[i] == addr && log_time[i] >= t_from && !log_dropped[i]) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        issue($sformatf("no write of link %0d to %h to drop", l, addr));
        return;
      end
      log_dropped[found] = 1;
      if (counted) count(-1, T_CFG_DROPPED, log_time[found]);
      versions.delete();
      versions.push_back(c);
      foreach (log_link[i]) begin
        if (!log_dropped[i]) apply_write(log_link[i], log_addr[i], log_data[i], log_time[i]);
      end
    endfunction

    function void apply_write(int l, bit [15:0] addr, bit [15:0] data, realtime t);
      l0tp_cfg c = cfg().copy();
      int a = int'(addr);
      bit keep_old = 0;
      if (c.last_link.exists(a) && c.last_link[a] != l && t - c.last_time[a] < 2.0 * CFG_EFFECT_MAX) begin
        keep_old = tie_break == 1;
      end
      if (keep_old) return;
      if (!c.write(addr, data)) return;
      c.t_write = t;
      c.last_link[a] = l;
      c.last_time[a] = t;
      versions.push_back(c);
    endfunction

    // EXPERIMENT EVENTS
    function void burst_event(bit start, realtime t_edge);
      longint stamp;
      l0tp_event e;
      advance(t_edge);
      if (!time_valid) return;
      in_burst = start;
      stamp = stamp_of(t_edge);
      e = new(start ? EV_BURST_START : EV_BURST_END, t_edge, stamp, base * 64 + stamp);
      events.push_back(e);
      in_burst = start;
    endfunction

    // Remap for a timestamp reset or the end of an experiment reset. It waits for its
    // cycle, and a remap still waiting is applied first.
    function void remap(realtime t_edge, bit counted);
      advance(t_edge);
      if (rm_pending) remap_apply();
      rm_pending = 1;
      rm_edge = t_edge;
      rm_counted = counted;
      rm_in_burst = in_burst;
      rm_snapped = 0;
      rm_optional = 0;
    endfunction

    function void remap_step(realtime t);
      if (!rm_pending) return;
      if (!rm_snapped && t >= rm_edge + 7.0 * CORE_PERIOD) remap_snap();
      if (t > rm_edge + 18.0 * CORE_PERIOD) remap_apply();
    endfunction

    // At the start of the window: the base counts every frame opened or passed before it
    function void remap_snap();
      longint newest_hi = frame_hi(rm_edge + 8.0 * CORE_PERIOD);
      rm_cur_lo = frame_lo(rm_edge + 7.0 * CORE_PERIOD);
      for (int l = 0; l < LINKS; l++) begin
        if (next_hi[l] - 1 > newest_hi) newest_hi = next_hi[l] - 1;
      end
      rm_base = newest_hi + 2;
      rm_snapped = 1;
    endfunction

    // A word 1 in the window opens only a frame at most 1 above the current frame and
    // the newest frame opened 8 cycles before it and before the window
    function void window_rule(int l, longint f, realtime t, inout bit span_drop);
      realtime t_ref = t - 8.0 * CORE_PERIOD;
      longint newest_ref = -64'sd1000000000;
      longint bound_lo;
      longint bound_hi;
      if (t_ref > rm_edge + 7.0 * CORE_PERIOD) t_ref = rm_edge + 7.0 * CORE_PERIOD;
      for (int i = 0; i < newest_time.size(); i++) begin
        if (newest_time[i] <= t_ref && newest_value[i] > newest_ref) newest_ref = newest_value[i];
      end
      bound_lo = (rm_cur_lo > newest_ref ? rm_cur_lo : newest_ref) + 1;
      bound_hi = (frame_hi(t) > newest_ref ? frame_hi(t) : newest_ref) + 1;
      if (t <= rm_edge + 8.0 * CORE_PERIOD && f > bound_lo) begin
        issue($sformatf("link %0d word 1 of frame %0d at the start of a remap window", l, f));
      end
      if (f > bound_lo && f <= bound_hi) issue($sformatf("link %0d frame %0d at the bound of a remap window", l, f));
      if (t > rm_edge + 8.0 * CORE_PERIOD && f > bound_hi) span_drop = 1;
    endfunction

    // In the cycle of the reset every open packet closes, the new mapping starts and each
    // partition's newest frame becomes base less one
    function void remap_apply();
      l0tp_event e;
      realtime t_cut = rm_edge + 18.0 * CORE_PERIOD;
      rm_pending = 0;
      if (!started) begin
        t_ts = rm_edge;
        t_remap = rm_edge;
        return;
      end
      if (!rm_snapped) remap_snap();
      for (int l = 0; l < LINKS; l++) begin
        for (int s = 0; s < SLOTS_MAX; s++) s_open[l][s] = 0;
        if (next_lo[l] < rm_base) next_lo[l] = rm_base;
        if (next_hi[l] < rm_base) next_hi[l] = rm_base;
      end
      base = rm_base;
      t_ts = rm_edge;
      t_remap = rm_edge;
      for (int p = 0; p < LINKS / 3; p++) note_newest(p, rm_base - 1, rm_edge + 16.0 * CORE_PERIOD);
      if (rm_counted && rm_in_burst) begin
        e = new(EV_TS_RESET, rm_edge, 0, base * 64);
        e.optional = rm_optional;
        events.push_back(e);
      end
      note_front(t_cut);
    endfunction

    function void exp_reset_assert(realtime t);
      advance(t);
      time_valid = 0;
      in_burst = 0;
    endfunction

    // The experiment time restarts near the release; the bench follows with a timestamp reset
    function void exp_reset_release(realtime t_edge);
      time_valid = 1;
      remap(t_edge, 0);
    endfunction

    // EXPECTED STREAM
    function logic [63:0] status_word(int l, int index, int value);
      logic [63:0] w = '0;
      w[63:60] = 4'd3;
      if (l < 0) begin
        w[59:56] = 4'd15;
        w[55:52] = 4'd0;
      end else begin
        w[59:56] = 4'(l / 3);
        w[55:52] = 4'(l);
      end
      w[51:48] = 4'(index);
      w[15:0] = 16'(value);
      return w;
    endfunction

    function int sat(int value);
      return value > 65535 ? 65535 : value;
    endfunction

    // Searches, masks and events in bin order, run once the segment is over
    function void build(realtime t_end);
      int ref_fine[longint];
      int ref_link[longint];
      longint ref_ext[longint];
      longint key;
      int ev_index;
      longint ref_keys[$];
      int ref_index;
      int drop_at[longint];
      longint drop_keys[$];
      int drop_index;
      int either_fine[longint];
      int either_link[longint];
      longint either_ext[longint];
      bit droppable[longint];
      int match_count[MASKS];
      int link_count[LINKS][LINK_COUNTERS];
      int link_loose[LINKS][LINK_COUNTERS];
      int link_either[LINKS][LINK_COUNTERS];
      int top_count[TOP_COUNTERS];
      int top_slack[TOP_COUNTERS];
      int cnt_pos;
      int bursts;
      l0tp_cfg c0;
      advance(t_end);
      expected.delete();
      c0 = cfg();
      for (int l = 0; l < LINKS; l++) begin
        if (c0.ref_links[l]) begin
          if (link_bins[l].first(key)) begin
            do begin
              realtime tc = front_reached(ref_frame(key) + 1);
              realtime ts;
              realtime tl;
              bit drop_sure;
              bit drop_maybe;
              int mode;
              // The scan reads the row between the frame's completion, or the bench's later
              // bound, and three frames after it
              if (tc < 0) tc = t_end;
              ts = tc - real'(NEWEST_DELAY) * CORE_PERIOD;
              if (scan_after[l].exists(key) && scan_after[l][key] > ts) ts = scan_after[l][key];
              tl = tc + 3.0 * 64.0 * exp_period;
              drop_sure = drop_certain(l / 3, key, ts);
              drop_maybe = drop_possible(l / 3, key, tl);
              mode = ref_mode.exists(key) ? ref_mode[key] : drop_mode;
              if (!drops_free && mode == DROPS_NONE) begin
                if (drop_sure) issue($sformatf("link %0d reference at bin %0d is dropped for certain where none may be", l, key));
                drop_sure = 0;
                drop_maybe = 0;
              end
              // A reference that the bounds do not decide may go either way, and its search
              // is marked so, where the bench bounds the scan time or the third case of the
              // rule may decide it, or where the run lets any such reference go
              if (!drops_free && !drop_sure && drop_maybe &&
                  (mode == DROPS_LOOSE || scan_after[l].exists(key) || drop_by_sum(l / 3, key, ts, tl))) begin
                if (either_fine.exists(key)) issue($sformatf("link %0d reference at bin %0d near the span drop beside another", l, key));
                either_fine[key] = int'(link_bins[l][key].fine);
                either_link[key] = l;
                either_ext[key] = longint'(link_bins[l][key].ext);
                continue;
              end
              if (!drops_free && !drop_sure && drop_maybe) issue($sformatf("link %0d reference at bin %0d near the span drop", l, key));
              if (!drops_free && drop_sure) begin
                if (drop_at.exists(key)) drop_at[key]++;
                else drop_at[key] = 1;
                continue;
              end
              if (!ref_fine.exists(key) || int'(link_bins[l][key].fine) < ref_fine[key]) begin
                ref_fine[key] = int'(link_bins[l][key].fine);
                ref_link[key] = l;
                ref_ext[key] = longint'(link_bins[l][key].ext);
              end
            end while (link_bins[l].next(key));
          end
        end
      end

      drops_required = 0;
      foreach (drop_at[k]) drops_required += drop_at[k];
      foreach (either_fine[k]) begin
        if (ref_fine.exists(k)) begin
          issue($sformatf("reference at bin %0d near the span drop beside a kept one", k));
          continue;
        end
        ref_fine[k] = either_fine[k];
        ref_link[k] = either_link[k];
        ref_ext[k] = either_ext[k];
        droppable[k] = 1;
      end

      // Latest time each event can be taken by the merge, never before the event itself
      foreach (events[i]) begin
        realtime tr = front_reached(ref_frame(events[i].bin) + 1);
        if (tr < 0) tr = t_end;
        if (tr < events[i].t) tr = events[i].t;
        events[i].t_pass = tr + real'(backlog_frames) * 64.0 * exp_period + 1000.0;
      end

      for (int m = 0; m < MASKS; m++) match_count[m] = 0;
      for (int l = 0; l < LINKS; l++) begin
        for (int i = 0; i < LINK_COUNTERS; i++) begin
          link_count[l][i] = 0;
          link_loose[l][i] = 0;
          link_either[l][i] = 0;
        end
      end
      for (int i = 0; i < TOP_COUNTERS; i++) begin
        top_count[i] = 0;
        top_slack[i] = 0;
      end
      cnt_pos = 0;
      bursts = 0;
      ev_index = 0;
      foreach (ref_fine[k]) ref_keys.push_back(k);
      ref_index = 0;
      foreach (drop_at[k]) drop_keys.push_back(k);
      drop_index = 0;
      while (ref_index < ref_keys.size() || ev_index < events.size()) begin
        bit take_event;
        longint position;
        // A burst end goes after the references of its own bin, so their words count in the burst it ends
        take_event = ev_index < events.size() && (ref_index >= ref_keys.size() || events[ev_index].bin < ref_keys[ref_index] ||
                     (events[ev_index].bin == ref_keys[ref_index] && events[ev_index].kind != EV_BURST_END));
        // A reference dropped at a burst end's own bin counts in the burst that it ends
        if (!take_event) position = ref_keys[ref_index];
        else if (events[ev_index].kind == EV_BURST_END) position = events[ev_index].bin;
        else position = events[ev_index].bin - 1;
        while (drop_index < drop_keys.size() && drop_keys[drop_index] <= position) begin
          top_count[T_REFS_DROPPED] += drop_at[drop_keys[drop_index]];
          drop_index++;
        end
        if (take_event) begin
          l0tp_event e = events[ev_index];
          ev_index++;
          if (e.kind == EV_TS_RESET) begin
            if (e.optional) top_slack[T_TS_RESET_IN_BURST]++;
            else top_count[T_TS_RESET_IN_BURST]++;
            continue;
          end
          if (e.kind == EV_BURST_START) begin
            l0tp_item it = new(ITEM_BURST_START, e.bin);
            logic [63:0] w = '0;
            w[63:60] = 4'd1;
            w[31:0] = 32'(e.stamp);
            it.word.push_back(w);
            it.none.push_back(0);
            it.burst = bursts;
            it.optional = e.optional;
            expected.push_back(it);
            for (int m = 0; m < MASKS; m++) match_count[m] = 0;
          end else begin
            l0tp_item it = new(ITEM_BURST_END, e.bin);
            logic [63:0] w = '0;
            w[63:60] = 4'd2;
            w[31:0] = 32'(e.stamp);
            it.word.push_back(w);
            it.none.push_back(0);
            it.burst = bursts;
            it.optional = e.optional;
            expected.push_back(it);
            // Link counters up to the snapshot, which must be clear of the merge's moment
            while (cnt_pos < cnt_time.size() && cnt_time[cnt_pos] < e.t_pass) begin
              if (cnt_time[cnt_pos] > e.t - 200.0) begin
                issue($sformatf("link %0d counter %0d changes at %0.1f ns, near the burst end of %0.1f ns taken by %0.1f ns",
                                cnt_link[cnt_pos], cnt_index[cnt_pos], cnt_time[cnt_pos], e.t, e.t_pass));
              end
              if (cnt_link[cnt_pos] < 0) top_count[cnt_index[cnt_pos]]++;
              else if (cnt_loose[cnt_pos]) link_loose[cnt_link[cnt_pos]][cnt_index[cnt_pos]]++;
              else if (cnt_either[cnt_pos]) link_either[cnt_link[cnt_pos]][cnt_index[cnt_pos]]++;
              else link_count[cnt_link[cnt_pos]][cnt_index[cnt_pos]]++;
              cnt_pos++;
            end
            for (int l = 0; l < LINKS; l++) begin
              for (int i = 0; i < LINK_COUNTERS; i++) begin
                l0tp_item s = new(ITEM_STATUS, e.bin);
                s.word.push_back(status_word(l, i, sat(link_count[l][i])));
                s.none.push_back(0);
                s.burst = bursts;
                s.slack = link_loose[l][i];
                s.either = link_either[l][i];
                if (s.slack > 0) s.note = $sformatf("or up to %0d more", s.slack);
                if (s.either > 0) s.note = {s.note, s.slack > 0 ? ", " : "", $sformatf("%0d shared with late_close", s.either)};
                expected.push_back(s);
                link_count[l][i] = 0;
                link_loose[l][i] = 0;
                link_either[l][i] = 0;
              end
            end
            for (int i = 0; i < TOP_COUNTERS; i++) begin
              l0tp_item s = new(ITEM_STATUS, e.bin);
              s.word.push_back(status_word(-1, i, sat(top_count[i])));
              s.none.push_back(0);
              s.top_index = i;
              s.burst = bursts;
              s.slack = top_slack[i];
              if (s.slack > 0) s.note = $sformatf("or up to %0d more", s.slack);
              expected.push_back(s);
              top_count[i] = 0;
              top_slack[i] = 0;
            end
            bursts++;
          end
          continue;
        end
        key = ref_keys[ref_index];
        ref_index++;
        search(key, ref_fine[key], ref_link[key], ref_ext[key], droppable.exists(key), match_count, bursts);
      end
    endfunction

    // One search: a candidate word for every configuration version that can apply
    function void search(longint r, int fine, int link, longint ext, bit droppable, ref int match_count[MASKS], input int bursts);
      l0tp_item it = new(ITEM_PHYSICS, r);
      bit [15:0] id_or[2][LINKS];
      int hits[2][LINKS];
      int window = cfg().window;
      realtime t_done = front_reached(ref_frame(r) + 1);
      int vmin = 0;
      bit [15:0] fired_first;
      bit matched[MASKS];
      bit matched_first[MASKS];
      // Both widths, since each version searches with its own W
      for (int w = 0; w < 2; w++) begin
        for (int l = 0; l < LINKS; l++) begin
          id_or[w][l] = '0;
          hits[w][l] = 0;
          for (longint b = r - w; b <= r + w; b++) begin
            if (link_bins[l].exists(b)) begin
              id_or[w][l] = id_or[w][l] | link_bins[l][b].id;
              hits[w][l] = hits[w][l] + int'(link_bins[l][b].hits);
            end
          end
        end
      end
      // Versions in force for certain before the frame completed
      if (t_done >= 0) begin
        for (int v = 0; v < versions.size(); v++) begin
          if (versions[v].t_write + CFG_EFFECT_MAX <= t_done) vmin = v;
        end
      end else begin
        vmin = versions.size() - 1;
      end
      it.vmin = vmin;
      it.burst = bursts;
      it.droppable = droppable;
      it.t_ready = t_done;
      it.note = $sformatf("versions %0d to %0d, frame complete at %0.1f ns, ids and hits", vmin, versions.size() - 1, t_done);
      for (int l = 0; l < LINKS; l++) it.note = {it.note, $sformatf(" %h/%0d", id_or[window][l], hits[window][l])};
      if (droppable) it.note = {it.note, ", may be dropped"};
      // A search comes within search_wait of its frame's completion, 20 us unless the
      // run sets less, so later versions are not offered, which keeps the config run's
      // 1,600 versions cheap
      for (int v = vmin; v < versions.size(); v++) begin
        l0tp_cfg c = versions[v];
        bit [15:0] fired = '0;
        logic [63:0] w = '0;
        if (t_done >= 0 && v > vmin && c.t_write > t_done + search_wait) break;
        for (int m = 0; m < MASKS; m++) begin
          bit ok = c.enable[m];
          for (int l = 0; l < LINKS; l++) begin
            if ((id_or[c.window][l] & c.req[m][l]) != c.req[m][l]) ok = 0;
            if ((id_or[c.window][l] & c.veto[m][l]) != 0) ok = 0;
            if (hits[c.window][l] < c.min_hits[m][l]) ok = 0;
          end
          matched[m] = ok;
          if (ok) begin
            if (c.downscale[m] <= 1) fired[m] = 1;
            else fired[m] = (match_count[m] % c.downscale[m]) == 0;
          end
          if (v == vmin) matched_first[m] = ok;
          else if (matched[m] != matched_first[m] && c.downscale[m] > 1) issue($sformatf("mask %0d downscaled and unsure", m));
          if (ok && droppable && c.downscale[m] > 1) issue($sformatf("mask %0d downscaled on a search that may be dropped", m));
        end
        w[63:60] = 4'd0;
        w[59:44] = fired;
        w[43:40] = 4'(link);
        w[39:32] = 8'(fine);
        w[31:0] = 32'(ext);
        it.word.push_back(w);
        it.none.push_back(fired == 0);
      end
      for (int m = 0; m < MASKS; m++) if (matched_first[m]) match_count[m]++;
      expected.push_back(it);
    endfunction

  endclass

endpackage
