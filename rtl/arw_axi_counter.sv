module arw_axi_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          value
);

  // the upper bits are incremented straight from the register and the low
  // carry only selects the result, to keep the carry chain out of one cycle
  logic [8:0]  low_sum;
  logic [23:0] high_next;

  assign low_sum = {1'b0, value[7:0]} + 9'(step);
  assign high_next = value[31:8] + 24'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= 32'd0;
    end else if (step != '0) begin
      value[7:0] <= low_sum[7:0];
      if (low_sum[8]) begin
        value[31:8] <= high_next;
      end
    end
  end

endmodule
