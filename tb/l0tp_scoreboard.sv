package l0tp_scoreboard_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import l0tp_ref_model_pkg::*;

  localparam real LOSS_WINDOW = 6400.0;  // ns, four frames of search lag

  class l0tp_scoreboard;

    bit    allow_skip;       // trig_choke or overload may remove physics words
    bit    drop_split;       // drops during a counter read may fall in either burst
    int    drop_carry;       // drops counted one burst early, still owed by the next
    int    skip_index;       // top counter that must count them
    string errors[$];
    int    matched_physics;
    int    skipped_physics;
    int    droppable_physics;
    int    dropped_physics;  // searches that were allowed to drop and did
    int    dropped_by_burst[int];
    int    matched_words;
    int    burst_number_first;
    int    burst_starts;
    int    bursts_ended;
    int    either_sop_open[int];  // shared counts taken before late_close, by burst and link

    function new();
      allow_skip = 0;
      drop_split = 0;
      skip_index = T_CHOKED;
    endfunction

    function string kind_name(item_kind_e kind);
      case (kind)
        ITEM_PHYSICS: return "physics";
        ITEM_BURST_START: return "burst start";
        ITEM_BURST_END: return "burst end";
        default: return "status";
      endcase
    endfunction

    // Version of the item that gives this word, else -1
    function int match(l0tp_ref_model m, l0tp_item e, logic [63:0] w, realtime t, int current,
                       int matched[int], int skipped[int]);
      logic [63:0] x;
      int value;
      if (e.kind == ITEM_PHYSICS) begin
        for (int k = 0; k < e.word.size(); k++) begin
          int v = e.vmin + k;
          if (v < current) continue;
          if (v > e.vmin && m.versions[v].t_write > t) break;
          if (!e.none[k] && e.word[k] === w) return v;
        end
        return -1;
      end
      x = e.word[0];
      if (e.kind == ITEM_STATUS && e.top_index >= 0) begin
        value = 0;
        if (e.top_index == T_TRIGGERS && matched.exists(e.burst)) value = matched[e.burst];
        if (allow_skip && e.top_index == skip_index && skipped.exists(e.burst)) value = skipped[e.burst];
        if (e.top_index == T_TRIGGERS || (allow_skip && e.top_index == skip_index)) x[15:0] = 16'(value > 65535 ? 65535 : value);
        if (e.top_index == T_REFS_DROPPED && dropped_by_burst.exists(e.burst)) begin
          value = int'(x[15:0]) + dropped_by_burst[e.burst];
          x[15:0] = 16'(value > 65535 ? 65535 : value);
        end
        // A drop that meets the read of refs_dropped counts in this burst or the next
        if (drop_split && e.top_index == T_REFS_DROPPED) begin
          return (w[63:16] === x[63:16] && int'(w[15:0]) - int'(x[15:0]) + drop_carry >= 0) ? 0 : -1;
        end
      end
      // Counts shared with late_close: sop_open or count_mismatch comes first in the
      // status words and takes some of them, and late_close must take the rest
      if (e.kind == ITEM_STATUS && e.top_index < 0 && e.either > 0) begin
        int low;
        int link;
        link = int'(x[55:52]);
        low = int'(x[15:0]);
        if (x[51:48] == 4'(C_LATE_CLOSE)) begin
          low += e.either;
          link += e.burst * 16;
          if (either_sop_open.exists(link)) low -= either_sop_open[link];
          value = low + e.slack;
        end else begin
          value = low + e.either + e.slack;
        end
        if (value > 65535) value = 65535;
        return (w[63:16] === x[63:16] && int'(w[15:0]) >= low && int'(w[15:0]) <= value) ? 0 : -1;
      end
      // A link count with slack may be higher by up to the slack
      if (e.kind == ITEM_STATUS && e.slack > 0) begin
        value = int'(x[15:0]) + e.slack;
        if (value > 65535) value = 65535;
        return (w[63:16] === x[63:16] && w[15:0] >= x[15:0] && int'(w[15:0]) <= value) ? 0 : -1;
      end
      if (e.kind == ITEM_BURST_START || e.kind == ITEM_BURST_END) begin
        // The burst number's first value is not specified, so it is learned from the first word
        if (w[63:60] !== x[63:60] || w[31:0] !== x[31:0] || w[59:48] !== 12'd0) return -1;
        if (burst_number_first < 0) return 0;
        if (e.kind == ITEM_BURST_START && int'(w[47:32]) != burst_number_first + burst_starts) return -1;
        if (e.kind == ITEM_BURST_END && int'(w[47:32]) != burst_number_first + burst_starts - 1) return -1;
        return 0;
      end
      return (x === w) ? 0 : -1;
    endfunction

    // References that a burst's refs_dropped must count
    function int drops_owed(l0tp_item e, int skipped[int]);
      if (allow_skip && skip_index == T_REFS_DROPPED) return skipped.exists(e.burst) ? skipped[e.burst] : 0;
      return int'(e.word[0][15:0]);
    endfunction

    function bit none_possible(l0tp_ref_model m, l0tp_item e, realtime t, int current);
      for (int k = 0; k < e.word.size(); k++) begin
        int v = e.vmin + k;
        if (v < current) continue;
        if (v > e.vmin && m.versions[v].t_write > t) break;
        if (e.none[k]) return 1;
      end
      return 0;
    endfunction

    function string describe(l0tp_item e);
      return $sformatf("%s bin %0d word %h %s", kind_name(e.kind), e.bin, e.word[0], e.note);
    endfunction

    // Compares one segment; truncated means a core reset cut its tail off
    function int compare(l0tp_ref_model m, logic [63:0] obs[$], realtime obs_t[$], bit truncated, realtime t_end);
      int i = 0;
      int j = 0;
      int current = 0;
      int matched[int];
      int skipped[int];
      int v;
      l0tp_item e;
      errors.delete();
      matched_physics = 0;
      skipped_physics = 0;
      droppable_physics = 0;
      dropped_physics = 0;
      dropped_by_burst.delete();
      matched_words = 0;
      burst_number_first = -1;
      burst_starts = 0;
      bursts_ended = 0;
      drop_carry = 0;
      either_sop_open.delete();
      while (i < obs.size()) begin
        if (j >= m.expected.size()) begin
          errors.push_back($sformatf("word %0d %h at %0.1f ns is not expected", i, obs[i], obs_t[i]));
          break;
        end
        e = m.expected[j];
        v = match(m, e, obs[i], obs_t[i], current, matched, skipped);
        if (v >= 0) begin
          if (e.kind == ITEM_PHYSICS) begin
            if (e.droppable) droppable_physics++;
            current = v;
            matched_physics++;
            if (matched.exists(e.burst)) matched[e.burst]++;
            else matched[e.burst] = 1;
          end
          if (e.kind == ITEM_STATUS && e.top_index < 0 && e.either > 0 && e.word[0][51:48] != 4'(C_LATE_CLOSE)) begin
            int taken;
            int link;
            taken = int'(obs[i][15:0]) - int'(e.word[0][15:0]);
            if (taken > e.either) taken = e.either;
            link = e.burst * 16 + int'(e.word[0][55:52]);
            if (either_sop_open.exists(link)) either_sop_open[link] += taken;
            else either_sop_open[link] = taken;
          end
          if (drop_split && e.kind == ITEM_STATUS && e.top_index == T_REFS_DROPPED) begin
            drop_carry += int'(obs[i][15:0]) - drops_owed(e, skipped);
          end
          if (e.kind == ITEM_BURST_START) begin
            if (burst_number_first < 0) burst_number_first = int'(obs[i][47:32]);
            burst_starts++;
          end
          if (e.kind == ITEM_BURST_END) begin
            if (burst_number_first < 0) begin
              burst_number_first = int'(obs[i][47:32]);
              burst_starts = 1;
            end
            bursts_ended++;
          end
          matched_words++;
          i++;
          j++;
          continue;
        end
        // A burst word and a physics word of one bin may swap. A physics word never moves
        // behind a burst end, because the end's status words follow it directly.
        if (j + 1 < m.expected.size() && m.expected[j + 1].bin == e.bin &&
            ((e.kind == ITEM_PHYSICS && m.expected[j + 1].kind == ITEM_BURST_START) ||
             ((e.kind == ITEM_BURST_START || e.kind == ITEM_BURST_END) && m.expected[j + 1].kind == ITEM_PHYSICS)) &&
            match(m, m.expected[j + 1], obs[i], obs_t[i], current, matched, skipped) >= 0) begin
          m.expected[j] = m.expected[j + 1];
          m.expected[j + 1] = e;
          continue;
        end
        if (e.kind == ITEM_PHYSICS && none_possible(m, e, obs_t[i], current)) begin
          j++;
          continue;
        end
        if (e.optional) begin
          j++;
          continue;
        end
        // A search that may be dropped is missing, so refs_dropped of its burst counts it
        if (e.kind == ITEM_PHYSICS && e.droppable) begin
          droppable_physics++;
          dropped_physics++;
          if (dropped_by_burst.exists(e.burst)) dropped_by_burst[e.burst]++;
          else dropped_by_burst[e.burst] = 1;
          j++;
          continue;
        end
        if (e.kind == ITEM_PHYSICS && allow_skip) begin
          skipped_physics++;
          if (skipped.exists(e.burst)) skipped[e.burst]++;
          else skipped[e.burst] = 1;
          j++;
          continue;
        end
        if (drop_split && e.kind == ITEM_STATUS && e.top_index == T_REFS_DROPPED) begin
          errors.push_back($sformatf("word %0d at %0.1f ns is %h, expected refs_dropped of %0d less %0d counted early, bin %0d",
                                     i, obs_t[i], obs[i], drops_owed(e, skipped), drop_carry, e.bin));
        end else begin
          errors.push_back($sformatf("word %0d at %0.1f ns is %h, expected %s", i, obs_t[i], obs[i], describe(e)));
        end
        break;
      end
      if (errors.size() == 0 && drop_carry != 0 && !truncated) begin
        errors.push_back($sformatf("%0d dropped references were counted in a burst but never owed to it", drop_carry));
      end
      if (errors.size() == 0) begin
        while (j < m.expected.size()) begin
          e = m.expected[j];
          j++;
          if (e.kind == ITEM_PHYSICS && none_possible(m, e, 1.0e18, current)) continue;
          if (e.optional) continue;
          if (e.kind == ITEM_PHYSICS && e.droppable) begin
            droppable_physics++;
            dropped_physics++;
            continue;
          end
          if (e.kind == ITEM_PHYSICS && allow_skip) begin
            skipped_physics++;
            continue;
          end
          // A reset may lose a search only if its frame completed shortly before it
          if (truncated && !(e.kind == ITEM_PHYSICS && e.t_ready >= 0 && e.t_ready < t_end - LOSS_WINDOW)) continue;
          errors.push_back($sformatf("missing %s, %0d words matched", describe(e), matched_words));
          break;
        end
      end
      return errors.size();
    endfunction

  endclass

endpackage
