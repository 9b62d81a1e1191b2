`timescale 1ns / 1ps

module arw_write_back_tb;
  import arw_pkg::*;

  localparam int WORDS = WRITE_BUFFER_WORDS;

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

  // operation credits
  int credits;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= OP_QUEUE_DEPTH;
    end else begin
      credits <= credits - int'(op_valid) + int'(op_credit);
    end
  end

  // write-back monitor
  // rule: no other word passes a waiting word over pass_limit times since its arrival or the last check on its bank
  // A pass is a write-back of another word that was picked while this one could have been.
  int               pass_limit;
  longint           cycle;
  bit               waiting [WORDS];
  longint           arrival [WORDS];
  longint           counted_from [WORDS];
  int               passes [WORDS][WORDS];
  logic [WORDS-1:0] eligible_at [4];

  int     write_backs;
  longint longest_wait;
  int     most_passes;
  int     passed_word;
  int     passing_word;
  longint passed_arrival;
  longint passed_wait;
  int     misses;
  int     failures;

  always @(posedge clk) begin
    if (rst_n && ready) begin
      logic [WORDS-1:0] eligible;
      int               written;

      // eligibility, as the pick sees it
      for (int x = 0; x < WORDS; x++) begin
        eligible[x] = dut.u_buffer.entry_valid[x]
                    & ~(dut.read_valid & (dut.u_buffer.entry_sa[x][1:0] == dut.read_bank))
                    & ~(dut.write_valid & (dut.write_entry == 3'(x)));
      end
      eligible_at[cycle % 4] = eligible;

      // passes
      // the word written at this edge was picked two cycles before
      if (dut.write_go) begin
        written = int'(dut.write_entry);
        write_backs++;
        for (int x = 0; x < WORDS; x++) begin
          if (x != written && waiting[x] && cycle - 2 >= counted_from[x] && eligible_at[(cycle - 2) % 4][x]) begin
            passes[x][written]++;
            if (passes[x][written] > pass_limit) begin
              misses++;
            end
            if (passes[x][written] > most_passes) begin
              most_passes = passes[x][written];
              passed_word = x;
              passing_word = written;
              passed_arrival = arrival[x];
              passed_wait = cycle - arrival[x];
            end
          end
        end
        if (waiting[written]) begin
          if (cycle - arrival[written] > longest_wait) begin
            longest_wait = cycle - arrival[written];
          end
          if (written == passed_word && arrival[written] == passed_arrival) begin
            passed_wait = cycle - arrival[written];
          end
          waiting[written] = 1'b0;
        end
      end

      // checks restart the count for their bank
      if (chk_valid && chk_class == CLASS_WINDOW) begin
        for (int x = 0; x < WORDS; x++) begin
          if (waiting[x] && dut.u_buffer.entry_sa[x][1:0] == chk_sa[1:0]) begin
            counted_from[x] = cycle;
            for (int y = 0; y < WORDS; y++) begin
              passes[x][y] = 0;
            end
          end
        end
      end

      // arrivals, also a word that stays after a stale write
      for (int x = 0; x < WORDS; x++) begin
        if (!waiting[x] && dut.u_buffer.next_valid[x]) begin
          waiting[x] = 1'b1;
          arrival[x] = cycle + 1;
          counted_from[x] = cycle + 1;
          for (int y = 0; y < WORDS; y++) begin
            passes[x][y] = 0;
          end
        end
      end
      cycle++;
    end
  end

  // phases
  task automatic start_phase();
    write_backs = 0;
    longest_wait = 0;
    most_passes = 0;
    passed_word = 0;
    passing_word = 0;
    passed_arrival = -1;
    passed_wait = 0;
    misses = 0;
  endtask

  task automatic idle_inputs();
    op_valid = 1'b0;
    chk_valid = 1'b0;
  endtask

  task automatic drain(string phase);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    @(negedge clk);
    idle_inputs();
    while (quiet < 4) begin
      @(negedge clk);
      waited++;
      quiet = busy ? 0 : quiet + 1;
      if (waited > 1000) begin
        $display("FAIL %s: busy still high %0d cycles after the traffic", phase, waited);
        failures++;
        return;
      end
    end
  endtask

  task automatic report(string phase, int cycles);
    $display("%s: %0d cycles, %0d write-backs, longest wait %0d, most passes %0d (word %0d by word %0d)", phase,
             cycles, write_backs, longest_wait, most_passes, passed_word, passing_word);
    if (most_passes > pass_limit) begin
      failures++;
      $display("FAIL %s: word %0d waited %0d cycles, passed %0d times by word %0d (%0d passes over the limit)", phase,
               passed_word, passed_wait, most_passes, passing_word, misses);
    end
  endtask

  task automatic send_op(int bank, int word);
    op_valid = 1'b1;
    op_sa = SA_BITS'(word * 4 + bank);
    op_clear_all = 1'b0;
    op_clear_from = 6'(rand_below(64));
    op_clear_count = 7'(rand_below(3));
    op_set = 1'b1;
    op_set_bit = 6'(rand_below(64));
    op_free = 1'b0;
    op_free_slot = '0;
  endtask

  // crafted traffic
  // three bank 1 words lead, then banks 2 1 3 1 0 1 repeat. Every operation takes a fresh word, and the lead words
  // are kept out of the later ones so that no operation merges into a word that waits.
  task automatic crafted(int cycles);
    int pattern [6];
    int next_word [4];
    int sent;
    int bank;
    pattern = '{2, 1, 3, 1, 0, 1};
    next_word = '{0, 0, 0, 0};
    sent = 0;
    start_phase();
    repeat (cycles) begin
      @(negedge clk);
      idle_inputs();
      if (credits > 0) begin
        if (sent < 3) begin
          send_op(1, 255 - sent);
        end else begin
          bank = pattern[(sent - 3) % 6];
          send_op(bank, next_word[bank]);
          next_word[bank] = (next_word[bank] + 1) % 253;
        end
        sent++;
      end
    end
    drain("crafted");
    report("crafted", cycles);
  endtask

  // random traffic
  task automatic random_traffic(string phase, int cycles, int op_percent, int pool, int bank_one_percent,
                                int check_percent, logic [3:0] check_banks);
    start_phase();
    repeat (cycles) begin
      @(negedge clk);
      idle_inputs();
      if (credits > 0 && chance(op_percent)) begin
        send_op(chance(bank_one_percent) ? 1 : rand_below(4), rand_below(pool));
        if (chance(10)) begin
          op_clear_count = 7'd0;
          op_set = 1'b0;
        end
      end
      if (chance(check_percent)) begin
        int bank;
        do begin
          bank = rand_below(4);
        end while (!check_banks[bank]);
        chk_valid = 1'b1;
        chk_class = chance(85) ? CLASS_WINDOW : 3'(rand_below(5));
        chk_sa = SA_BITS'(rand_below(256) * 4 + bank);
        chk_bit_index = 6'(rand_below(64));
      end
    end
    drain(phase);
    report(phase, cycles);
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
    if (!$value$plusargs("pass_limit=%d", pass_limit)) begin
      pass_limit = 1;
    end
    rand_state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    $display("seed %0d, %0d crafted cycles, pass limit %0d", seed, cycles, pass_limit);
    failures = 0;
    cycle = 0;
    for (int x = 0; x < WORDS; x++) begin
      waiting[x] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      eligible_at[k] = '0;
    end
    rst_n = 1'b0;
    idle_inputs();
    chk_sa = '0;
    chk_bit_index = '0;
    chk_class = '0;
    op_sa = '0;
    op_clear_all = 1'b0;
    op_clear_from = '0;
    op_clear_count = '0;
    op_set = 1'b0;
    op_set_bit = '0;
    op_free = 1'b0;
    op_free_slot = '0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (ready);

    crafted(cycles);
    random_traffic("many words, bank 1 heavy", cycles / 4, 100, 256, 50, 0, 4'b1111);
    random_traffic("few words", cycles / 4, 100, 4, 0, 0, 4'b1111);
    random_traffic("checks on every bank", cycles / 4, 80, 32, 25, 40, 4'b1111);
    random_traffic("checks on banks 2 and 3", cycles / 4, 100, 64, 25, 60, 4'b1100);

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d phases missed", failures);
    end
    $finish;
  end

endmodule
