module arw_range_mask (
  input  logic        clear_all,
  input  logic [5:0]  clear_from,
  input  logic [5:0]  clear_end,
  input  logic        clear_wrap,
  input  logic        set,
  input  logic [5:0]  set_bit,
  output logic [63:0] touch_mask,
  output logic [63:0] set_mask
);

  logic [63:0] clear_mask;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic above_from;
      logic below_end;
      above_from = 6'(i) >= clear_from;
      below_end = 6'(i) < clear_end;
      if (clear_wrap) begin
        clear_mask[i] = clear_all | above_from | below_end;
      end else begin
        clear_mask[i] = clear_all | (above_from & below_end);
      end
      set_mask[i] = set & (6'(i) == set_bit);
    end
  end

  assign touch_mask = clear_mask | set_mask;

endmodule
