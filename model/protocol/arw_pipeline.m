const
  STRIPES: 2;
  WORD_BITS: 2;
  SPAN: STRIPES * WORD_BITS;
  WINDOW: 4;
  MAX_ESN: 6;
  PENDING_ENTRIES: 2;
  COMMIT_ENTRIES: 1;
  SLOT_ENTRIES: PENDING_ENTRIES + COMMIT_ENTRIES;
  OP_CREDITS: 2;
  LANE_STAGES: 4;
  GENERATIONS: 2;

  -- traffic from reset
  DESCRIPTORS: 3;
  OTHER_EVENTS: 1;
  SA_COMMANDS: 1;
  COPIES: DESCRIPTORS;

type
  stripe_t: 0..STRIPES-1;
  bit_t: 0..WORD_BITS-1;
  esn_t: 0..MAX_ESN;
  slot_t: 0..SLOT_ENTRIES-1;
  gen_t: 0..GENERATIONS-1;
  copy_t: scalarset(COPIES);
  stage_t: 1..LANE_STAGES;
  word_t: array [bit_t] of boolean;

  slot_state_t: enum { FREE, WAITING, PASSED };
  class_t: enum { AHEAD, WINDOW_HIT, TOO_OLD, SA_INVALID };
  code_t: enum { NEW, CONDITIONAL, DUPLICATE, CODE_TOO_OLD, CODE_SA_INVALID };
  result_t: enum { DUE, PASS, FAIL };
  ref_kind_t: enum { REF_NONE, REF_COPY, REF_GOOD, REF_NOT_GOOD };
  tag_t: enum { NO_SA, HOT_SA, OTHER_SA };
  merge_kind_t: enum { IDLE, COMMIT, INSTALL, REMOVE, OTHER_COMMIT };
  admit_t: 0..MAX_ESN+1;
  result_choice_t: 0..STRIPES*SLOT_ENTRIES*2;

  entry_r: record
    valid: boolean;
    gen: gen_t;
    t: esn_t;
  end;

  slot_r: record
    state: slot_state_t;
    esn: esn_t;
    gen: gen_t;
    issued: boolean;
    age: slot_t;
    copy: copy_t;
  end;

  -- checks of the hot sa after edge 4
  check_r: record
    valid: boolean;
    esn: esn_t;
    gen: gen_t;
    class: class_t;
    recorded: boolean;
    first: boolean;
  end;

  op_r: record
    clears: word_t;
    set: boolean;
    set_bit: bit_t;
    free: boolean;
    free_slot: slot_t;
  end;

  update_r: record
    valid: boolean;
    send: array [stripe_t] of boolean;
    op: array [stripe_t] of op_r;
  end;

  commit_r: record
    valid: boolean;
    esn: esn_t;
    gen: gen_t;
    slot: slot_t;
  end;

  copy_r: record
    live: boolean;
    esn: esn_t;
    gen: gen_t;
    code: code_t;
    result: result_t;
    ref_kind: ref_kind_t;
    ref: copy_t;
  end;

var
  descriptors: 0..DESCRIPTORS;
  other_events: 0..OTHER_EVENTS;
  sa_commands: 0..SA_COMMANDS;
  rest: boolean;

  -- admission credits
  wait_credit: array [stripe_t] of 0..PENDING_ENTRIES;
  slot_credit: array [stripe_t] of 0..SLOT_ENTRIES;

  -- check pipeline, edge 3 to edge 7
  e3_valid: boolean;
  e3_hot: boolean;
  e3_esn: esn_t;
  e4: check_r;
  e5: check_r;
  e6: check_r;
  e7: check_r;
  e7_match: array [slot_t] of boolean;
  e7_ahead: boolean;
  e7_ahead_slot: slot_t;
  e7_ahead_copy: copy_t;
  e7_bit: boolean;

  -- association bank word and merge buffer entry of the hot sa
  bank_entry: entry_r;
  buffer_tag: tag_t;
  buffer_dirty: boolean;
  buffer_entry: entry_r;
  architectural: entry_r;

  -- merge
  axi_pending: merge_kind_t;
  other_pending: boolean;
  merge_kind: merge_kind_t;
  merge_fifo: stripe_t;
  merge_last: stripe_t;
  merge_read: boolean;
  commit_fifo: array [stripe_t] of commit_r;
  op_credit: array [stripe_t] of 0..OP_CREDITS;

  -- operation lane, queue, write buffer and window bank
  lane: array [stripe_t] of array [stage_t] of op_r;
  lane_valid: array [stage_t] of array [stripe_t] of boolean;
  queue_valid: array [stripe_t] of boolean;
  queue: array [stripe_t] of op_r;
  write_valid: array [stripe_t] of boolean;
  write_set: array [stripe_t] of word_t;
  write_clears: array [stripe_t] of word_t;
  window_bank: array [stripe_t] of word_t;

  slots: array [stripe_t] of array [slot_t] of slot_r;

  -- receive buffer and reference state
  copies: array [copy_t] of copy_r;
  recorded: array [gen_t] of array [esn_t] of boolean;
  kept: array [gen_t] of array [esn_t] of boolean;
  seen: array [gen_t] of array [esn_t] of boolean;

function stripe_of(e: esn_t): stripe_t;
begin
  return e % STRIPES;
end;

function bit_of(e: esn_t): bit_t;
begin
  return (e / STRIPES) % WORD_BITS;
end;

-- result choice n > 0 names stripe, slot and pass
function result_stripe(n: result_choice_t): stripe_t;
begin
  return ((n - 1) / 2) / SLOT_ENTRIES;
end;

function result_slot(n: result_choice_t): slot_t;
begin
  return ((n - 1) / 2) % SLOT_ENTRIES;
end;

function result_pass(n: result_choice_t): boolean;
begin
  return (n - 1) % 2 = 0;
end;

function classify(x: entry_r; e: esn_t): class_t;
begin
  if !x.valid then
    return SA_INVALID;
  elsif e > x.t then
    return AHEAD;
  elsif e + WINDOW > x.t then
    return WINDOW_HIT;
  else
    return TOO_OLD;
  endif;
end;

procedure clear_op(var op: op_r);
begin
  for b: bit_t do
    op.clears[b] := false;
  endfor;
  op.set := false;
  undefine op.set_bit;
  op.free := false;
  undefine op.free_slot;
end;

procedure clear_check(var c: check_r);
begin
  undefine c;
  c.valid := false;
end;

function op_sends(op: op_r): boolean;
begin
  return op.free | op.set | exists b: bit_t do op.clears[b] endexists;
end;

-- stripe operations of one merge update of the hot sa
function commit_update(x: entry_r; c: commit_r; s: stripe_t): update_r;
var u: update_r;
var e: esn_t;
begin
  e := c.esn;
  u.valid := true;
  for j: stripe_t do
    clear_op(u.op[j]);
  endfor;
  u.op[s].free := true;
  u.op[s].free_slot := c.slot;
  if x.valid & c.gen = x.gen & e + WINDOW > x.t then
    u.op[s].set := true;
    u.op[s].set_bit := bit_of(e);
    if e > x.t then
      for j: stripe_t do
        for p: esn_t do
          if p > x.t & p < e & stripe_of(p) = j then
            u.op[j].clears[bit_of(p)] := true;
          endif;
        endfor;
        if e - x.t > SPAN then
          for b: bit_t do
            u.op[j].clears[b] := true;
          endfor;
        endif;
      endfor;
    endif;
  endif;
  for j: stripe_t do
    u.send[j] := op_sends(u.op[j]);
    if !u.send[j] then
      undefine u.op[j];
    endif;
  endfor;
  return u;
end;

function command_update(): update_r;
var u: update_r;
begin
  u.valid := true;
  for j: stripe_t do
    clear_op(u.op[j]);
    for b: bit_t do
      u.op[j].clears[b] := true;
    endfor;
    u.send[j] := true;
  endfor;
  return u;
end;

function credits_for(u: update_r): boolean;
begin
  return forall j: stripe_t do !u.send[j] | op_credit[j] > 0 endforall;
end;

function commit_entry(x: entry_r; c: commit_r): entry_r;
var y: entry_r;
begin
  y := x;
  if x.valid & c.gen = x.gen & c.esn > x.t then
    y.t := c.esn;
  endif;
  return y;
end;

procedure free_slot(s: stripe_t; k: slot_t);
begin
  for j: slot_t do
    if slots[s][j].state != FREE & slots[s][j].age > slots[s][k].age then
      slots[s][j].age := slots[s][j].age - 1;
    endif;
  endfor;
  undefine slots[s][k];
  slots[s][k].state := FREE;
  assert slot_credit[s] < SLOT_ENTRIES "slot credit overflow";
  slot_credit[s] := slot_credit[s] + 1;
end;

procedure release_copy(c: copy_t);
begin
  undefine copies[c];
  copies[c].live := false;
end;

-- receive buffer rule, applied until nothing changes
procedure settle();
var changed: boolean;
var good: boolean;
var known: boolean;
begin
  changed := true;
  while changed do
    changed := false;
    for c: copy_t do
      if copies[c].live & copies[c].result != DUE then
        if copies[c].result = FAIL & copies[c].ref_kind = REF_COPY then
          for d: copy_t do
            if copies[d].live & copies[d].ref_kind = REF_COPY & copies[d].ref = c then
              copies[d].ref := copies[c].ref;
            endif;
          endfor;
          release_copy(c);
          changed := true;
        else
          known := true;
          if copies[c].result = PASS then
            good := true;
          elsif copies[c].ref_kind = REF_GOOD then
            good := true;
          elsif copies[c].ref_kind = REF_NOT_GOOD | copies[c].ref_kind = REF_NONE then
            good := false;
          else
            known := false;
          endif;

          if known then
            for d: copy_t do
              if copies[d].live & copies[d].ref_kind = REF_COPY & copies[d].ref = c then
                copies[d].ref_kind := (good ? REF_GOOD : REF_NOT_GOOD);
                undefine copies[d].ref;
                changed := true;
              endif;
            endfor;

            if copies[c].result = PASS & copies[c].ref_kind != REF_COPY then
              if copies[c].ref_kind != REF_GOOD then
                assert !kept[copies[c].gen][copies[c].esn] "number kept twice";
                kept[copies[c].gen][copies[c].esn] := true;
              endif;
              release_copy(c);
              changed := true;
            elsif copies[c].result = FAIL then
              release_copy(c);
              changed := true;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endwhile;
end;

-- forget reference state that no later verdict or keep decision can read
procedure tidy();
var live: boolean;
begin
  for g: gen_t do
    for e: esn_t do
      live := false;
      for c: copy_t do
        if copies[c].live & copies[c].gen = g & copies[c].esn = e then
          live := true;
        endif;
      endfor;
      if g != architectural.gen | e + WINDOW <= architectural.t then
        recorded[g][e] := false;
        if !live then
          kept[g][e] := false;
        endif;
      endif;
      if e + WINDOW <= architectural.t & !live & !(e4.valid | e5.valid | e6.valid | e7.valid) then
        seen[g][e] := false;
      endif;
    endfor;
  endfor;
end;

function idle(): boolean;
begin
  if e3_valid | e4.valid | e5.valid | e6.valid | e7.valid then
    return false;
  endif;
  if merge_kind != IDLE | axi_pending != IDLE | other_pending then
    return false;
  endif;
  for s: stripe_t do
    if commit_fifo[s].valid | queue_valid[s] | write_valid[s] then
      return false;
    endif;
    for k: slot_t do
      if slots[s][k].state != FREE then
        return false;
      endif;
    endfor;
  endfor;
  for i: stage_t do
    for s: stripe_t do
      if lane_valid[i][s] then
        return false;
      endif;
    endfor;
  endfor;
  for c: copy_t do
    if copies[c].live then
      return false;
    endif;
  endfor;
  return true;
end;

startstate
begin
  descriptors := DESCRIPTORS;
  other_events := OTHER_EVENTS;
  sa_commands := SA_COMMANDS;
  rest := false;

  e3_valid := false;
  undefine e3_hot;
  undefine e3_esn;
  clear_check(e4);
  clear_check(e5);
  clear_check(e6);
  clear_check(e7);
  undefine e7_match;
  undefine e7_ahead;
  undefine e7_ahead_slot;
  undefine e7_ahead_copy;
  undefine e7_bit;

  bank_entry.valid := true;
  bank_entry.gen := 0;
  bank_entry.t := 0;
  architectural := bank_entry;
  buffer_tag := NO_SA;
  buffer_dirty := false;
  undefine buffer_entry;

  axi_pending := IDLE;
  other_pending := false;
  merge_kind := IDLE;
  undefine merge_fifo;
  merge_last := 0;
  merge_read := false;

  for s: stripe_t do
    wait_credit[s] := PENDING_ENTRIES;
    slot_credit[s] := SLOT_ENTRIES;
    op_credit[s] := OP_CREDITS;
    undefine commit_fifo[s];
    commit_fifo[s].valid := false;
    undefine lane[s];
    queue_valid[s] := false;
    undefine queue[s];
    write_valid[s] := false;
    undefine write_set[s];
    undefine write_clears[s];
    for b: bit_t do
      window_bank[s][b] := false;
    endfor;
    for k: slot_t do
      undefine slots[s][k];
      slots[s][k].state := FREE;
    endfor;
  endfor;
  for i: stage_t do
    for s: stripe_t do
      lane_valid[i][s] := false;
    endfor;
  endfor;

  for c: copy_t do
    release_copy(c);
  endfor;
  for g: gen_t do
    for e: esn_t do
      recorded[g][e] := false;
      kept[g][e] := false;
      seen[g][e] := false;
    endfor;
  endfor;
end;

-- one clock edge with its inputs: admission, one icv result, and an sa command
-- or a commit of the other sa
ruleset admit: admit_t; result: result_choice_t; command: 0..3 do
  rule "edge"
    (admit = 0 | (admit <= MAX_ESN & descriptors > 0 & wait_credit[stripe_of(admit)] > 0 & slot_credit[stripe_of(admit)] > 0) | (admit = MAX_ESN+1 & other_events > 0))
    & (result != 0 -> slots[result_stripe(result)][result_slot(result)].state = WAITING)
    & ((command = 1 | command = 2) -> sa_commands > 0 & axi_pending = IDLE)
    & (command = 3 -> other_events > 0 & !other_pending & admit != MAX_ESN+1)
    & !(admit = 0 & result = 0 & command = 0 & idle())
  ==>
  var old_slots: array [stripe_t] of array [slot_t] of slot_r;
  var old_tag: tag_t;
  var old_dirty: boolean;
  var old_buffer: entry_r;
  var old_bank: entry_r;
  var bank_busy: boolean;
  var stripe_busy: array [stripe_t] of boolean;
  var buffer_written: boolean;
  var s: stripe_t;
  var e: esn_t;
  var bit: boolean;
  var code: code_t;
  var waiting: boolean;
  var youngest: slot_t;
  var youngest_copy: copy_t;
  var found: boolean;
  var k: slot_t;
  var new_copy: copy_t;
  var allocated: boolean;
  var allocated_slot: slot_t;
  var allocated_copy: copy_t;
  var x: entry_r;
  var u: update_r;
  var sent: update_r;
  var c: commit_r;
  var target: tag_t;
  var entering: check_r;
  var op: op_r;
  var icv_stripe: stripe_t;
  var icv_slot: slot_t;
  begin
    rest := false;
    old_slots := slots;
    old_tag := buffer_tag;
    old_dirty := buffer_dirty;
    if buffer_tag = HOT_SA then
      old_buffer := buffer_entry;
    else
      undefine old_buffer;
    endif;
    old_bank := bank_entry;
    bank_busy := admit != 0;
    for j: stripe_t do
      stripe_busy[j] := e6.valid & stripe_of(e6.esn) = j;
    endfor;
    allocated := false;
    undefine sent;
    sent.valid := false;

    -- edge 8: forwarding, code, slot allocation
    if e7.valid then
      e := e7.esn;
      s := stripe_of(e);
      bit := e7_bit;
      if write_valid[s] then
        if write_clears[s][bit_of(e)] then
          bit := false;
        endif;
        if write_set[s][bit_of(e)] then
          bit := true;
        endif;
      endif;
      if queue_valid[s] then
        if queue[s].clears[bit_of(e)] then
          bit := false;
        endif;
        if queue[s].set & queue[s].set_bit = bit_of(e) then
          bit := true;
        endif;
      endif;

      if e7.class = WINDOW_HIT then
        assert bit = e7.recorded "window bit differs from the numbers recorded under the check's right edge";
      endif;

      waiting := false;
      code := NEW;
      if e7.class = SA_INVALID then
        code := CODE_SA_INVALID;
      elsif e7.class = TOO_OLD then
        code := CODE_TOO_OLD;
      elsif e7.class = WINDOW_HIT & bit then
        code := DUPLICATE;
      else
        for j: slot_t do
          if e7_match[j] then
            if old_slots[s][j].state = PASSED then
              code := DUPLICATE;
            elsif old_slots[s][j].state = WAITING then
              assert old_slots[s][j].gen = e7.gen & old_slots[s][j].esn = e "waiting match names another number";
              if !waiting then
                waiting := true;
                youngest := j;
              elsif old_slots[s][j].age < old_slots[s][youngest].age then
                youngest := j;
              endif;
            endif;
          endif;
        endfor;
        if waiting then
          youngest_copy := old_slots[s][youngest].copy;
        endif;
        if code = NEW & e7_ahead then
          waiting := true;
          youngest := e7_ahead_slot;
          youngest_copy := e7_ahead_copy;
        endif;
        if code = NEW & waiting then
          code := CONDITIONAL;
        endif;
      endif;

      if e7.first then
        assert code = NEW | code = CODE_TOO_OLD | code = CODE_SA_INVALID "first copy of a number not accepted";
      endif;

      if code = NEW | code = CONDITIONAL then
        found := false;
        for j: slot_t do
          if !found & old_slots[s][j].state = FREE then
            found := true;
            k := j;
          endif;
        endfor;
        assert found "no free slot behind a slot credit";
        found := false;
        for d: copy_t do
          if !found & !copies[d].live then
            found := true;
            new_copy := d;
          endif;
        endfor;
        assert found "receive buffer model full";

        for j: slot_t do
          if slots[s][j].state != FREE then
            slots[s][j].age := slots[s][j].age + 1;
          endif;
        endfor;
        slots[s][k].state := WAITING;
        slots[s][k].esn := e;
        slots[s][k].gen := e7.gen;
        slots[s][k].issued := false;
        slots[s][k].age := 0;
        slots[s][k].copy := new_copy;

        copies[new_copy].live := true;
        copies[new_copy].esn := e;
        copies[new_copy].gen := e7.gen;
        copies[new_copy].code := code;
        copies[new_copy].result := DUE;
        if code = CONDITIONAL then
          assert copies[youngest_copy].live & copies[youngest_copy].esn = e "reference names another number";
          copies[new_copy].ref_kind := REF_COPY;
          copies[new_copy].ref := youngest_copy;
        else
          copies[new_copy].ref_kind := REF_NONE;
        endif;
        allocated := true;
        allocated_slot := k;
        allocated_copy := new_copy;
      else
        wait_credit[s] := wait_credit[s] + 1;
        slot_credit[s] := slot_credit[s] + 1;
      endif;
    endif;

    -- edge 7: bank read and in-flight compare, with the check ahead
    if e6.valid then
      e := e6.esn;
      s := stripe_of(e);
      for j: slot_t do
        e7_match[j] := old_slots[s][j].state != FREE & old_slots[s][j].gen = e6.gen & old_slots[s][j].esn = e;
      endfor;
      e7_ahead := allocated & e7.esn = e & e7.gen = e6.gen;
      if e7_ahead then
        e7_ahead_slot := allocated_slot;
        e7_ahead_copy := allocated_copy;
      else
        undefine e7_ahead_slot;
        undefine e7_ahead_copy;
      endif;
      e7_bit := window_bank[s][bit_of(e)];
    else
      undefine e7_match;
      undefine e7_ahead;
      undefine e7_ahead_slot;
      undefine e7_ahead_copy;
      undefine e7_bit;
    endif;

    -- edge 4: merge buffer copy as it stood in the cycle before, else the bank word
    clear_check(entering);
    if e3_valid & e3_hot then
      if old_tag = HOT_SA then
        x := old_buffer;
      else
        x := old_bank;
      endif;
      assert x = architectural "check took a stale right edge";
      entering.valid := true;
      entering.esn := e3_esn;
      entering.gen := x.gen;
      entering.class := classify(x, e3_esn);
      entering.recorded := recorded[x.gen][e3_esn];
      entering.first := x.valid & !seen[x.gen][e3_esn];
      if x.valid then
        seen[x.gen][e3_esn] := true;
      endif;
    endif;

    -- merge picks one operation, sa command first
    buffer_written := false;
    if merge_kind = IDLE then
      if axi_pending != IDLE then
        merge_kind := axi_pending;
        axi_pending := IDLE;
      elsif other_pending then
        merge_kind := OTHER_COMMIT;
        other_pending := false;
      elsif commit_fifo[1 - merge_last].valid then
        merge_kind := COMMIT;
        merge_fifo := 1 - merge_last;
        merge_last := 1 - merge_last;
      elsif commit_fifo[merge_last].valid then
        merge_kind := COMMIT;
        merge_fifo := merge_last;
      endif;
    endif;

    -- merge update on a hit, else write-back, read and refill
    if merge_kind != IDLE then
      target := (merge_kind = OTHER_COMMIT ? OTHER_SA : HOT_SA);
      if old_tag = target then
        merge_read := false;
        if target = OTHER_SA then
          buffer_dirty := true;
          buffer_written := true;
          merge_kind := IDLE;
        else
          if merge_kind = COMMIT then
            c := commit_fifo[merge_fifo];
            u := commit_update(old_buffer, c, merge_fifo);
          else
            u := command_update();
          endif;
          if credits_for(u) then
            if merge_kind = COMMIT then
              x := commit_entry(old_buffer, c);
              if old_buffer.valid & c.gen = old_buffer.gen & c.esn + WINDOW > old_buffer.t then
                recorded[c.gen][c.esn] := true;
              endif;
              undefine commit_fifo[merge_fifo];
              commit_fifo[merge_fifo].valid := false;
            else
              x := old_buffer;
              x.gen := (old_buffer.gen + 1) % GENERATIONS;
              x.valid := merge_kind = INSTALL;
              if merge_kind = INSTALL then
                x.t := 0;
              endif;
              for d: esn_t do
                recorded[x.gen][d] := false;
                kept[x.gen][d] := false;
                seen[x.gen][d] := false;
              endfor;
            endif;
            for j: stripe_t do
              if u.send[j] then
                op_credit[j] := op_credit[j] - 1;
              endif;
            endfor;
            buffer_entry := x;
            buffer_dirty := true;
            buffer_written := true;
            architectural := x;
            sent := u;
            merge_kind := IDLE;
            undefine merge_fifo;
          endif;
        endif;
      elsif merge_read then
        buffer_tag := target;
        buffer_dirty := false;
        buffer_written := true;
        merge_read := false;
        if target = HOT_SA then
          buffer_entry := old_bank;
        else
          undefine buffer_entry;
        endif;
      elsif old_tag != NO_SA & old_dirty then
        if !bank_busy then
          if old_tag = HOT_SA then
            bank_entry := old_buffer;
          endif;
          buffer_dirty := false;
          buffer_written := true;
        endif;
      elsif !bank_busy then
        merge_read := true;
      endif;
    endif;

    -- a check that missed refills a clean entry unless the merge writes it at this edge
    if e3_valid & old_tag != (e3_hot ? HOT_SA : OTHER_SA) & !buffer_written & !old_dirty then
      if e3_hot then
        if old_bank.valid then
          buffer_tag := HOT_SA;
          buffer_entry := old_bank;
        endif;
      else
        buffer_tag := OTHER_SA;
        undefine buffer_entry;
      endif;
    endif;

    -- check pipeline shift and admission
    e7 := e6;
    e6 := e5;
    e5 := e4;
    e4 := entering;
    if !e7.valid then
      undefine e7_match;
      undefine e7_ahead;
      undefine e7_ahead_slot;
      undefine e7_ahead_copy;
      undefine e7_bit;
    endif;
    e3_valid := admit != 0;
    if admit = 0 then
      undefine e3_hot;
      undefine e3_esn;
    elsif admit <= MAX_ESN then
      e3_hot := true;
      e3_esn := admit;
      descriptors := descriptors - 1;
      wait_credit[stripe_of(admit)] := wait_credit[stripe_of(admit)] - 1;
      slot_credit[stripe_of(admit)] := slot_credit[stripe_of(admit)] - 1;
    else
      e3_hot := false;
      undefine e3_esn;
      other_events := other_events - 1;
    endif;

    -- icv result for a waiting slot
    if result != 0 then
      icv_stripe := result_stripe(result);
      icv_slot := result_slot(result);
      copies[slots[icv_stripe][icv_slot].copy].result := (result_pass(result) ? PASS : FAIL);
      assert wait_credit[icv_stripe] < PENDING_ENTRIES "waiting credit overflow";
      wait_credit[icv_stripe] := wait_credit[icv_stripe] + 1;
      if result_pass(result) then
        slots[icv_stripe][icv_slot].state := PASSED;
        undefine slots[icv_stripe][icv_slot].copy;
      else
        free_slot(icv_stripe, icv_slot);
      endif;
      settle();
    endif;

    -- stripe operations: write-back, queue to write buffer, lane to queue
    for j: stripe_t do
      if write_valid[j] & !stripe_busy[j] then
        for b: bit_t do
          window_bank[j][b] := (window_bank[j][b] & !write_clears[j][b]) | write_set[j][b];
        endfor;
        write_valid[j] := false;
        undefine write_set[j];
        undefine write_clears[j];
      endif;

      if queue_valid[j] then
        if !write_valid[j] then
          write_valid[j] := true;
          for b: bit_t do
            write_set[j][b] := false;
            write_clears[j][b] := false;
          endfor;
        endif;
        op := queue[j];
        for b: bit_t do
          if op.clears[b] then
            write_clears[j][b] := true;
            write_set[j][b] := false;
          endif;
        endfor;
        if op.set then
          write_set[j][op.set_bit] := true;
        endif;
        queue_valid[j] := false;
        undefine queue[j];
        op_credit[j] := op_credit[j] + 1;
      endif;

      if lane_valid[LANE_STAGES][j] then
        queue_valid[j] := true;
        queue[j] := lane[j][LANE_STAGES];
        if queue[j].free then
          assert slots[j][queue[j].free_slot].state = PASSED & slots[j][queue[j].free_slot].issued "stripe operation for a slot that is not passed";
          free_slot(j, queue[j].free_slot);
        endif;
      endif;

      for i := LANE_STAGES to 2 by -1 do
        lane_valid[i][j] := lane_valid[i-1][j];
        lane[j][i] := lane[j][i-1];
      endfor;
      if sent.valid & sent.send[j] then
        lane_valid[1][j] := true;
        lane[j][1] := sent.op[j];
      else
        lane_valid[1][j] := false;
        undefine lane[j][1];
      endif;
    endfor;

    -- commit issue, lowest passed slot first
    for j: stripe_t do
      if !commit_fifo[j].valid then
        found := false;
        for m: slot_t do
          if !found & old_slots[j][m].state = PASSED & !old_slots[j][m].issued then
            found := true;
            slots[j][m].issued := true;
            commit_fifo[j].valid := true;
            commit_fifo[j].esn := old_slots[j][m].esn;
            commit_fifo[j].gen := old_slots[j][m].gen;
            commit_fifo[j].slot := m;
          endif;
        endfor;
      endif;
    endfor;

    -- sa command and commit of the other sa
    if command = 1 | command = 2 then
      sa_commands := sa_commands - 1;
      axi_pending := (command = 1 ? INSTALL : REMOVE);
    elsif command = 3 then
      other_events := other_events - 1;
      other_pending := true;
    endif;

    tidy();
  end;
end;

-- traffic is finite, so a state other than idle where only time passes is a deadlock
rule "idle"
  idle()
==>
begin
  rest := !rest;
end;

invariant "waiting credits"
  forall s: stripe_t do
    wait_credit[s] + (e3_valid & e3_hot & stripe_of(e3_esn) = s ? 1 : 0)
      + (e4.valid & stripe_of(e4.esn) = s ? 1 : 0)
      + (e5.valid & stripe_of(e5.esn) = s ? 1 : 0)
      + (e6.valid & stripe_of(e6.esn) = s ? 1 : 0)
      + (e7.valid & stripe_of(e7.esn) = s ? 1 : 0)
      <= PENDING_ENTRIES
  endforall;

invariant "operation credits"
  forall s: stripe_t do
    op_credit[s] + (queue_valid[s] ? 1 : 0)
      + (lane_valid[1][s] ? 1 : 0) + (lane_valid[2][s] ? 1 : 0)
      + (lane_valid[3][s] ? 1 : 0) + (lane_valid[4][s] ? 1 : 0) = OP_CREDITS
  endforall;

invariant "credits return at idle"
  idle() -> forall s: stripe_t do wait_credit[s] = PENDING_ENTRIES & slot_credit[s] = SLOT_ENTRIES & op_credit[s] = OP_CREDITS endforall;

invariant "merge buffer holds the right edge"
  buffer_tag = HOT_SA -> buffer_entry = architectural;

invariant "clean entry matches the bank"
  (buffer_tag = HOT_SA & !buffer_dirty) -> bank_entry = architectural;

invariant "bank is current when the sa is not buffered"
  buffer_tag != HOT_SA -> bank_entry = architectural;
