module arw_merge_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [PTR_BITS-1:0]         write_ptr;
  logic [PTR_BITS-1:0]         read_ptr;

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr == PTR_BITS'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == PTR_BITS'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head = slots[read_ptr];

  // The checks start once a reset has been held at the FIFO for six edges in a row. A simulation from a random start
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

  // producers hold credits, so neither case can happen in a correct system
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && count == DEPTH[$clog2(DEPTH+1)-1:0]));
      assert (!(pop && count == '0));
    end
  end

endmodule
