module arw_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sweep_done,
  input  logic [3:0] part_ready,
  output logic       port_rst_n,
  output logic       core_rst_n,
  output logic       core_ready
);

  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
    core_rst_n <= port_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= sweep_done & (&part_ready);
    end
  end

endmodule
