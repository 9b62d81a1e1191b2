module arw_merge
  import arw_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_ready,

  // check override
  input  logic [SA_BITS-1:0]       ovr_sa,
  output logic                     ovr_hit,
  output logic [ENTRY_BITS-1:0]    ovr_entry,

  // check-time fill, and a check of pf_sa that ends in a commit or drop
  input  logic                     pf_check,
  input  logic                     pf_valid,
  input  logic [SA_BITS-1:0]       pf_sa,
  input  logic [ENTRY_BITS-1:0]    pf_entry,

  // association bank access
  output logic                     mb_req,
  output logic                     mb_we,
  output logic [SA_BITS-1:0]       mb_sa,
  output logic [ENTRY_BITS-1:0]    mb_wdata,
  input  logic                     mb_gnt,
  input  logic [ENTRY_BITS-1:0]    mb_rdata,

  // commits
  input  logic [3:0]               cmt_valid,
  input  logic [4*SA_BITS-1:0]     cmt_sa,
  input  logic [4*GEN_BITS-1:0]    cmt_gen,
  input  logic [4*64-1:0]          cmt_esn,
  input  logic [4*SLOT_BITS-1:0]   cmt_slot,
  output logic [3:0]               cmt_credit,

  // stripe operation lanes
  output logic [3:0]               op_valid,
  output logic [4*SA_BITS-1:0]     op_sa,
  output logic [3:0]               op_clear_all,
  output logic [4*6-1:0]           op_clear_from,
  output logic [4*7-1:0]           op_clear_count,
  output logic [3:0]               op_set,
  output logic [4*6-1:0]           op_set_bit,
  output logic [3:0]               op_free,
  output logic [4*SLOT_BITS-1:0]   op_free_slot,
  input  logic [3:0]               op_credit,

  // drop events
  input  logic                     drop_valid,
  input  logic [SA_BITS-1:0]       drop_sa,
  input  logic [GEN_BITS-1:0]      drop_gen,
  input  logic                     drop_too_old,
  output logic                     drop_hold,

  // SA commands
  input  logic                     sa_cmd_valid,
  input  logic [1:0]               sa_cmd_op,
  input  logic [SA_BITS-1:0]       sa_cmd_index,
  input  logic [ENTRY_BITS-1:0]    sa_cmd_data,
  output logic                     sa_cmd_done,
  output logic [ENTRY_BITS-1:0]    sa_rsp_data,

  // counter events
  output logic                     commit_recorded,
  output logic                     commit_released,
  output logic                     busy
);

  localparam int ENTRIES = MERGE_ENTRIES;
  localparam int FIFO_BITS = SLOT_BITS + 64 + GEN_BITS + SA_BITS;
  localparam int FIFO_COUNT_BITS = $clog2(COMMIT_FIFO_DEPTH + 1);
  localparam int DROP_COUNT_WIDTH = $clog2(DROP_QUEUE_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(OP_QUEUE_DEPTH + 1);
  localparam logic [DROP_COUNT_WIDTH-1:0] DROP_HOLD_LEVEL = DROP_COUNT_WIDTH'(DROP_QUEUE_DEPTH - 10);
  localparam logic [1:0] CMD_INSTALL = 2'd2;
  localparam logic [1:0] CMD_REMOVE = 2'd3;

  typedef enum logic [1:0] {
    KIND_COMMIT,
    KIND_DROP,
    KIND_COMMAND
  } kind_t;

  typedef enum logic [2:0] {
    ALLOC_IDLE,
    ALLOC_PICK,
    ALLOC_READ,
    ALLOC_DATA,
    ALLOC_WRITE
  } alloc_state_t;

  function automatic logic [ENTRIES-1:0] first_of(input logic [ENTRIES-1:0] mask);
    first_of = mask & (~mask + 1'b1);
  endfunction

  function automatic logic [ENTRIES-1:0] newest_of(input logic [ENTRIES-1:0] mask, input logic [ENTRIES-1:0][ENTRIES-1:0] order);
    for (int i = 0; i < ENTRIES; i++) begin
      newest_of[i] = mask[i] && (order[i] & mask) == '0;
    end
  endfunction

  function automatic logic [ENTRIES-1:0] oldest_of(input logic [ENTRIES-1:0] mask, input logic [ENTRIES-1:0][ENTRIES-1:0] order);
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_of[i] = mask[i] && (order[i] | ~mask | (ENTRIES'(1) << i)) == '1;
    end
  endfunction

  function automatic logic [ENTRIES-1:0] to_go(input logic [ENTRIES-1:0] mask, input logic [ENTRIES-1:0] keep_mask,
                                               input logic [ENTRIES-1:0] heads_mask, input logic [ENTRIES-1:0] stale_mask,
                                               input logic [ENTRIES-1:0][ENTRIES-1:0] order);
    if (|(mask & ~keep_mask & stale_mask)) begin
      to_go = oldest_of(mask & ~keep_mask & stale_mask, order);
    end else if (|(mask & ~keep_mask)) begin
      to_go = newest_of(mask & ~keep_mask, order);
    end else if (|(mask & ~heads_mask)) begin
      to_go = newest_of(mask & ~heads_mask, order);
    end else begin
      to_go = newest_of(mask, order);
    end
  endfunction

  // buffer state and ports
  logic [ENTRIES-1:0]                 tag_valid;
  logic [ENTRIES-1:0]                 present;
  logic [ENTRIES-1:0]                 dirty;
  logic [ENTRIES-1:0]                 owed;
  logic [ENTRIES-1:0]                 settle;
  logic [ENTRIES-1:0]                 heads;
  logic [ENTRIES-1:0]                 imminent;
  logic [ENTRIES-1:0]                 keep;
  logic [ENTRIES-1:0]                 stale;
  logic [3:0]                         age_count;
  logic                               age_tick;
  logic [ENTRIES-1:0][ENTRIES-1:0]    older;
  logic [ENTRIES-1:0]                 look_mask;
  logic [ENTRIES-1:0]                 look_match;
  logic [ENTRIES-1:0]                 look_hit;
  logic [ENTRY_ESN:0]                 look_data;
  logic                               probe_hit;
  logic [ENTRY_BITS-1:ENTRY_GEN_LSB]  upper_data;
  logic [ENTRIES-1:0]                 full_sel;
  logic [SA_BITS-1:0]                 full_sa;
  logic [ENTRY_BITS-1:0]              full_data;
  logic [ENTRIES-1:0]                 update_sel;
  logic [ENTRY_BITS-1:0]              update_mask;
  logic [ENTRY_BITS-1:0]              update_data;
  logic [ENTRIES-1:0]                 claim_sel;
  logic [ENTRIES-1:0]                 load_sel;
  logic [SA_BITS-1:0]                 load_sa;
  logic [ENTRY_BITS-1:0]              load_data;
  logic [ENTRIES-1:0]                 clean_sel;
  logic [ENTRIES-1:0]                 touch;

  // selection
  logic [3:0]                         fifo_pop;
  logic [FIFO_BITS-1:0]               fifo_head [4];
  logic [3:0][FIFO_COUNT_BITS-1:0]    fifo_count;
  logic [3:0]                         fifo_ready;
  logic                               drop_pop;
  logic [GEN_BITS+SA_BITS:0]          drop_head;
  logic [DROP_COUNT_WIDTH-1:0]        drop_count;
  logic [DROP_COUNT_WIDTH-1:0]        drop_level;
  logic                               cmd_taken;
  logic                               cmd_in_pipe;
  logic [1:0]                         round_robin;
  logic [1:0]                         commit_stripe;
  logic [1:0]                         drop_wait;
  logic                               command_ready;
  logic                               drop_ready;
  logic                               commit_ready;
  logic                               drop_due;
  logic                               take;
  logic                               take_command;
  logic                               take_drop;
  logic                               take_commit;
  logic                               take_any;

  // lookup stage
  logic                               m1_valid;
  kind_t                              m1_kind;
  logic [SA_BITS-1:0]                 m1_sa;
  logic [GEN_BITS-1:0]                m1_gen;
  logic [63:0]                        m1_esn;
  logic [SLOT_BITS-1:0]               m1_slot;
  logic [1:0]                         m1_stripe;
  logic                               m1_too_old;
  logic [1:0]                         m1_command;
  logic                               m1_hit;
  logic                               m1_miss;
  logic                               m1_free;
  logic                               m1_moves;
  logic                               m1_forward;
  logic [63:0]                        m1_edge;

  // right-edge stage
  logic                               m2_valid;
  kind_t                              m2_kind;
  logic [SA_BITS-1:0]                 m2_sa;
  logic [GEN_BITS-1:0]                m2_gen;
  logic [63:0]                        m2_esn;
  logic [SLOT_BITS-1:0]               m2_slot;
  logic [1:0]                         m2_stripe;
  logic                               m2_too_old;
  logic [1:0]                         m2_command;
  logic [ENTRIES-1:0]                 m2_index;
  logic [63:0]                        m2_edge;
  logic [GEN_BITS-1:0]                m2_entry_gen;
  logic                               m2_entry_valid;
  logic                               m2_esn_zero;
  logic                               m2_chain;
  logic                               buffer_borrow;
  logic [63:0]                        buffer_diff;
  logic                               chain_borrow;
  logic [63:0]                        chain_diff;

  // update stage
  logic                               m3_valid;
  kind_t                              m3_kind;
  logic [SA_BITS-1:0]                 m3_sa;
  logic [63:0]                        m3_esn;
  logic [SLOT_BITS-1:0]               m3_slot;
  logic [1:0]                         m3_stripe;
  logic                               m3_too_old;
  logic [1:0]                         m3_command;
  logic [ENTRIES-1:0]                 m3_index;
  logic [ENTRY_BITS-1:ENTRY_GEN_LSB]  m3_upper;
  logic [ENTRY_BITS-1:ENTRY_GEN_LSB]  m3_upper_written;
  logic                               m2_forward;
  logic [63:0]                        m3_behind;
  logic                               m3_ahead;
  logic                               m3_match;
  logic [7:0]                         m3_edge_low;
  logic                               m3_esn_zero;
  logic                               m3_advance;
  logic                               m3_go;
  logic                               stall;
  logic                               is_commit;
  logic                               is_drop;
  logic                               is_command;
  logic                               install;
  logic                               remove;
  logic                               wipe;
  logic                               outside;
  logic                               record;
  logic                               release_slot;
  logic                               count_duplicate;
  logic                               count_too_old;
  logic [GEN_BITS-1:0]                next_gen;
  logic [ENTRY_BITS-1:0]              response;
  logic [3:0][CREDIT_BITS-1:0]        credit;
  logic [3:0]                         credit_ok;
  logic                               out_sends;

  // lane stage
  logic                               out_valid;
  logic                               out_release;
  logic                               out_record;
  logic                               out_advance;
  logic                               out_wipe;
  logic                               out_command;
  logic                               out_far;
  logic [7:0]                         out_span;
  logic [7:0]                         out_first;
  logic [1:0]                         out_stripe;
  logic [5:0]                         out_bit;
  logic [SLOT_BITS-1:0]               out_slot;
  logic [SA_BITS-1:0]                 out_sa;
  logic [3:0]                         lane_send;

  // allocation
  alloc_state_t                       alloc_state;
  logic [SA_BITS-1:0]                 alloc_sa;
  logic [ENTRIES-1:0]                 alloc_index;
  logic [ENTRIES-1:0]                 write_index;
  logic                               miss_wait;
  logic [ENTRIES-1:0]                 in_flight;
  logic [ENTRIES-1:0]                 reusable;
  logic [ENTRIES-1:0]                 candidate;
  logic [ENTRIES-1:0]                 dirty_candidate;
  logic [ENTRIES-1:0]                 victim;
  logic [ENTRIES-1:0]                 victim_next;
  logic                               victim_ok;
  logic                               victim_ok_next;
  logic                               victim_spare;
  logic                               victim_spare_next;
  logic [ENTRIES-1:0]                 spill;
  logic [ENTRIES-1:0]                 spill_next;
  logic                               spill_ok;
  logic                               spill_ok_next;
  logic                               spill_stale;
  logic                               spill_stale_next;
  logic                               spill_spare;
  logic [5:0]                         fill_wait;
  logic                               fill_lost;
  logic                               spill_spare_next;
  logic                               spill_dirty;
  logic                               few_reusable;
  logic                               quiet;
  logic                               pf_window;
  logic                               pf_take;
  logic                               pick_claim;
  logic                               pick_spill;
  logic                               clean_start;
  logic                               write_enter;
  logic                               write_stay;

  // commit fifos
  for (genvar s = 0; s < 4; s++) begin : g_commit_fifo
    arw_merge_fifo #(
      .WIDTH(FIFO_BITS),
      .DEPTH(COMMIT_FIFO_DEPTH)
    ) u_fifo (
      .clk,
      .rst_n,
      .push(cmt_valid[s]),
      .push_data({cmt_slot[s*SLOT_BITS +: SLOT_BITS], cmt_esn[s*64 +: 64], cmt_gen[s*GEN_BITS +: GEN_BITS], cmt_sa[s*SA_BITS +: SA_BITS]}),
      .pop(fifo_pop[s]),
      .head(fifo_head[s]),
      .count(fifo_count[s])
    );

    assign fifo_ready[s] = fifo_count[s] != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_credit <= 4'd0;
    end else begin
      cmt_credit <= fifo_pop;
    end
  end

  // drop queue
  arw_merge_fifo #(
    .WIDTH(GEN_BITS + SA_BITS + 1),
    .DEPTH(DROP_QUEUE_DEPTH)
  ) u_drop_queue (
    .clk,
    .rst_n,
    .push(drop_valid),
    .push_data({drop_gen, drop_too_old, drop_sa}),
    .pop(drop_pop),
    .head(drop_head),
    .count(drop_count)
  );

  assign drop_level = drop_count + DROP_COUNT_WIDTH'(drop_valid) - DROP_COUNT_WIDTH'(drop_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_hold <= 1'b0;
    end else begin
      drop_hold <= drop_level >= DROP_HOLD_LEVEL;
    end
  end

  // selection
  always_comb begin
    commit_stripe = round_robin;
    for (int k = 3; k >= 0; k--) begin
      if (fifo_ready[2'(round_robin + 2'(k))]) begin
        commit_stripe = 2'(round_robin + 2'(k));
      end
    end
  end

  assign cmd_in_pipe = (m1_valid && m1_kind == KIND_COMMAND) || (m2_valid && m2_kind == KIND_COMMAND) || (m3_valid && m3_kind == KIND_COMMAND);

  // the command is still valid in the cycle of its done pulse, so it is not taken again then
  assign command_ready = sa_cmd_valid && !cmd_taken && !sa_cmd_done;
  assign drop_ready = drop_count != '0;
  assign commit_ready = |fifo_ready;
  assign drop_due = drop_wait == 2'd3;

  // ops behind a command wait until it has written, because they read the generation early
  assign take = core_ready && m1_free && !cmd_in_pipe;
  assign take_command = take && command_ready;
  assign take_drop = take && !command_ready && drop_ready && (drop_due || !commit_ready);
  assign take_commit = take && !command_ready && commit_ready && !(drop_ready && drop_due);
  assign take_any = take_command || take_drop || take_commit;
  assign fifo_pop = take_commit ? 4'(1 << commit_stripe) : 4'd0;
  assign drop_pop = take_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_taken <= 1'b0;
      round_robin <= 2'd0;
      drop_wait <= 2'd0;
    end else begin
      if (take_command) begin
        cmd_taken <= 1'b1;
      end else if (out_valid && out_command) begin
        cmd_taken <= 1'b0;
      end
      if (take_commit) begin
        round_robin <= commit_stripe + 2'd1;
      end
      // a waiting drop goes first after three commits, counted in commits taken rather than in cycles, so
      // that drops which miss the buffer cannot hold the commits back for as long as they keep coming
      if (!drop_ready || take_drop) begin
        drop_wait <= 2'd0;
      end else if (!drop_due && take_commit) begin
        drop_wait <= drop_wait + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else if (m1_free) begin
      m1_valid <= take_any;
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      m1_kind <= kind_t'(take_command ? KIND_COMMAND : (take_drop ? KIND_DROP : KIND_COMMIT));
      m1_sa <= take_command ? sa_cmd_index : (take_drop ? drop_head[SA_BITS-1:0] : fifo_head[commit_stripe][SA_BITS-1:0]);
      m1_too_old <= drop_head[SA_BITS];
      m1_command <= sa_cmd_op;
    end
    // a drop carries the generation that its check read, and counts only on an entry of that generation
    if (take_drop) begin
      m1_gen <= drop_head[SA_BITS + 1 +: GEN_BITS];
    end else if (take_commit) begin
      m1_gen <= fifo_head[commit_stripe][SA_BITS +: GEN_BITS];
    end
    if (take_commit) begin
      m1_esn <= fifo_head[commit_stripe][SA_BITS + GEN_BITS +: 64];
      m1_slot <= fifo_head[commit_stripe][SA_BITS + GEN_BITS + 64 +: SLOT_BITS];
      m1_stripe <= commit_stripe;
    end
  end

  // lookup
  arw_merge_buffer u_buffer (
    .clk,
    .rst_n,
    .ovr_sa,
    .ovr_hit,
    .ovr_entry,
    .look_sa(m1_sa),
    .look_mask,
    .look_match,
    .look_hit,
    .look_data,
    .probe_pick(alloc_state == ALLOC_PICK),
    .probe_sa(pf_sa),
    .probe_hit,
    .upper_sel(m2_index),
    .upper_data,
    .full_sel,
    .full_sa,
    .full_data,
    .update_sel,
    .update_mask,
    .update_data,
    .claim_sel,
    .claim_sa(alloc_sa),
    .load_sel,
    .load_sa,
    .load_data,
    .load_check(alloc_state != ALLOC_DATA),
    .clean_sel,
    .touch,
    .age_tick,
    .check(pf_check),
    .settle,
    .tag_valid,
    .present,
    .dirty,
    .owed,
    .head_valid(fifo_ready),
    .head_sa({fifo_head[3][SA_BITS-1:0], fifo_head[2][SA_BITS-1:0], fifo_head[1][SA_BITS-1:0], fifo_head[0][SA_BITS-1:0]}),
    .heads,
    .stale,
    .older
  );

  // an entry that may be claimed or loaded at this edge is hidden from the lookup
  assign pf_window = pf_valid && victim_ok && victim_spare && ((alloc_state == ALLOC_IDLE && !miss_wait) || alloc_state == ALLOC_READ);
  assign look_mask = victim & {ENTRIES{pf_window || alloc_state == ALLOC_PICK}};
  assign m1_hit = |look_hit;
  assign m1_miss = m1_valid && !m1_hit;
  assign m1_free = !stall && (!m1_valid || m1_hit);
  assign m1_moves = m1_valid && m1_hit && !stall;
  assign touch = m1_valid ? look_match : '0;
  assign settle = (m1_moves && m1_kind != KIND_COMMAND) ? look_hit : '0;

  // the update stage writes its new right edge at this edge, so pass it on
  assign m1_forward = m3_advance && |(look_hit & m3_index);
  // with ESN off, T is taken modulo 2^32, as the check takes it
  assign m1_edge = m1_forward ? m3_esn : {look_data[ENTRY_T_LSB + 32 +: 32] & {32{look_data[ENTRY_ESN]}}, look_data[ENTRY_T_LSB +: 32]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else if (!stall) begin
      m2_valid <= m1_moves;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_moves) begin
      m2_kind <= m1_kind;
      m2_sa <= m1_sa;
      m2_gen <= m1_gen;
      m2_esn <= m1_esn;
      m2_slot <= m1_slot;
      m2_stripe <= m1_stripe;
      m2_too_old <= m1_too_old;
      m2_command <= m1_command;
      m2_index <= look_hit;
      m2_edge <= m1_edge;
      m2_entry_gen <= look_data[ENTRY_GEN_LSB +: GEN_BITS];
      m2_entry_valid <= look_data[ENTRY_VALID];
      m2_esn_zero <= m1_esn == 64'd0;
    end
  end

  // The update stage works from its own copy of the upper half, read a cycle early, so the
  // buffer read is off its path. An update of that entry at this edge is forwarded.
  assign m2_forward = |(update_sel & m2_index);
  assign m3_upper_written = (m3_upper & ~update_mask[ENTRY_BITS-1:ENTRY_GEN_LSB]) | (update_data[ENTRY_BITS-1:ENTRY_GEN_LSB] & update_mask[ENTRY_BITS-1:ENTRY_GEN_LSB]);

  // right edge against the number, and against the update ahead, which may still move it
  assign m2_chain = m3_advance && |(m2_index & m3_index);
  assign {buffer_borrow, buffer_diff} = {1'b0, m2_edge} - {1'b0, m2_esn};
  assign {chain_borrow, chain_diff} = {1'b0, m3_esn} - {1'b0, m2_esn};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m3_valid <= 1'b0;
    end else if (!stall) begin
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && m2_valid) begin
      m3_kind <= m2_kind;
      m3_sa <= m2_sa;
      m3_esn <= m2_esn;
      m3_slot <= m2_slot;
      m3_stripe <= m2_stripe;
      m3_too_old <= m2_too_old;
      m3_command <= m2_command;
      m3_index <= m2_index;
      m3_behind <= m2_chain ? chain_diff : buffer_diff;
      m3_ahead <= m2_chain ? chain_borrow : buffer_borrow;
      m3_edge_low <= m2_chain ? m3_esn[7:0] : m2_edge[7:0];
      m3_match <= m2_entry_valid && m2_entry_gen == m2_gen;
      m3_esn_zero <= m2_esn_zero;
      m3_upper <= m2_forward ? m3_upper_written : upper_data;
    end
  end

  // decision
  assign is_commit = m3_valid && m3_kind == KIND_COMMIT;
  assign is_drop = m3_valid && m3_kind == KIND_DROP;
  assign is_command = m3_valid && m3_kind == KIND_COMMAND;
  assign install = is_command && m3_command == CMD_INSTALL;
  assign remove = is_command && m3_command == CMD_REMOVE;
  assign wipe = install || remove;
  assign m3_advance = is_commit && m3_match && m3_ahead;
  assign outside = |m3_behind[63:8] || m3_behind[7:0] > m3_upper[ENTRY_WINDOW_LSB +: 8] || m3_esn_zero;
  assign record = is_commit && m3_match && (m3_ahead || !outside);
  assign release_slot = is_commit && !record;
  assign count_duplicate = is_drop && m3_match && !m3_too_old;
  assign count_too_old = is_drop && m3_match && m3_too_old;

  // credits, counted as if the lane stage sends on every lane
  assign out_sends = out_valid && (out_release || out_record || out_wipe);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      credit_ok[l] = credit[l] > CREDIT_BITS'(1) || (credit[l] != '0 && !out_sends);
    end
  end

  // a command waits while a write-back holds the full read port
  assign stall = m3_valid && (((m3_advance || wipe) && !(&credit_ok)) || (is_commit && !credit_ok[m3_stripe]) || (is_command && alloc_state == ALLOC_WRITE));
  assign m3_go = m3_valid && !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {4{CREDIT_BITS'(OP_QUEUE_DEPTH)}};
    end else begin
      for (int l = 0; l < 4; l++) begin
        credit[l] <= credit[l] - CREDIT_BITS'(lane_send[l]) + CREDIT_BITS'(op_credit[l]);
      end
    end
  end

  // entry update
  assign next_gen = m3_upper[ENTRY_GEN_LSB +: GEN_BITS] + 1'b1;
  assign update_sel = (m3_go && (m3_advance || wipe || count_duplicate || count_too_old)) ? m3_index : '0;

  always_comb begin
    update_mask = '0;
    update_mask[ENTRY_T_LSB +: 64] = {64{m3_advance || install}};
    update_mask[ENTRY_GEN_LSB +: GEN_BITS] = {GEN_BITS{wipe}};
    update_mask[ENTRY_VALID] = wipe;
    update_mask[ENTRY_ESN] = install;
    update_mask[ENTRY_WINDOW_LSB +: 8] = {8{install}};
    update_mask[ENTRY_DUP_LSB +: DROP_COUNT_BITS] = {DROP_COUNT_BITS{install || count_duplicate}};
    update_mask[ENTRY_OLD_LSB +: DROP_COUNT_BITS] = {DROP_COUNT_BITS{install || count_too_old}};
  end

  always_comb begin
    update_data = sa_cmd_data;
    update_data[ENTRY_GEN_LSB +: GEN_BITS] = next_gen;
    update_data[ENTRY_VALID] = install && sa_cmd_data[ENTRY_VALID];
    if (!install) begin
      update_data[ENTRY_T_LSB +: 64] = m3_esn;
      update_data[ENTRY_DUP_LSB +: DROP_COUNT_BITS] = m3_upper[ENTRY_DUP_LSB +: DROP_COUNT_BITS] + 1'b1;
      update_data[ENTRY_OLD_LSB +: DROP_COUNT_BITS] = m3_upper[ENTRY_OLD_LSB +: DROP_COUNT_BITS] + 1'b1;
    end
  end

  // command response, the entry as the command leaves it
  always_comb begin
    response = install ? sa_cmd_data : full_data;
    if (wipe) begin
      response[ENTRY_GEN_LSB +: GEN_BITS] = next_gen;
    end
    if (remove) begin
      response[ENTRY_VALID] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (m3_go && is_command) begin
      sa_rsp_data <= response;
    end
  end

  // lane stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= m3_go;
    end
  end

  always_ff @(posedge clk) begin
    if (m3_go) begin
      out_release <= release_slot;
      out_record <= record;
      out_advance <= m3_advance;
      out_wipe <= wipe;
      out_command <= is_command;
      out_far <= !(&m3_behind[63:8]);
      out_span <= ~m3_behind[7:0];
      out_first <= m3_edge_low + 8'd1;
      out_stripe <= m3_stripe;
      out_bit <= m3_esn[7:2];
      out_slot <= m3_slot;
      out_sa <= m3_sa;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    arw_merge_lane #(
      .STRIPE(2'(l))
    ) u_lane (
      .clk,
      .rst_n,
      .update_valid(out_valid),
      .release_slot(out_release),
      .record(out_record),
      .advance(out_advance),
      .wipe(out_wipe),
      .far(out_far),
      .span(out_span),
      .first(out_first),
      .stripe(out_stripe),
      .bit_index(out_bit),
      .slot(out_slot),
      .sa(out_sa),
      .send(lane_send[l]),
      .op_valid(op_valid[l]),
      .op_sa(op_sa[l*SA_BITS +: SA_BITS]),
      .op_clear_all(op_clear_all[l]),
      .op_clear_from(op_clear_from[l*6 +: 6]),
      .op_clear_count(op_clear_count[l*7 +: 7]),
      .op_set(op_set[l]),
      .op_set_bit(op_set_bit[l*6 +: 6]),
      .op_free(op_free[l]),
      .op_free_slot(op_free_slot[l*SLOT_BITS +: SLOT_BITS])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_recorded <= 1'b0;
      commit_released <= 1'b0;
      sa_cmd_done <= 1'b0;
    end else begin
      commit_recorded <= out_valid && out_record;
      commit_released <= out_valid && out_release;
      sa_cmd_done <= out_valid && out_command;
    end
  end

  // The victim is chosen a cycle before it is used. It leaves out every entry in the pipeline and
  // every entry that may be written at this edge, so it is still clean and idle when used, and a
  // lookup in that cycle is masked from it.
  assign in_flight = (m1_valid ? look_match : '0) | (m2_valid ? m2_index : '0) | (m3_valid ? m3_index : '0);
  assign reusable = ~tag_valid | (present & ~dirty);
  assign candidate = reusable & ~in_flight & ~look_mask;
  assign dirty_candidate = dirty & ~in_flight;

  // An entry keeps its place while a check on it waits for its commit, and longest while its SA heads a commit
  // FIFO. The victim is an empty entry, else of those that can go the oldest stale one, else the newest. Checks
  // and commits come in the same order, so the newest entry is the one whose next commit is furthest. The
  // write-back takes a dirty entry in the same order.
  // a cycle late, which keeps the FIFO read pointers off the victim's path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      imminent <= '0;
    end else begin
      imminent <= heads;
    end
  end

  assign keep = owed | imminent;

  always_comb begin
    logic [ENTRIES-1:0] empty;
    empty = candidate & ~tag_valid;
    victim_ok_next = |candidate;
    victim_next = (|empty) ? first_of(empty) : to_go(candidate, keep, imminent, stale, older);
    victim_spare_next = |(victim_next & ~keep);
    spill_ok_next = |dirty_candidate;
    spill_next = to_go(dirty_candidate, keep, imminent, stale, older);
    spill_spare_next = |(spill_next & ~keep);
    spill_stale_next = |(spill_next & stale);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
      victim_ok <= 1'b0;
      victim_spare <= 1'b0;
      spill <= '0;
      spill_ok <= 1'b0;
      spill_stale <= 1'b0;
      spill_spare <= 1'b0;
      fill_wait <= 6'd0;
      miss_wait <= 1'b0;
    end else begin
      victim <= victim_next;
      victim_ok <= victim_ok_next;
      victim_spare <= victim_spare_next;
      spill <= spill_next;
      spill_ok <= spill_ok_next;
      spill_stale <= spill_stale_next;
      spill_spare <= spill_spare_next;
      // a check that found no entry to fill asks for write-backs for the next 64 cycles
      if (pf_valid && pf_entry[ENTRY_VALID] && !pf_window) begin
        fill_wait <= 6'd63;
      end else if (fill_wait != 6'd0) begin
        fill_wait <= fill_wait - 6'd1;
      end
      miss_wait <= m1_miss;
    end
  end

  assign spill_dirty = |(spill & dirty);
  always_comb begin
    int reusable_count;
    reusable_count = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      reusable_count += int'(reusable[e] && !keep[e]);
    end
    few_reusable = reusable_count < 2;
  end
  assign quiet = !commit_ready && !drop_ready && !sa_cmd_valid && !m1_valid && !m2_valid && !m3_valid && !out_valid;

  // allocation, a check-time fill replaces only an entry that can go
  assign pf_take = pf_window && pf_entry[ENTRY_VALID] && core_ready && !probe_hit;
  // a miss writes back a dirty entry that can go rather than replace one that keeps its place
  assign pick_spill = alloc_state == ALLOC_PICK && !probe_hit && !(victim_ok && victim_spare) && spill_ok && spill_dirty &&
                      (spill_spare || !victim_ok);
  assign pick_claim = alloc_state == ALLOC_PICK && !probe_hit && !pick_spill && victim_ok;
  assign fill_lost = fill_wait != 6'd0;
  assign clean_start = core_ready && !m1_miss && spill_ok && spill_dirty &&
                       ((few_reusable && (spill_stale || (fill_lost && spill_spare))) || quiet);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_state <= ALLOC_IDLE;
    end else begin
      case (alloc_state)
        ALLOC_IDLE: begin
          if (m1_miss) begin
            alloc_state <= ALLOC_PICK;
          end else if (clean_start) begin
            alloc_state <= ALLOC_WRITE;
          end
        end
        ALLOC_PICK: begin
          if (probe_hit) begin
            alloc_state <= ALLOC_IDLE;
          end else if (pick_claim) begin
            alloc_state <= ALLOC_READ;
          end else if (pick_spill) begin
            alloc_state <= ALLOC_WRITE;
          end
        end
        ALLOC_READ: begin
          if (mb_gnt) begin
            alloc_state <= ALLOC_DATA;
          end
        end
        ALLOC_DATA: begin
          alloc_state <= ALLOC_IDLE;
        end
        default: begin
          if (mb_gnt) begin
            alloc_state <= ALLOC_IDLE;
          end
        end
      endcase
    end
  end

  // The checks start once a reset has been held at the merge for six edges in a row. A simulation from a random start
  // clocks it before the pipelined reset arrives, and the random values of the reset pipeline can show
  // a reset of up to three edges that leaves other registers unreset. Synthesis drops the flag with the checks.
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

  // A miss holds the lookup stage until the pick, so the pick probes the buffer with the lookup SA
  // and saves a multiplexer ahead of the tag compare.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (alloc_state != ALLOC_PICK || (m1_valid && m1_sa == alloc_sa));
    end
  end

  assign write_enter = (alloc_state == ALLOC_IDLE && !m1_miss && clean_start) || pick_spill;
  assign write_stay = alloc_state == ALLOC_WRITE && !mb_gnt;

  always_ff @(posedge clk) begin
    if (alloc_state == ALLOC_IDLE && m1_miss) begin
      alloc_sa <= m1_sa;
    end
    if (pick_claim) begin
      alloc_index <= victim;
    end
    if (write_enter) begin
      write_index <= spill;
    end
  end

  // The whole-entry read selects the write-back entry while writing and the update stage entry
  // otherwise. Its select is kept as a register of its own, because it fans out to every bit of
  // the buffer and feeds the bank write data.
  always_ff @(posedge clk) begin
    if (write_enter) begin
      full_sel <= spill;
    end else if (!write_stay) begin
      full_sel <= (!stall && m2_valid) ? m2_index : m3_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (alloc_state == ALLOC_WRITE ? full_sel == write_index : (!m3_valid || full_sel == m3_index));
    end
  end

  assign claim_sel = pick_claim ? victim : '0;
  assign load_sel = alloc_state == ALLOC_DATA ? alloc_index : (pf_take ? victim : '0);
  assign load_sa = alloc_state == ALLOC_DATA ? alloc_sa : pf_sa;
  assign load_data = alloc_state == ALLOC_DATA ? mb_rdata : pf_entry;
  assign clean_sel = (alloc_state == ALLOC_WRITE && mb_gnt) ? write_index : '0;

  assign mb_req = alloc_state == ALLOC_READ || alloc_state == ALLOC_WRITE;
  assign mb_we = alloc_state == ALLOC_WRITE;
  assign mb_sa = alloc_state == ALLOC_WRITE ? full_sa : alloc_sa;
  assign mb_wdata = full_data;

  // ages advance only while there is work, so an idle merge holds still
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_count <= 4'd0;
    end else if (!quiet) begin
      age_count <= age_count + 4'd1;
    end
  end

  assign age_tick = !quiet && age_count == 4'hf;

  // a gated clock would lose credit pulses and hold the lane registers, so credits out count as busy
  always_comb begin
    busy = !quiet || alloc_state != ALLOC_IDLE || |dirty || cmd_taken;
    busy = busy || |op_valid || |cmt_credit || commit_recorded || commit_released || sa_cmd_done;
    for (int l = 0; l < 4; l++) begin
      busy = busy || credit[l] != CREDIT_BITS'(OP_QUEUE_DEPTH);
    end
  end

endmodule
