package arw_ref_pkg;

  import arw_pkg::*;

  typedef bit [63:0] esn_t;

  // a passed slot frees no earlier than four edges after a merge update at
  // ICV edge + 4, and a stripe's commit list drains one entry every four
  // cycles at full rate, so traffic at full rate settles this long after
  // its last result
  localparam longint COMMIT_MIN_EDGES = 4;
  localparam longint SETTLE_EDGES = 4 * COMMIT_ENTRIES + 8;

  // longest wait of a passed commit for the merge, from its ICV result
  localparam longint COMMIT_WAIT_EDGES = 1024;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint LONG_AGO = -64'sh3fff_ffff_ffff_ffff;

  typedef class arw_ref_copy;
  typedef class arw_ref_state;

  class arw_ref_log;
    static int errors = 0;
    static longint now = 0;

    static function void fail(string text);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", now, text);
    endfunction
  endclass

  // rfc 4303 appendix a
  function automatic void infer_esn(input bit [31:0] seq, input esn_t t, input int window,
                                    input bit esn_on, output esn_t esn, output bit negative);
    bit [31:0] th;
    bit [31:0] tl;
    bit [31:0] bottom;

    negative = 0;
    if (!esn_on) begin
      esn = {32'b0, seq};
      return;
    end
    th = t[63:32];
    tl = t[31:0];
    bottom = tl - 32'(window) + 32'd1;
    if (tl >= 32'(window - 1)) begin
      if (seq >= bottom)
        esn = {th, seq};
      else
        esn = {th + 32'd1, seq};
    end else begin
      if (seq >= bottom) begin
        negative = (th == 0);
        esn = {th - 32'd1, seq};
      end else begin
        esn = {th, seq};
      end
    end
  endfunction

  function automatic bit too_old(input esn_t esn, input esn_t t, input int window);
    if (esn == 0)
      return 1;
    if (esn > t)
      return 0;
    if (t < esn_t'(window))
      return 0;
    return esn <= t - esn_t'(window);
  endfunction

  function automatic string code_name(input int code);
    case (code)
      0: return "NEW";
      1: return "CONDITIONAL";
      2: return "DUPLICATE";
      3: return "TOO_OLD";
      4: return "SA_INVALID";
      5: return "MALFORMED";
      default: return $sformatf("code%0d", code);
    endcase
  endfunction

  class arw_ref_commit;
    arw_ref_copy copy;
    arw_ref_state state;
    esn_t esn;
    longint m_min;
    longint m_max;
  endclass

  class arw_ref_copy_list;
    arw_ref_copy items[$];
  endclass

  // one generation of one association entry
  class arw_ref_state;
    static int serials = 0;
    int serial;
    int sa;
    int gen;
    bit valid;
    bit esn_on;
    esn_t t;
    esn_t t_installed;
    int window;
    longint dup_count;
    longint old_count;
    longint dup_seen;
    longint old_seen;
    bit counts_exact;
    longint m_min;
    longint m_max;
    arw_ref_state prev;
    bit recorded[esn_t];
    arw_ref_commit pending[$];
    arw_ref_commit history[$];
    arw_ref_copy_list copies[esn_t];

    function new(int sa);
      serials++;
      serial = serials;
      this.sa = sa;
      gen = -1;
      valid = 0;
      esn_on = 0;
      t = 0;
      t_installed = 0;
      window = 1;
      dup_count = 0;
      old_count = 0;
      dup_seen = 0;
      old_seen = 0;
      counts_exact = 1;
      m_min = LONG_AGO;
      m_max = LONG_AGO;
      prev = null;
    endfunction

    function esn_t right_edge(input esn_t value);
      if (esn_on)
        return value;
      return {32'b0, value[31:0]};
    endfunction

    function void add_copy(arw_ref_copy copy, esn_t esn);
      if (!copies.exists(esn))
        copies[esn] = new();
      copies[esn].items.push_back(copy);
    endfunction
  endclass

  class arw_ref_copy;
    int id;
    int group;
    int sa;
    bit [31:0] seq;
    esn_t esn;
    int code;
    int stripe;
    int slot;
    int ref_slot;
    bit epoch;
    longint v;
    arw_ref_state state;
    bit maybe;
    bit force_fail;
    bit fresh;
    esn_t t_low;
    int window;
    bit icv_known;
    bit icv_pass;
    longint y;
    arw_ref_copy ref_copy;
    arw_ref_copy prev_holder;
    arw_ref_commit commit;
    bit resolved;
    bit kept;
    bit dropped;
    longint wait_shown;
    longint wait_seen;

    function bit allocates();
      return code == CODE_NEW || code == CODE_CONDITIONAL;
    endfunction

    function string describe();
      return $sformatf("desc %0d group %0d sa %0d seq 0x%08h esn 0x%016h %s stripe %0d slot %0d ref %0d epoch %0d verdict edge %0d",
                       id, group, sa, seq, esn, code_name(code), stripe, slot, ref_slot, epoch, v);
    endfunction
  endclass

  class arw_ref_outcome;
    int code;
    esn_t esn;
    bit any_high;
    int refs[$];
    arw_ref_state state;
    arw_ref_copy ref_copy;
    esn_t t;

    function string describe();
      string text;
      text = $sformatf("%s esn 0x%016h", code_name(code), esn);
      if (code == CODE_DUPLICATE || code == CODE_CONDITIONAL) begin
        text = {text, " ref"};
        foreach (refs[i])
          text = {text, $sformatf(" %0d", refs[i])};
      end
      return text;
    endfunction
  endclass

  class arw_ref_model;
    int slot_entries;
    arw_ref_state head[int];
    arw_ref_copy holder[4][32];
    bit epoch_known[4][32];
    bit epoch_last[4][32];
    arw_ref_copy unresolved[$];
    bit kept_keys[string];
    bit [15:0] icv_queue_data[$];
    longint icv_queue_edge[$];

    longint verdicts[6];
    longint group_desc[4];
    longint group_malformed[4];
    longint icv_passes[4];
    longint icv_fails[4];
    longint orphans[4];
    longint passes_applied;
    longint pass_edges[$];
    longint commits_sure;
    longint releases_sure;
    longint kept_count;
    longint exact_checks;
    longint raced_checks;
    longint commit_wait_max;

    function new();
      kept_count = 0;
      exact_checks = 0;
      raced_checks = 0;
      commit_wait_max = 0;
      slot_entries = SLOT_ENTRIES;
      core_reset();
    endfunction

    // everything of the core is lost, every entry is invalid
    function void core_reset();
      head.delete();
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 32; i++) begin
          holder[s][i] = null;
          epoch_known[s][i] = 0;
          epoch_last[s][i] = 0;
        end
      end
      foreach (unresolved[i]) begin
        if (!unresolved[i].icv_known)
          unresolved[i].dropped = 1;
      end
      icv_queue_data.delete();
      icv_queue_edge.delete();
      for (int c = 0; c < 6; c++)
        verdicts[c] = 0;
      for (int g = 0; g < 4; g++) begin
        group_desc[g] = 0;
        group_malformed[g] = 0;
        icv_passes[g] = 0;
        icv_fails[g] = 0;
        orphans[g] = 0;
      end
      passes_applied = 0;
      pass_edges.delete();
      commits_sure = 0;
      releases_sure = 0;
    endfunction

    function arw_ref_state state_of(int sa);
      if (!head.exists(sa))
        head[sa] = new(sa);
      return head[sa];
    endfunction

    // sa command accepted at edge m_min: 2 install, 3 remove
    function arw_ref_state command(int sa, int code, bit [127:0] data, longint m_min);
      arw_ref_state old_state;
      arw_ref_state state;

      old_state = state_of(sa);
      state = new(sa);
      state.prev = old_state;
      state.m_min = m_min;
      state.m_max = NEVER;
      state.gen = old_state.gen < 0 ? -1 : (old_state.gen + 1) % 256;
      if (code == 2) begin
        state.t = data[63:0];
        state.valid = data[72];
        state.esn_on = data[73];
        state.window = int'(data[81:74]) + 1;
        state.dup_count = data[104:82];
        state.old_count = data[127:105];
      end else begin
        state.t = old_state.t;
        state.valid = 0;
        state.esn_on = old_state.esn_on;
        state.window = old_state.window;
        state.dup_count = old_state.dup_count;
        state.old_count = old_state.old_count;
      end
      state.t_installed = state.t;
      head[sa] = state;
      return state;
    endfunction

    function void command_done(int sa, longint m_max);
      arw_ref_state state;

      state = state_of(sa);
      if (state.m_max == NEVER)
        state.m_max = m_max;
    endfunction

    // apply, in merge order, every commit that has certainly reached the table
    function void settle(arw_ref_state state, longint edge_index);
      arw_ref_commit commit;
      int index;
      esn_t highest;

      index = 0;
      while (index < state.pending.size()) begin
        commit = state.pending[index];
        if (commit.m_max > edge_index) begin
          index++;
          continue;
        end
        highest = state.right_edge(state.t);
        foreach (state.pending[i])
          if (state.right_edge(state.pending[i].esn) > highest)
            highest = state.right_edge(state.pending[i].esn);
        if (state != head[state.sa] && head[state.sa].m_max <= commit.m_min)
          releases_sure++;
        else if (state.valid && state == head[state.sa] && !too_old(commit.esn, highest, state.window))
          commits_sure++;
        if (state.valid && !too_old(commit.esn, state.right_edge(state.t), state.window)) begin
          if (commit.esn > state.right_edge(state.t))
            state.t = commit.esn;
          state.recorded[commit.esn] = 1;
        end
        state.pending.delete(index);
      end
    endfunction

    function void settle_sa(int sa, longint edge_index);
      arw_ref_state state;

      state = state_of(sa);
      while (state != null) begin
        settle(state, edge_index);
        state = state.prev;
      end
    endfunction

    // generations that a table access at edge e3 can have used, oldest first
    function void states_at(int sa, longint e3, ref arw_ref_state list[$]);
      arw_ref_state state;

      list.delete();
      state = state_of(sa);
      while (state != null) begin
        if (state.m_min <= e3) begin
          list.push_front(state);
          if (state.m_max <= e3)
            break;
        end
        state = state.prev;
      end
    endfunction

    function void outcome_for(arw_ref_state state, esn_t t, bit [31:0] seq, longint v,
                              bit with_maybe, ref arw_ref_outcome list[$]);
      arw_ref_outcome outcome;
      esn_t esn;
      bit negative;
      bit ahead;
      bit recorded;
      longint e3;
      longint e8;
      arw_ref_copy youngest;
      arw_ref_copy copy;
      bit passed;

      e3 = v - 8;
      e8 = v - 3;
      outcome = new();
      outcome.state = state;
      outcome.t = t;
      outcome.any_high = 0;
      outcome.ref_copy = null;
      if (!state.valid) begin
        outcome.code = CODE_SA_INVALID;
        outcome.esn = {32'b0, seq};
        list.push_back(outcome);
        return;
      end
      infer_esn(seq, t, state.window, state.esn_on, esn, negative);
      outcome.esn = esn;
      if (negative || too_old(esn, state.right_edge(t), state.window)) begin
        outcome.code = CODE_TOO_OLD;
        outcome.any_high = negative;
        list.push_back(outcome);
        return;
      end
      ahead = esn > state.right_edge(t);
      recorded = !ahead && state.recorded.exists(esn);
      passed = 0;
      youngest = null;
      if (recorded)
        outcome.refs.push_back(0);
      if (state.copies.exists(esn)) begin
        foreach (state.copies[esn].items[i]) begin
          copy = state.copies[esn].items[i];
          if (copy.dropped || !copy.allocates() || copy.v >= v)
            continue;
          if (copy.maybe && !with_maybe)
            continue;
          if (!copy.icv_known || copy.y + 3 >= e8) begin
            if (youngest == null || copy.v > youngest.v)
              youngest = copy;
          end else if (copy.icv_pass) begin
            if (copy.commit != null && copy.commit.m_max <= e3) begin
              if (!ahead && !recorded) begin
                recorded = 1;
                outcome.refs.push_back(0);
              end
            end else begin
              passed = 1;
              outcome.refs.push_back(copy.slot);
              if (copy.commit != null && copy.commit.m_min <= e3 && !ahead)
                outcome.refs.push_back(0);
            end
          end
        end
      end
      if (recorded || passed) begin
        outcome.code = CODE_DUPLICATE;
      end else if (youngest != null) begin
        outcome.code = CODE_CONDITIONAL;
        outcome.refs.delete();
        outcome.refs.push_back(youngest.slot);
        outcome.ref_copy = youngest;
      end else begin
        outcome.code = CODE_NEW;
        outcome.refs.delete();
      end
      list.push_back(outcome);
    endfunction

    function bit outcome_matches(arw_ref_outcome outcome, int code, esn_t esn, int slot, int ref_slot);
      bit ref_ok;

      if (outcome.code != code)
        return 0;
      if (outcome.any_high) begin
        if (esn[31:0] != outcome.esn[31:0])
          return 0;
        if (esn[63:32] != outcome.esn[63:32] && esn[63:32] != 0)
          return 0;
      end else if (esn != outcome.esn) begin
        return 0;
      end
      case (code)
        CODE_NEW:
          return ref_slot == slot;
        CODE_CONDITIONAL, CODE_DUPLICATE: begin
          ref_ok = 0;
          foreach (outcome.refs[i])
            if (outcome.refs[i] == ref_slot)
              ref_ok = 1;
          return ref_ok;
        end
        default:
          return ref_slot == 0;
      endcase
    endfunction

    // judge one verdict, sampled at edge v, and record its copy
    function arw_ref_copy check(int id, int group, bit [95:0] desc, longint v, bit [79:0] verdict);
      arw_ref_copy copy;
      arw_ref_state states[$];
      arw_ref_outcome outcomes[$];
      arw_ref_outcome matched[$];
      esn_t candidates[$];
      esn_t t;
      bit [31:0] seq;
      int sa;
      bit malformed;
      int code;
      esn_t esn;
      int stripe;
      int slot;
      int ref_slot;
      bit epoch;
      longint e3;
      bit has_maybe;
      string expected;
      arw_ref_copy previous;
      bit same_state;

      seq = desc[31:0];
      sa = int'(desc[41:32]);
      malformed = !(desc[DESC_ESP_OK] && desc[DESC_LEN_OK]);
      esn = verdict[63:0];
      code = int'(verdict[66:64]);
      stripe = int'(verdict[68:67]);
      slot = int'(verdict[73:69]);
      ref_slot = int'(verdict[78:74]);
      epoch = verdict[79];
      e3 = v - 8;

      copy = new();
      copy.id = id;
      copy.group = group;
      copy.sa = sa;
      copy.seq = seq;
      copy.esn = esn;
      copy.code = code;
      copy.stripe = stripe;
      copy.slot = slot;
      copy.ref_slot = ref_slot;
      copy.epoch = epoch;
      copy.v = v;
      copy.state = null;
      copy.maybe = 0;
      copy.force_fail = 0;
      copy.fresh = 0;
      copy.icv_known = 0;
      copy.icv_pass = 0;
      copy.y = 0;
      copy.ref_copy = null;
      copy.prev_holder = null;
      copy.commit = null;
      copy.resolved = 0;
      copy.kept = 0;
      copy.dropped = 0;
      copy.wait_shown = 0;
      copy.wait_seen = 0;

      // fields
      if (code > 5) begin
        arw_ref_log::fail($sformatf("undefined verdict code: %s", copy.describe()));
        return copy;
      end
      verdicts[code]++;
      group_desc[group]++;
      if (stripe != int'(esn[1:0]))
        arw_ref_log::fail($sformatf("stripe is not esn[1:0]: %s", copy.describe()));
      if (esn[31:0] != seq)
        arw_ref_log::fail($sformatf("esn[31:0] is not the descriptor's seq 0x%08h: %s", seq, copy.describe()));
      if (copy.allocates()) begin
        if (slot >= slot_entries)
          arw_ref_log::fail($sformatf("slot beyond %0d slots: %s", slot_entries, copy.describe()));
      end else if (slot != 0 || epoch != 0) begin
        arw_ref_log::fail($sformatf("slot or epoch set without allocation: %s", copy.describe()));
      end

      // malformed
      if (malformed) begin
        group_malformed[group]++;
        if (code != CODE_MALFORMED || esn != {32'b0, seq} || ref_slot != 0)
          arw_ref_log::fail($sformatf("expected MALFORMED esn 0x%016h ref 0, seen %s", {32'b0, seq}, copy.describe()));
        return copy;
      end

      // every state and right edge that the check can have used
      settle_sa(sa, e3);
      states_at(sa, e3, states);
      has_maybe = 0;
      foreach (states[i]) begin
        candidates.delete();
        candidates.push_back(states[i].t);
        foreach (states[i].pending[j]) begin
          if (states[i].pending[j].m_min <= e3 &&
              states[i].right_edge(states[i].pending[j].esn) > states[i].right_edge(states[i].t))
            candidates.push_back(states[i].pending[j].esn);
        end
        foreach (candidates[j]) begin
          outcome_for(states[i], candidates[j], seq, v, 1, outcomes);
          outcome_for(states[i], candidates[j], seq, v, 0, outcomes);
        end
      end
      foreach (outcomes[i])
        if (outcome_matches(outcomes[i], code, esn, slot, ref_slot))
          matched.push_back(outcomes[i]);
      begin
        bit raced;
        raced = 0;
        foreach (outcomes[i])
          if (outcomes[i].code != outcomes[0].code || outcomes[i].esn != outcomes[0].esn)
            raced = 1;
        if (raced)
          raced_checks++;
        else
          exact_checks++;
      end
      // a wrong verdict is still recorded as given, so that the receiver rule judges it too
      if (matched.size() == 0) begin
        string seen_texts [string];
        expected = "";
        foreach (outcomes[i]) begin
          if (seen_texts.exists(outcomes[i].describe()))
            continue;
          seen_texts[outcomes[i].describe()] = 1;
          expected = {expected, (expected == "") ? "" : " or ", outcomes[i].describe()};
        end
        arw_ref_log::fail($sformatf("expected %s, seen %s", expected, copy.describe()));
        matched = outcomes;
      end

      // bind the copy to its generation
      same_state = 1;
      foreach (matched[i])
        if (matched[i].state != matched[0].state)
          same_state = 0;
      copy.t_low = matched[0].state.right_edge(matched[0].t);
      copy.window = matched[0].state.window;
      foreach (matched[i])
        if (matched[i].state.right_edge(matched[i].t) < copy.t_low)
          copy.t_low = matched[i].state.right_edge(matched[i].t);
      copy.fresh = 1;
      foreach (outcomes[i])
        if (outcomes[i].code != CODE_NEW)
          copy.fresh = 0;
      if (same_state) begin
        copy.state = matched[0].state;
      end else begin
        copy.maybe = 1;
        copy.force_fail = 1;
      end
      if (code == CODE_CONDITIONAL) begin
        copy.ref_copy = holder[stripe][ref_slot];
        if (copy.ref_copy == null || copy.ref_copy.sa != sa || copy.ref_copy.esn != esn)
          arw_ref_log::fail($sformatf("CONDITIONAL ref names no waiting copy of the number: %s", copy.describe()));
      end

      // drop counts
      if (code == CODE_DUPLICATE || code == CODE_TOO_OLD) begin
        // a drop counts only on the generation that its check read
        if (!same_state)
          foreach (matched[i])
            matched[i].state.counts_exact = 0;
        if (same_state) begin
          if (code == CODE_DUPLICATE)
            copy.state.dup_seen++;
          else
            copy.state.old_seen++;
        end
      end

      // a duplicate that names a passed slot finds it still held
      if (code == CODE_DUPLICATE && ref_slot != 0) begin
        previous = holder[stripe][ref_slot];
        if (previous != null)
          if (previous.sa == sa && previous.esn == esn)
            commit_waiting(previous, v);
      end

      if (!copy.allocates())
        return copy;

      // slots below the one given are held
      for (int q = 0; q < slot && q < 32; q++)
        commit_waiting(holder[stripe][q], v);

      // slot reuse and epoch
      previous = holder[stripe][slot];
      // nested, since the build may evaluate both operands of && on a null handle
      if (previous != null) begin
        if (!previous.dropped) begin
          if (!previous.icv_known) begin
            arw_ref_log::fail($sformatf("slot reallocated while its copy waits for its ICV result: %s, holder %s",
                                        copy.describe(), previous.describe()));
          end else if (previous.icv_pass) begin
            if (v < previous.y + 3 + COMMIT_MIN_EDGES + 5)
              arw_ref_log::fail($sformatf("passed slot reallocated before its commit can be visible: %s, holder %s ICV edge %0d",
                                          copy.describe(), previous.describe(), previous.y));
            if (previous.commit != null && previous.commit.m_max > e3)
              previous.commit.m_max = e3;
          end else if (v < previous.y + 7) begin
            arw_ref_log::fail($sformatf("failed slot reallocated before the result was applied: %s, holder %s ICV edge %0d",
                                        copy.describe(), previous.describe(), previous.y));
          end
        end
      end
      if (epoch_known[stripe][slot] && epoch_last[stripe][slot] == epoch)
        arw_ref_log::fail($sformatf("epoch did not toggle on allocation: %s", copy.describe()));
      epoch_known[stripe][slot] = 1;
      epoch_last[stripe][slot] = epoch;
      copy.prev_holder = previous;
      holder[stripe][slot] = copy;
      if (previous != null)
        previous.prev_holder = null;

      if (same_state) begin
        copy.state.add_copy(copy, esn);
      end else begin
        foreach (matched[i])
          matched[i].state.add_copy(copy, esn);
      end
      unresolved.push_back(copy);
      return copy;
    endfunction

    // a verdict at edge v that passes over the slot, or names it in a
    // duplicate, shows the commit not applied by edge v - 8
    function void commit_waiting(arw_ref_copy copy, longint v);
      longint held;

      if (copy == null)
        return;
      if (copy.dropped || !copy.icv_known || !copy.icv_pass)
        return;
      held = v - 7 - copy.y;
      if (held <= copy.wait_shown)
        return;
      if (held > COMMIT_WAIT_EDGES && copy.wait_shown <= COMMIT_WAIT_EDGES)
        arw_ref_log::fail($sformatf("passed commit still waits for the merge %0d cycles after its ICV result at edge %0d: %s",
                                    held, copy.y, copy.describe()));
      copy.wait_shown = held;
      copy.wait_seen = v;
      if (held > commit_wait_max)
        commit_wait_max = held;
    endfunction

    // COMMITS sampled after edge first, RELEASES before edge last
    function void commits_counted(longint first, longint last, longint applied);
      arw_ref_state state;
      longint held;

      if (applied >= passes_applied) begin
        foreach (head[sa]) begin
          state = head[sa];
          while (state != null) begin
            foreach (state.pending[i])
              if (state.pending[i].m_max > last)
                state.pending[i].m_max = last;
            state = state.prev;
          end
        end
        return;
      end

      // one of the first applied + 1 passes still waited at edge first
      if (applied < 0 || pass_edges[applied] > first)
        return;
      held = first - pass_edges[applied];
      if (held > COMMIT_WAIT_EDGES && commit_wait_max <= COMMIT_WAIT_EDGES)
        arw_ref_log::fail($sformatf("COMMITS and RELEASES show a passed commit still waiting for the merge %0d cycles after its ICV result",
                                    held));
      if (held > commit_wait_max)
        commit_wait_max = held;
    endfunction

    // results are applied at edge y + 3. The model takes them once every
    // verdict that can have allocated a slot before then is known.
    function void icv_sampled(bit [15:0] data, longint y);
      icv_queue_data.push_back(data);
      icv_queue_edge.push_back(y);
    endfunction

    function void icv_apply_due(longint now);
      while (icv_queue_edge.size() > 0 && icv_queue_edge[0] + 6 <= now) begin
        icv_apply(icv_queue_data[0], icv_queue_edge[0]);
        void'(icv_queue_data.pop_front());
        void'(icv_queue_edge.pop_front());
      end
    endfunction

    function void icv_apply(bit [15:0] data, longint y);
      int stripe;
      int slot;
      bit epoch;
      bit pass;
      arw_ref_copy copy;
      arw_ref_commit commit;

      pass = data[0];
      epoch = data[1];
      stripe = int'(data[3:2]);
      slot = int'(data[8:4]);
      copy = holder[stripe][slot];
      while (copy != null && copy.v - 3 > y + 2)
        copy = copy.prev_holder;
      if (copy == null || copy.dropped || copy.icv_known || copy.epoch != epoch) begin
        orphans[stripe]++;
        return;
      end
      copy.icv_known = 1;
      copy.icv_pass = pass;
      copy.y = y;
      if (!pass) begin
        icv_fails[stripe]++;
        return;
      end
      icv_passes[stripe]++;
      passes_applied++;
      pass_edges.push_back(y);
      if (copy.force_fail)
        arw_ref_log::fail($sformatf("bench passed a copy that raced an install: %s", copy.describe()));
      if (copy.state == null)
        return;
      commit = new();
      commit.copy = copy;
      commit.state = copy.state;
      commit.esn = copy.esn;
      commit.m_min = y + COMMIT_MIN_EDGES;
      commit.m_max = y + COMMIT_WAIT_EDGES;
      copy.commit = commit;
      copy.state.pending.push_back(commit);
      copy.state.history.push_back(commit);
    endfunction

    // receiver rule
    function int settled_good(arw_ref_copy copy, int depth);
      int chained;

      if (copy == null || copy.dropped)
        return 0;
      if (!copy.icv_known)
        return -1;
      if (copy.icv_pass)
        return 1;
      if (copy.code != CODE_CONDITIONAL || depth > 64)
        return 0;
      chained = settled_good(copy.ref_copy, depth + 1);
      return chained;
    endfunction

    function bit resolve(arw_ref_copy copy);
      int good;
      string key;

      if (copy.resolved)
        return 1;
      if (copy.dropped) begin
        copy.resolved = 1;
        return 1;
      end
      if (!copy.icv_known)
        return 0;
      if (!copy.icv_pass) begin
        copy.kept = 0;
      end else if (copy.code == CODE_NEW) begin
        copy.kept = 1;
      end else begin
        good = settled_good(copy.ref_copy, 0);
        if (good < 0)
          return 0;
        copy.kept = (good == 0);
      end
      copy.resolved = 1;
      if (copy.fresh && copy.icv_pass && !copy.kept)
        arw_ref_log::fail($sformatf("fresh first copy passed but is not kept: %s", copy.describe()));
      if (!copy.kept)
        return 1;
      kept_count++;
      if (copy.state == null) begin
        arw_ref_log::fail($sformatf("kept a copy whose generation is unknown: %s", copy.describe()));
        return 1;
      end
      key = $sformatf("%0d:%016h", copy.state.serial, copy.esn);
      if (kept_keys.exists(key))
        arw_ref_log::fail($sformatf("receiver keeps a second copy of sa %0d esn 0x%016h: %s",
                                    copy.sa, copy.esn, copy.describe()));
      kept_keys[key] = 1;
      if (too_old(copy.esn, copy.t_low, copy.window))
        arw_ref_log::fail($sformatf("kept copy was left of the window at its check (T 0x%016h): %s",
                                    copy.t_low, copy.describe()));
      return 1;
    endfunction

    function void resolve_all();
      int index;

      index = 0;
      while (index < unresolved.size()) begin
        if (resolve(unresolved[index]))
          unresolved.delete(index);
        else
          index++;
      end
    endfunction

    function int unanswered();
      int count;

      count = 0;
      foreach (unresolved[i])
        if (!unresolved[i].icv_known && !unresolved[i].dropped)
          count++;
      return count;
    endfunction

    // sa entry read at some edge in [m_lo, m_hi]
    function void check_entry(int sa, bit [127:0] entry, longint m_lo, longint m_hi, bit quiet);
      arw_ref_state states[$];
      arw_ref_state state;
      arw_ref_state candidate;
      bit found;
      esn_t t_sure;
      esn_t value;
      string seen;

      seen = $sformatf("T 0x%016h gen %0d valid %0d esn %0d window %0d dup %0d old %0d",
                       entry[63:0], entry[71:64], entry[72], entry[73], int'(entry[81:74]) + 1,
                       entry[104:82], entry[127:105]);
      found = 0;
      state = state_of(sa);
      while (state != null && !found) begin
        candidate = state;
        state = state.prev;
        if (candidate.m_min > m_hi)
          continue;
        if (candidate.valid != entry[72] || candidate.esn_on != entry[73] ||
            candidate.window != int'(entry[81:74]) + 1)
          continue;
        if (candidate.gen >= 0 && candidate.gen != int'(entry[71:64]))
          continue;
        // a remove keeps whatever T the old generation had reached
        if (!candidate.valid) begin
          found = 1;
          continue;
        end
        // with ESN off, T is compared modulo 2^32 and a commit writes its number
        t_sure = candidate.t_installed;
        foreach (candidate.history[i])
          if (candidate.history[i].m_max <= m_lo && candidate.valid &&
              candidate.right_edge(candidate.history[i].esn) > candidate.right_edge(t_sure))
            t_sure = candidate.history[i].esn;
        if (entry[63:0] != t_sure) begin
          value = entry[63:0];
          if (candidate.right_edge(value) < candidate.right_edge(t_sure))
            continue;
          begin
            bit possible;
            possible = 0;
            foreach (candidate.history[i])
              if (candidate.history[i].esn == value && candidate.history[i].m_min <= m_hi)
                possible = 1;
            if (!possible)
              continue;
          end
        end
        if (quiet && candidate.counts_exact && candidate.valid) begin
          if (entry[104:82] != 23'(candidate.dup_count + candidate.dup_seen) ||
              entry[127:105] != 23'(candidate.old_count + candidate.old_seen))
            continue;
        end
        if (candidate.gen < 0)
          candidate.gen = int'(entry[71:64]);
        found = 1;
      end
      if (!found)
        arw_ref_log::fail($sformatf("sa %0d entry read between edges %0d and %0d does not match the model: %s (model T 0x%016h)",
                                    sa, m_lo, m_hi, seen, state_of(sa).t));
    endfunction
  endclass

endpackage
