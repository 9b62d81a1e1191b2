`timescale 1ns / 1ps

module arw_stripe_ctrl_tb;
  import arw_pkg::*;

  logic                 clk;
  logic                 rst_n;
  logic                 chk_valid;
  logic [SA_BITS-1:0]   chk_sa;
  logic [5:0]           chk_bit_index;
  logic [2:0]           chk_class;
  logic                 chk_bit;
  logic                 op_valid;
  logic [SA_BITS-1:0]   op_sa;
  logic                 op_clear_all;
  logic [5:0]           op_clear_from;
  logic [6:0]           op_clear_count;
  logic                 op_set;
  logic [5:0]           op_set_bit;
  logic                 op_free;
  logic [SLOT_BITS-1:0] op_free_slot;
  logic                 free_valid;
  logic [SLOT_BITS-1:0] free_slot;
  logic                 op_credit;
  logic                 busy;
  logic                 ready;

  arw_stripe_ctrl dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // random source
  logic [63:0] rand_state;

  function automatic int unsigned rand_next();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 7);
    rand_state = rand_state ^ (rand_state << 17);
    return rand_state[31:0];
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand_next() % limit);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  // reference window and scoreboard
  typedef struct packed {
    longint               edge_sent;
    logic [SA_BITS-1:0]   sa;
    logic [63:0]          clear;
    logic [63:0]          set;
    logic                 free;
    logic [SLOT_BITS-1:0] slot;
  } op_record_t;

  typedef struct packed {
    longint             edge_sent;
    logic [SA_BITS-1:0] sa;
    logic [5:0]         index;
    logic               window;
    int                 expected;
  } check_record_t;

  logic [63:0]   window [1024];
  op_record_t    ops [$];
  check_record_t checks [$];
  longint        edge_count;
  int            credits;
  int            errors;
  longint        checks_compared;
  longint        window_checks;
  longint        ops_applied;
  longint        ones_seen;

  // values sampled in the cycle before each edge
  logic          seen_chk_bit;
  logic          seen_free_valid;
  logic [4:0]    seen_free_slot;
  logic          seen_op_credit;
  logic          seen_busy;
  logic          seen_ready;

  // coverage of the hazards
  longint cover_buffer_full_stall;
  longint cover_queue_full;
  longint cover_write_abandoned;
  longint cover_merge_at_write;
  longint cover_merge_at_read;
  longint cover_check_under_writeback;
  longint cover_forward_incoming;
  longint cover_forward_queue;
  longint cover_forward_buffer;
  longint cover_visibility_edge;
  longint cover_clear_all;
  longint cover_wrap;
  longint cover_release;
  longint cover_mid_reset;
  logic   seen_writeback_valid [2];
  logic [SA_BITS-1:0] seen_writeback_sa [2];

  function automatic logic [63:0] clear_mask(logic all, logic [5:0] from, logic [6:0] count);
    logic [63:0] mask;
    mask = '0;
    if (all || count >= 7'd64) begin
      mask = '1;
    end else begin
      for (int k = 0; k < int'(count); k++) begin
        mask[(int'(from) + k) % 64] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [63:0] memory_word(int bank, int word);
    case (bank)
      0: return dut.g_bank[0].u_bank.u_ram.mem[word];
      1: return dut.g_bank[1].u_bank.u_ram.mem[word];
      2: return dut.g_bank[2].u_bank.u_ram.mem[word];
      default: return dut.g_bank[3].u_bank.u_ram.mem[word];
    endcase
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endtask

  task automatic scoreboard();
    logic expect_free;
    logic [4:0] expect_slot;

    while (checks.size() > 0) begin
      check_record_t check;
      logic model_bit;
      check = checks[0];
      if (check.edge_sent + 2 != edge_count) begin
        break;
      end
      void'(checks.pop_front());
      model_bit = window[check.sa][check.index];
      checks_compared++;
      if (check.window) begin
        window_checks++;
        if (seen_chk_bit !== model_bit) begin
          fail($sformatf("check sa %0d bit %0d sent at %0d: chk_bit %b, model %b", check.sa, check.index,
                         check.edge_sent, seen_chk_bit, model_bit));
        end
        if (check.expected >= 0 && model_bit !== 1'(check.expected)) begin
          fail($sformatf("directed check sa %0d bit %0d: model %b, expected %0d", check.sa, check.index,
                         model_bit, check.expected));
        end
        if (model_bit) begin
          ones_seen++;
        end
        for (int k = 0; k < 2; k++) begin
          if (seen_writeback_valid[k] && seen_writeback_sa[k] == check.sa) begin
            cover_check_under_writeback++;
          end
        end
      end else if (seen_chk_bit !== 1'b0) begin
        fail($sformatf("chk_bit %b for a check of another class", seen_chk_bit));
      end
    end

    expect_free = 1'b0;
    expect_slot = '0;
    while (ops.size() > 0) begin
      op_record_t op;
      op = ops[0];
      if (op.edge_sent + 2 != edge_count) begin
        break;
      end
      void'(ops.pop_front());
      window[op.sa] = (window[op.sa] & ~op.clear) | op.set;
      ops_applied++;
      expect_free = op.free;
      expect_slot = op.slot;
    end
    if (seen_free_valid !== expect_free || (expect_free && seen_free_slot !== expect_slot)) begin
      fail($sformatf("free_valid %b slot %0d, expected %b slot %0d", seen_free_valid, seen_free_slot, expect_free,
                     expect_slot));
    end

    if (seen_op_credit === 1'b1) begin
      credits++;
    end
    if (credits > OP_QUEUE_DEPTH) begin
      fail("more operation credits returned than sent");
    end
  endtask

  task automatic tick();
    @(negedge clk);
    seen_chk_bit = chk_bit;
    seen_free_valid = free_valid;
    seen_free_slot = free_slot;
    seen_op_credit = op_credit;
    seen_busy = busy;
    seen_ready = ready;
    seen_writeback_valid[0] = dut.read_valid;
    seen_writeback_sa[0] = {dut.read_word, dut.read_bank};
    seen_writeback_valid[1] = dut.write_valid;
    seen_writeback_sa[1] = {dut.write_word, dut.write_bank};
    if (dut.head_valid && !dut.head_nop && !dut.buffer_has_free) begin
      cover_buffer_full_stall++;
    end
    if (&dut.u_queue.entry_valid) begin
      cover_queue_full++;
    end
    if (dut.write_valid && !dut.write_go) begin
      cover_write_abandoned++;
    end
    if (dut.write_go && dut.u_buffer.update[dut.write_entry]) begin
      cover_merge_at_write++;
    end
    if (dut.read_go && dut.u_buffer.update[dut.read_entry]) begin
      cover_merge_at_read++;
    end
    if (dut.check_read && dut.u_queue.term_touch[OP_QUEUE_DEPTH]) begin
      cover_forward_incoming++;
    end
    if (dut.check_read && |dut.u_queue.term_touch[OP_QUEUE_DEPTH-1:0]) begin
      cover_forward_queue++;
    end
    if (dut.fwd_read && |dut.fwd_buffer_touch) begin
      cover_forward_buffer++;
    end
    @(posedge clk);
    #0.1;
    edge_count++;
    if (rst_n) begin
      scoreboard();
    end
    chk_valid <= 1'b0;
    op_valid <= 1'b0;
  endtask

  task automatic send_check(logic [SA_BITS-1:0] sa, logic [5:0] index, logic [2:0] check_class, int expected);
    check_record_t check;
    chk_valid <= 1'b1;
    chk_sa <= sa;
    chk_bit_index <= index;
    chk_class <= check_class;
    check.edge_sent = edge_count;
    check.sa = sa;
    check.index = index;
    check.window = (check_class == CLASS_WINDOW);
    check.expected = expected;
    checks.push_back(check);
  endtask

  task automatic send_op(logic [SA_BITS-1:0] sa, logic all, logic [5:0] from, logic [6:0] count, logic set,
                         logic [5:0] set_bit, logic free, logic [SLOT_BITS-1:0] slot);
    op_record_t op;
    if (credits <= 0) begin
      fail("bench sent an operation without a credit");
    end
    credits--;
    op_valid <= 1'b1;
    op_sa <= sa;
    op_clear_all <= all;
    op_clear_from <= from;
    op_clear_count <= count;
    op_set <= set;
    op_set_bit <= set_bit;
    op_free <= free;
    op_free_slot <= slot;
    op.edge_sent = edge_count;
    op.sa = sa;
    op.clear = clear_mask(all, from, count);
    op.set = set ? (64'd1 << set_bit) : 64'd0;
    op.free = free;
    op.slot = slot;
    ops.push_back(op);
    if (all || count >= 7'd64) begin
      cover_clear_all++;
    end else if (int'(from) + int'(count) > 64) begin
      cover_wrap++;
    end
    if (!all && count == 7'd0 && !set) begin
      cover_release++;
    end
  endtask

  task automatic check_memory(string when);
    int mismatches;
    mismatches = 0;
    for (int sa = 0; sa < 1024; sa++) begin
      if (memory_word(sa % 4, sa / 4) !== window[sa]) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d bank words differ from the model", when, mismatches));
    end
  endtask

  task automatic drain(string when);
    int idle;
    int waited;
    idle = 0;
    waited = 0;
    while (idle < 4) begin
      tick();
      waited++;
      idle = seen_busy ? 0 : idle + 1;
      if (waited > 2000) begin
        fail($sformatf("%s: busy did not fall", when));
        return;
      end
    end
    if (ops.size() != 0 || checks.size() != 0) begin
      fail($sformatf("%s: bench records left", when));
    end
    if (credits != OP_QUEUE_DEPTH) begin
      fail($sformatf("%s: %0d credits back of %0d", when, credits, OP_QUEUE_DEPTH));
    end
    check_memory(when);
  endtask

  task automatic reset_and_sweep(int length);
    int waited;
    rst_n <= 1'b0;
    chk_valid <= 1'b0;
    op_valid <= 1'b0;
    for (int k = 0; k < length; k++) begin
      tick();
    end
    rst_n <= 1'b1;
    ops.delete();
    checks.delete();
    credits = OP_QUEUE_DEPTH;
    for (int sa = 0; sa < 1024; sa++) begin
      window[sa] = '0;
    end
    waited = 0;
    do begin
      tick();
      waited++;
      if (seen_ready !== 1'b0 && waited == 1) begin
        fail("ready high in the first cycle after reset");
      end
    end while (seen_ready !== 1'b1 && waited < 400);
    $display("sweep: ready after %0d cycles", waited);
    if (waited > SWEEP_WORDS + 2) begin
      fail($sformatf("sweep took %0d cycles", waited));
    end
    check_memory("after sweep");
  endtask

  // random traffic
  int                 check_percent;
  int                 op_percent;
  int                 same_sa_percent;
  int                 window_percent;
  int                 clear_all_percent;
  int                 near_percent;
  logic [SA_BITS-1:0] sa_pool [$];
  logic [SA_BITS-1:0] last_sa;
  logic [5:0]         last_bit;

  function automatic logic [SA_BITS-1:0] pool_sa();
    return sa_pool[rand_below(sa_pool.size())];
  endfunction

  task automatic random_op();
    logic [SA_BITS-1:0] sa;
    logic               all;
    logic [5:0]         from;
    logic [6:0]         count;
    logic               set;
    logic [5:0]         set_bit;
    int                 kind;
    sa = chance(same_sa_percent) ? last_sa : pool_sa();
    all = chance(clear_all_percent);
    from = 6'(rand_below(64));
    kind = rand_below(100);
    if (kind < 45) begin
      count = 7'd0;
    end else if (kind < 70) begin
      count = 7'(1 + rand_below(8));
    end else if (kind < 90) begin
      count = 7'(9 + rand_below(55));
    end else begin
      count = 7'(64 + rand_below(64));
    end
    set = chance(85);
    set_bit = chance(50) ? 6'(from + 6'(count[5:0])) : 6'(rand_below(64));
    if (chance(8)) begin
      all = 1'b0;
      count = 7'd0;
      set = 1'b0;
    end
    send_op(sa, all, from, count, set, set_bit, chance(80), 5'(rand_below(SLOT_ENTRIES)));
    last_sa = sa;
    last_bit = set ? set_bit : from;
  endtask

  task automatic random_check();
    logic [SA_BITS-1:0] sa;
    logic [5:0]         index;
    logic [2:0]         check_class;
    sa = chance(near_percent) ? last_sa : pool_sa();
    index = chance(near_percent) ? 6'(last_bit + 6'(rand_below(3)) - 6'd1) : 6'(rand_below(64));
    check_class = chance(window_percent) ? CLASS_WINDOW : 3'(rand_below(5));
    send_check(sa, index, check_class, -1);
  endtask

  task automatic traffic(int cycles);
    for (int k = 0; k < cycles; k++) begin
      tick();
      if (chance(check_percent)) begin
        random_check();
      end
      if (credits > 0 && chance(op_percent)) begin
        random_op();
      end
    end
  endtask

  task automatic make_pool(int size, int bank);
    sa_pool.delete();
    for (int k = 0; k < size; k++) begin
      logic [SA_BITS-1:0] sa;
      sa = SA_BITS'(rand_below(1024));
      if (bank >= 0) begin
        sa[1:0] = 2'(bank);
      end
      sa_pool.push_back(sa);
    end
    last_sa = sa_pool[0];
    last_bit = '0;
  endtask

  // visibility of one operation against checks sent around it
  task automatic visibility(logic [SA_BITS-1:0] sa, logic [5:0] index, int history);
    logic old_bit;
    while (credits <= history) begin
      tick();
    end
    for (int k = 0; k < history; k++) begin
      tick();
      send_op(sa, 1'b0, 6'(rand_below(64)), 7'(rand_below(4)), 1'b1, 6'(rand_below(64)), 1'b0, '0);
    end
    old_bit = window[sa][index];
    for (int k = 0; k < ops.size(); k++) begin
      op_record_t op;
      op = ops[k];
      old_bit = (old_bit & ~op.clear[index]) | op.set[index];
    end
    tick();
    send_check(sa, index, CLASS_WINDOW, int'(old_bit));
    tick();
    send_check(sa, index, CLASS_WINDOW, int'(old_bit));
    if (old_bit) begin
      send_op(sa, 1'b0, index, 7'd1, 1'b0, '0, 1'b1, 5'd7);
    end else begin
      send_op(sa, 1'b0, '0, 7'd0, 1'b1, index, 1'b1, 5'd7);
    end
    tick();
    send_check(sa, index, CLASS_WINDOW, int'(~old_bit));
    tick();
    send_check(sa, index, CLASS_WINDOW, int'(~old_bit));
    cover_visibility_edge++;
  endtask

  initial begin
    int seed;
    int cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    rand_state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    $display("seed %0d, %0d cycles per phase", seed, cycles);
    errors = 0;
    edge_count = 0;
    credits = OP_QUEUE_DEPTH;
    rst_n = 1'b0;
    chk_valid = 1'b0;
    chk_sa = '0;
    chk_bit_index = '0;
    chk_class = '0;
    op_valid = 1'b0;
    op_sa = '0;
    op_clear_all = 1'b0;
    op_clear_from = '0;
    op_clear_count = '0;
    op_set = 1'b0;
    op_set_bit = '0;
    op_free = 1'b0;
    op_free_slot = '0;
    check_percent = 60;
    op_percent = 60;
    same_sa_percent = 30;
    window_percent = 85;
    clear_all_percent = 4;
    near_percent = 40;

    reset_and_sweep(4);

    // exact visibility edge, with the word in the bank, in the buffer and queued
    make_pool(8, -1);
    for (int k = 0; k < 40; k++) begin
      visibility(pool_sa(), 6'(rand_below(64)), k % 4);
      if (k % 8 == 7) begin
        drain("visibility");
      end
    end
    drain("visibility");

    // few words, back to back
    make_pool(4, -1);
    same_sa_percent = 70;
    traffic(cycles);
    drain("few words");

    // write buffer overflow with evictions
    make_pool(64, -1);
    same_sa_percent = 10;
    op_percent = 100;
    traffic(cycles);
    drain("overflow");

    // one bank, checks every cycle starve the write-backs
    make_pool(24, 2);
    check_percent = 100;
    window_percent = 100;
    op_percent = 100;
    traffic(cycles);
    drain("one bank");

    // hot word with clears of the whole word
    make_pool(2, 1);
    same_sa_percent = 80;
    clear_all_percent = 20;
    check_percent = 90;
    traffic(cycles);
    drain("hot word");

    // reset in mid traffic
    make_pool(32, -1);
    clear_all_percent = 4;
    same_sa_percent = 30;
    check_percent = 60;
    window_percent = 85;
    op_percent = 70;
    for (int k = 0; k < 4; k++) begin
      traffic(cycles / 4 + rand_below(50));
      reset_and_sweep(4 + rand_below(4));
      cover_mid_reset++;
    end

    // everything mixed
    for (int k = 0; k < 8; k++) begin
      make_pool(1 + rand_below(40), chance(30) ? rand_below(4) : -1);
      check_percent = 30 + rand_below(71);
      op_percent = 30 + rand_below(71);
      same_sa_percent = rand_below(90);
      traffic(cycles / 2);
      if (k % 2 == 1) begin
        for (int j = 0; j < 6; j++) begin
          visibility(last_sa, last_bit, j % 3);
        end
      end
    end
    drain("end");

    $display("checks %0d (window %0d, ones %0d), operations %0d", checks_compared, window_checks, ones_seen,
             ops_applied);
    $display("cover: buffer full stall %0d, queue full %0d, write abandoned %0d, merge at read %0d, at write %0d",
             cover_buffer_full_stall, cover_queue_full, cover_write_abandoned, cover_merge_at_read,
             cover_merge_at_write);
    $display("cover: check under write-back %0d, forward incoming %0d, queue %0d, buffer %0d",
             cover_check_under_writeback, cover_forward_incoming, cover_forward_queue, cover_forward_buffer);
    $display("cover: visibility %0d, clear all %0d, wrap %0d, release %0d, mid reset %0d", cover_visibility_edge,
             cover_clear_all, cover_wrap, cover_release, cover_mid_reset);
    if (cover_buffer_full_stall == 0 || cover_queue_full == 0 || cover_write_abandoned == 0
        || cover_merge_at_write == 0 || cover_merge_at_read == 0 || cover_check_under_writeback == 0
        || cover_forward_incoming == 0 || cover_forward_queue == 0 || cover_forward_buffer == 0
        || cover_visibility_edge == 0 || cover_clear_all == 0 || cover_wrap == 0 || cover_release == 0
        || cover_mid_reset == 0) begin
      fail("a hazard was not covered");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
