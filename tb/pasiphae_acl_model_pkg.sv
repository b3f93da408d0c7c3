package pasiphae_acl_model_pkg;

  import pasiphae_acl_tb_pkg::*;

  localparam int LATENCY = 17;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int EVENT_SLACK = 8;
  localparam int RETIRE_AFTER = 24;
  localparam int FOLD_AFTER = 800;
  localparam int MAX_UNCERTAIN = 5;
  localparam int MAX_PENDING = 60;

  // source of an event for ordering, sets 0 to 5 and 7
  localparam int SOURCE_SKEW = 3;

  typedef struct packed {
    bit hit;
    bit [12:0] index;
    bit [3:0] action;
  } verdict_t;

  typedef struct packed {
    bit known;
    bit [1:0] outcome;
    bit [227:0] payload;
    bit [255:0] bits;
  } stored_row_t;

  typedef struct packed {
    bit known;
    bit bad;
    bit [31:0] value;
  } separator_t;

  typedef struct packed {
    bit bad;
    bit enable;
    bit [2:0] field;
  } set_config_t;

  // bad[0] value, bad[1] mask, bad[2] precedence, action and valid (word 8)
  typedef struct packed {
    bit [2:0] bad;
    bit valid;
    bit [3:0] action;
    bit [11:0] precedence;
    bit [103:0] mask;
    bit [103:0] value;
  } dependent_t;

  // what one lookup did, for counters and status
  typedef struct packed {
    bit unknown;
    bit fatal;
    bit [1:0] corrected;
    bit [2:0] fatal_words_used;
    bit [6:0][31:0] fatal_words;
    bit [6:0][2:0] fatal_sources;
    bit [2:0] corrected_words_used;
    bit [5:0][31:0] corrected_words;
    bit [5:0][2:0] corrected_sources;
  } lookup_effect_t;

  localparam int CHANGE_RULE = 0;
  localparam int CHANGE_TREE = 1;
  localparam int CHANGE_LEVEL1 = 2;
  localparam int CHANGE_LEVEL2 = 3;
  localparam int CHANGE_CONFIG = 4;
  localparam int CHANGE_DEPENDENT = 5;
  localparam int CHANGE_DEFAULT = 6;
  localparam int CHANGE_ERROR_ACTION = 7;

  function automatic stored_row_t make_row(row_t bits);
    stored_row_t row;
    payload_t payload;
    int outcome;
    decode_row(bits, payload, outcome);
    row.known = 1'b1;
    row.outcome = outcome[1:0];
    row.payload = payload;
    row.bits = bits;
    return row;
  endfunction

  function automatic bit dependent_matches(dependent_t entry, bit [103:0] key);
    return entry.valid && ((key & entry.mask) == (entry.value & entry.mask));
  endfunction

  // one change of lookup-visible state, with the core cycles in which it may land
  class table_change;
    int kind;
    int set;
    int index;
    bit [1:0] lanes;
    int command;
    stored_row_t row;
    separator_t separator;
    set_config_t configuration;
    dependent_t entry;
    bit [3:0] action;
    longint t_lo;
    longint t_hi;
    bit maybe;
    longint seen_new[2];
    longint seen_old[2];

    function new(int kind, int set, int index, longint t_lo);
      this.kind = kind;
      this.set = set;
      this.index = index;
      this.t_lo = t_lo;
      this.t_hi = NEVER;
      this.lanes = 2'b11;
      this.command = -1;
      this.maybe = 1'b0;
      this.seen_new[0] = NEVER;
      this.seen_new[1] = NEVER;
      this.seen_old[0] = -1;
      this.seen_old[1] = -1;
    endfunction

    function bit same_element(table_change other);
      return kind == other.kind && set == other.set && index == other.index && (lanes & other.lanes) != 0;
    endfunction

    function bit is_action();
      return kind == CHANGE_DEFAULT || kind == CHANGE_ERROR_ACTION;
    endfunction

    function bit is_table();
      return kind <= CHANGE_LEVEL2;
    endfunction
  endclass

  // a counter seen through windows of core cycles
  class event_counter;
    longint base_lo;
    longint base_hi;
    longint e_lo[$];
    longint e_hi[$];
    int w_lo[$];
    int w_hi[$];
    bit unbounded;
    longint cleared_until;

    function new();
      reset_all();
    endfunction

    function void reset_all();
      cleared_until = -1;
      base_lo = 0;
      base_hi = 0;
      e_lo.delete();
      e_hi.delete();
      w_lo.delete();
      w_hi.delete();
      unbounded = 1'b0;
    endfunction

    function void add(longint lo, longint hi, int certain, int possible);
      if (certain + possible == 0) return;
      e_lo.push_back(lo);
      e_hi.push_back(hi);
      w_lo.push_back(lo <= cleared_until ? 0 : certain);
      w_hi.push_back(certain + possible);
    endfunction

    function void fold(longint older_than);
      while (e_hi.size() > 0 && e_hi[0] < older_than) begin
        base_lo += w_lo[0];
        base_hi += w_hi[0];
        void'(e_lo.pop_front());
        void'(e_hi.pop_front());
        void'(w_lo.pop_front());
        void'(w_hi.pop_front());
      end
    endfunction

    // a clear in [c_lo, c_hi]: events that may straddle it count only as possible
    function void clear(longint c_lo, longint c_hi);
      int i;
      base_lo = 0;
      base_hi = 0;
      cleared_until = c_hi;
      i = 0;
      while (i < e_lo.size()) begin
        if (e_hi[i] < c_lo) begin
          e_lo.delete(i);
          e_hi.delete(i);
          w_lo.delete(i);
          w_hi.delete(i);
        end else begin
          if (e_lo[i] <= c_hi) w_lo[i] = 0;
          i++;
        end
      end
    endfunction

    function void bounds(longint r_lo, longint r_hi, output longint lo, output longint hi);
      lo = base_lo;
      hi = base_hi;
      for (int i = 0; i < e_lo.size(); i++) begin
        if (e_hi[i] < r_lo) lo += w_lo[i];
        if (e_lo[i] <= r_hi) hi += w_hi[i];
      end
      if (lo > 64'hFFFF_FFFF) lo = 64'hFFFF_FFFF;
      if (hi > 64'hFFFF_FFFF) hi = 64'hFFFF_FFFF;
      if (unbounded) hi = 64'hFFFF_FFFF;
    endfunction
  endclass

  // the first event since a clear, seen through windows of core cycles
  class first_status;
    bit fixed;
    bit [31:0] value;
    bit unbounded;
    longint key_cycle[$];
    int source[$];
    int lane[$];
    bit certain[$];
    bit [31:0] word[$];
    longint e_lo[$];
    longint e_hi[$];
    longint cleared_until;

    function new();
      reset_all();
    endfunction

    function void reset_all();
      cleared_until = -1;
      fixed = 1'b0;
      value = '0;
      unbounded = 1'b0;
      key_cycle.delete();
      source.delete();
      lane.delete();
      certain.delete();
      word.delete();
      e_lo.delete();
      e_hi.delete();
    endfunction

    function bit precedes(int f, longint key, int src, int ln);
      if (!certain[f]) return 1'b0;
      if (source[f] == src) begin
        if (key_cycle[f] < key) return 1'b1;
        return key_cycle[f] == key && lane[f] < ln;
      end
      return key_cycle[f] + SOURCE_SKEW < key;
    endfunction

    function void add(longint key, int src, int ln, bit cert, bit [31:0] w, longint lo, longint hi);
      if (fixed || unbounded) return;
      // a long run of possible events with none certain is left unjudged
      if (key_cycle.size() >= 200) begin
        unbounded = 1'b1;
        return;
      end
      for (int f = 0; f < key_cycle.size(); f++) begin
        if (precedes(f, key, src, ln)) return;
      end
      key_cycle.push_back(key);
      source.push_back(src);
      lane.push_back(ln);
      certain.push_back(cert && lo > cleared_until);
      word.push_back(w);
      e_lo.push_back(lo);
      e_hi.push_back(hi);
    endfunction

    function bit accepts(bit [31:0] observed, longint r_lo, longint r_hi);
      if (fixed) return observed == value;
      if (unbounded) return observed == 0 || observed[31];
      if (observed == 0) begin
        for (int i = 0; i < key_cycle.size(); i++) begin
          if (certain[i] && e_hi[i] < r_lo) return 1'b0;
        end
        return 1'b1;
      end
      for (int i = 0; i < key_cycle.size(); i++) begin
        bit first;
        if (word[i] != observed || e_lo[i] > r_hi) continue;
        first = 1'b1;
        for (int f = 0; f < key_cycle.size(); f++) begin
          if (f != i && precedes(f, key_cycle[i], source[i], lane[i])) first = 1'b0;
        end
        if (first) return 1'b1;
      end
      return 1'b0;
    endfunction

    function string describe();
      string text;
      if (fixed) return $sformatf("%08h", value);
      text = "0";
      for (int i = 0; i < key_cycle.size() && i < 6; i++) text = {text, $sformatf(" or %08h", word[i])};
      if (unbounded) text = {text, " or any valid word"};
      return text;
    endfunction

    function void learn(bit [31:0] observed);
      if (observed == 0 || fixed) return;
      fixed = 1'b1;
      value = observed;
      key_cycle.delete();
      source.delete();
      lane.delete();
      certain.delete();
      word.delete();
      e_lo.delete();
      e_hi.delete();
    endfunction

    function void clear(longint c_lo, longint c_hi);
      int i;
      fixed = 1'b0;
      value = '0;
      unbounded = 1'b0;
      cleared_until = c_hi;
      i = 0;
      while (i < key_cycle.size()) begin
        if (e_hi[i] < c_lo) begin
          key_cycle.delete(i);
          source.delete(i);
          lane.delete(i);
          certain.delete(i);
          word.delete(i);
          e_lo.delete(i);
          e_hi.delete(i);
        end else begin
          if (e_lo[i] <= c_hi) certain[i] = 1'b0;
          i++;
        end
      end
    endfunction
  endclass


  class acl_model;
    // registers as software sees them
    bit [3:0] reg_default_action;
    bit [3:0] reg_error_action;
    bit [31:0] reg_scrub_control;
    bit [31:0] reg_stage[8];
    bit [31:0] stage_other[8];
    bit stage_unsure[8];
    bit [31:0] reg_inject;
    bit [31:0] inject_before;
    bit inject_used;
    bit [3:0] reg_set_config[6];
    bit [31:0] reg_dep[16][9];
    bit [2:0] reg_dep_bad[16];
    bit [1:0] command_error;
    bit [31:0] readback[8];
    bit [31:0] readback_next[8];
    bit [31:0] readback_other[8];
    bit [31:0] readback_other_next[8];
    bit readback_done;
    int read_set;
    bit read_stuck;
    int busy_command[6];
    bit busy_stuck[6];
    int next_command;

    // state that lookups see
    set_config_t configuration[6];
    separator_t level1[6][7];
    separator_t level2[6][64];
    stored_row_t tree[6][2][64];
    stored_row_t rule[6][2][512];
    dependent_t dependent[16];
    bit [3:0] default_action;
    bit [3:0] error_action;
    table_change pending[$];
    bit [63:0] watch;
    bit [63:0] touched;

    // error counters and status
    event_counter corrected_count;
    event_counter fatal_count;
    first_status corrected_status;
    first_status fatal_status;
    longint scrub_passes;
    longint scrub_seen_at;
    bit scrub_running;
    longint scrub_since;

    // faults of the bench itself, as opposed to the design
    int bench_faults;
    string bench_note;
    string unknown_what;
    string first_note;
    table_change access_changes[$];
    int access_stage;
    bit [31:0] stage_previous;

    function new();
      corrected_count = new();
      fatal_count = new();
      corrected_status = new();
      fatal_status = new();
      for (int s = 0; s < 6; s++) begin
        for (int k = 0; k < 7; k++) level1[s][k] = '0;
        for (int i = 0; i < 64; i++) level2[s][i] = '0;
        for (int lane = 0; lane < 2; lane++) begin
          for (int r = 0; r < 64; r++) tree[s][lane][r] = '0;
          for (int l = 0; l < 512; l++) rule[s][lane][l] = '0;
        end
      end
      next_command = 0;
      bench_faults = 0;
      watch = '0;
      touched = '0;
      core_reset();
    endfunction

    function void bench_fault(string text);
      if (bench_faults == 0) first_note = text;
      bench_faults++;
      bench_note = text;
    endfunction

    // core reset: registers cleared, tables kept, unconfirmed table writes may or may not have landed
    function void core_reset();
      int i;
      reg_default_action = 4'h0;
      reg_error_action = 4'hF;
      reg_scrub_control = '0;
      for (int w = 0; w < 8; w++) begin
        reg_stage[w] = '0;
        stage_unsure[w] = 1'b0;
        readback[w] = '0;
        readback_next[w] = '0;
        readback_other[w] = '0;
        readback_other_next[w] = '0;
      end
      reg_inject = '0;
      inject_used = 1'b0;
      for (int s = 0; s < 6; s++) begin
        reg_set_config[s] = '0;
        configuration[s] = '0;
        busy_command[s] = -1;
        busy_stuck[s] = 1'b0;
      end
      for (int e = 0; e < 16; e++) begin
        for (int w = 0; w < 9; w++) reg_dep[e][w] = '0;
        reg_dep_bad[e] = '0;
        dependent[e] = '0;
      end
      command_error = '0;
      readback_done = 1'b0;
      read_set = -1;
      read_stuck = 1'b0;
      default_action = 4'h0;
      error_action = 4'hF;
      i = 0;
      while (i < pending.size()) begin
        if (!pending[i].is_table()) begin
          pending.delete(i);
        end else begin
          if (pending[i].t_hi == NEVER) pending[i].maybe = 1'b1;
          pending[i].command = -1;
          i++;
        end
      end
      corrected_count.reset_all();
      fatal_count.reset_all();
      corrected_status.reset_all();
      fatal_status.reset_all();
      scrub_passes = 0;
      scrub_seen_at = 0;
      scrub_running = 1'b0;
    endfunction

    // view of the state through a set of applied pending changes
    function separator_t get_separator(int kind, int s, int index, bit [63:0] applied);
      if (watch != 0) begin
        for (int i = 0; i < pending.size() && i < 64; i++) begin
          if (pending[i].kind == kind && pending[i].set == s && pending[i].index == index) touched[i] = 1'b1;
        end
      end
      if (applied != 0) begin
        for (int i = pending.size() - 1; i >= 0; i--) begin
          if (applied[i] && pending[i].kind == kind && pending[i].set == s && pending[i].index == index) return pending[i].separator;
        end
      end
      return kind == CHANGE_LEVEL1 ? level1[s][index] : level2[s][index];
    endfunction

    function stored_row_t get_row(int kind, int s, int lane, int index, bit [63:0] applied);
      if (watch != 0) begin
        for (int i = 0; i < pending.size() && i < 64; i++) begin
          if (pending[i].kind == kind && pending[i].set == s && pending[i].index == index && pending[i].lanes[lane]) touched[i] = 1'b1;
        end
      end
      if (applied != 0) begin
        for (int i = pending.size() - 1; i >= 0; i--) begin
          if (applied[i] && pending[i].kind == kind && pending[i].set == s && pending[i].index == index && pending[i].lanes[lane]) return pending[i].row;
        end
      end
      return kind == CHANGE_RULE ? rule[s][lane][index] : tree[s][lane][index];
    endfunction

    function set_config_t get_config(int s, bit [63:0] applied);
      if (watch != 0) begin
        for (int i = 0; i < pending.size() && i < 64; i++) if (pending[i].kind == CHANGE_CONFIG && pending[i].set == s) touched[i] = 1'b1;
      end
      if (applied != 0) begin
        for (int i = pending.size() - 1; i >= 0; i--) begin
          if (applied[i] && pending[i].kind == CHANGE_CONFIG && pending[i].set == s) return pending[i].configuration;
        end
      end
      return configuration[s];
    endfunction

    function dependent_t get_dependent(int e, bit [63:0] applied);
      if (watch != 0) begin
        for (int i = 0; i < pending.size() && i < 64; i++) if (pending[i].kind == CHANGE_DEPENDENT && pending[i].index == e) touched[i] = 1'b1;
      end
      if (applied != 0) begin
        for (int i = pending.size() - 1; i >= 0; i--) begin
          if (applied[i] && pending[i].kind == CHANGE_DEPENDENT && pending[i].index == e) return pending[i].entry;
        end
      end
      return dependent[e];
    endfunction

    function bit [3:0] get_action(int kind, bit [63:0] applied);
      if (watch != 0) begin
        for (int i = 0; i < pending.size() && i < 64; i++) if (pending[i].kind == kind) touched[i] = 1'b1;
      end
      if (applied != 0) begin
        for (int i = pending.size() - 1; i >= 0; i--) begin
          if (applied[i] && pending[i].kind == kind) return pending[i].action;
        end
      end
      return kind == CHANGE_DEFAULT ? default_action : error_action;
    endfunction

    function bit [63:0] all_applied();
      bit [63:0] mask;
      mask = '0;
      for (int i = 0; i < pending.size() && i < 64; i++) mask[i] = 1'b1;
      return mask;
    endfunction

    // the candidate leaf of a set for a key, with every pending change applied
    function int leaf_of(int s, int lane, bit [103:0] key);
      bit [63:0] mask;
      set_config_t cfg;
      bit [31:0] value;
      int c1;
      int c2;
      int r;
      stored_row_t row;
      mask = all_applied();
      cfg = get_config(s, mask);
      if (!cfg.enable || cfg.field > 4) return -1;
      value = key_field(key, cfg.field);
      c1 = 0;
      c2 = 0;
      for (int k = 0; k < 7; k++) if (get_separator(CHANGE_LEVEL1, s, k, mask).value <= value) c1++;
      for (int k = 0; k < 7; k++) if (get_separator(CHANGE_LEVEL2, s, 8 * c1 + k, mask).value <= value) c2++;
      r = 8 * c1 + c2;
      row = get_row(CHANGE_TREE, s, lane, r, mask);
      if (!row.known || row.outcome == ROW_UNCORRECTABLE) return -1;
      return 8 * r + count_separators(row.payload, value);
    endfunction

    // classification of one key through one view
    function void evaluate(int lane, bit [103:0] key, bit [63:0] applied, output verdict_t verdict, output lookup_effect_t effect);
      bit any_error;
      int error_index;
      bit any_hit;
      bit [11:0] best_priority;
      int best_index;
      bit [3:0] best_action;
      bit dependent_error;

      effect = '0;
      any_error = 1'b0;
      error_index = 0;
      any_hit = 1'b0;
      best_priority = '0;
      best_index = 0;
      best_action = '0;

      // sets
      for (int s = 0; s < 6; s++) begin
        set_config_t cfg;
        bit set_error;
        bit [31:0] fatal_word;
        int corrected_here;
        bit [31:0] corrected_word;
        cfg = get_config(s, applied);
        set_error = cfg.bad || (cfg.enable && cfg.field > 4);
        fatal_word = status_word(s, TABLE_CONFIG, lane, 0);
        corrected_here = 0;
        corrected_word = '0;
        if (cfg.enable && cfg.field > 4) corrected_here = 2;

        if (cfg.enable && cfg.field <= 4) begin
          bit [31:0] value;
          int c1;
          int c2;
          int r;
          bit level1_bad;
          bit level2_bad;
          stored_row_t tree_row;
          value = key_field(key, cfg.field);
          c1 = 0;
          level1_bad = 1'b0;
          for (int k = 0; k < 7; k++) begin
            separator_t separator;
            separator = get_separator(CHANGE_LEVEL1, s, k, applied);
            if (!separator.known) begin
              effect.unknown = 1'b1;
              unknown_what = $sformatf("set %0d level-1 separator %0d", s, k);
            end
            if (separator.value <= value) c1++;
            if (separator.bad) level1_bad = 1'b1;
          end
          c2 = 0;
          level2_bad = 1'b0;
          for (int k = 0; k < 7; k++) begin
            separator_t separator;
            separator = get_separator(CHANGE_LEVEL2, s, 8 * c1 + k, applied);
            if (!separator.known) begin
              effect.unknown = 1'b1;
              unknown_what = $sformatf("set %0d level-2 separator %0d", s, 8 * c1 + k);
            end
            if (separator.value <= value) c2++;
            if (separator.bad) level2_bad = 1'b1;
          end
          r = 8 * c1 + c2;
          tree_row = get_row(CHANGE_TREE, s, lane, r, applied);
          if (!tree_row.known) begin
            effect.unknown = 1'b1;
            unknown_what = $sformatf("set %0d lane %0d tree row %0d", s, lane, r);
          end
          if (!set_error && level1_bad) begin
            set_error = 1'b1;
            fatal_word = status_word(s, TABLE_LEVEL1, lane, 0);
          end
          if (!set_error && level2_bad) begin
            set_error = 1'b1;
            fatal_word = status_word(s, TABLE_LEVEL2, lane, c1);
          end

          if (tree_row.outcome == ROW_UNCORRECTABLE) begin
            // the leaf read is unknown, so the corrected count follows the eight it may be
            int clean;
            if (!set_error) begin
              set_error = 1'b1;
              fatal_word = status_word(s, TABLE_TREE, lane, r);
            end
            clean = 0;
            for (int c = 0; c < 8; c++) begin
              stored_row_t row;
              row = get_row(CHANGE_RULE, s, lane, 8 * r + c, applied);
              if (row.known && row.outcome != ROW_CORRECTED) clean++;
            end
            corrected_here = clean == 8 ? 0 : 2;
          end else begin
            int leaf;
            stored_row_t rule_row;
            leaf = 8 * r + count_separators(tree_row.payload, value);
            rule_row = get_row(CHANGE_RULE, s, lane, leaf, applied);
            if (!rule_row.known) begin
              effect.unknown = 1'b1;
              unknown_what = $sformatf("set %0d lane %0d leaf %0d", s, lane, leaf);
            end
            if (tree_row.outcome == ROW_CORRECTED) begin
              corrected_here = 1;
              corrected_word = status_word(s, TABLE_TREE, lane, r);
            end else if (rule_row.outcome == ROW_CORRECTED) begin
              corrected_here = 1;
              corrected_word = status_word(s, TABLE_RULE, lane, leaf);
            end
            if (!set_error && rule_row.outcome == ROW_UNCORRECTABLE) begin
              set_error = 1'b1;
              fatal_word = status_word(s, TABLE_RULE, lane, leaf);
            end
            if (!set_error) begin
              rule_t candidate;
              int index;
              candidate = payload_rule(rule_row.payload);
              index = 512 * s + leaf;
              if (rule_matches(candidate, key)) begin
                if (!any_hit || candidate.precedence > best_priority || (candidate.precedence == best_priority && index < best_index)) begin
                  any_hit = 1'b1;
                  best_priority = candidate.precedence;
                  best_index = index;
                  best_action = candidate.action;
                end
              end
            end
          end
        end

        if (set_error) begin
          if (!any_error || 512 * s < error_index) error_index = 512 * s;
          any_error = 1'b1;
          effect.fatal_words[effect.fatal_words_used] = fatal_word;
          effect.fatal_sources[effect.fatal_words_used] = s[2:0];
          effect.fatal_words_used++;
        end
        if (corrected_here == 1) begin
          if (effect.corrected == 0) effect.corrected = 1;
          effect.corrected_words[effect.corrected_words_used] = corrected_word;
          effect.corrected_sources[effect.corrected_words_used] = s[2:0];
          effect.corrected_words_used++;
        end else if (corrected_here == 2) begin
          effect.corrected = 2;
        end
      end

      // dependent array
      dependent_error = 1'b0;
      for (int e = 0; e < 16; e++) begin
        if (get_dependent(e, applied).bad != 0) dependent_error = 1'b1;
      end
      if (dependent_error) begin
        if (!any_error) error_index = 3072;
        any_error = 1'b1;
        effect.fatal_words[effect.fatal_words_used] = status_word(DEPENDENT_SET, TABLE_DEPENDENT, lane, 0);
        effect.fatal_sources[effect.fatal_words_used] = 3'd7;
        effect.fatal_words_used++;
      end else begin
        for (int e = 0; e < 16; e++) begin
          dependent_t entry;
          entry = get_dependent(e, applied);
          if (dependent_matches(entry, key)) begin
            if (!any_hit || entry.precedence > best_priority) begin
              any_hit = 1'b1;
              best_priority = entry.precedence;
              best_index = 3072 + e;
              best_action = entry.action;
            end
          end
        end
      end

      // merge
      effect.fatal = any_error;
      if (any_error) begin
        verdict.hit = 1'b1;
        verdict.index = error_index[12:0];
        verdict.action = get_action(CHANGE_ERROR_ACTION, applied);
      end else if (any_hit) begin
        verdict.hit = 1'b1;
        verdict.index = best_index[12:0];
        verdict.action = best_action;
      end else begin
        verdict.hit = 1'b0;
        verdict.index = '0;
        verdict.action = get_action(CHANGE_DEFAULT, applied);
      end
    endfunction

    // whether a pending change is seen by a lookup: 0 no, 1 yes, 2 either
    function int change_state(table_change c, int lane, longint key);
      longint result;
      result = key + LATENCY;
      if (!c.lanes[lane]) return 0;
      if (c.seen_new[lane] <= key) return 1;
      if (c.seen_old[lane] >= key) return 0;
      if (c.is_action()) begin
        if (!c.maybe && c.t_hi != NEVER && c.t_hi + 4 <= result) return 1;
        if (c.t_lo >= result) return 0;
        return 2;
      end
      if (!c.maybe && c.t_hi != NEVER && c.t_hi < key) return 1;
      if (c.t_lo > result) return 0;
      return 2;
    endfunction

    // changes that may or may not be seen, among those that the lookup reads either way
    function void uncertain_changes(int lane, longint key, bit [103:0] tuple, output bit [63:0] base, output int uncertain[$]);
      bit [63:0] open;
      bit [63:0] relevant;
      bit [63:0] previous;
      base = '0;
      open = '0;
      uncertain.delete();
      for (int i = 0; i < pending.size() && i < 64; i++) begin
        int state;
        state = change_state(pending[i], lane, key);
        if (state == 1) base[i] = 1'b1;
        else if (state == 2) open[i] = 1'b1;
      end
      if (open == 0) return;

      // widen the set of relevant changes until the views read nothing new
      relevant = '0;
      previous = '1;
      while (relevant != previous) begin
        verdict_t verdict;
        lookup_effect_t effect;
        previous = relevant;
        watch = open;
        touched = '0;
        evaluate(lane, tuple, base, verdict, effect);
        evaluate(lane, tuple, base | open, verdict, effect);
        evaluate(lane, tuple, base | relevant, verdict, effect);
        relevant |= touched & open;
        watch = '0;
      end
      for (int i = 0; i < 64; i++) if (relevant[i]) uncertain.push_back(i);
    endfunction

    // a view may see a change only with every change that was done before it started
    function bit consistent(int uncertain[$], int combo);
      for (int j = 0; j < uncertain.size(); j++) begin
        if (!combo[j]) continue;
        for (int i = 0; i < uncertain.size(); i++) begin
          table_change earlier;
          earlier = pending[uncertain[i]];
          if (!combo[i] && !earlier.maybe && earlier.t_hi != NEVER && earlier.t_hi < pending[uncertain[j]].t_lo) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // every verdict that the lookup may give
    function void possible_verdicts(int lane, longint key_cycle, bit [103:0] key, output verdict_t verdicts[$]);
      bit [63:0] base;
      int uncertain[$];
      verdicts.delete();
      uncertain_changes(lane, key_cycle, key, base, uncertain);
      if (uncertain.size() > MAX_UNCERTAIN) begin
        bench_fault("too many changes in flight for one lookup");
        while (uncertain.size() > MAX_UNCERTAIN) void'(uncertain.pop_back());
      end
      for (int combo = 0; combo < (1 << uncertain.size()); combo++) begin
        bit [63:0] mask;
        verdict_t verdict;
        lookup_effect_t effect;
        bit seen;
        if (!consistent(uncertain, combo)) continue;
        mask = base;
        for (int j = 0; j < uncertain.size(); j++) if (combo[j]) mask[uncertain[j]] = 1'b1;
        evaluate(lane, key, mask, verdict, effect);
        seen = 1'b0;
        foreach (verdicts[v]) if (verdicts[v] == verdict) seen = 1'b1;
        if (!seen) verdicts.push_back(verdict);
      end
    endfunction

    // judge one result; the effect of the views that agree with it is returned for the counters
    function bit check_lookup(int lane, longint key_cycle, bit [103:0] key, verdict_t observed,
                              output string expected, output lookup_effect_t certain_effect, output lookup_effect_t possible_effect);
      bit [63:0] base;
      int uncertain[$];
      int matched;
      bit [63:0] matched_combos;
      bit unknown;
      lookup_effect_t first_effect;
      first_effect = '0;
      certain_effect = '0;
      possible_effect = '0;
      expected = "";
      uncertain_changes(lane, key_cycle, key, base, uncertain);
      if (uncertain.size() > MAX_UNCERTAIN) begin
        bench_fault("too many changes in flight for one lookup");
        while (uncertain.size() > MAX_UNCERTAIN) void'(uncertain.pop_back());
      end
      matched = 0;
      matched_combos = '0;
      unknown = 1'b0;
      for (int combo = 0; combo < (1 << uncertain.size()); combo++) begin
        bit [63:0] mask;
        verdict_t verdict;
        lookup_effect_t effect;
        if (!consistent(uncertain, combo)) continue;
        mask = base;
        for (int j = 0; j < uncertain.size(); j++) if (combo[j]) mask[uncertain[j]] = 1'b1;
        evaluate(lane, key, mask, verdict, effect);
        if (effect.unknown) unknown = 1'b1;
        if (verdict == observed) begin
          if (matched == 0) begin
            certain_effect = effect;
            possible_effect = effect;
          end else begin
            merge_effect(certain_effect, possible_effect, effect);
          end
          matched++;
          matched_combos[combo] = 1'b1;
        end else begin
          if (combo == 0) begin
            first_effect = effect;
          end
          if (expected.len() < 120) expected = {expected, $sformatf(" hit %0d index %0d action %0d;", verdict.hit, verdict.index, verdict.action)};
        end
      end
      if (unknown) bench_fault($sformatf("lane %0d lookup of cycle %0d reached %s, which the bench never wrote", lane, key_cycle, unknown_what));
      if (matched == 0) begin
        certain_effect = first_effect;
        possible_effect = first_effect;
        return 1'b0;
      end

      // a change that every agreeing view saw, or none did, is settled for later lookups of this lane
      for (int j = 0; j < uncertain.size(); j++) begin
        bit all_new;
        bit all_old;
        all_new = 1'b1;
        all_old = 1'b1;
        for (int combo = 0; combo < (1 << uncertain.size()); combo++) begin
          if (!matched_combos[combo]) continue;
          if (combo[j]) all_old = 1'b0;
          else all_new = 1'b0;
        end
        if (all_new && key_cycle < pending[uncertain[j]].seen_new[lane]) pending[uncertain[j]].seen_new[lane] = key_cycle;
        if (all_old && key_cycle > pending[uncertain[j]].seen_old[lane]) pending[uncertain[j]].seen_old[lane] = key_cycle;
      end
      return 1'b1;
    endfunction

    // certain keeps what every agreeing view did, possible what any did
    function void merge_effect(inout lookup_effect_t certain, inout lookup_effect_t possible, input lookup_effect_t effect);
      if (!effect.fatal) certain.fatal = 1'b0;
      if (effect.fatal) possible.fatal = 1'b1;
      if (effect.corrected != 1) certain.corrected = 0;
      if (effect.corrected != 0) possible.corrected = 2;
      for (int i = 0; i < effect.fatal_words_used; i++) begin
        bit seen;
        seen = 1'b0;
        for (int j = 0; j < possible.fatal_words_used; j++) if (possible.fatal_words[j] == effect.fatal_words[i]) seen = 1'b1;
        if (!seen && possible.fatal_words_used < 7) begin
          possible.fatal_words[possible.fatal_words_used] = effect.fatal_words[i];
          possible.fatal_sources[possible.fatal_words_used] = effect.fatal_sources[i];
          possible.fatal_words_used++;
        end
      end
      for (int i = 0; i < effect.corrected_words_used; i++) begin
        bit seen;
        seen = 1'b0;
        for (int j = 0; j < possible.corrected_words_used; j++) if (possible.corrected_words[j] == effect.corrected_words[i]) seen = 1'b1;
        if (!seen && possible.corrected_words_used < 6) begin
          possible.corrected_words[possible.corrected_words_used] = effect.corrected_words[i];
          possible.corrected_sources[possible.corrected_words_used] = effect.corrected_sources[i];
          possible.corrected_words_used++;
        end
      end
    endfunction

    // counters and status from the lookups whose results left in one cycle
    function void record_cycle(bit [1:0] present, longint key_cycle, lookup_effect_t certain[2], lookup_effect_t possible[2]);
      longint lo;
      longint hi;
      bit [7:0] fatal_sources;
      bit [7:0] sure_sources;
      lo = key_cycle + 1;
      hi = key_cycle + LATENCY + EVENT_SLACK;
      fatal_sources = '0;
      sure_sources = '0;
      // a set that reports an error in a cycle reports no corrected row in it
      for (int lane = 0; lane < 2; lane++) begin
        if (!present[lane]) continue;
        for (int i = 0; i < possible[lane].fatal_words_used; i++) fatal_sources[possible[lane].fatal_sources[i]] = 1'b1;
        if (certain[lane].fatal) begin
          for (int i = 0; i < certain[lane].fatal_words_used; i++) sure_sources[certain[lane].fatal_sources[i]] = 1'b1;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        bit single;
        if (!present[lane]) continue;
        fatal_count.add(lo, hi, certain[lane].fatal, possible[lane].fatal && !certain[lane].fatal);
        corrected_count.add(lo, hi, certain[lane].corrected == 1, possible[lane].corrected != 0 && certain[lane].corrected != 1);
        if (possible[lane].fatal) begin
          single = certain[lane].fatal && possible[lane].fatal_words_used == 1;
          for (int i = 0; i < possible[lane].fatal_words_used; i++) begin
            fatal_status.add(key_cycle, possible[lane].fatal_sources[i], lane, single, possible[lane].fatal_words[i], lo, hi);
          end
        end
        if (possible[lane].corrected != 0) begin
          if (possible[lane].corrected_words_used == 0 && !corrected_status.fixed) corrected_status.unbounded = 1'b1;
          single = certain[lane].corrected == 1 && possible[lane].corrected_words_used == 1 &&
                   !fatal_sources[possible[lane].corrected_sources[0]];
          for (int i = 0; i < possible[lane].corrected_words_used; i++) begin
            if (sure_sources[possible[lane].corrected_sources[i]]) continue;
            corrected_status.add(key_cycle, possible[lane].corrected_sources[i], lane, single, possible[lane].corrected_words[i], lo, hi);
          end
        end
      end
    endfunction

    // changes that every later lookup sees move into the base state
    function void apply_change(table_change c);
      case (c.kind)
        CHANGE_RULE: for (int lane = 0; lane < 2; lane++) if (c.lanes[lane]) rule[c.set][lane][c.index] = c.row;
        CHANGE_TREE: for (int lane = 0; lane < 2; lane++) if (c.lanes[lane]) tree[c.set][lane][c.index] = c.row;
        CHANGE_LEVEL1: level1[c.set][c.index] = c.separator;
        CHANGE_LEVEL2: level2[c.set][c.index] = c.separator;
        CHANGE_CONFIG: configuration[c.set] = c.configuration;
        CHANGE_DEPENDENT: dependent[c.index] = c.entry;
        CHANGE_DEFAULT: default_action = c.action;
        CHANGE_ERROR_ACTION: error_action = c.action;
        default: ;
      endcase
    endfunction

    function void retire(longint now);
      bit again;
      again = 1'b1;
      while (again) begin
        again = 1'b0;
        for (int i = 0; i < pending.size(); i++) begin
          table_change c;
          bit blocked;
          c = pending[i];
          if (c.maybe || c.t_hi == NEVER || c.t_hi >= now - RETIRE_AFTER) continue;
          blocked = 1'b0;
          for (int j = 0; j < i; j++) begin
            if (pending[j].same_element(c) && !pending[j].maybe) blocked = 1'b1;
          end
          if (blocked) continue;
          // an earlier change that may never land is overwritten here
          for (int j = i - 1; j >= 0; j--) begin
            if (pending[j].same_element(c)) begin
              pending[j].lanes &= ~c.lanes;
              if (pending[j].lanes == 0) pending.delete(j);
            end
          end
          apply_change(c);
          for (int j = 0; j < pending.size(); j++) begin
            if (pending[j] == c) begin
              pending.delete(j);
              break;
            end
          end
          again = 1'b1;
          break;
        end
      end
      if (pending.size() > MAX_PENDING) bench_fault("too many table changes in flight");
      corrected_count.fold(now - FOLD_AFTER);
      fatal_count.fold(now - FOLD_AFTER);
    endfunction

    // rows and separators that a reset left uncertain, for the bench to rewrite
    function void unsure_elements(output int kinds[$], output int sets[$], output int indices[$]);
      kinds.delete();
      sets.delete();
      indices.delete();
      foreach (pending[i]) begin
        if (pending[i].maybe && pending[i].is_table()) begin
          kinds.push_back(pending[i].kind);
          sets.push_back(pending[i].set);
          indices.push_back(pending[i].index);
        end
      end
    endfunction

    function bit element_unsure(int kind, int s, int index);
      foreach (pending[i]) begin
        if (pending[i].kind == kind && pending[i].set == s && pending[i].index == index && pending[i].maybe) return 1'b1;
      end
      return 1'b0;
    endfunction

    function payload_t stage_payload();
      payload_t payload;
      for (int w = 0; w < 7; w++) payload[32 * w +: 32] = reg_stage[w];
      payload[227:224] = reg_stage[7][3:0];
      return payload;
    endfunction

    function void use_inject(output bit enable_a, output bit [7:0] position_a, output bit enable_b, output bit [7:0] position_b);
      enable_a = reg_inject[8];
      position_a = reg_inject[7:0];
      enable_b = reg_inject[24];
      position_b = reg_inject[23:16];
      if (enable_a || enable_b) begin
        inject_before = reg_inject;
        inject_used = 1'b1;
        reg_inject[8] = 1'b0;
        reg_inject[24] = 1'b0;
      end
    endfunction

    function void complete_command(int s, longint t);
      if (busy_command[s] < 0) return;
      foreach (pending[i]) begin
        if (pending[i].command == busy_command[s] && !pending[i].maybe && pending[i].t_hi == NEVER) pending[i].t_hi = t;
      end
      if (read_set == s) complete_read();
      busy_command[s] = -1;
      busy_stuck[s] = 1'b0;
    endfunction

    // a command that the core reset finds still held behind a scrub row never lands
    function void drop_held(int s);
      int i;
      i = 0;
      while (i < pending.size()) begin
        if (busy_command[s] >= 0 && pending[i].command == busy_command[s]) pending.delete(i);
        else i++;
      end
    endfunction

    function void complete_read();
      if (read_set < 0) return;
      for (int w = 0; w < 8; w++) begin
        readback[w] = readback_next[w];
        readback_other[w] = readback_other_next[w];
      end
      readback_done = 1'b1;
      read_set = -1;
      read_stuck = 1'b0;
    endfunction

    // a write to COMMAND as the design takes it
    function void commit(bit [31:0] data, longint w_lo, longint w_hi);
      int op;
      int s;
      int lane;
      int row;
      int id;
      op = data[2:0];
      s = data[6:4];
      lane = data[8];
      row = data[24:16];
      if (s >= 6) return;
      if (busy_command[s] >= 0) begin
        if (busy_stuck[s]) command_error[0] = 1'b1;
        else bench_fault($sformatf("command to set %0d while it may still be busy", s));
        return;
      end
      if ((op == OP_READ_RULE || op == OP_READ_TREE) && read_set >= 0) begin
        if (read_stuck) command_error[1] = 1'b1;
        else bench_fault("row read while another may be in flight");
        return;
      end
      // reserved operations take no busy bit
      if (op >= 6) return;
      id = next_command;
      next_command++;
      busy_command[s] = id;
      case (op)
        OP_WRITE_RULE, OP_WRITE_TREE: begin
          table_change c;
          row_t bits;
          bit enable_a;
          bit enable_b;
          bit [7:0] position_a;
          bit [7:0] position_b;
          if (op == OP_WRITE_TREE && row > 63) bench_fault("tree row number out of range");
          bits = encode_row(stage_payload());
          use_inject(enable_a, position_a, enable_b, position_b);
          if (enable_a) bits[position_a] = ~bits[position_a];
          if (enable_b) bits[position_b] = ~bits[position_b];
          c = new(op == OP_WRITE_RULE ? CHANGE_RULE : CHANGE_TREE, s, op == OP_WRITE_RULE ? row : row % 64, w_lo);
          c.row = make_row(bits);
          c.command = id;
          add_change(c);
          if (scrub_running) scrub_maybe_fix(c.kind, s, c.index);
        end
        OP_READ_RULE, OP_READ_TREE: begin
          stored_row_t stored;
          stored_row_t other_next;
          int kind;
          kind = op == OP_READ_RULE ? CHANGE_RULE : CHANGE_TREE;
          if (op == OP_READ_TREE && row > 63) bench_fault("tree row number out of range");
          stored = get_row(kind, s, lane, op == OP_READ_RULE ? row : row % 64, all_applied());
          // a row that a reset left unsure reads back as either version
          other_next = stored;
          if (element_unsure(kind, s, op == OP_READ_RULE ? row : row % 64)) begin
            bit [63:0] mask;
            mask = all_applied();
            foreach (pending[i]) if (pending[i].maybe) mask[i] = 1'b0;
            other_next = get_row(kind, s, lane, op == OP_READ_RULE ? row : row % 64, mask);
          end
          if (!stored.known) bench_fault("row read of a row the bench never wrote");
          read_set = s;
          readback_done = 1'b0;
          for (int w = 0; w < 8; w++) begin
            readback_next[w] = stored.bits[32 * w +: 32];
            readback_other_next[w] = other_next.bits[32 * w +: 32];
          end
        end
        OP_WRITE_LEVEL1, OP_WRITE_LEVEL2: begin
          table_change c;
          bit enable_a;
          bit enable_b;
          bit [7:0] position_a;
          bit [7:0] position_b;
          if (op == OP_WRITE_LEVEL1 && row > 6) bench_fault("level-1 separator number out of range");
          if (op == OP_WRITE_LEVEL2 && (row > 63 || row % 8 == 7)) bench_fault("level-2 separator number out of range");
          use_inject(enable_a, position_a, enable_b, position_b);
          c = new(op == OP_WRITE_LEVEL1 ? CHANGE_LEVEL1 : CHANGE_LEVEL2, s, row, w_lo);
          c.separator.known = 1'b1;
          c.separator.bad = enable_a;
          c.separator.value = reg_stage[0];
          c.command = id;
          add_change(c);
        end
        default: ;
      endcase
    endfunction

    // changes of the access in progress, confirmed at its acknowledge
    function void add_change(table_change c);
      pending.push_back(c);
      access_changes.push_back(c);
    endfunction

    function void access_start();
      access_changes.delete();
      access_stage = -1;
    endfunction

    function void access_confirm(longint t);
      foreach (access_changes[i]) begin
        if (access_changes[i].t_hi == NEVER && access_changes[i].command < 0) access_changes[i].t_hi = t;
      end
      access_changes.delete();
    endfunction

    // the register port reset cut the access: it may or may not land
    function void access_abandon();
      foreach (access_changes[i]) begin
        if (access_changes[i].t_hi == NEVER && access_changes[i].command < 0) access_changes[i].maybe = 1'b1;
      end
      access_changes.delete();
      if (access_stage >= 0 && stage_previous != reg_stage[access_stage]) begin
        stage_other[access_stage] = stage_previous;
        stage_unsure[access_stage] = 1'b1;
      end
    endfunction

    function dependent_t dependent_entry(int e);
      dependent_t entry;
      entry.value = {reg_dep[e][3][7:0], reg_dep[e][2], reg_dep[e][1], reg_dep[e][0]};
      entry.mask = {reg_dep[e][7][7:0], reg_dep[e][6], reg_dep[e][5], reg_dep[e][4]};
      entry.precedence = reg_dep[e][8][11:0];
      entry.action = reg_dep[e][8][19:16];
      entry.valid = reg_dep[e][8][24];
      entry.bad = reg_dep_bad[e];
      return entry;
    endfunction

    function bit [31:0] dependent_mask(int w);
      if (w == 3 || w == 7) return 32'h0000_00FF;
      if (w == 8) return 32'h010F_0FFF;
      return 32'hFFFF_FFFF;
    endfunction

    // a write as the core domain takes it, within [w_lo, w_hi]
    function void write(bit [15:0] address, bit [31:0] data, longint w_lo, longint w_hi);
      table_change c;
      case (address)
        REG_DEFAULT_ACTION, REG_ERROR_ACTION: begin
          c = new(address == REG_DEFAULT_ACTION ? CHANGE_DEFAULT : CHANGE_ERROR_ACTION, 0, 0, w_lo);
          c.action = data[3:0];
          c.t_hi = w_hi;
          add_change(c);
          if (address == REG_DEFAULT_ACTION) reg_default_action = data[3:0];
          else reg_error_action = data[3:0];
        end
        REG_SCRUB_CONTROL: begin
          reg_scrub_control = data & 32'hFFFF_0001;
          if (data[0]) scrub_start(w_lo);
        end
        REG_COMMAND_ERROR: command_error &= ~data[1:0];
        REG_COMMAND: commit(data, w_lo, w_hi);
        REG_INJECT: begin
          reg_inject = data & 32'h01FF_01FF;
          inject_used = 1'b0;
        end
        default: begin
          if (address >= REG_STAGE && address < REG_STAGE + 8) begin
            int w;
            bit [31:0] value;
            w = address - REG_STAGE;
            value = w == 7 ? data & 32'hF : data;
            access_stage = w;
            stage_previous = reg_stage[w];
            stage_unsure[w] = 1'b0;
            reg_stage[w] = value;
          end else if (address >= REG_SET_CONFIG && address < REG_SET_CONFIG + 6) begin
            int s;
            bit enable_a;
            bit enable_b;
            bit [7:0] position_a;
            bit [7:0] position_b;
            s = address - REG_SET_CONFIG;
            reg_set_config[s] = {data[4], data[2:0]};
            use_inject(enable_a, position_a, enable_b, position_b);
            c = new(CHANGE_CONFIG, s, 0, w_lo);
            c.configuration.bad = enable_a;
            c.configuration.enable = data[4];
            c.configuration.field = data[2:0];
            c.t_hi = w_hi;
            add_change(c);
          end else if (address >= REG_DEP && address < REG_DEP + 256) begin
            int e;
            int w;
            bit enable_a;
            bit enable_b;
            bit [7:0] position_a;
            bit [7:0] position_b;
            e = (address - REG_DEP) / 16;
            w = (address - REG_DEP) % 16;
            if (w <= 8) begin
              reg_dep[e][w] = data & dependent_mask(w);
              use_inject(enable_a, position_a, enable_b, position_b);
              reg_dep_bad[e][w < 4 ? 0 : (w < 8 ? 1 : 2)] = enable_a;
              c = new(CHANGE_DEPENDENT, 0, e, w_lo);
              c.entry = dependent_entry(e);
              c.t_hi = w_hi;
              add_change(c);
            end
          end
        end
      endcase
    endfunction

    // clears take the whole window of the access, so they wait for its acknowledge
    function void write_acknowledged(bit [15:0] address, longint w_lo, longint w_hi);
      case (address)
        REG_CORRECTED_COUNT: corrected_count.clear(w_lo, w_hi);
        REG_FATAL_COUNT: fatal_count.clear(w_lo, w_hi);
        REG_FATAL_STATUS: begin
          fatal_status.clear(w_lo, w_hi);
          fatal_status.unbounded = scrub_running;
        end
        REG_CORRECTED_STATUS: begin
          corrected_status.clear(w_lo, w_hi);
          corrected_status.unbounded = scrub_running;
        end
        REG_SCRUB_PASSES: begin
          scrub_passes = 0;
          scrub_seen_at = w_hi;
        end
        default: ;
      endcase
    endfunction

    // a completed read, sampled by the core domain within [r_lo, r_hi]
    function bit check_read(bit [15:0] address, bit [31:0] data, longint r_lo, longint r_hi, output string expected);
      bit [31:0] want;
      want = '0;
      expected = "";
      case (address)
        REG_ID: want = ID_VALUE;
        REG_CAPS: want = 32'd2;
        REG_DEFAULT_ACTION: want = {28'h0, reg_default_action};
        REG_ERROR_ACTION: want = {28'h0, reg_error_action};
        REG_SCRUB_CONTROL: want = reg_scrub_control;
        REG_STATUS: return check_status(data, r_hi, expected);
        REG_COMMAND_ERROR: want = {30'h0, command_error};
        REG_CORRECTED_COUNT, REG_FATAL_COUNT: begin
          longint lo;
          longint hi;
          if (address == REG_CORRECTED_COUNT) corrected_count.bounds(r_lo, r_hi, lo, hi);
          else fatal_count.bounds(r_lo, r_hi, lo, hi);
          expected = $sformatf("%0d to %0d", lo, hi);
          return data >= lo && data <= hi;
        end
        REG_FATAL_STATUS, REG_CORRECTED_STATUS: begin
          first_status status;
          bit ok;
          status = address == REG_FATAL_STATUS ? fatal_status : corrected_status;
          expected = status.describe();
          ok = status.accepts(data, r_lo, r_hi);
          if (ok) status.learn(data);
          return ok;
        end
        REG_SCRUB_PASSES: begin
          longint hi;
          hi = scrub_passes;
          if (scrub_running) hi += (r_hi - (scrub_seen_at > scrub_since ? scrub_seen_at : scrub_since)) / (576 * (longint'(reg_scrub_control[31:16]) + 1)) + 1;
          expected = $sformatf("%0d to %0d", scrub_passes, hi);
          if (data < scrub_passes || data > hi) return 1'b0;
          scrub_passes = data;
          scrub_seen_at = r_hi;
          return 1'b1;
        end
        REG_COMMAND: begin
          expected = "any value";
          return 1'b1;
        end
        REG_INJECT: begin
          if (!inject_used) begin
            want = reg_inject;
          end else begin
            // the enables clear when used, and the positions may stay or clear with them
            expected = $sformatf("%08h or 0", reg_inject);
            return data == reg_inject || data == 0;
          end
        end
        REG_READBACK_STATUS: begin
          if (read_set >= 0) begin
            expected = "0 or 1";
            if (data[0]) complete_read();
            return data[31:1] == 0;
          end
          want = {31'h0, readback_done};
        end
        default: begin
          if (address >= REG_STAGE && address < REG_STAGE + 8) begin
            int w;
            w = address - REG_STAGE;
            if (stage_unsure[w]) begin
              expected = $sformatf("%08h or %08h", reg_stage[w], stage_other[w]);
              if (data != reg_stage[w] && data != stage_other[w]) return 1'b0;
              reg_stage[w] = data;
              stage_unsure[w] = 1'b0;
              return 1'b1;
            end
            want = reg_stage[w];
          end else if (address >= REG_READBACK && address < REG_READBACK + 8) begin
            int w;
            w = address - REG_READBACK;
            if (read_set >= 0) begin
              expected = $sformatf("%08h or %08h", readback[w], readback_next[w]);
              return data == readback[w] || data == readback_next[w];
            end
            if (readback[w] != readback_other[w]) begin
              expected = $sformatf("%08h or %08h", readback[w], readback_other[w]);
              return data == readback[w] || data == readback_other[w];
            end
            want = readback[w];
          end else if (address >= REG_SET_CONFIG && address < REG_SET_CONFIG + 6) begin
            want = {27'h0, reg_set_config[address - REG_SET_CONFIG][3], 1'b0, reg_set_config[address - REG_SET_CONFIG][2:0]};
          end else if (address >= REG_DEP && address < REG_DEP + 256) begin
            int e;
            int w;
            e = (address - REG_DEP) / 16;
            w = (address - REG_DEP) % 16;
            want = w <= 8 ? reg_dep[e][w] : 32'h0;
          end
        end
      endcase
      if (expected.len() == 0) expected = $sformatf("%08h", want);
      return data == want;
    endfunction

    function bit check_status(bit [31:0] data, longint r_hi, output string expected);
      bit ok;
      ok = 1'b1;
      expected = "";
      for (int s = 0; s < 6; s++) begin
        if (data[s] && busy_command[s] < 0) begin
          ok = 1'b0;
          expected = {expected, $sformatf(" set %0d has no command but reads busy;", s)};
        end
        if (!data[s] && busy_command[s] >= 0 && busy_stuck[s]) begin
          ok = 1'b0;
          expected = {expected, $sformatf(" set %0d has no free slot but reads idle;", s)};
        end
      end
      if (data[8] && read_set < 0) begin
        ok = 1'b0;
        expected = {expected, " no row read is in flight;"};
      end
      if (!data[8] && read_set >= 0 && read_stuck) begin
        ok = 1'b0;
        expected = {expected, " the row read has no free slot;"};
      end
      if ((data & ~32'h0000_013F) != 0) begin
        ok = 1'b0;
        expected = {expected, " undefined bits set;"};
      end
      if (!ok) return 1'b0;
      if (!data[8] && read_set >= 0) complete_read();
      for (int s = 0; s < 6; s++) if (!data[s]) complete_command(s, r_hi);
      return 1'b1;
    endfunction

    function bit [31:0] status_expected_bits();
      bit [31:0] bits;
      bits = '0;
      for (int s = 0; s < 6; s++) bits[s] = busy_command[s] >= 0;
      bits[8] = read_set >= 0;
      return bits;
    endfunction

    // scrub may rewrite a corrected row at any time while it runs
    function void scrub_maybe_fix(int kind, int s, int index);
      for (int lane = 0; lane < 2; lane++) begin
        stored_row_t row;
        row = get_row(kind, s, lane, index, all_applied());
        if (row.known && row.outcome == ROW_CORRECTED) begin
          table_change c;
          c = new(kind, s, index, 0);
          c.lanes = 2'b01 << lane;
          c.row = make_row(encode_row(row.payload));
          c.maybe = 1'b1;
          pending.push_back(c);
        end
      end
    endfunction

    function void scrub_start(longint t);
      if (!scrub_running) scrub_since = t;
      scrub_running = 1'b1;
      corrected_count.unbounded = 1'b1;
      fatal_count.unbounded = 1'b1;
      corrected_status.unbounded = 1'b1;
      fatal_status.unbounded = 1'b1;
      for (int s = 0; s < 6; s++) begin
        if (!reg_set_config[s][3]) continue;
        for (int r = 0; r < 64; r++) scrub_maybe_fix(CHANGE_TREE, s, r);
        for (int l = 0; l < 512; l++) scrub_maybe_fix(CHANGE_RULE, s, l);
      end
    endfunction

    // the bench has stopped scrub and read back what it did: its fixes are taken as landed by t
    function void scrub_settle(longint t, longint corrected, longint fatal, bit [31:0] corrected_word, bit [31:0] fatal_word);
      scrub_running = 1'b0;
      foreach (pending[i]) begin
        if (pending[i].maybe && pending[i].t_lo == 0) begin
          pending[i].maybe = 1'b0;
          pending[i].t_hi = t;
        end
      end
      corrected_count.reset_all();
      fatal_count.reset_all();
      corrected_count.base_lo = corrected;
      corrected_count.base_hi = corrected;
      fatal_count.base_lo = fatal;
      fatal_count.base_hi = fatal;
      corrected_status.reset_all();
      fatal_status.reset_all();
      corrected_status.learn(corrected_word);
      fatal_status.learn(fatal_word);
    endfunction
  endclass

endpackage
