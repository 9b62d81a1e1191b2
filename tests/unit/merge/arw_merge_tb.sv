module arw_merge_tb;
  import arw_pkg::*;

  localparam int SAS = 1 << SA_BITS;

  typedef struct {
    logic [SA_BITS-1:0]  sa;
    logic [GEN_BITS-1:0] gen;
    logic [63:0]         esn;
  } commit_t;

  typedef struct {
    bit                 valid;
    logic [SA_BITS-1:0] sa;
    bit                 clear_all;
    int                 clear_from;
    int                 clear_count;
    bit                 set;
    int                 set_bit;
    bit                 free;
    int                 free_slot;
  } op_t;

  typedef struct {
    int                 cycle;
    logic [SA_BITS-1:0] sa;
    logic [63:0]        esn;
  } planned_t;

  // dut ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   core_ready = 1'b0;
  logic [SA_BITS-1:0]     ovr_sa = '0;
  logic                   ovr_hit;
  logic [ENTRY_BITS-1:0]  ovr_entry;
  logic                   pf_check = 1'b0;
  logic                   pf_valid = 1'b0;
  logic [SA_BITS-1:0]     pf_sa = '0;
  logic [ENTRY_BITS-1:0]  pf_entry = '0;
  logic                   mb_req;
  logic                   mb_we;
  logic [SA_BITS-1:0]     mb_sa;
  logic [ENTRY_BITS-1:0]  mb_wdata;
  logic                   mb_gnt;
  logic [ENTRY_BITS-1:0]  mb_rdata = '0;
  logic [3:0]             cmt_valid = '0;
  logic [4*SA_BITS-1:0]   cmt_sa = '0;
  logic [4*GEN_BITS-1:0]  cmt_gen = '0;
  logic [4*64-1:0]        cmt_esn = '0;
  logic [4*SLOT_BITS-1:0] cmt_slot = '0;
  logic [3:0]             cmt_credit;
  logic [3:0]             op_valid;
  logic [4*SA_BITS-1:0]   op_sa;
  logic [3:0]             op_clear_all;
  logic [4*6-1:0]         op_clear_from;
  logic [4*7-1:0]         op_clear_count;
  logic [3:0]             op_set;
  logic [4*6-1:0]         op_set_bit;
  logic [3:0]             op_free;
  logic [4*SLOT_BITS-1:0] op_free_slot;
  logic [3:0]             op_credit = '0;
  logic                   drop_valid = 1'b0;
  logic [SA_BITS-1:0]     drop_sa = '0;
  logic [GEN_BITS-1:0]    drop_gen = '0;
  logic                   drop_too_old = 1'b0;
  logic                   drop_hold;
  logic                   sa_cmd_valid = 1'b0;
  logic [1:0]             sa_cmd_op = '0;
  logic [SA_BITS-1:0]     sa_cmd_index = '0;
  logic [ENTRY_BITS-1:0]  sa_cmd_data = '0;
  logic                   sa_cmd_done;
  logic [ENTRY_BITS-1:0]  sa_rsp_data;
  logic                   commit_recorded;
  logic                   commit_released;
  logic                   busy;

  arw_merge dut (.*);

  always #1 clk = ~clk;

  // models and reference
  logic [ENTRY_BITS-1:0] reference [SAS];
  logic [ENTRY_BITS-1:0] bank [SAS];
  commit_t               to_issue [4][$];
  commit_t               outstanding [4][SLOT_ENTRIES];
  bit                    slot_busy [4][SLOT_ENTRIES];
  int                    commit_credit [4];
  int                    lane_queue [4];
  bit                    lane_hold [4];
  int                    lane_drain_percent = 70;
  int                    issue_percent = 100;
  int                    grant_percent = 75;
  planned_t              plan [$];
  logic [63:0]           projected [SAS];

  // check model
  bit                    check_now = 1'b0;
  logic [SA_BITS-1:0]    check_sa = '0;
  bit                    check_seen = 1'b0;
  logic [ENTRY_BITS-1:0] check_word;
  bit                    ovr_pending = 1'b0;
  logic [SA_BITS-1:0]    ovr_pending_sa;
  bit                    ovr_pending_hit;
  logic [ENTRY_BITS-1:0] ovr_pending_entry;
  logic [ENTRY_BITS-1:0] ovr_pending_word;

  // drop model
  logic [SA_BITS:0]      drops [$];

  // command model
  bit                    command_busy = 1'b0;
  logic [ENTRY_BITS-1:0] command_response;

  // figures
  int                    cycle = 0;
  int                    errors = 0;
  int                    commits_seen = 0;
  int                    releases_seen = 0;
  int                    bank_reads = 0;
  int                    bank_writes = 0;
  int                    pf_loads = 0;
  int                    stall_seen = 0;
  int                    miss_seen = 0;
  int                    hold_run = 0;
  int                    release_why [4];

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic logic [63:0] edge_of(input logic [SA_BITS-1:0] sa);
    return reference[sa][ENTRY_T_LSB +: 64];
  endfunction

  function automatic logic [GEN_BITS-1:0] gen_of(input logic [SA_BITS-1:0] sa);
    return reference[sa][ENTRY_GEN_LSB +: GEN_BITS];
  endfunction

  // reference for one commit, returns the lane ops and updates the entry
  function automatic bit predict_commit(input int stripe, input int slot, input commit_t commit, output op_t ops [4]);
    logic [ENTRY_BITS-1:0] entry;
    logic [63:0] edge_old;
    logic [63:0] diff;
    longint unsigned window;
    bit recorded;
    entry = reference[commit.sa];
    edge_old = entry[ENTRY_T_LSB +: 64];
    window = longint'(entry[ENTRY_WINDOW_LSB +: 8]) + 1;
    for (int l = 0; l < 4; l++) begin
      ops[l] = '{default: 0};
      ops[l].sa = commit.sa;
    end
    ops[stripe].valid = 1;
    ops[stripe].free = 1;
    ops[stripe].free_slot = slot;
    if (!entry[ENTRY_VALID] || entry[ENTRY_GEN_LSB +: GEN_BITS] != commit.gen || commit.esn == 0) begin
      recorded = 0;
      release_why[entry[ENTRY_VALID] ? 1 : 0]++;
    end else if (commit.esn <= edge_old) begin
      recorded = (edge_old - commit.esn) < window;
      release_why[2] += recorded ? 0 : 1;
      if (recorded) begin
        ops[stripe].set = 1;
        ops[stripe].set_bit = int'(commit.esn[7:2]);
      end
    end else begin
      recorded = 1;
      diff = commit.esn - edge_old;
      if (diff > 256) begin
        for (int l = 0; l < 4; l++) begin
          ops[l].valid = 1;
          ops[l].clear_all = 1;
        end
      end else begin
        for (logic [63:0] q = edge_old + 1; q < commit.esn; q++) begin
          if (!ops[q[1:0]].valid || ops[q[1:0]].clear_count == 0) begin
            ops[q[1:0]].valid = 1;
            ops[q[1:0]].clear_from = int'(q[7:2]);
          end
          ops[q[1:0]].clear_count++;
        end
      end
      ops[stripe].set = 1;
      ops[stripe].set_bit = int'(commit.esn[7:2]);
      reference[commit.sa][ENTRY_T_LSB +: 64] = commit.esn;
    end
    return recorded;
  endfunction

  function automatic void compare_ops(input op_t expected [4], input string what);
    for (int l = 0; l < 4; l++) begin
      if (op_valid[l] !== expected[l].valid) begin
        fail($sformatf("%s lane %0d valid %0b expected %0b", what, l, op_valid[l], expected[l].valid));
      end else if (expected[l].valid) begin
        if (op_sa[l*SA_BITS +: SA_BITS] !== expected[l].sa
            || op_clear_all[l] !== expected[l].clear_all
            || int'(op_clear_from[l*6 +: 6]) != expected[l].clear_from
            || int'(op_clear_count[l*7 +: 7]) != expected[l].clear_count
            || op_set[l] !== expected[l].set
            || (expected[l].set && int'(op_set_bit[l*6 +: 6]) != expected[l].set_bit)
            || op_free[l] !== expected[l].free
            || (expected[l].free && int'(op_free_slot[l*SLOT_BITS +: SLOT_BITS]) != expected[l].free_slot)) begin
          fail($sformatf("%s lane %0d got sa %0d all %0b from %0d count %0d set %0b/%0d free %0b/%0d, expected sa %0d all %0b from %0d count %0d set %0b/%0d free %0b/%0d",
            what, l, op_sa[l*SA_BITS +: SA_BITS], op_clear_all[l], op_clear_from[l*6 +: 6], op_clear_count[l*7 +: 7],
            op_set[l], op_set_bit[l*6 +: 6], op_free[l], op_free_slot[l*SLOT_BITS +: SLOT_BITS],
            expected[l].sa, expected[l].clear_all, expected[l].clear_from, expected[l].clear_count,
            expected[l].set, expected[l].set_bit, expected[l].free, expected[l].free_slot));
        end
      end
    end
  endfunction

  // lane observation, one update per cycle
  function automatic void observe_update();
    op_t expected [4];
    int stripe;
    int slot;
    bit recorded;
    commit_t commit;
    logic [ENTRY_BITS-1:0] entry;
    stripe = -1;
    for (int l = 0; l < 4; l++) begin
      if (op_valid[l]) begin
        lane_queue[l]++;
        if (lane_queue[l] > OP_QUEUE_DEPTH) begin
          fail($sformatf("lane %0d holds %0d ops, credits overrun", l, lane_queue[l]));
        end
        if (op_free[l]) begin
          if (stripe >= 0) begin
            fail("two slots freed by one update");
          end
          stripe = l;
        end
      end
    end
    if (stripe >= 0) begin
      slot = int'(op_free_slot[stripe*SLOT_BITS +: SLOT_BITS]);
      if (!slot_busy[stripe][slot]) begin
        fail($sformatf("free of idle slot %0d on stripe %0d", slot, stripe));
        return;
      end
      commit = outstanding[stripe][slot];
      slot_busy[stripe][slot] = 0;
      recorded = predict_commit(stripe, slot, commit, expected);
      compare_ops(expected, $sformatf("commit sa %0d esn %0d", commit.sa, commit.esn));
      if (commit_recorded !== recorded || commit_released !== !recorded) begin
        fail($sformatf("commit sa %0d esn %0d event recorded %0b released %0b", commit.sa, commit.esn, commit_recorded, commit_released));
      end
      commits_seen++;
      releases_seen += recorded ? 0 : 1;
      if (sa_cmd_done) begin
        fail("command done with a commit");
      end
    end else if (sa_cmd_done) begin
      entry = reference[sa_cmd_index];
      for (int l = 0; l < 4; l++) begin
        expected[l] = '{default: 0};
        expected[l].sa = sa_cmd_index;
        expected[l].valid = sa_cmd_op != 2'd1;
        expected[l].clear_all = 1;
      end
      if (sa_cmd_op == 2'd2) begin
        entry = sa_cmd_data;
        entry[ENTRY_GEN_LSB +: GEN_BITS] = reference[sa_cmd_index][ENTRY_GEN_LSB +: GEN_BITS] + 1'b1;
      end else if (sa_cmd_op == 2'd3) begin
        entry[ENTRY_VALID] = 1'b0;
        entry[ENTRY_GEN_LSB +: GEN_BITS] = entry[ENTRY_GEN_LSB +: GEN_BITS] + 1'b1;
      end
      reference[sa_cmd_index] = entry;
      compare_ops(expected, $sformatf("command %0d sa %0d", sa_cmd_op, sa_cmd_index));
      if (sa_rsp_data !== entry) begin
        fail($sformatf("command %0d sa %0d response %h expected %h", sa_cmd_op, sa_cmd_index, sa_rsp_data, entry));
      end
      if (commit_recorded || commit_released) begin
        fail("commit event with a command");
      end
      command_response = sa_rsp_data;
      command_busy = 0;
    end else begin
      if (|op_valid) begin
        fail("lane op without a commit or command");
      end
      if (commit_recorded || commit_released) begin
        fail("commit event without lane ops");
      end
    end
  endfunction

  // override against the reference, one cycle after the sample so that updates up to the check edge are in
  function automatic void compare_override();
    logic [ENTRY_BITS-1:0] seen;
    seen = ovr_pending_hit ? ovr_pending_entry : ovr_pending_word;
    if (seen[ENTRY_WINDOW_LSB+7:0] !== reference[ovr_pending_sa][ENTRY_WINDOW_LSB+7:0]) begin
      fail($sformatf("check of sa %0d (hit %0b) saw %h expected %h", ovr_pending_sa, ovr_pending_hit,
        seen[ENTRY_WINDOW_LSB+7:0], reference[ovr_pending_sa][ENTRY_WINDOW_LSB+7:0]));
    end
  endfunction

  // a check holds its bank at the edge where it reads
  bit grant_roll = 1'b1;

  assign mb_gnt = mb_req && !(check_now && check_sa[1:0] == mb_sa[1:0]) && grant_roll;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    grant_roll <= ($urandom % 100) < grant_percent;
    if (cycle > 400000) begin
      $display("FAIL: watchdog at cycle %0d, %0d errors", cycle, errors);
      $finish;
    end
    if (rst_n) begin
      observe_update();
      if (ovr_pending) begin
        compare_override();
      end
      ovr_pending = check_seen;
      if (check_seen) begin
        ovr_pending_sa = ovr_sa;
        ovr_pending_hit = ovr_hit;
        ovr_pending_entry = ovr_entry;
        ovr_pending_word = check_word;
      end

      // top model: fill request one edge after the check missed
      pf_check <= check_seen && check_word[ENTRY_VALID];
      pf_valid <= check_seen && !ovr_hit;
      pf_sa <= ovr_sa;
      pf_entry <= check_word;
      pf_loads += dut.pf_take ? 1 : 0;
      stall_seen += dut.stall ? 1 : 0;
      miss_seen += dut.m1_miss ? 1 : 0;
      check_seen <= check_now;
      if (check_now) begin
        ovr_sa <= check_sa;
        check_word <= bank[check_sa];
      end

      // bank
      if (mb_req && mb_gnt) begin
        if (mb_we) begin
          bank[mb_sa] <= mb_wdata;
          bank_writes++;
        end else begin
          mb_rdata <= bank[mb_sa];
          bank_reads++;
        end
      end

      // partitions: commit issue and op queues
      for (int s = 0; s < 4; s++) begin
        if (cmt_credit[s]) begin
          commit_credit[s]++;
        end
      end
      for (int s = 0; s < 4; s++) begin
        int slot;
        slot = -1;
        for (int k = 0; k < SLOT_ENTRIES; k++) begin
          if (!slot_busy[s][k] && slot < 0) begin
            slot = k;
          end
        end
        if (to_issue[s].size() > 0 && commit_credit[s] > 0 && slot >= 0 && ($urandom % 100) < issue_percent) begin
          commit_t commit;
          commit = to_issue[s].pop_front();
          commit_credit[s]--;
          slot_busy[s][slot] = 1;
          outstanding[s][slot] = commit;
          cmt_valid[s] <= 1'b1;
          cmt_sa[s*SA_BITS +: SA_BITS] <= commit.sa;
          cmt_gen[s*GEN_BITS +: GEN_BITS] <= commit.gen;
          cmt_esn[s*64 +: 64] <= commit.esn;
          cmt_slot[s*SLOT_BITS +: SLOT_BITS] <= SLOT_BITS'(slot);
        end else begin
          cmt_valid[s] <= 1'b0;
        end
        if (lane_queue[s] > 0 && !lane_hold[s] && ($urandom % 100) < lane_drain_percent) begin
          lane_queue[s]--;
          op_credit[s] <= 1'b1;
        end else begin
          op_credit[s] <= 1'b0;
        end
      end

      // drops, taken at least every fourth cycle, so the hold must not last
      hold_run = drop_hold ? hold_run + 1 : 0;
      if (hold_run == 64) begin
        fail("drop queue held for 64 cycles");
      end
      if (drops.size() > 0 && !drop_hold) begin
        logic [SA_BITS:0] drop;
        drop = drops.pop_front();
        drop_valid <= 1'b1;
        drop_sa <= drop[SA_BITS-1:0];
        drop_gen <= gen_of(drop[SA_BITS-1:0]);
        drop_too_old <= drop[SA_BITS];
        if (reference[drop[SA_BITS-1:0]][ENTRY_VALID]) begin
          if (drop[SA_BITS]) begin
            reference[drop[SA_BITS-1:0]][ENTRY_OLD_LSB +: DROP_COUNT_BITS] += 1'b1;
          end else begin
            reference[drop[SA_BITS-1:0]][ENTRY_DUP_LSB +: DROP_COUNT_BITS] += 1'b1;
          end
        end
      end else begin
        drop_valid <= 1'b0;
      end

      // commands
      if (sa_cmd_done) begin
        sa_cmd_valid <= 1'b0;
      end
    end
  end

  // scenario helpers
  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic int pending_commits();
    int total;
    total = 0;
    for (int s = 0; s < 4; s++) begin
      total += to_issue[s].size();
      for (int k = 0; k < SLOT_ENTRIES; k++) begin
        total += slot_busy[s][k] ? 1 : 0;
      end
    end
    return total;
  endfunction

  task automatic settle();
    int guard;
    guard = 0;
    while ((pending_commits() != 0 || drops.size() != 0 || command_busy) && guard < 200000) begin
      tick();
      guard++;
    end
    if (guard >= 200000) begin
      fail("traffic did not drain");
    end
  endtask

  task automatic command(input logic [1:0] op, input logic [SA_BITS-1:0] sa, input logic [ENTRY_BITS-1:0] data = '0);
    while (command_busy || sa_cmd_valid) begin
      tick();
    end
    command_busy = 1;
    sa_cmd_valid = 1'b1;
    sa_cmd_op = op;
    sa_cmd_index = sa;
    sa_cmd_data = data;
    tick();
  endtask

  task automatic install(input logic [SA_BITS-1:0] sa, input logic [63:0] edge_value, input int window, input bit esn_on = 1);
    logic [ENTRY_BITS-1:0] data;
    data = '0;
    data[ENTRY_T_LSB +: 64] = edge_value;
    data[ENTRY_VALID] = 1'b1;
    data[ENTRY_ESN] = esn_on;
    data[ENTRY_WINDOW_LSB +: 8] = 8'(window - 1);
    data[ENTRY_DUP_LSB +: DROP_COUNT_BITS] = DROP_COUNT_BITS'($urandom);
    data[ENTRY_OLD_LSB +: DROP_COUNT_BITS] = DROP_COUNT_BITS'($urandom);
    command(2'd2, sa, data);
  endtask

  task automatic push_commit(input logic [SA_BITS-1:0] sa, input logic [63:0] esn, input int gen = -1);
    commit_t commit;
    commit.sa = sa;
    commit.esn = esn;
    commit.gen = gen < 0 ? gen_of(sa) : GEN_BITS'(gen);
    to_issue[esn[1:0]].push_back(commit);
    if (esn > projected[sa]) begin
      projected[sa] = esn;
    end
  endtask

  task automatic single(input logic [SA_BITS-1:0] sa, input logic [63:0] esn, input int gen = -1);
    push_commit(sa, esn, gen);
    settle();
  endtask

  function automatic logic [63:0] random_target(input logic [SA_BITS-1:0] sa, input int stripe);
    logic [63:0] edge_value;
    logic [63:0] target;
    int pick;
    edge_value = projected[sa] > edge_of(sa) ? projected[sa] : edge_of(sa);
    pick = $urandom % 100;
    if (pick < 40) begin
      target = edge_value + 64'($urandom % 6);
    end else if (pick < 60) begin
      target = edge_value - 64'($urandom % 300);
    end else if (pick < 75) begin
      target = edge_value + 64'(250 + $urandom % 12);
    end else if (pick < 85) begin
      target = edge_value + 64'($urandom % 64);
    end else if (pick < 95) begin
      target = edge_value + 64'($urandom % 2000);
    end else begin
      target = edge_value + {30'd0, 34'($urandom) << 2};
    end
    target[1:0] = 2'(stripe);
    if (target == 0) begin
      target = 64'(stripe + 4);
    end
    return target;
  endfunction

  // random traffic over a set of SAs
  task automatic random_traffic(input logic [SA_BITS-1:0] pool [], input int count, input int drop_percent, input int stale_percent);
    int made;
    made = 0;
    while (made < count) begin
      for (int s = 0; s < 4 && made < count; s++) begin
        if (to_issue[s].size() < 3) begin
          logic [SA_BITS-1:0] sa;
          int gen;
          sa = pool[$urandom % pool.size()];
          gen = ($urandom % 100) < stale_percent ? int'(gen_of(sa) - 8'd1) : -1;
          push_commit(sa, random_target(sa, s), gen);
          made++;
        end
      end
      if (($urandom % 100) < drop_percent) begin
        drops.push_back({1'($urandom), pool[$urandom % pool.size()]});
      end
      check_now = ($urandom % 100) < 60;
      check_sa = pool[$urandom % pool.size()];
      tick();
    end
    check_now = 0;
  endtask

  // slots of a stripe from its check until the merge frees them
  function automatic int slots_held(input int stripe);
    int total;
    total = to_issue[stripe].size();
    for (int q = 0; q < plan.size(); q++) begin
      total += int'(plan[q].esn[1:0]) == stripe ? 1 : 0;
    end
    for (int k = 0; k < SLOT_ENTRIES; k++) begin
      total += slot_busy[stripe][k] ? 1 : 0;
    end
    return total;
  endfunction

  // checks run ahead of commits, in runs of consecutive numbers per SA
  task automatic streaming(input int first_sa, input int sa_count, input int streams, input int run, input int lag, input int packets, output real rate);
    int next_sa;
    int active [4];
    int left [4];
    int start_cycle;
    int start_commits;
    logic [63:0] next_esn [SAS];
    for (int k = 0; k < sa_count; k++) begin
      next_esn[first_sa + k] = edge_of(SA_BITS'(first_sa + k)) + 1;
    end
    next_sa = first_sa;
    for (int k = 0; k < 4; k++) begin
      active[k] = first_sa + (next_sa - first_sa) % sa_count;
      next_sa++;
      left[k] = run;
    end
    start_cycle = -1;
    start_commits = commits_seen;
    for (int p = 0; p < packets + lag; p++) begin
      int k;
      logic [SA_BITS-1:0] sa;
      k = $urandom % streams;
      sa = SA_BITS'(active[k]);
      if (p < packets && slots_held(int'(next_esn[sa][1:0])) >= SLOT_ENTRIES) begin
        p--;
        check_now = 0;
      end else if (p < packets) begin
        planned_t item;
        item.cycle = cycle + lag;
        item.sa = sa;
        item.esn = next_esn[sa];
        next_esn[sa]++;
        plan.push_back(item);
        check_now = 1;
        check_sa = sa;
        left[k]--;
        if (left[k] == 0) begin
          active[k] = first_sa + (next_sa - first_sa) % sa_count;
          next_sa++;
          left[k] = run;
        end
      end else begin
        check_now = 0;
      end
      while (plan.size() > 0 && plan[0].cycle <= cycle) begin
        push_commit(plan[0].sa, plan[0].esn);
        plan.pop_front();
        if (start_cycle < 0) begin
          start_cycle = cycle;
        end
      end
      tick();
    end
    check_now = 0;
    settle();
    rate = real'(commits_seen - start_commits) / real'(cycle - start_cycle);
  endtask

  task automatic compare_bank();
    for (int sa = 0; sa < SAS; sa++) begin
      if (bank[sa] !== reference[sa]) begin
        fail($sformatf("bank word of sa %0d is %h expected %h", sa, bank[sa], reference[sa]));
      end
    end
  endtask

  task automatic read_back(input int sa);
    command(2'd1, SA_BITS'(sa));
    while (command_busy) begin
      tick();
    end
  endtask

  initial begin
    logic [SA_BITS-1:0] pool [];
    int sa;
    int commits_before;
    int reads_before;
    int writes_before;
    int cycle_before;
    real rate;

    for (int k = 0; k < SAS; k++) begin
      reference[k] = '0;
      bank[k] = '0;
      projected[k] = '0;
    end
    for (int s = 0; s < 4; s++) begin
      commit_credit[s] = COMMIT_FIFO_DEPTH;
      lane_queue[s] = 0;
      lane_hold[s] = 0;
      for (int k = 0; k < SLOT_ENTRIES; k++) begin
        slot_busy[s][k] = 0;
      end
    end

    tick(5);
    rst_n = 1'b1;
    tick(20);
    core_ready = 1'b1;
    tick(2);

    // directed jumps
    install(10'd5, 64'd1000, 64);
    settle();
    read_back(5);
    single(10'd5, 64'd1001);
    single(10'd5, 64'd1003);
    single(10'd5, 64'd1006);
    single(10'd5, 64'd1010);
    single(10'd5, 64'd1266);
    single(10'd5, 64'd1522);
    single(10'd5, 64'd1779);
    single(10'd5, 64'd1800);
    single(10'd5, 64'd1000000);
    single(10'd5, 64'h0000_0100_0000_0001);
    single(10'd5, 64'h0000_0100_0000_0001 - 10);
    single(10'd5, 64'h0000_0100_0000_0001 - 63);
    single(10'd5, 64'h0000_0100_0000_0001 - 64);
    single(10'd5, 64'h0000_0100_0000_0001);
    single(10'd5, 64'h0000_0100_0000_0005, int'(gen_of(10'd5) + 8'd1));
    install(10'd6, 64'd0, 256);
    settle();
    single(10'd6, 64'd0);
    single(10'd6, 64'd2);
    single(10'd6, 64'd256);
    single(10'd6, 64'd1);
    single(10'd6, 64'd512);
    single(10'd6, 64'd257);
    single(10'd6, 64'd256);
    command(2'd3, 10'd6);
    settle();
    for (int k = 0; k < 6; k++) begin
      drops.push_back({1'(k), 10'd6});
      drops.push_back({1'(k), 10'd5});
      drops.push_back({1'(k), 10'd7});
    end
    settle();
    single(10'd6, 64'd600);
    single(10'd6, 64'd600, int'(gen_of(10'd6) - 8'd1));
    single(10'd7, 64'd5);
    $display("directed: %0d commits, %0d released, %0d errors", commits_seen, releases_seen, errors);

    // back-to-back traffic on a few SAs, two in one bank
    pool = new [3];
    pool[0] = 10'd5;
    pool[1] = 10'd9;
    pool[2] = 10'd6;
    install(10'd9, 64'd70000, 128);
    install(10'd6, 64'd123456789, 200);
    settle();
    random_traffic(pool, 20000, 30, 5);
    settle();
    $display("release causes: invalid %0d, generation %0d, too old %0d", release_why[0], release_why[1], release_why[2]);
    $display("random: %0d commits, %0d released, %0d stall cycles, %0d errors", commits_seen, releases_seen, stall_seen, errors);

    // a lane that returns no credits
    lane_hold[2] = 1;
    stall_seen = 0;
    for (int n = 0; n < 300; n++) begin
      sa = int'(pool[$urandom % pool.size()]);
      push_commit(SA_BITS'(sa), random_target(SA_BITS'(sa), n % 4));
    end
    tick(400);
    if (stall_seen == 0) begin
      fail("no credit stall seen");
    end
    if (lane_queue[2] != OP_QUEUE_DEPTH) begin
      fail($sformatf("held lane has %0d ops, expected the merge to fill it and wait", lane_queue[2]));
    end
    lane_hold[2] = 0;
    settle();
    $display("credits: held lane filled to %0d, %0d errors", OP_QUEUE_DEPTH, errors);

    // more SAs than entries, with check-time fills
    pool = new [12];
    for (int k = 0; k < 12; k++) begin
      pool[k] = SA_BITS'(40 + 3 * k);
      install(pool[k], 64'(50000 * k + 1), 1 + 20 * k);
    end
    settle();
    random_traffic(pool, 8000, 40, 5);
    settle();
    $display("many SAs: %0d commits, %0d released, %0d errors", commits_seen, releases_seen, errors);

    // install and remove under traffic
    pool = new [4];
    pool[0] = 10'd20;
    pool[1] = 10'd21;
    pool[2] = 10'd24;
    pool[3] = 10'd25;
    for (int k = 0; k < 4; k++) begin
      install(pool[k], 64'(1000 * k + 500), 32 + 64 * k);
    end
    settle();
    for (int round = 0; round < 40; round++) begin
      int victim;
      victim = $urandom % 4;
      for (int n = 0; n < 60; n++) begin
        sa = int'(pool[$urandom % pool.size()]);
        push_commit(SA_BITS'(sa), random_target(SA_BITS'(sa), n % 4), ($urandom % 100) < 10 ? int'(gen_of(SA_BITS'(sa)) - 8'd1) : -1);
      end
      repeat ($urandom % 30) begin
        check_now = 1;
        check_sa = pool[$urandom % pool.size()];
        tick();
      end
      check_now = 0;
      if (($urandom % 3) == 0) begin
        command(2'd3, pool[victim]);
      end else begin
        install(pool[victim], edge_of(pool[victim]) + 64'($urandom % 1000), 1 + $urandom % 256);
      end
      settle();
    end
    $display("rekey: %0d commits, %0d released, %0d errors", commits_seen, releases_seen, errors);

    // nine SAs of one bank in turn
    for (int k = 0; k < 9; k++) begin
      install(SA_BITS'(100 + 4 * k + 1), 64'(5000 + k), 256);
    end
    settle();
    commits_before = commits_seen;
    reads_before = bank_reads;
    writes_before = bank_writes;
    cycle_before = cycle;
    grant_percent = 100;
    for (int n = 0; n < 1800; n++) begin
      sa = 100 + 4 * (n % 9) + 1;
      push_commit(SA_BITS'(sa), 64'(5000 + n % 9 + 4 * (n / 9 + 1)));
      while (pending_commits() > 12) begin
        tick();
      end
    end
    settle();
    $display("bank_thrash: %0.3f commits per cycle, %0.2f reads and %0.2f write-backs per commit, %0d errors",
      real'(commits_seen - commits_before) / real'(cycle - cycle_before),
      real'(bank_reads - reads_before) / real'(commits_seen - commits_before),
      real'(bank_writes - writes_before) / real'(commits_seen - commits_before), errors);

    // streaming with the check-time fill, one SA at a time and four interleaved
    for (int k = 0; k < 64; k++) begin
      install(SA_BITS'(300 + k), 64'(100000 * k), 256);
    end
    settle();
    tick(200);
    lane_drain_percent = 100;
    grant_percent = 75;
    for (int streams = 1; streams <= 4; streams += 3) begin
      reads_before = bank_reads;
      writes_before = bank_writes;
      commits_before = commits_seen;
      pf_loads = 0;
      miss_seen = 0;
      streaming(300, 64, streams, 16, 50, 6000, rate);
      if (streams == 1 && rate < 0.95) begin
        fail($sformatf("streaming one SA at a time reached only %0.3f commits per cycle", rate));
      end
      $display("streaming, %0d at a time: %0.3f commits per cycle, %0d check-time fills, %0d miss cycles, %0.3f reads and %0.3f write-backs per commit, %0d errors",
        streams, rate, pf_loads, miss_seen, real'(bank_reads - reads_before) / real'(commits_seen - commits_before),
        real'(bank_writes - writes_before) / real'(commits_seen - commits_before), errors);
    end

    // idle: everything written back, the bank matches the reference
    check_now = 0;
    tick(300);
    if (busy) begin
      fail("merge still busy when idle");
    end
    compare_bank();
    for (int k = 0; k < 40; k++) begin
      read_back(($urandom % 2) == 0 ? int'($urandom % SAS) : 300 + int'($urandom % 64));
    end
    read_back(5);
    read_back(6);
    tick(300);
    if (busy) begin
      fail("merge busy after the final reads");
    end

    $display("%0d commits, %0d released, %0d cycles", commits_seen, releases_seen, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
