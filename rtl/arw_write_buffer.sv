module arw_write_buffer
  import arw_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // operation leaving the queue
  input  logic                          op_valid,
  input  logic [SA_BITS-1:0]            op_sa,
  input  logic [63:0]                   op_touch,
  input  logic [63:0]                   op_set,
  output logic                          has_free,
  output logic                          not_empty,

  // choice of the next word to write back
  input  logic                          pick_enable,
  input  logic                          skip_bank_valid,
  input  logic [1:0]                    skip_bank,
  input  logic                          skip_entry_valid,
  input  logic [2:0]                    skip_entry,
  output logic                          pick_valid,
  output logic [2:0]                    pick_entry,
  output logic [SA_BITS-1:0]            pick_sa,

  // masks of the entry that is read for write-back
  input  logic [2:0]                    read_entry,
  output logic [63:0]                   read_touch,
  output logic [63:0]                   read_set,
  output logic                          read_merge,

  // entry written back at the next edge
  input  logic [2:0]                    free_entry,
  input  logic                          free_done,

  // forwarding terms, one per entry
  input  logic [SA_BITS-1:0]            chk_sa,
  input  logic [5:0]                    chk_bit_index,
  output logic [WRITE_BUFFER_WORDS-1:0] fwd_touch,
  output logic [WRITE_BUFFER_WORDS-1:0] fwd_set
);

  localparam int WORDS = WRITE_BUFFER_WORDS;

  logic [WORDS-1:0]   entry_valid;
  logic [SA_BITS-1:0] entry_sa [WORDS];
  logic [63:0]        entry_touch [WORDS];
  logic [63:0]        entry_set [WORDS];

  // hit or allocation
  logic [WORDS-1:0] hit;
  logic [WORDS-1:0] first_free;
  logic [WORDS-1:0] update;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      hit[i] = entry_valid[i] & (entry_sa[i] == op_sa);
      first_free[i] = ~entry_valid[i] & ~found;
      found = found | ~entry_valid[i];
    end
  end

  assign not_empty = |entry_valid;
  assign update = {WORDS{op_valid}} & (hit | ({WORDS{~|hit}} & first_free));

  // valid and free
  // an entry keeps its place when an operation merges into it at the edge of
  // its own read or write, because the written word misses that operation.
  // has_free is registered from the next valid bits, so the pop that drives
  // every queue entry starts at a flip-flop.
  logic [WORDS-1:0] next_valid;

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      next_valid[i] = update[i] | (entry_valid[i] & ~(free_done & (free_entry == 3'(i))));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      has_free <= 1'b1;
    end else begin
      entry_valid <= next_valid;
      has_free <= ~&next_valid;
    end
  end

  // masks
  logic [63:0] next_touch [WORDS];
  logic [63:0] next_set [WORDS];

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      next_touch[i] = (entry_touch[i] & {64{entry_valid[i]}}) | op_touch;
      next_set[i] = (entry_set[i] & {64{entry_valid[i]}} & ~op_touch) | op_set;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      if (update[i]) begin
        entry_sa[i] <= op_sa;
        entry_touch[i] <= next_touch[i];
        entry_set[i] <= next_set[i];
      end
    end
  end

  assign read_touch = entry_touch[read_entry];
  assign read_set = entry_set[read_entry];
  assign read_merge = update[read_entry];

  // write-back choice, round robin
  logic [2:0]       next_pick;
  logic [WORDS-1:0] candidate;
  logic [WORDS-1:0] candidate_upper;

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      candidate[i] = entry_valid[i];
      if (skip_bank_valid && entry_sa[i][1:0] == skip_bank) begin
        candidate[i] = 1'b0;
      end
      if (skip_entry_valid && skip_entry == 3'(i)) begin
        candidate[i] = 1'b0;
      end
      candidate_upper[i] = candidate[i] & (3'(i) >= next_pick);
    end
  end

  always_comb begin
    pick_valid = |candidate;
    pick_entry = '0;
    for (int i = WORDS - 1; i >= 0; i--) begin
      if (candidate[i]) begin
        pick_entry = 3'(i);
      end
    end
    if (|candidate_upper) begin
      for (int i = WORDS - 1; i >= 0; i--) begin
        if (candidate_upper[i]) begin
          pick_entry = 3'(i);
        end
      end
    end
  end

  assign pick_sa = entry_sa[pick_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_pick <= '0;
    end else if (pick_enable && pick_valid) begin
      next_pick <= pick_entry + 3'd1;
    end
  end

  // forwarding terms
  // one decoded index and an AND-OR per mask keep the index fanout low
  logic [63:0] index_select;

  assign index_select = 64'd1 << chk_bit_index;

  always_comb begin
    for (int i = 0; i < WORDS; i++) begin
      logic match;
      match = entry_valid[i] & (entry_sa[i] == chk_sa);
      fwd_touch[i] = match & (|(entry_touch[i] & index_select));
      fwd_set[i] = match & (|(entry_set[i] & index_select));
    end
  end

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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(op_valid && !(|hit) && (&entry_valid)));
      assert (has_free == ~&entry_valid);
      assert ((hit & (hit - 1'b1)) == '0);
    end
  end
`endif

endmodule
