module arw_skid #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             arrival,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;
  logic             head_load;
  logic             spare_load;

  assign push = in_valid & in_ready;
  assign pop = out_pop & out_valid;
  assign arrival = push;

  // occupancy after this edge
  assign count_next = {1'b0, out_valid} + {1'b0, spare_valid} + {1'b0, push} - {1'b0, pop};

  // the spare entry only ever refills the head
  assign head_load = (pop & spare_valid) | (push & ~spare_valid & (~out_valid | pop));
  assign spare_load = push & out_valid & (spare_valid | ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= count_next != 2'd0;
      spare_valid <= count_next == 2'd2;
      in_ready <= accept & (count_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (spare_load) begin
      spare_data <= in_data;
    end
  end

endmodule
