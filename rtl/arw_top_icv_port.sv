module arw_top_icv_port
  import arw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            port_valid,
  input  logic [4*ICV_BITS-1:0] port_data,
  output logic [3:0]            icv_valid,
  output logic [4*ICV_BITS-1:0] icv_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      icv_valid <= '0;
    end else begin
      icv_valid <= port_valid;
    end
  end

  // bits 15:9 are reserved and not kept
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (port_valid[lane]) begin
        icv_data[ICV_BITS*lane +: 9] <= port_data[ICV_BITS*lane +: 9];
      end
    end

    assign icv_data[ICV_BITS*lane + 9 +: ICV_BITS-9] = '0;
  end

endmodule
