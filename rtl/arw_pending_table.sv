module arw_pending_table
  import arw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 chk_valid,
  input  logic [SA_BITS-1:0]   chk_sa,
  input  logic [GEN_BITS-1:0]  chk_gen,
  input  logic [63:0]          chk_esn,
  input  logic [2:0]           chk_class,
  input  logic                 chk_bit,

  output logic                 rsp_valid,
  output logic [2:0]           rsp_code,
  output logic [SLOT_BITS-1:0] rsp_slot,
  output logic [SLOT_BITS-1:0] rsp_ref,
  output logic                 rsp_epoch,

  input  logic [3:0]           icv_valid,
  input  logic [4*ICV_BITS-1:0] icv_data,

  output logic                 cmt_valid,
  output logic [SA_BITS-1:0]   cmt_sa,
  output logic [GEN_BITS-1:0]  cmt_gen,
  output logic [63:0]          cmt_esn,
  output logic [SLOT_BITS-1:0] cmt_slot,
  input  logic                 cmt_credit,

  input  logic                 free_valid,
  input  logic [SLOT_BITS-1:0] free_slot,

  output logic [2:0]           wait_credit_return,
  output logic [2:0]           slot_credit_return,

  output logic [31:0]          icv_pass_total,
  output logic [31:0]          icv_fail_total,
  output logic [31:0]          orphan_total,
  output logic                 busy
);

  localparam int N = SLOT_ENTRIES;
  localparam int CREDIT_BITS = $clog2(COMMIT_FIFO_DEPTH + 1);

  // slot table
  logic [N-1:0]                slot_waiting;
  logic [N-1:0]                slot_passed;
  logic [N-1:0]                slot_epoch;
  logic [N-1:0]                slot_issued;
  logic [N-1:0][SA_BITS-1:0]   slot_sa;
  logic [N-1:0][GEN_BITS-1:0]  slot_gen;
  logic [N-1:0][63:0]          slot_esn;
  logic [N-1:0]                slot_live;
  logic [N-1:0]                slot_free;

  assign slot_live = slot_waiting | slot_passed;
  assign slot_free = ~slot_live;

  // in-flight compare (edge 7)
  logic                        cmp_valid;
  logic [2:0]                  cmp_class;
  logic [SA_BITS-1:0]          cmp_sa;
  logic [GEN_BITS-1:0]         cmp_gen;
  logic [63:0]                 cmp_esn;
  logic [N-1:0]                cmp_match;
  logic                        cmp_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= chk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_class <= '0;
      cmp_sa <= '0;
      cmp_gen <= '0;
      cmp_esn <= '0;
    end else begin
      cmp_class <= chk_class;
      cmp_sa <= chk_sa;
      cmp_gen <= chk_gen;
      cmp_esn <= chk_esn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_match <= '0;
      cmp_ahead <= 1'b0;
    end else begin
      for (int s = 0; s < N; s++) begin
        cmp_match[s] <= slot_live[s] && (slot_sa[s] == chk_sa) && (slot_gen[s] == chk_gen) && (slot_esn[s] == chk_esn);
      end
      // the check one stage ahead writes its slot only at this edge
      cmp_ahead <= (cmp_sa == chk_sa) && (cmp_gen == chk_gen) && (cmp_esn == chk_esn);
    end
  end

  // youngest waiting copy
  logic                        rsp_alloc;
  logic [N-1:0]                waiting_hit;
  logic [N-1:0]                passed_hit;
  logic [N-1:0]                youngest_hit;
  logic [N-1:0]                alloc_candidate;
  logic                        ahead_hit;
  logic [N-1:0]                issue_candidate;
  logic [N-1:0]                issue_pick;

  // hits use the state after edge 7, so a copy whose ICV passed at edge 7 makes a duplicate
  assign waiting_hit = cmp_match & slot_waiting;
  assign passed_hit = cmp_match & slot_passed;
  assign ahead_hit = cmp_ahead && rsp_alloc;

  arw_age_matrix #(
    .ENTRIES(N)
  ) u_age (
    .clk        (clk),
    .rst_n      (rst_n),
    .alloc      (alloc_candidate),
    .candidates     (waiting_hit),
    .youngest       (youngest_hit),
    .old_candidates (issue_candidate),
    .oldest         (issue_pick)
  );

  // lowest free and lowest passed match
  logic [SLOT_BITS-1:0]        free_index;
  logic [SLOT_BITS-1:0]        passed_index;
  logic [SLOT_BITS-1:0]        youngest_index;

  always_comb begin
    free_index = '0;
    passed_index = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        free_index = SLOT_BITS'(s);
      end
      if (passed_hit[s]) begin
        passed_index = SLOT_BITS'(s);
      end
    end
  end

  always_comb begin
    youngest_index = '0;
    for (int s = 0; s < N; s++) begin
      if (youngest_hit[s]) begin
        youngest_index = youngest_index | SLOT_BITS'(s);
      end
    end
  end

  // verdict (edge 8)
  logic                        checking;
  logic                        window_class;
  logic                        passed_copy;
  logic                        waiting_copy;
  logic                        base_alloc;
  logic [2:0]                  class_code;
  logic [SLOT_BITS-1:0]        copy_ref;
  logic                        free_epoch;
  logic [1:0]                  alloc_by_bit;
  logic [1:0][2:0]             code_by_bit;
  logic [1:0][SLOT_BITS-1:0]   ref_by_bit;
  logic                        alloc;

  assign window_class = (cmp_class == CLASS_WINDOW);
  assign checking = (cmp_class == CLASS_AHEAD) || window_class;
  assign passed_copy = |passed_hit;
  assign waiting_copy = ahead_hit || (|waiting_hit);
  assign base_alloc = cmp_valid && checking && !passed_copy;
  assign copy_ref = ahead_hit ? rsp_slot : youngest_index;
  assign free_epoch = |(alloc_candidate & slot_epoch);

  always_comb begin
    case (cmp_class)
      CLASS_TOO_OLD: class_code = CODE_TOO_OLD;
      CLASS_SA_INVALID: class_code = CODE_SA_INVALID;
      default: class_code = CODE_MALFORMED;
    endcase
  end

  // both outcomes are prepared and the window bit, which arrives late, selects one
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      alloc_by_bit[b] = base_alloc && !(window_class && b == 1);
      if (!checking) begin
        code_by_bit[b] = class_code;
        ref_by_bit[b] = '0;
      end else if (passed_copy) begin
        code_by_bit[b] = CODE_DUPLICATE;
        ref_by_bit[b] = passed_index;
      end else if (window_class && b == 1) begin
        code_by_bit[b] = CODE_DUPLICATE;
        ref_by_bit[b] = '0;
      end else if (waiting_copy) begin
        code_by_bit[b] = CODE_CONDITIONAL;
        ref_by_bit[b] = copy_ref;
      end else begin
        code_by_bit[b] = CODE_NEW;
        ref_by_bit[b] = free_index;
      end
    end
  end

  assign alloc = alloc_by_bit[chk_bit];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_alloc <= 1'b0;
      rsp_code <= CODE_NEW;
      rsp_slot <= '0;
      rsp_ref <= '0;
      rsp_epoch <= 1'b0;
    end else begin
      rsp_valid <= cmp_valid;
      rsp_alloc <= alloc;
      rsp_code <= code_by_bit[chk_bit];
      rsp_slot <= alloc ? free_index : '0;
      rsp_ref <= ref_by_bit[chk_bit];
      rsp_epoch <= alloc && !free_epoch;
    end
  end

  // icv lookup (edge Y+3)
  logic [N-1:0]                slot_pass;
  logic [N-1:0]                slot_fail;
  logic [2:0]                  pass_count;
  logic [2:0]                  fail_count;
  logic [2:0]                  orphan_count;

  arw_pending_icv u_icv (
    .icv_valid    (icv_valid),
    .icv_data     (icv_data),
    .slot_waiting (slot_waiting),
    .slot_epoch   (slot_epoch),
    .slot_pass    (slot_pass),
    .slot_fail    (slot_fail),
    .pass_count   (pass_count),
    .fail_count   (fail_count),
    .orphan_count (orphan_count)
  );

  // free by stripe operation (edge m+4)
  logic [N-1:0]                slot_release;

  always_comb begin
    slot_release = '0;
    for (int s = 0; s < N; s++) begin
      slot_release[s] = free_valid && (free_slot == SLOT_BITS'(s)) && slot_passed[s];
    end
  end

  // commit select
  logic [CREDIT_BITS-1:0]      commit_credits;
  logic [SLOT_BITS-1:0]        issue_index;
  logic                        issue_go;
  logic                        issue_valid;
  logic [N-1:0]                issue_onehot;
  logic [SLOT_BITS-1:0]        issue_slot;

  // the oldest passed slot not yet issued goes first (the age matrix above gives issue_pick), so that a passed
  // commit waits only for the passed slots allocated before it
  assign issue_candidate = slot_passed & ~slot_issued;

  always_comb begin
    issue_index = '0;
    for (int s = 0; s < N; s++) begin
      if (issue_pick[s]) begin
        issue_index = issue_index | SLOT_BITS'(s);
      end
    end
  end

  assign issue_go = (|issue_candidate) && (commit_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_credits <= CREDIT_BITS'(COMMIT_FIFO_DEPTH);
      issue_valid <= 1'b0;
      issue_onehot <= '0;
      issue_slot <= '0;
    end else begin
      commit_credits <= commit_credits - CREDIT_BITS'(issue_go) + CREDIT_BITS'(cmt_credit);
      issue_valid <= issue_go;
      issue_onehot <= issue_pick;
      issue_slot <= issue_index;
    end
  end

  // slot state
  assign alloc_candidate = (cmp_valid && checking) ? (slot_free & ~(slot_free - 1'b1)) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_waiting <= '0;
      slot_passed <= '0;
      slot_epoch <= '0;
      slot_issued <= '0;
    end else begin
      for (int s = 0; s < N; s++) begin
        if (alloc && alloc_candidate[s]) begin
          slot_waiting[s] <= 1'b1;
          slot_epoch[s] <= !slot_epoch[s];
        end else if (slot_pass[s] || slot_fail[s]) begin
          slot_waiting[s] <= 1'b0;
        end

        if (slot_pass[s]) begin
          slot_passed[s] <= 1'b1;
          slot_issued[s] <= 1'b0;
        end else if (slot_release[s]) begin
          slot_passed[s] <= 1'b0;
        end else if (issue_go && issue_pick[s]) begin
          slot_issued[s] <= 1'b1;
        end
      end
    end
  end

  // the lowest free slot takes the fields and the youngest age of every check, allocating or not, which keeps
  // the late window bit off these enables. a free slot is never compared, so the extra writes are harmless
  // and the fields need no reset.
  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (alloc_candidate[s]) begin
        slot_sa[s] <= cmp_sa;
        slot_gen[s] <= cmp_gen;
        slot_esn[s] <= cmp_esn;
      end
    end
  end

  // commit issue, an and-or select on the registered pick
  logic [SA_BITS-1:0]          issue_sa;
  logic [GEN_BITS-1:0]         issue_gen;
  logic [63:0]                 issue_esn;

  always_comb begin
    issue_sa = '0;
    issue_gen = '0;
    issue_esn = '0;
    for (int s = 0; s < N; s++) begin
      issue_sa = issue_sa | (slot_sa[s] & {SA_BITS{issue_onehot[s]}});
      issue_gen = issue_gen | (slot_gen[s] & {GEN_BITS{issue_onehot[s]}});
      issue_esn = issue_esn | (slot_esn[s] & {64{issue_onehot[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_valid <= 1'b0;
      cmt_sa <= '0;
      cmt_gen <= '0;
      cmt_esn <= '0;
      cmt_slot <= '0;
    end else begin
      cmt_valid <= issue_valid;
      if (issue_valid) begin
        cmt_sa <= issue_sa;
        cmt_gen <= issue_gen;
        cmt_esn <= issue_esn;
        cmt_slot <= issue_slot;
      end
    end
  end

  // credits to admission
  logic                        release_any;

  assign release_any = |slot_release;

  logic [1:0][2:0]             wait_return_by_bit;
  logic [1:0][2:0]             slot_return_by_bit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      wait_return_by_bit[b] = pass_count + fail_count + 3'(cmp_valid && !alloc_by_bit[b]);
      slot_return_by_bit[b] = fail_count + 3'(release_any) + 3'(cmp_valid && !alloc_by_bit[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_credit_return <= '0;
      slot_credit_return <= '0;
    end else begin
      wait_credit_return <= wait_return_by_bit[chk_bit];
      slot_credit_return <= slot_return_by_bit[chk_bit];
    end
  end

  // icv counters
  logic [2:0]                  pass_events;
  logic [2:0]                  fail_events;
  logic [2:0]                  orphan_events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_events <= '0;
      fail_events <= '0;
      orphan_events <= '0;
      icv_pass_total <= '0;
      icv_fail_total <= '0;
      orphan_total <= '0;
    end else begin
      pass_events <= pass_count;
      fail_events <= fail_count;
      orphan_events <= orphan_count;
      icv_pass_total <= icv_pass_total + 32'(pass_events);
      icv_fail_total <= icv_fail_total + 32'(fail_events);
      orphan_total <= orphan_total + 32'(orphan_events);
    end
  end

  assign busy = (|slot_live) || chk_valid || cmp_valid || rsp_valid || (|icv_valid) || issue_valid || cmt_valid || (wait_credit_return != '0) || (slot_credit_return != '0) || (pass_events != '0) || (fail_events != '0) || (orphan_events != '0);

`ifndef SYNTHESIS
  // The checks start once a reset has been held at this unit for six edges in a row. A simulation from a random start
  // clocks it before the pipelined reset arrives, and the random values of the reset pipeline can show
  // a reset of up to three edges that leaves other registers unreset. Synthesis reads neither the flag nor the checks.
  logic [2:0] reset_edges = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 3'(reset_edges != 3'd7);
      reset_seen <= reset_seen | (reset_edges >= 3'd5);
    end else begin
      reset_edges <= '0;
    end
  end

  // checks of the admission and commit protocols
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(cmp_valid && checking) || (|slot_free));
      assert (!free_valid || slot_release != '0);
      assert (!(cmt_credit && commit_credits == CREDIT_BITS'(COMMIT_FIFO_DEPTH)));
    end
  end
`endif

endmodule
