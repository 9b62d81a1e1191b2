module arw_op_queue
  import arw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // operation from the stage register, written at the next edge
  input  logic                       in_valid,
  input  logic [SA_BITS-1:0]         in_sa,
  input  logic                       in_clear_all,
  input  logic [5:0]                 in_clear_from,
  input  logic [5:0]                 in_clear_end,
  input  logic                       in_clear_wrap,
  input  logic                       in_set,
  input  logic [5:0]                 in_set_bit,
  input  logic                       in_nop,

  // head
  input  logic                       pop,
  output logic                       head_valid,
  output logic [SA_BITS-1:0]         head_sa,
  output logic                       head_nop,
  output logic [63:0]                head_touch,
  output logic [63:0]                head_set,
  output logic                       not_empty,

  // forwarding over the queue and the incoming operation
  input  logic [SA_BITS-1:0]         chk_sa,
  input  logic [5:0]                 chk_bit_index,
  output logic                       fwd_touch,
  output logic                       fwd_set
);

  localparam int DEPTH = OP_QUEUE_DEPTH;

  logic [DEPTH-1:0]   entry_valid;
  logic [SA_BITS-1:0] entry_sa [DEPTH];
  logic               entry_clear_all [DEPTH];
  logic [5:0]         entry_clear_from [DEPTH];
  logic [5:0]         entry_clear_end [DEPTH];
  logic               entry_clear_wrap [DEPTH];
  logic               entry_set [DEPTH];
  logic [5:0]         entry_set_bit [DEPTH];
  logic               entry_nop [DEPTH];

  logic [DEPTH-1:0]   next_valid;
  logic [DEPTH-1:0]   load;
  logic [DEPTH-1:0]   take_upper;

  // shift control
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic upper_valid;
      logic lower_valid;
      upper_valid = (i < DEPTH - 1) ? entry_valid[(i + 1) % DEPTH] : 1'b0;
      lower_valid = (i == 0) ? 1'b1 : entry_valid[(i + DEPTH - 1) % DEPTH];
      if (pop) begin
        next_valid[i] = upper_valid | (entry_valid[i] & in_valid);
        load[i] = upper_valid | (entry_valid[i] & in_valid);
        take_upper[i] = upper_valid;
      end else begin
        next_valid[i] = entry_valid[i] | (lower_valid & in_valid);
        load[i] = ~entry_valid[i] & lower_valid & in_valid;
        take_upper[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  // entry storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (load[i]) begin
          if (take_upper[i]) begin
            entry_sa[i] <= entry_sa[i + 1];
            entry_clear_all[i] <= entry_clear_all[i + 1];
            entry_clear_from[i] <= entry_clear_from[i + 1];
            entry_clear_end[i] <= entry_clear_end[i + 1];
            entry_clear_wrap[i] <= entry_clear_wrap[i + 1];
            entry_set[i] <= entry_set[i + 1];
            entry_set_bit[i] <= entry_set_bit[i + 1];
            entry_nop[i] <= entry_nop[i + 1];
          end else begin
            entry_sa[i] <= in_sa;
            entry_clear_all[i] <= in_clear_all;
            entry_clear_from[i] <= in_clear_from;
            entry_clear_end[i] <= in_clear_end;
            entry_clear_wrap[i] <= in_clear_wrap;
            entry_set[i] <= in_set;
            entry_set_bit[i] <= in_set_bit;
            entry_nop[i] <= in_nop;
          end
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (load[i]) begin
          entry_sa[i] <= in_sa;
          entry_clear_all[i] <= in_clear_all;
          entry_clear_from[i] <= in_clear_from;
          entry_clear_end[i] <= in_clear_end;
          entry_clear_wrap[i] <= in_clear_wrap;
          entry_set[i] <= in_set;
          entry_set_bit[i] <= in_set_bit;
          entry_nop[i] <= in_nop;
        end
      end
    end
  end

  // head masks
  // masks of the next head are built from entry 1 and from the incoming
  // operation in parallel, so pop only picks between finished masks.
  logic [63:0] upper_touch;
  logic [63:0] upper_set;
  logic [63:0] in_touch;
  logic [63:0] in_set_mask;

  arw_range_mask u_upper_mask (
    .clear_all  (entry_clear_all[1]),
    .clear_from (entry_clear_from[1]),
    .clear_end  (entry_clear_end[1]),
    .clear_wrap (entry_clear_wrap[1]),
    .set        (entry_set[1]),
    .set_bit    (entry_set_bit[1]),
    .touch_mask (upper_touch),
    .set_mask   (upper_set)
  );

  arw_range_mask u_in_mask (
    .clear_all  (in_clear_all),
    .clear_from (in_clear_from),
    .clear_end  (in_clear_end),
    .clear_wrap (in_clear_wrap),
    .set        (in_set),
    .set_bit    (in_set_bit),
    .touch_mask (in_touch),
    .set_mask   (in_set_mask)
  );

  always_ff @(posedge clk) begin
    if (load[0]) begin
      if (take_upper[0]) begin
        head_touch <= upper_touch;
        head_set <= upper_set;
      end else begin
        head_touch <= in_touch;
        head_set <= in_set_mask;
      end
    end
  end

  assign head_valid = entry_valid[0];
  assign head_sa = entry_sa[0];
  assign head_nop = entry_nop[0];
  assign not_empty = |entry_valid;

  // forwarding terms
  function automatic logic [1:0] bit_effect(
    input logic [5:0] index,
    input logic       clear_all,
    input logic [5:0] clear_from,
    input logic [5:0] clear_end,
    input logic       clear_wrap,
    input logic       set,
    input logic [5:0] set_bit
  );
    logic above_from;
    logic below_end;
    logic cleared;
    logic set_hit;
    above_from = index >= clear_from;
    below_end = index < clear_end;
    cleared = clear_all | (clear_wrap ? (above_from | below_end) : (above_from & below_end));
    set_hit = set & (index == set_bit);
    return {cleared | set_hit, set_hit};
  endfunction

  // entry DEPTH is the incoming operation, the youngest
  logic [DEPTH:0] term_touch;
  logic [DEPTH:0] term_set;
  logic [DEPTH:0] term_last;

  always_comb begin
    logic       match;
    logic [1:0] effect;
    for (int i = 0; i < DEPTH; i++) begin
      match = entry_valid[i] & (entry_sa[i] == chk_sa);
      effect = bit_effect(chk_bit_index, entry_clear_all[i], entry_clear_from[i], entry_clear_end[i],
                          entry_clear_wrap[i], entry_set[i], entry_set_bit[i]);
      term_touch[i] = match & effect[1];
      term_set[i] = match & effect[0];
    end
    match = in_valid & (in_sa == chk_sa);
    effect = bit_effect(chk_bit_index, in_clear_all, in_clear_from, in_clear_end, in_clear_wrap, in_set,
                        in_set_bit);
    term_touch[DEPTH] = match & effect[1];
    term_set[DEPTH] = match & effect[0];
  end

  // youngest operation on the bit wins
  always_comb begin
    for (int i = 0; i <= DEPTH; i++) begin
      term_last[i] = term_set[i] & ~|(term_touch >> (i + 1));
    end
  end

  assign fwd_touch = |term_touch;
  assign fwd_set = |term_last;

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

  // the merge sends an operation only against a credit
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(in_valid && (&entry_valid) && !pop));
      assert (!(pop && !entry_valid[0]));
    end
  end
`endif

endmodule
