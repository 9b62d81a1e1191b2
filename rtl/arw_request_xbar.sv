module arw_request_xbar
  import arw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // check register, edge 5
  input  logic                check_valid,
  input  logic [SA_BITS-1:0]  check_sa,
  input  logic [GEN_BITS-1:0] check_gen,
  input  logic [63:0]         check_esn,
  input  logic [2:0]          check_class,

  // check to stripe partitions, captured at edge 6
  output logic [3:0]          chk_valid,
  output logic [SA_BITS-1:0]  chk_sa,
  output logic [GEN_BITS-1:0] chk_gen,
  output logic [63:0]         chk_esn,
  output logic [2:0]          chk_class,

  // icv lanes from the port registers
  input  logic [3:0]          icv_valid,
  input  logic [63:0]         icv_data,

  // icv lanes to every partition, partition p in bits 4p+3:4p
  output logic [15:0]         part_icv_valid,
  output logic [63:0]         part_icv_data
);

  // check
  for (genvar p = 0; p < 4; p++) begin : gen_check
    assign chk_valid[p] = check_valid & (check_esn[1:0] == 2'(p));
  end

  assign chk_sa = check_sa;
  assign chk_gen = check_gen;
  assign chk_esn = check_esn;
  assign chk_class = check_class;

  // icv lanes, each partition keeps only its own stripe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_icv_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int lane = 0; lane < 4; lane++) begin
          part_icv_valid[4*p + lane] <= icv_valid[lane] & (icv_data[16*lane + 2 +: 2] == 2'(p));
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (icv_valid[lane]) begin
        part_icv_data[16*lane +: 9] <= icv_data[16*lane +: 9];
      end
    end

    assign part_icv_data[16*lane + 9 +: 7] = '0;
  end

endmodule
