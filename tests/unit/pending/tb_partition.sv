module tb_partition;
  import arw_pkg::*;

  localparam int N = SLOT_ENTRIES;
  localparam int FREE = 0;
  localparam int WAITING = 1;
  localparam int PASSED = 2;

  logic clk = 1'b0;
  always #5 clk = !clk;

  int cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;

  int errors = 0;

  // stimulus, driven on the falling edge
  logic                    rst_n;
  logic                    fe_in_valid;
  logic [FE_DESC_BITS-1:0] fe_in_desc;
  logic                    chk_valid;
  logic [SA_BITS-1:0]      chk_sa;
  logic [GEN_BITS-1:0]     chk_gen;
  logic [63:0]             chk_esn;
  logic [2:0]              chk_class;
  logic [3:0]              icv_valid;
  logic [63:0]             icv_data;
  logic                    cmt_credit;
  logic                    op_valid;
  logic [SA_BITS-1:0]      op_sa;
  logic                    op_clear_all;
  logic [5:0]              op_clear_from;
  logic [6:0]              op_clear_count;
  logic                    op_set;
  logic [5:0]              op_set_bit;
  logic                    op_free;
  logic [SLOT_BITS-1:0]    op_free_slot;
  logic [2:0]              cnt_sel;

  logic [PART_CHAINS-1:0]  scan_out;
  logic                    fe_out_valid;
  logic                    fe_out_malformed;
  logic [SA_BITS-1:0]      fe_out_sa;
  logic [31:0]             fe_out_seq;
  logic                    rsp_valid;
  logic [2:0]              rsp_code;
  logic [SLOT_BITS-1:0]    rsp_slot;
  logic [SLOT_BITS-1:0]    rsp_ref;
  logic                    rsp_epoch;
  logic                    cmt_valid;
  logic [SA_BITS-1:0]      cmt_sa;
  logic [GEN_BITS-1:0]     cmt_gen;
  logic [63:0]             cmt_esn;
  logic [SLOT_BITS-1:0]    cmt_slot;
  logic                    op_credit;
  logic [2:0]              wait_credit_return;
  logic [2:0]              slot_credit_return;
  logic                    busy;
  logic                    ready;
  logic [31:0]             cnt_value;

  arw_partition dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out),
    .fe_in_valid        (fe_in_valid),
    .fe_in_desc         (fe_in_desc),
    .fe_out_valid       (fe_out_valid),
    .fe_out_malformed   (fe_out_malformed),
    .fe_out_sa          (fe_out_sa),
    .fe_out_seq         (fe_out_seq),
    .chk_valid          (chk_valid),
    .chk_sa             (chk_sa),
    .chk_gen            (chk_gen),
    .chk_esn            (chk_esn),
    .chk_class          (chk_class),
    .rsp_valid          (rsp_valid),
    .rsp_code           (rsp_code),
    .rsp_slot           (rsp_slot),
    .rsp_ref            (rsp_ref),
    .rsp_epoch          (rsp_epoch),
    .icv_valid          (icv_valid),
    .icv_data           (icv_data),
    .cmt_valid          (cmt_valid),
    .cmt_sa             (cmt_sa),
    .cmt_gen            (cmt_gen),
    .cmt_esn            (cmt_esn),
    .cmt_slot           (cmt_slot),
    .cmt_credit         (cmt_credit),
    .op_valid           (op_valid),
    .op_sa              (op_sa),
    .op_clear_all       (op_clear_all),
    .op_clear_from      (op_clear_from),
    .op_clear_count     (op_clear_count),
    .op_set             (op_set),
    .op_set_bit         (op_set_bit),
    .op_free            (op_free),
    .op_free_slot       (op_free_slot),
    .op_credit          (op_credit),
    .wait_credit_return (wait_credit_return),
    .slot_credit_return (slot_credit_return),
    .busy               (busy),
    .ready              (ready),
    .cnt_sel            (cnt_sel),
    .cnt_value          (cnt_value)
  );

  // reference model, one step per rising edge
  int                   m_state [N];
  logic [SA_BITS-1:0]   m_sa [N];
  logic [GEN_BITS-1:0]  m_gen [N];
  logic [63:0]          m_esn [N];
  logic                 m_epoch [N];
  logic                 m_issued [N];
  longint               m_serial [N];
  longint               serial;
  logic [63:0]          m_window [1024];

  logic                 s6_valid;
  logic [SA_BITS-1:0]   s6_sa;
  logic [GEN_BITS-1:0]  s6_gen;
  logic [63:0]          s6_esn;
  logic [2:0]           s6_class;
  logic                 s7_valid;
  logic [SA_BITS-1:0]   s7_sa;
  logic [GEN_BITS-1:0]  s7_gen;
  logic [63:0]          s7_esn;
  logic [2:0]           s7_class;
  logic                 s7_match [N];
  logic                 s7_ahead;
  logic                 s7_was_waiting [N];
  logic                 last_alloc;
  logic [SLOT_BITS-1:0] last_slot;

  logic [3:0]           i_valid;
  logic [63:0]          i_data;

  logic                 o1_valid;
  logic [SA_BITS-1:0]   o1_sa;
  logic                 o1_clear_all;
  logic [5:0]           o1_clear_from;
  logic [6:0]           o1_clear_count;
  logic                 o1_set;
  logic [5:0]           o1_set_bit;
  logic                 o1_free;
  logic [SLOT_BITS-1:0] o1_free_slot;
  logic                 o2_valid;
  logic [SA_BITS-1:0]   o2_sa;
  logic                 o2_clear_all;
  logic [5:0]           o2_clear_from;
  logic [6:0]           o2_clear_count;
  logic                 o2_set;
  logic [5:0]           o2_set_bit;
  logic                 o2_free;
  logic [SLOT_BITS-1:0] o2_free_slot;

  int                   m_credits;
  logic                 m_credit_in;
  logic                 issue_valid;
  int                   issue_slot;

  logic                 e_rsp_valid;
  logic [2:0]           e_rsp_code;
  logic [SLOT_BITS-1:0] e_rsp_slot;
  logic [SLOT_BITS-1:0] e_rsp_ref;
  logic                 e_rsp_epoch;
  logic                 e_cmt_valid;
  logic [SA_BITS-1:0]   e_cmt_sa;
  logic [GEN_BITS-1:0]  e_cmt_gen;
  logic [63:0]          e_cmt_esn;
  logic [SLOT_BITS-1:0] e_cmt_slot;
  int                   e_wait;
  int                   e_slot;
  logic                 f1_valid;
  logic [FE_DESC_BITS-1:0] f1_desc;
  logic                 e_fe_valid;
  logic                 e_fe_malformed;
  logic [SA_BITS-1:0]   e_fe_sa;
  logic [31:0]          e_fe_seq;
  int                   m_desc_total;
  int                   m_malformed_total;
  int                   m_pass_total;
  int                   m_fail_total;
  int                   m_orphan_total;
  int                   cover_code [8];
  int                   cover_ahead;
  int                   cover_several;
  int                   cover_passed_at_7;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < N; s++) begin
        m_state[s] = FREE;
        m_epoch[s] = 1'b0;
        m_issued[s] = 1'b0;
        m_serial[s] = 0;
      end
      for (int w = 0; w < 1024; w++) m_window[w] = '0;
      serial = 0;
      s6_valid = 1'b0;
      s7_valid = 1'b0;
      last_alloc = 1'b0;
      last_slot = '0;
      i_valid = '0;
      o1_valid = 1'b0;
      o2_valid = 1'b0;
      m_credits = COMMIT_FIFO_DEPTH;
      m_credit_in = 1'b0;
      issue_valid = 1'b0;
      e_rsp_valid = 1'b0;
      e_cmt_valid = 1'b0;
      e_wait = 0;
      e_slot = 0;
      f1_valid = 1'b0;
      e_fe_valid = 1'b0;
      m_desc_total = 0;
      m_malformed_total = 0;
      m_pass_total = 0;
      m_fail_total = 0;
      m_orphan_total = 0;
      for (int c = 0; c < 8; c++) cover_code[c] = 0;
      cover_ahead = 0;
      cover_several = 0;
      cover_passed_at_7 = 0;
    end else begin
      int  next_state [N];
      bit  checking;
      bit  window_dup;
      bit  passed_any;
      int  passed_low;
      bit  waiting_any;
      int  youngest;
      int  free_low;
      bit  alloc;
      int  applied;
      int  fails;
      bit  release_one;
      int  pick;
      bit  new_match [N];
      bit  new_ahead;
      bit  new_was_waiting [N];

      for (int s = 0; s < N; s++) next_state[s] = m_state[s];

      // verdict at edge 8
      checking = s7_valid && (s7_class == CLASS_AHEAD || s7_class == CLASS_WINDOW);
      window_dup = (s7_class == CLASS_WINDOW) && m_window[s7_sa][s7_esn[7:2]];
      passed_any = 1'b0;
      passed_low = 0;
      waiting_any = 1'b0;
      youngest = -1;
      free_low = -1;
      for (int s = N - 1; s >= 0; s--) begin
        if (s7_match[s] && m_state[s] == PASSED) begin
          passed_any = 1'b1;
          passed_low = s;
        end
        if (m_state[s] == FREE) free_low = s;
      end
      for (int s = 0; s < N; s++) begin
        if (s7_match[s] && m_state[s] == WAITING) begin
          waiting_any = 1'b1;
          if (youngest < 0 || m_serial[s] > m_serial[youngest]) youngest = s;
        end
      end
      if (s7_ahead && last_alloc) begin
        waiting_any = 1'b1;
        youngest = last_slot;
      end
      alloc = checking && !passed_any && !window_dup;
      if (alloc && s7_ahead && last_alloc) cover_ahead++;
      if (alloc && !(s7_ahead && last_alloc)) begin
        int hits;
        hits = 0;
        for (int s = 0; s < N; s++) if (s7_match[s] && m_state[s] == WAITING) hits++;
        if (hits > 1) cover_several++;
      end
      if (checking && free_low < 0) begin
        $display("%0d: model: no free slot", cyc);
        errors++;
      end
      e_rsp_valid = s7_valid;
      e_rsp_slot = '0;
      e_rsp_epoch = 1'b0;
      e_rsp_ref = '0;
      if (!checking) begin
        case (s7_class)
          CLASS_TOO_OLD: e_rsp_code = CODE_TOO_OLD;
          CLASS_SA_INVALID: e_rsp_code = CODE_SA_INVALID;
          default: e_rsp_code = CODE_MALFORMED;
        endcase
      end else if (passed_any) begin
        e_rsp_code = CODE_DUPLICATE;
        e_rsp_ref = SLOT_BITS'(passed_low);
      end else if (window_dup) begin
        e_rsp_code = CODE_DUPLICATE;
      end else begin
        e_rsp_code = waiting_any ? CODE_CONDITIONAL : CODE_NEW;
        e_rsp_slot = SLOT_BITS'(free_low);
        e_rsp_epoch = !m_epoch[free_low];
        e_rsp_ref = waiting_any ? SLOT_BITS'(youngest) : SLOT_BITS'(free_low);
      end

      if (s7_valid) cover_code[e_rsp_code]++;
      for (int s = 0; s < N; s++) begin
        if (checking && s7_match[s] && s7_was_waiting[s] && m_state[s] == PASSED) cover_passed_at_7++;
      end

      // icv lanes in order at Y+3
      applied = 0;
      fails = 0;
      for (int i = 0; i < 4; i++) begin
        if (i_valid[i]) begin
          int  slot;
          bit  pass;
          bit  epoch;
          slot = int'(i_data[16*i+4 +: 5]);
          pass = i_data[16*i];
          epoch = i_data[16*i+1];
          if (slot < N && next_state[slot] == WAITING && m_state[slot] == WAITING && m_epoch[slot] == epoch) begin
            next_state[slot] = pass ? PASSED : FREE;
            applied++;
            if (pass) begin
              m_pass_total++;
            end else begin
              fails++;
              m_fail_total++;
            end
          end else begin
            m_orphan_total++;
          end
        end
      end

      // release at m+4
      release_one = 1'b0;
      if (o2_valid && o2_free) begin
        if (m_state[o2_free_slot] == PASSED) begin
          next_state[o2_free_slot] = FREE;
          release_one = 1'b1;
        end else begin
          $display("%0d: model: release of slot %0d, which has not passed", cyc, o2_free_slot);
          errors++;
        end
      end

      // commit issue
      e_cmt_valid = issue_valid;
      if (issue_valid) begin
        e_cmt_sa = m_sa[issue_slot];
        e_cmt_gen = m_gen[issue_slot];
        e_cmt_esn = m_esn[issue_slot];
        e_cmt_slot = SLOT_BITS'(issue_slot);
      end
      pick = -1;
      for (int s = N - 1; s >= 0; s--) begin
        if (m_state[s] == PASSED && !m_issued[s]) pick = s;
      end
      issue_valid = (pick >= 0) && (m_credits > 0);
      if (issue_valid) begin
        issue_slot = pick;
        m_issued[pick] = 1'b1;
        m_credits--;
      end
      if (m_credit_in) m_credits++;
      m_credit_in = cmt_credit;

      // credits
      e_wait = applied + ((s7_valid && !alloc) ? 1 : 0);
      e_slot = fails + (release_one ? 1 : 0) + ((s7_valid && !alloc) ? 1 : 0);

      // allocation
      if (alloc) begin
        next_state[free_low] = WAITING;
        m_epoch[free_low] = !m_epoch[free_low];
        m_sa[free_low] = s7_sa;
        m_gen[free_low] = s7_gen;
        m_esn[free_low] = s7_esn;
        serial++;
        m_serial[free_low] = serial;
      end
      for (int s = 0; s < N; s++) begin
        if (m_state[s] == WAITING && next_state[s] == PASSED) m_issued[s] = 1'b0;
      end
      last_alloc = alloc;
      last_slot = alloc ? SLOT_BITS'(free_low) : '0;

      // compare at edge 7, against the slots before this edge
      for (int s = 0; s < N; s++) begin
        new_match[s] = (m_state[s] != FREE) && m_sa[s] == s6_sa && m_gen[s] == s6_gen && m_esn[s] == s6_esn;
        new_was_waiting[s] = (m_state[s] == WAITING);
      end
      new_ahead = s7_valid && s7_sa == s6_sa && s7_gen == s6_gen && s7_esn == s6_esn;

      // window changes at m+4
      if (o2_valid) begin
        logic [63:0] word;
        word = m_window[o2_sa];
        if (o2_clear_all) word = '0;
        for (int k = 0; k < 64; k++) begin
          if (k < o2_clear_count) word[6'(o2_clear_from + 6'(k))] = 1'b0;
        end
        if (o2_set) word[o2_set_bit] = 1'b1;
        m_window[o2_sa] = word;
      end

      for (int s = 0; s < N; s++) m_state[s] = next_state[s];

      // pipeline shift
      s7_valid = s6_valid;
      s7_sa = s6_sa;
      s7_gen = s6_gen;
      s7_esn = s6_esn;
      s7_class = s6_class;
      for (int s = 0; s < N; s++) s7_match[s] = new_match[s];
      for (int s = 0; s < N; s++) s7_was_waiting[s] = new_was_waiting[s];
      s7_ahead = new_ahead;
      s6_valid = chk_valid;
      if (chk_valid) begin
        s6_sa = chk_sa;
        s6_gen = chk_gen;
        s6_esn = chk_esn;
        s6_class = chk_class;
      end
      i_valid = icv_valid;
      i_data = icv_data;
      o2_valid = o1_valid;
      o2_sa = o1_sa;
      o2_clear_all = o1_clear_all;
      o2_clear_from = o1_clear_from;
      o2_clear_count = o1_clear_count;
      o2_set = o1_set;
      o2_set_bit = o1_set_bit;
      o2_free = o1_free;
      o2_free_slot = o1_free_slot;
      o1_valid = op_valid;
      o1_sa = op_sa;
      o1_clear_all = op_clear_all;
      o1_clear_from = op_clear_from;
      o1_clear_count = op_clear_count;
      o1_set = op_set;
      o1_set_bit = op_set_bit;
      o1_free = op_free;
      o1_free_slot = op_free_slot;

      // front end
      e_fe_valid = f1_valid;
      if (f1_valid) begin
        e_fe_malformed = !(f1_desc[43] && f1_desc[42]);
        e_fe_sa = f1_desc[41:32];
        e_fe_seq = f1_desc[31:0];
        m_desc_total++;
        if (e_fe_malformed) m_malformed_total++;
      end
      f1_valid = fe_in_valid;
      f1_desc = fe_in_desc;
    end
  end

  // hand-written expectations, by cycle
  int hand_code [int];
  int hand_slot [int];
  int hand_ref [int];
  int hand_epoch [int];
  int hand_wait [int];
  int hand_slot_credit [int];

  task automatic expect_verdict(input int code, input int slot, input int ref_slot, input int epoch);
    hand_code[cyc + 3] = code;
    hand_slot[cyc + 3] = slot;
    hand_ref[cyc + 3] = ref_slot;
    hand_epoch[cyc + 3] = epoch;
  endtask

  task automatic expect_credits(input int at, input int wait_count, input int slot_count);
    hand_wait[at] = wait_count;
    hand_slot_credit[at] = slot_count;
  endtask

  // compare on the falling edge
  int commits_seen = 0;
  int commits_total = 0;
  int checked_verdicts = 0;
  int hand_checked = 0;

  always @(negedge clk) begin
    if (rst_n && cyc > 2) begin
      if (rsp_valid !== e_rsp_valid || (e_rsp_valid && (rsp_code !== e_rsp_code || rsp_slot !== e_rsp_slot || rsp_ref !== e_rsp_ref || rsp_epoch !== e_rsp_epoch))) begin
        $display("%0d: verdict %b code %0d slot %0d ref %0d epoch %b, model %b code %0d slot %0d ref %0d epoch %b", cyc, rsp_valid, rsp_code, rsp_slot, rsp_ref, rsp_epoch, e_rsp_valid, e_rsp_code, e_rsp_slot, e_rsp_ref, e_rsp_epoch);
        errors++;
      end
      if (rsp_valid) checked_verdicts++;
      if (hand_code.exists(cyc)) begin
        hand_checked++;
        if (!rsp_valid || rsp_code !== 3'(hand_code[cyc]) || rsp_slot !== SLOT_BITS'(hand_slot[cyc]) || rsp_ref !== SLOT_BITS'(hand_ref[cyc]) || rsp_epoch !== 1'(hand_epoch[cyc])) begin
          $display("%0d: verdict %b code %0d slot %0d ref %0d epoch %b, expected code %0d slot %0d ref %0d epoch %0d", cyc, rsp_valid, rsp_code, rsp_slot, rsp_ref, rsp_epoch, hand_code[cyc], hand_slot[cyc], hand_ref[cyc], hand_epoch[cyc]);
          errors++;
        end
      end
      if (cmt_valid !== e_cmt_valid || (e_cmt_valid && (cmt_sa !== e_cmt_sa || cmt_gen !== e_cmt_gen || cmt_esn !== e_cmt_esn || cmt_slot !== e_cmt_slot))) begin
        $display("%0d: commit %b slot %0d sa %0d esn %h, model %b slot %0d sa %0d esn %h", cyc, cmt_valid, cmt_slot, cmt_sa, cmt_esn, e_cmt_valid, e_cmt_slot, e_cmt_sa, e_cmt_esn);
        errors++;
      end
      if (cmt_valid) begin
        commits_seen++;
        commits_total++;
      end
      if (int'(wait_credit_return) != e_wait || int'(slot_credit_return) != e_slot) begin
        $display("%0d: credits wait %0d slot %0d, model %0d %0d", cyc, wait_credit_return, slot_credit_return, e_wait, e_slot);
        errors++;
      end
      if (hand_wait.exists(cyc) && (int'(wait_credit_return) != hand_wait[cyc] || int'(slot_credit_return) != hand_slot_credit[cyc])) begin
        $display("%0d: credits wait %0d slot %0d, expected %0d %0d", cyc, wait_credit_return, slot_credit_return, hand_wait[cyc], hand_slot_credit[cyc]);
        errors++;
      end
      if (fe_out_valid !== e_fe_valid || (e_fe_valid && (fe_out_malformed !== e_fe_malformed || fe_out_sa !== e_fe_sa || fe_out_seq !== e_fe_seq))) begin
        $display("%0d: front end %b %b %0d %h, model %b %b %0d %h", cyc, fe_out_valid, fe_out_malformed, fe_out_sa, fe_out_seq, e_fe_valid, e_fe_malformed, e_fe_sa, e_fe_seq);
        errors++;
      end
      if (scan_out !== '0) begin
        $display("%0d: scan_out not zero", cyc);
        errors++;
      end
    end
  end

  // drivers
  task automatic step(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      fe_in_valid = 1'b0;
      chk_valid = 1'b0;
      icv_valid = '0;
      op_valid = 1'b0;
      cmt_credit = 1'b0;
    end
  endtask

  task automatic drive_check(input int sa, input int gen, input logic [63:0] esn, input logic [2:0] cls);
    chk_valid = 1'b1;
    chk_sa = SA_BITS'(sa);
    chk_gen = GEN_BITS'(gen);
    chk_esn = esn;
    chk_class = cls;
  endtask

  task automatic drive_icv(input int lane, input int slot, input int epoch, input int pass);
    icv_valid[lane] = 1'b1;
    icv_data[16*lane +: 16] = {7'h0, 5'(slot), 2'b01, 1'(epoch), 1'(pass)};
  endtask

  task automatic drive_op(input int sa, input int set_bit, input int free, input int slot);
    op_valid = 1'b1;
    op_sa = SA_BITS'(sa);
    op_clear_all = 1'b0;
    op_clear_from = '0;
    op_clear_count = '0;
    op_set = 1'b1;
    op_set_bit = 6'(set_bit);
    op_free = 1'(free);
    op_free_slot = SLOT_BITS'(slot);
  endtask

  task automatic read_counter(input int sel, output int value);
    cnt_sel = 3'(sel);
    step(3);
    value = int'(cnt_value);
  endtask

  task automatic check_counter(input int sel, input int expected, input string name);
    int value;
    read_counter(sel, value);
    if (value != expected) begin
      $display("%0d: counter %s %0d, expected %0d", cyc, name, value, expected);
      errors++;
    end
  endtask

  task automatic return_commit_credits();
    while (commits_seen > 0) begin
      cmt_credit = 1'b1;
      commits_seen--;
      step();
    end
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    step(8);
    while (busy && guard < 200) begin
      step();
      guard++;
    end
  endtask

  localparam logic [63:0] A = 64'h0000_0001_0000_0010;
  localparam logic [63:0] B = 64'h0000_0001_0000_0011;
  localparam logic [63:0] X = 64'h0000_0000_0000_0100;
  localparam logic [63:0] Y = 64'h0000_0000_0000_0200;

  initial begin
    int seed;
    int value;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    rst_n = 1'b0;
    fe_in_valid = 1'b0;
    fe_in_desc = '0;
    chk_valid = 1'b0;
    chk_sa = '0;
    chk_gen = '0;
    chk_esn = '0;
    chk_class = '0;
    icv_valid = '0;
    icv_data = '0;
    cmt_credit = 1'b0;
    op_valid = 1'b0;
    op_sa = '0;
    op_clear_all = 1'b0;
    op_clear_from = '0;
    op_clear_count = '0;
    op_set = 1'b0;
    op_set_bit = '0;
    op_free = 1'b0;
    op_free_slot = '0;
    cnt_sel = '0;
    step(6);
    rst_n = 1'b1;
    step();
    while (!ready) step();
    step(2);

    // allocation and copies through the table
    drive_check(5, 1, A, CLASS_AHEAD);
    expect_verdict(CODE_NEW, 0, 0, 1);
    step();
    drive_check(5, 1, B, CLASS_AHEAD);
    expect_verdict(CODE_NEW, 1, 1, 1);
    step(3);
    drive_check(5, 1, A, CLASS_WINDOW);
    expect_verdict(CODE_CONDITIONAL, 2, 0, 1);
    step(3);
    drive_check(5, 1, A, CLASS_WINDOW);
    expect_verdict(CODE_CONDITIONAL, 3, 2, 1);
    step();
    drive_check(5, 2, A, CLASS_AHEAD);
    expect_verdict(CODE_NEW, 4, 4, 1);
    step();
    drive_check(6, 1, A, CLASS_AHEAD);
    expect_verdict(CODE_NEW, 5, 5, 1);
    step();
    drive_check(5, 1, A ^ 64'h0000_0100_0000_0000, CLASS_AHEAD);
    expect_verdict(CODE_NEW, 6, 6, 1);
    step();

    // copies one and two stages apart
    drive_check(7, 0, X, CLASS_AHEAD);
    expect_verdict(CODE_NEW, 7, 7, 1);
    step();
    drive_check(7, 0, X, CLASS_AHEAD);
    expect_verdict(CODE_CONDITIONAL, 8, 7, 1);
    step();
    drive_check(7, 0, X, CLASS_WINDOW);
    expect_verdict(CODE_CONDITIONAL, 9, 8, 1);
    step();
    drive_check(7, 0, X, CLASS_AHEAD);
    expect_verdict(CODE_CONDITIONAL, 10, 9, 1);
    step(2);
    drive_check(7, 0, X, CLASS_AHEAD);
    expect_verdict(CODE_CONDITIONAL, 11, 10, 1);
    step();

    // a copy ahead that did not allocate does not count
    drive_check(7, 0, Y, CLASS_MALFORMED);
    expect_verdict(CODE_MALFORMED, 0, 0, 0);
    expect_credits(cyc + 3, 1, 1);
    step();
    drive_check(7, 0, Y, CLASS_AHEAD);
    expect_verdict(CODE_NEW, 12, 12, 1);
    expect_credits(cyc + 3, 0, 0);
    step();
    drive_check(7, 0, Y, CLASS_TOO_OLD);
    expect_verdict(CODE_TOO_OLD, 0, 0, 0);
    step();
    drive_check(7, 0, Y, CLASS_SA_INVALID);
    expect_verdict(CODE_SA_INVALID, 0, 0, 0);
    step(4);

    // four results for one stripe in one cycle
    drive_icv(0, 0, 1, 1);
    drive_icv(1, 1, 1, 0);
    drive_icv(2, 4, 1, 1);
    drive_icv(3, 5, 1, 0);
    expect_credits(cyc + 2, 4, 2);
    step(8);

    // passed copies make duplicates
    drive_check(5, 2, A, CLASS_AHEAD);
    expect_verdict(CODE_DUPLICATE, 0, 4, 0);
    expect_credits(cyc + 3, 1, 1);
    step();
    drive_check(5, 1, A, CLASS_WINDOW);
    expect_verdict(CODE_DUPLICATE, 0, 0, 0);
    step(4);

    // orphans: wrong epoch, free slot, two lanes on one slot, passed slot, slot out of range
    drive_icv(0, 6, 0, 1);
    drive_icv(1, 1, 1, 1);
    drive_icv(2, 7, 1, 1);
    drive_icv(3, 7, 1, 0);
    expect_credits(cyc + 2, 1, 0);
    step();
    drive_icv(0, 4, 1, 1);
    drive_icv(1, 30, 0, 1);
    drive_icv(2, 8, 0, 1);
    drive_icv(3, 8, 1, 0);
    expect_credits(cyc + 2, 1, 1);
    step(6);

    // results around the check's edges 7 and 8
    drive_check(7, 0, Y, CLASS_WINDOW);
    drive_icv(0, 12, 1, 1);
    expect_verdict(CODE_DUPLICATE, 0, 12, 0);
    expect_credits(cyc + 2, 1, 0);
    expect_credits(cyc + 3, 1, 1);
    step(4);
    drive_check(5, 1, A ^ 64'h0000_0100_0000_0000, CLASS_WINDOW);
    expect_verdict(CODE_CONDITIONAL, 1, 6, 0);
    step();
    drive_icv(0, 6, 1, 1);
    step(4);
    drive_check(8, 0, X, CLASS_AHEAD);
    expect_verdict(CODE_NEW, 5, 5, 0);
    step(4);
    drive_check(8, 0, X, CLASS_AHEAD);
    drive_icv(0, 5, 0, 0);
    expect_verdict(CODE_NEW, 5, 5, 1);
    step(4);

    // a slot freed at edge 8 is not taken at edge 8
    drive_check(9, 0, X, CLASS_AHEAD);
    expect_verdict(CODE_NEW, 8, 8, 0);
    step();
    drive_icv(0, 5, 1, 0);
    drive_check(9, 0, Y, CLASS_AHEAD);
    expect_verdict(CODE_NEW, 5, 5, 0);
    step(6);

    // commit credits: four are held after reset
    return_commit_credits();
    step(8);
    return_commit_credits();
    step(8);
    value = commits_total;
    drive_icv(0, 2, 1, 1);
    drive_icv(1, 3, 1, 1);
    drive_icv(2, 9, 1, 1);
    drive_icv(3, 10, 1, 1);
    step();
    drive_icv(0, 11, 1, 1);
    drive_icv(1, 1, 0, 1);
    drive_icv(2, 8, 0, 1);
    step(12);
    if (commits_total - value != 4) begin
      $display("%0d: %0d commits issued with four credits", cyc, commits_total - value);
      errors++;
    end
    cmt_credit = 1'b1;
    commits_seen--;
    step(8);
    if (commits_total - value != 5) begin
      $display("%0d: %0d commits after one more credit", cyc, commits_total - value);
      errors++;
    end
    for (int k = 0; k < 4; k++) begin
      return_commit_credits();
      step(8);
    end

    // release by stripe operation at m+4
    drive_op(7, int'(Y[7:2]), 1, 12);
    drive_check(7, 0, Y, CLASS_WINDOW);
    expect_verdict(CODE_DUPLICATE, 0, 12, 0);
    expect_credits(cyc + 3, 1, 2);
    step();
    drive_check(7, 0, Y, CLASS_WINDOW);
    expect_verdict(CODE_DUPLICATE, 0, 0, 0);
    expect_credits(cyc + 3, 1, 1);
    step(6);

    // fill every slot
    value = 0;
    for (int s = 0; s < N; s++) if (m_state[s] == FREE) value++;
    for (int k = 0; k < value; k++) begin
      drive_check(11, 0, 64'h1000 + 64'(k), CLASS_AHEAD);
      step();
    end
    step(4);
    value = 0;
    for (int s = 0; s < N; s++) if (m_state[s] == FREE) value++;
    if (value != 0) begin
      $display("%0d: %0d slots still free after filling", cyc, value);
      errors++;
    end

    // settle every waiting slot and release every commit
    for (int round = 0; round < 8; round++) begin
      int lane;
      lane = 0;
      for (int s = 0; s < N && lane < 4; s++) begin
        if (m_state[s] == WAITING) begin
          drive_icv(lane, s, int'(m_epoch[s]), s % 3 != 0);
          lane++;
        end
      end
      step(4);
      for (int s = 0; s < N; s++) begin
        if (m_state[s] == PASSED && m_issued[s]) begin
          drive_op(int'(m_sa[s]), int'(m_esn[s][7:2]), 1, s);
          step();
        end
      end
      return_commit_credits();
      step(6);
    end
    wait_idle();
    if (busy) begin
      $display("%0d: busy after every slot was settled", cyc);
      errors++;
    end

    // front end
    fe_in_valid = 1'b1;
    fe_in_desc = {1'b1, 1'b1, 10'd17, 32'h1234_5678};
    step();
    fe_in_valid = 1'b1;
    fe_in_desc = {1'b1, 1'b0, 10'd18, 32'h1234_5679};
    step();
    fe_in_valid = 1'b1;
    fe_in_desc = {1'b0, 1'b1, 10'd19, 32'h1234_567a};
    step(4);

    check_counter(0, m_desc_total, "descriptors");
    check_counter(1, m_malformed_total, "malformed");
    check_counter(2, m_pass_total, "passes");
    check_counter(3, m_fail_total, "fails");
    check_counter(4, m_orphan_total, "orphans");
    if (m_desc_total != 3 || m_malformed_total != 2 || m_orphan_total != 6) begin
      $display("directed totals: descriptors %0d malformed %0d orphans %0d", m_desc_total, m_malformed_total, m_orphan_total);
      errors++;
    end
    $display("directed: %0d verdicts compared, %0d against written expectations", checked_verdicts, hand_checked);

    random_traffic(seed, 20000);

    check_counter(2, m_pass_total, "passes");
    check_counter(3, m_fail_total, "fails");
    check_counter(4, m_orphan_total, "orphans");
    wait_idle();
    if (busy) begin
      $display("%0d: busy after random traffic", cyc);
      errors++;
    end
    $display("random: %0d verdicts compared, passes %0d fails %0d orphans %0d", checked_verdicts, m_pass_total, m_fail_total, m_orphan_total);
    $display("random: codes %0d %0d %0d %0d %0d %0d, copy ahead %0d, several waiting %0d, passed at edge 7 %0d", cover_code[0], cover_code[1], cover_code[2], cover_code[3], cover_code[4], cover_code[5], cover_ahead, cover_several, cover_passed_at_7);
    if (cover_ahead == 0 || cover_several == 0 || cover_passed_at_7 == 0) begin
      $display("random traffic missed a case");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_partition");
    end else begin
      $display("FAIL tb_partition: %0d errors", errors);
    end
    $finish;
  end

  // random traffic as the top would send it
  typedef struct {
    int slot;
    int epoch;
    int pass;
    int due;
  } icv_job_t;

  typedef struct {
    int sa;
    int bit_index;
    int slot;
    int due;
  } op_job_t;

  task automatic random_traffic(input int seed, input int cycles);
    int       wait_credits;
    int       slot_credits;
    icv_job_t icv_jobs [$];
    op_job_t  op_jobs [$];
    int       credit_due [$];
    int       end_cycle;
    int       verdicts;
    int       commits;

    wait_credits = PENDING_ENTRIES;
    slot_credits = SLOT_ENTRIES;
    end_cycle = cyc + cycles;
    verdicts = 0;
    commits = 0;
    while (cyc < end_cycle || icv_jobs.size() != 0 || op_jobs.size() != 0 || credit_due.size() != 0 || busy) begin
      int lane;
      logic [3:0] used;

      // credits returned by the partition, and its outputs
      wait_credits += int'(wait_credit_return);
      slot_credits += int'(slot_credit_return);
      if (rsp_valid && (rsp_code == CODE_NEW || rsp_code == CODE_CONDITIONAL)) begin
        icv_job_t job;
        job.slot = int'(rsp_slot);
        job.epoch = int'(rsp_epoch);
        job.pass = ($urandom_range(99) < 75) ? 1 : 0;
        job.due = cyc + 2 + $urandom_range(40);
        icv_jobs.push_back(job);
        verdicts++;
      end
      if (cmt_valid) begin
        op_job_t job;
        job.sa = int'(cmt_sa);
        job.bit_index = int'(cmt_esn[7:2]);
        job.slot = int'(cmt_slot);
        job.due = cyc + 1 + $urandom_range(8);
        op_jobs.push_back(job);
        credit_due.push_back(cyc + 1 + $urandom_range(6));
        commits++;
        commits_seen--;
      end

      // checks from a small pool, so that copies meet
      if (cyc < end_cycle && wait_credits > 0 && slot_credits > 0 && $urandom_range(99) < 70) begin
        int pick;
        logic [2:0] cls;
        pick = $urandom_range(99);
        cls = pick < 50 ? CLASS_AHEAD : pick < 88 ? CLASS_WINDOW : pick < 92 ? CLASS_TOO_OLD : pick < 96 ? CLASS_SA_INVALID : CLASS_MALFORMED;
        drive_check($urandom_range(3), $urandom_range(1), 64'h0000_0003_0000_0000 + 64'($urandom_range(11) * 4), cls);
        wait_credits--;
        slot_credits--;
      end

      // due icv results on free lanes, sometimes doubled, sometimes stale
      used = '0;
      for (int j = 0; j < icv_jobs.size() && used != 4'hf; j++) begin
        if (icv_jobs[j].due <= cyc) begin
          lane = $urandom_range(3);
          while (used[lane]) lane = (lane + 1) % 4;
          drive_icv(lane, icv_jobs[j].slot, icv_jobs[j].epoch, icv_jobs[j].pass);
          used[lane] = 1'b1;
          if (used != 4'hf && $urandom_range(99) < 5) begin
            while (used[lane]) lane = (lane + 1) % 4;
            drive_icv(lane, icv_jobs[j].slot, icv_jobs[j].epoch, 1 - icv_jobs[j].pass);
            used[lane] = 1'b1;
          end
          icv_jobs.delete(j);
          j--;
        end
      end
      if (used != 4'hf && $urandom_range(99) < 3) begin
        lane = 0;
        while (used[lane]) lane++;
        drive_icv(lane, $urandom_range(31), $urandom_range(1), $urandom_range(1));
      end

      // stripe operations, one per cycle
      if (op_jobs.size() != 0 && op_jobs[0].due <= cyc) begin
        drive_op(op_jobs[0].sa, op_jobs[0].bit_index, 1, op_jobs[0].slot);
        if ($urandom_range(99) < 20) begin
          op_clear_from = 6'($urandom_range(63));
          op_clear_count = 7'($urandom_range(64));
        end
        op_jobs.pop_front();
      end else if ($urandom_range(99) < 3) begin
        drive_op($urandom_range(3), $urandom_range(63), 0, 0);
        op_clear_all = 1'($urandom_range(1));
      end

      // commit credits, one per cycle
      if (credit_due.size() != 0 && credit_due[0] <= cyc) begin
        cmt_credit = 1'b1;
        void'(credit_due.pop_front());
      end

      step();
      if (cyc > end_cycle + 2000) begin
        $display("%0d: random traffic did not drain", cyc);
        errors++;
        break;
      end
    end
    if (wait_credits != PENDING_ENTRIES || slot_credits != SLOT_ENTRIES) begin
      $display("%0d: admission credits %0d %0d after drain", cyc, wait_credits, slot_credits);
      errors++;
    end
    $display("random: %0d slots allocated, %0d commits", verdicts, commits);
    commits_seen = 0;
  endtask

endmodule
