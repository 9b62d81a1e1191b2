module arw_front_end
  import arw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic [FE_DESC_BITS-1:0] in_desc,

  output logic                    out_valid,
  output logic                    out_malformed,
  output logic [SA_BITS-1:0]      out_sa,
  output logic [31:0]             out_seq,

  output logic [31:0]             desc_total,
  output logic [31:0]             malformed_total,
  output logic                    busy
);

  logic esp_ok;
  logic len_ok;
  logic malformed;

  assign esp_ok = in_desc[FE_DESC_BITS-1];
  assign len_ok = in_desc[FE_DESC_BITS-2];
  assign malformed = !(esp_ok && len_ok);

  // format check (edge 2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_malformed <= 1'b0;
      out_sa <= '0;
      out_seq <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_malformed <= malformed;
        out_sa <= in_desc[32 +: SA_BITS];
        out_seq <= in_desc[31:0];
      end
    end
  end

  // descriptor counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_total <= '0;
      malformed_total <= '0;
    end else begin
      if (out_valid) begin
        desc_total <= desc_total + 32'd1;
      end
      if (out_valid && out_malformed) begin
        malformed_total <= malformed_total + 32'd1;
      end
    end
  end

  assign busy = in_valid || out_valid;

endmodule
