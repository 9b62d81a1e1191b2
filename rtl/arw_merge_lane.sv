module arw_merge_lane
  import arw_pkg::*;
#(
  parameter logic [1:0] STRIPE = 2'd0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // update decided at the previous edge
  input  logic                 update_valid,
  input  logic                 release_slot,
  input  logic                 record,
  input  logic                 advance,
  input  logic                 wipe,
  input  logic                 far,
  input  logic [7:0]           span,
  input  logic [7:0]           first,
  input  logic [1:0]           stripe,
  input  logic [5:0]           bit_index,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic [SA_BITS-1:0]   sa,
  output logic                 send,

  // lane register
  output logic                 op_valid,
  output logic [SA_BITS-1:0]   op_sa,
  output logic                 op_clear_all,
  output logic [5:0]           op_clear_from,
  output logic [6:0]           op_clear_count,
  output logic                 op_set,
  output logic [5:0]           op_set_bit,
  output logic                 op_free,
  output logic [SLOT_BITS-1:0] op_free_slot
);

  logic       own;
  logic [1:0] offset;
  logic [6:0] count;
  logic [5:0] from;
  logic       ranged;

  // positions of this stripe strictly between the old and the new right edge
  assign own = stripe == STRIPE;
  assign offset = STRIPE - first[1:0];
  assign count = 7'((9'(span) + 9'd3 - 9'(offset)) >> 2);
  assign from = first[7:2] + 6'(3'(first[1:0]) + 3'(offset) > 3'd3);
  assign ranged = advance && !far && span > {6'd0, offset};

  assign send = update_valid && (wipe || (advance && far) || ranged || (own && (release_slot || record)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_clear_all <= 1'b0;
      op_set <= 1'b0;
      op_free <= 1'b0;
    end else begin
      op_valid <= send;
      if (send) begin
        op_clear_all <= wipe || (advance && far);
        op_set <= own && record;
        op_free <= own && !wipe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      op_sa <= sa;
      op_clear_from <= ranged ? from : 6'd0;
      op_clear_count <= ranged ? count : 7'd0;
      op_set_bit <= bit_index;
      op_free_slot <= slot;
    end
  end

endmodule
