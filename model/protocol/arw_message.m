const
  STRIPES: 2;
  WORD_BITS: 2;
  SPAN: STRIPES * WORD_BITS;
  WINDOW: 4;
  MAX_ESN: 6;
  PENDING_ENTRIES: 2;
  COMMIT_ENTRIES: 1;
  SLOT_ENTRIES: PENDING_ENTRIES + COMMIT_ENTRIES;
  COMMIT_FIFO_DEPTH: 1;
  OP_QUEUE_DEPTH: 2;
  GENERATIONS: 2;
  SA_COMMANDS: 1;
  DESCRIPTORS: 4;
  RESETS: 1;
  COPIES: 3;

  -- the decryptor may report a result for a verdict given before a core reset
  STALE_RESULTS: false;

type
  stripe_t: 0..STRIPES-1;
  bit_t: 0..WORD_BITS-1;
  esn_t: 0..MAX_ESN;
  slot_t: scalarset(SLOT_ENTRIES);
  age_t: 0..SLOT_ENTRIES-1;
  gen_t: 0..GENERATIONS-1;
  copy_t: scalarset(COPIES);
  word_t: array [bit_t] of boolean;

  slot_state_t: enum { FREE, WAITING, PASSED };
  code_t: enum { NEW, CONDITIONAL, DUPLICATE, TOO_OLD, SA_INVALID };
  result_t: enum { DUE, PASS, FAIL };
  ref_kind_t: enum { REF_NONE, REF_COPY, REF_GOOD, REF_NOT_GOOD };

  slot_r: record
    state: slot_state_t;
    esn: esn_t;
    gen: gen_t;
    epoch: boolean;
    issued: boolean;
    age: age_t;
    copy: copy_t;
  end;

  op_r: record
    clears: word_t;
    set: boolean;
    set_bit: bit_t;
    free: boolean;
    free_slot: slot_t;
  end;

  commit_r: record
    valid: boolean;
    esn: esn_t;
    gen: gen_t;
    slot: slot_t;
  end;

  -- receive buffer and decryptor view of one packet with a slot
  copy_r: record
    live: boolean;
    stale: boolean;
    esn: esn_t;
    gen: gen_t;
    stripe: stripe_t;
    slot: slot_t;
    epoch: boolean;
    code: code_t;
    result: result_t;
    ref_kind: ref_kind_t;
    ref: copy_t;
  end;

var
  -- admission
  ready: boolean;
  resets: 0..RESETS;
  descriptors: 0..DESCRIPTORS;
  wait_credit: array [stripe_t] of 0..PENDING_ENTRIES;
  slot_credit: array [stripe_t] of 0..SLOT_ENTRIES;
  commit_credit: array [stripe_t] of 0..COMMIT_FIFO_DEPTH;
  op_credit: array [stripe_t] of 0..OP_QUEUE_DEPTH;

  -- association entry, owned by the merge
  sa_commands: 0..SA_COMMANDS;
  sa_valid: boolean;
  sa_gen: gen_t;
  sa_t: esn_t;

  -- stripes
  bank: array [stripe_t] of word_t;
  slots: array [stripe_t] of array [slot_t] of slot_r;
  commit_fifo: array [stripe_t] of commit_r;
  lane_count: array [stripe_t] of 0..OP_QUEUE_DEPTH;
  lane: array [stripe_t] of array [0..OP_QUEUE_DEPTH-1] of op_r;

  -- receive buffer and decryptor
  copies: array [copy_t] of copy_r;

  -- reference state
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

function in_window(e: esn_t; t: esn_t): boolean;
begin
  return e > 0 & e <= t & e + WINDOW > t;
end;

function forwarded_bit(s: stripe_t; b: bit_t): boolean;
var value: boolean;
begin
  value := bank[s][b];
  for i := 0 to OP_QUEUE_DEPTH-1 do
    if i < lane_count[s] then
      if lane[s][i].clears[b] then
        value := false;
      endif;
      if lane[s][i].set & lane[s][i].set_bit = b then
        value := true;
      endif;
    endif;
  endfor;
  return value;
end;

function slot_uses_gen(g: gen_t): boolean;
begin
  for s: stripe_t do
    for k: slot_t do
      if slots[s][k].state != FREE & slots[s][k].gen = g then
        return true;
      endif;
    endfor;
    if commit_fifo[s].valid & commit_fifo[s].gen = g then
      return true;
    endif;
  endfor;
  for c: copy_t do
    if copies[c].live & !copies[c].stale & copies[c].gen = g then
      return true;
    endif;
  endfor;
  return false;
end;

function count_slots(s: stripe_t; waiting_only: boolean): 0..SLOT_ENTRIES;
var n: 0..SLOT_ENTRIES;
begin
  n := 0;
  for k: slot_t do
    if slots[s][k].state = WAITING | (!waiting_only & slots[s][k].state = PASSED) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lane_empty(): boolean;
begin
  for s: stripe_t do
    if lane_count[s] != 0 | commit_fifo[s].valid then
      return false;
    endif;
  endfor;
  return true;
end;

function idle(): boolean;
begin
  for s: stripe_t do
    for k: slot_t do
      if slots[s][k].state != FREE then
        return false;
      endif;
    endfor;
  endfor;
  for c: copy_t do
    if copies[c].live then
      return false;
    endif;
  endfor;
  return lane_empty();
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

-- stripe operation of the commit at the head of fifo s, for stripe j
function commit_op(s: stripe_t; j: stripe_t): op_r;
var op: op_r;
var e: esn_t;
begin
  e := commit_fifo[s].esn;
  clear_op(op);
  if j = s then
    op.free := true;
    op.free_slot := commit_fifo[s].slot;
  endif;
  if !sa_valid | commit_fifo[s].gen != sa_gen | e + WINDOW <= sa_t then
    return op;
  endif;
  if j = s then
    op.set := true;
    op.set_bit := bit_of(e);
  endif;
  if e > sa_t then
    for p: esn_t do
      if p > sa_t & p < e & stripe_of(p) = j then
        op.clears[bit_of(p)] := true;
      endif;
    endfor;
    if e - sa_t > SPAN then
      for b: bit_t do
        op.clears[b] := true;
      endfor;
    endif;
  endif;
  return op;
end;

function commit_sends(s: stripe_t; j: stripe_t): boolean;
var op: op_r;
begin
  op := commit_op(s, j);
  return op.free | op.set | exists b: bit_t do op.clears[b] endexists;
end;

procedure push_op(s: stripe_t; op: op_r);
begin
  assert op_credit[s] > 0 "operation sent without a credit";
  op_credit[s] := op_credit[s] - 1;
  lane[s][lane_count[s]] := op;
  lane_count[s] := lane_count[s] + 1;
end;

procedure free_slot(s: stripe_t; k: slot_t);
begin
  for j: slot_t do
    if slots[s][j].state != FREE & slots[s][j].age > slots[s][k].age then
      slots[s][j].age := slots[s][j].age - 1;
    endif;
  endfor;
  slots[s][k].state := FREE;
  undefine slots[s][k].esn;
  undefine slots[s][k].gen;
  undefine slots[s][k].issued;
  undefine slots[s][k].age;
  undefine slots[s][k].copy;
  if !STALE_RESULTS then
    undefine slots[s][k].epoch;
  endif;
  assert slot_credit[s] < SLOT_ENTRIES "slot credit overflow";
  slot_credit[s] := slot_credit[s] + 1;
end;

procedure release_copy(c: copy_t);
begin
  copies[c].live := false;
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
      if copies[c].live & !copies[c].stale & copies[c].result != DUE then

        -- referrers of a failed conditional copy follow its reference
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

            -- keep decision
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
        if copies[c].live & !copies[c].stale & copies[c].gen = g & copies[c].esn = e then
          live := true;
        endif;
      endfor;
      if g != sa_gen | e + WINDOW <= sa_t then
        recorded[g][e] := false;
        seen[g][e] := false;
        if !live then
          kept[g][e] := false;
        endif;
      endif;
    endfor;
  endfor;
end;

-- the sweep and the first install are taken as one step
procedure core_reset();
begin
  ready := true;
  sa_valid := true;
  sa_gen := 0;
  sa_t := 0;
  for s: stripe_t do
    wait_credit[s] := PENDING_ENTRIES;
    slot_credit[s] := SLOT_ENTRIES;
    commit_credit[s] := COMMIT_FIFO_DEPTH;
    op_credit[s] := OP_QUEUE_DEPTH;
    for b: bit_t do
      bank[s][b] := false;
    endfor;
    for k: slot_t do
      undefine slots[s][k];
      slots[s][k].state := FREE;
      if STALE_RESULTS then
        slots[s][k].epoch := false;
      endif;
    endfor;
    undefine commit_fifo[s];
    commit_fifo[s].valid := false;
    lane_count[s] := 0;
    undefine lane[s];
  endfor;
  for g: gen_t do
    for e: esn_t do
      recorded[g][e] := false;
      kept[g][e] := false;
      seen[g][e] := false;
    endfor;
  endfor;
  for c: copy_t do
    if STALE_RESULTS & copies[c].live & copies[c].result = DUE then
      copies[c].stale := true;
      undefine copies[c].ref;
      copies[c].ref_kind := REF_NONE;
    else
      release_copy(c);
    endif;
  endfor;
end;

startstate
begin
  for c: copy_t do
    undefine copies[c];
    copies[c].live := false;
  endfor;
  resets := RESETS;
  descriptors := DESCRIPTORS;
  sa_commands := SA_COMMANDS;
  core_reset();
end;

-- descriptor check in one step
ruleset e: 1..MAX_ESN do
  rule "check"
    ready
    & descriptors > 0
    & wait_credit[stripe_of(e)] > 0
    & slot_credit[stripe_of(e)] > 0
    & exists c: copy_t do !copies[c].live endexists
  ==>
  var s: stripe_t;
  var code: code_t;
  var waiting: boolean;
  var youngest: slot_t;
  var k: slot_t;
  var found: boolean;
  var new_copy: copy_t;
  var first: boolean;
  begin
    descriptors := descriptors - 1;
    s := stripe_of(e);
    first := !seen[sa_gen][e];
    waiting := false;
    code := NEW;

    if !sa_valid then
      code := SA_INVALID;
    elsif e + WINDOW <= sa_t then
      code := TOO_OLD;
    elsif e <= sa_t & forwarded_bit(s, bit_of(e)) then
      code := DUPLICATE;
    endif;

    -- window bit against the reference window
    if sa_valid & in_window(e, sa_t) then
      assert forwarded_bit(s, bit_of(e)) = recorded[sa_gen][e] "window bit differs from the recorded numbers";
    endif;

    -- in-flight compare
    if code = NEW then
      for j: slot_t do
        if slots[s][j].state != FREE then
          if slots[s][j].gen = sa_gen & slots[s][j].esn = e then
            if slots[s][j].state = PASSED then
              code := DUPLICATE;
            elsif !waiting then
              waiting := true;
              youngest := j;
            elsif slots[s][j].age < slots[s][youngest].age then
              youngest := j;
            endif;
          endif;
        endif;
      endfor;
      if code = NEW & waiting then
        code := CONDITIONAL;
      endif;
    endif;

    if sa_valid then
      if first then
        assert code = NEW | code = TOO_OLD "first copy of a number not accepted";
      endif;
      seen[sa_gen][e] := true;
    endif;

    if code = NEW | code = CONDITIONAL then
      found := false;
      for j: slot_t do
        if !found & slots[s][j].state = FREE then
          found := true;
          k := j;
        endif;
      endfor;
      assert found "no free slot behind a slot credit";
      wait_credit[s] := wait_credit[s] - 1;
      slot_credit[s] := slot_credit[s] - 1;

      for j: slot_t do
        if slots[s][j].state != FREE then
          slots[s][j].age := slots[s][j].age + 1;
        endif;
      endfor;

      found := false;
      for c: copy_t do
        if !found & !copies[c].live then
          found := true;
          new_copy := c;
        endif;
      endfor;

      slots[s][k].state := WAITING;
      slots[s][k].esn := e;
      slots[s][k].gen := sa_gen;
      if isundefined(slots[s][k].epoch) then
        slots[s][k].epoch := true;
      else
        slots[s][k].epoch := !slots[s][k].epoch;
      endif;
      slots[s][k].issued := false;
      slots[s][k].age := 0;
      slots[s][k].copy := new_copy;

      copies[new_copy].live := true;
      copies[new_copy].stale := false;
      copies[new_copy].esn := e;
      copies[new_copy].gen := sa_gen;
      copies[new_copy].stripe := s;
      copies[new_copy].slot := k;
      copies[new_copy].epoch := slots[s][k].epoch;
      copies[new_copy].code := code;
      copies[new_copy].result := DUE;
      if code = CONDITIONAL then
        assert copies[slots[s][youngest].copy].esn = e "reference names another number";
        copies[new_copy].ref_kind := REF_COPY;
        copies[new_copy].ref := slots[s][youngest].copy;
      else
        copies[new_copy].ref_kind := REF_NONE;
      endif;
    endif;

    tidy();
  end;
end;

-- icv result for any copy that is owed one, on any lane and in any order
ruleset c: copy_t; pass: boolean do
  rule "icv result"
    copies[c].live & copies[c].result = DUE
  ==>
  var s: stripe_t;
  var k: slot_t;
  begin
    s := copies[c].stripe;
    k := copies[c].slot;

    if ready & slots[s][k].state = WAITING & slots[s][k].epoch = copies[c].epoch then
      assert slots[s][k].copy = c "icv result applied to another packet's slot";
      assert wait_credit[s] < PENDING_ENTRIES "waiting credit overflow";
      wait_credit[s] := wait_credit[s] + 1;
      if pass then
        slots[s][k].state := PASSED;
        undefine slots[s][k].copy;
      else
        free_slot(s, k);
      endif;
    else
      assert copies[c].stale "orphan result for a waiting packet";
    endif;

    if copies[c].stale then
      release_copy(c);
    else
      copies[c].result := (pass ? PASS : FAIL);
      settle();
    endif;

    tidy();
  end;
end;

-- commit issue, lowest passed slot first
ruleset s: stripe_t do
  rule "commit issue"
    ready
    & commit_credit[s] > 0
    & exists k: slot_t do slots[s][k].state = PASSED & !slots[s][k].issued endexists
  ==>
  var found: boolean;
  begin
    found := false;
    for k: slot_t do
      if !found & slots[s][k].state = PASSED & !slots[s][k].issued then
        found := true;
        slots[s][k].issued := true;
        assert !commit_fifo[s].valid "commit fifo overflow";
        commit_fifo[s].valid := true;
        commit_fifo[s].esn := slots[s][k].esn;
        commit_fifo[s].gen := slots[s][k].gen;
        commit_fifo[s].slot := k;
      endif;
    endfor;
    commit_credit[s] := commit_credit[s] - 1;
  end;
end;

-- merge of one commit
ruleset s: stripe_t do
  rule "merge commit"
    commit_fifo[s].valid
    & (forall j: stripe_t do op_credit[j] > 0 | !commit_sends(s, j) endforall)
  ==>
  var e: esn_t;
  begin
    e := commit_fifo[s].esn;
    for j: stripe_t do
      if commit_sends(s, j) then
        push_op(j, commit_op(s, j));
      endif;
    endfor;

    if commit_fifo[s].gen = sa_gen & sa_valid & e + WINDOW > sa_t then
      recorded[sa_gen][e] := true;
      if e > sa_t then
        sa_t := e;
      endif;
    endif;

    undefine commit_fifo[s];
    commit_fifo[s].valid := false;
    assert commit_credit[s] < COMMIT_FIFO_DEPTH "commit credit overflow";
    commit_credit[s] := commit_credit[s] + 1;

    tidy();
  end;
end;

-- stripe operation reaches its stripe
ruleset s: stripe_t do
  rule "stripe operation"
    lane_count[s] > 0
  ==>
  var op: op_r;
  begin
    op := lane[s][0];
    for i := 0 to OP_QUEUE_DEPTH-1 do
      if i + 1 < lane_count[s] then
        lane[s][i] := lane[s][i+1];
      endif;
    endfor;
    lane_count[s] := lane_count[s] - 1;
    undefine lane[s][lane_count[s]];
    op_credit[s] := op_credit[s] + 1;

    for b: bit_t do
      if op.clears[b] then
        bank[s][b] := false;
      endif;
    endfor;
    if op.set then
      bank[s][op.set_bit] := true;
    endif;
    if op.free then
      assert slots[s][op.free_slot].state = PASSED & slots[s][op.free_slot].issued "stripe operation for a slot that is not passed";
      free_slot(s, op.free_slot);
    endif;

    tidy();
  end;
end;

-- sa install and remove, ordered with commits
ruleset install: boolean do
  rule "sa command"
    ready
    & sa_commands > 0
    & (forall j: stripe_t do op_credit[j] > 0 endforall)
    & !slot_uses_gen((sa_gen + 1) % GENERATIONS)
  ==>
  var op: op_r;
  var g: gen_t;
  begin
    g := (sa_gen + 1) % GENERATIONS;
    clear_op(op);
    for b: bit_t do
      op.clears[b] := true;
    endfor;
    for j: stripe_t do
      push_op(j, op);
    endfor;
    for e: esn_t do
      recorded[g][e] := false;
      kept[g][e] := false;
      seen[g][e] := false;
    endfor;
    sa_commands := sa_commands - 1;
    sa_gen := g;
    sa_valid := install;
    if install then
      sa_t := 0;
    endif;

    tidy();
  end;
end;

rule "core reset"
  resets > 0
==>
begin
  resets := resets - 1;
  core_reset();
end;

-- traffic is finite, so a state other than idle with no rule enabled is a deadlock
rule "idle"
  idle()
==>
begin
end;

-- credit accounting
invariant "waiting credits"
  forall s: stripe_t do
    wait_credit[s] + count_slots(s, true) = PENDING_ENTRIES
  endforall;

invariant "slot credits"
  forall s: stripe_t do
    slot_credit[s] + count_slots(s, false) = SLOT_ENTRIES
  endforall;

invariant "commit credits"
  forall s: stripe_t do
    commit_credit[s] + (commit_fifo[s].valid ? 1 : 0) = COMMIT_FIFO_DEPTH
  endforall;

invariant "operation credits"
  forall s: stripe_t do
    op_credit[s] + lane_count[s] = OP_QUEUE_DEPTH
  endforall;

-- right edge is the highest recorded number
invariant "right edge"
  sa_valid -> forall e: esn_t do recorded[sa_gen][e] -> e <= sa_t endforall;

