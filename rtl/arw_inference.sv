module arw_inference
  import arw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // entry register, edge 4
  input  logic                entry_check,
  input  logic [1:0]          entry_group,
  input  logic [SA_BITS-1:0]  entry_sa,
  input  logic [31:0]         entry_seq,
  input  logic                entry_malformed,
  input  logic [63:0]         entry_t,
  input  logic [GEN_BITS-1:0] entry_gen,
  input  logic                entry_valid,
  input  logic                entry_esn,
  input  logic [7:0]          entry_window,

  // check register, edge 5
  output logic                check_valid,
  output logic [1:0]          check_group,
  output logic [SA_BITS-1:0]  check_sa,
  output logic [GEN_BITS-1:0] check_gen,
  output logic [63:0]         check_esn,
  output logic [2:0]          check_class
);

  logic [31:0] edge_low;
  logic [31:0] edge_high;
  logic [31:0] high_next;
  logic [31:0] high_previous;
  logic [31:0] ones_prefix [6];
  logic [31:0] zeros_prefix [6];
  logic        high_zero;
  logic        high_one;
  logic        high_full;
  logic        seq_zero;
  logic        floor_in_subspace;
  logic [33:0] edge_carry;
  logic        edge_propagate;
  logic [33:0] floor_sum;
  logic [33:0] floor_carry;
  logic [33:0] floor_group;
  logic [1:0]  floor_offset_high;
  logic        at_or_above_floor;
  logic        above_edge;
  logic [31:0] esn_high;
  logic        esn_is_zero;
  logic        high_below_zero;
  logic [2:0]  esn_class;
  logic [2:0]  plain_class;
  logic [2:0]  next_class;
  logic [63:0] next_esn;

  // Sklansky prefix, bit i gives the carry out of bits i..0
  function automatic logic [33:0] group_generate(input logic [33:0] generate_in, input logic [33:0] propagate_in);
    logic [33:0] carry;
    logic [33:0] propagate;

    carry = generate_in;
    propagate = propagate_in;
    for (int level = 0; level < 6; level++) begin
      for (int i = 33; i >= 0; i--) begin
        if (((i >> level) & 1) == 1) begin
          carry[i] = carry[i] | (propagate[i] & carry[((i >> level) << level) - 1]);
          propagate[i] = propagate[i] & propagate[((i >> level) << level) - 1];
        end
      end
    end
    return carry;
  endfunction

  assign edge_low = entry_t[31:0];
  assign edge_high = entry_t[63:32];

  // Th + 1 and Th - 1 come from Sklansky prefix trees of ones and zeros, so
  // that synthesis does not fold them into a ripple behind the late select
  always_comb begin
    ones_prefix[0] = edge_high;
    zeros_prefix[0] = ~edge_high;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (((i >> level) & 1) == 1) begin
          ones_prefix[level + 1][i] = ones_prefix[level][i] & ones_prefix[level][((i >> level) << level) - 1];
          zeros_prefix[level + 1][i] = zeros_prefix[level][i] & zeros_prefix[level][((i >> level) << level) - 1];
        end else begin
          ones_prefix[level + 1][i] = ones_prefix[level][i];
          zeros_prefix[level + 1][i] = zeros_prefix[level][i];
        end
      end
    end
  end

  assign high_next = edge_high ^ {ones_prefix[5][30:0], 1'b1};
  assign high_previous = edge_high ^ {zeros_prefix[5][30:0], 1'b1};

  assign high_zero = edge_high == 32'd0;
  assign high_one = edge_high == 32'd1;
  assign high_full = &edge_high;
  assign seq_zero = entry_seq == 32'd0;

  // seq > Tl when Tl + ~seq + 1 has no carry out
  assign edge_carry = group_generate({2'b00, edge_low & ~entry_seq}, {2'b00, edge_low | ~entry_seq});
  assign edge_propagate = &(edge_low | ~entry_seq);
  assign above_edge = ~(edge_carry[31] | edge_propagate);

  // The window floor is Tl - (W - 1), and wraps below zero when Tl < W - 1.
  // seq + (W - 1) - Tl is summed carry-save, then by one prefix carry.
  assign floor_in_subspace = (edge_low[31:8] != 24'd0) | (edge_low[7:0] >= entry_window);
  assign floor_sum = {2'b00, entry_seq} ^ {26'd0, entry_window} ^ ~{2'b00, edge_low};
  assign floor_carry = {({1'b0, entry_seq} & {25'd0, entry_window}) | ({1'b0, entry_seq} & ~{1'b0, edge_low}) | ({25'd0, entry_window} & ~{1'b0, edge_low}), 1'b1};
  assign floor_group = group_generate(floor_sum & floor_carry, floor_sum ^ floor_carry);
  assign floor_offset_high = floor_sum[33:32] ^ floor_carry[33:32] ^ floor_group[32:31];
  assign at_or_above_floor = floor_in_subspace ? ~floor_offset_high[1] : floor_offset_high[0];

  // esn on
  always_comb begin
    esn_high = edge_high;
    esn_is_zero = seq_zero & high_zero;
    high_below_zero = 1'b0;
    esn_class = above_edge ? CLASS_AHEAD : CLASS_WINDOW;
    if (floor_in_subspace && !at_or_above_floor) begin
      esn_high = high_next;
      esn_is_zero = seq_zero & high_full;
      esn_class = high_full ? CLASS_TOO_OLD : CLASS_AHEAD;
    end
    if (!floor_in_subspace && at_or_above_floor) begin
      high_below_zero = high_zero;
      esn_high = high_zero ? edge_high : high_previous;
      esn_is_zero = seq_zero & high_one;
      esn_class = CLASS_WINDOW;
    end
  end

  // esn off
  always_comb begin
    if (above_edge) begin
      plain_class = CLASS_AHEAD;
    end else if (floor_in_subspace && !at_or_above_floor) begin
      plain_class = CLASS_TOO_OLD;
    end else begin
      plain_class = CLASS_WINDOW;
    end
  end

  // class and esn
  always_comb begin
    next_esn = {32'd0, entry_seq};
    if (entry_malformed) begin
      next_class = CLASS_MALFORMED;
    end else if (!entry_valid) begin
      next_class = CLASS_SA_INVALID;
    end else if (!entry_esn) begin
      next_class = seq_zero ? CLASS_TOO_OLD : plain_class;
    end else begin
      next_esn = {esn_high, entry_seq};
      next_class = (esn_is_zero | high_below_zero) ? CLASS_TOO_OLD : esn_class;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= entry_check;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_check) begin
      check_group <= entry_group;
      check_sa <= entry_sa;
      check_gen <= entry_gen;
      check_esn <= next_esn;
      check_class <= next_class;
    end
  end

endmodule
