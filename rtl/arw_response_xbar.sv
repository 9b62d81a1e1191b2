module arw_response_xbar
  import arw_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // check register, edge 5
  input  logic                        check_valid,
  input  logic [1:0]                  check_group,
  input  logic [SA_BITS-1:0]          check_sa,
  input  logic [GEN_BITS-1:0]         check_gen,
  input  logic [63:0]                 check_esn,

  // partition responses, registered at edge 8
  input  logic [11:0]                 rsp_code,
  input  logic [4*SLOT_BITS-1:0]      rsp_slot,
  input  logic [4*SLOT_BITS-1:0]      rsp_ref,
  input  logic [3:0]                  rsp_epoch,
  output logic                        response_due,

  // drop events to the merge, edge 9
  output logic                        drop_valid,
  output logic [SA_BITS-1:0]          drop_sa,
  output logic [GEN_BITS-1:0]         drop_gen,
  output logic                        drop_too_old,

  // verdict port registers, edge 10
  output logic [3:0]                  verdict_valid,
  output logic [4*VERDICT_BITS-1:0]   verdict_data,
  output logic [11:0]                 verdict_code
);

  logic               stage_valid [6:8];
  logic [1:0]         stage_group [6:8];
  logic [SA_BITS-1:0] stage_sa [6:8];
  logic [GEN_BITS-1:0] stage_gen [6:8];
  logic [63:0]        stage_esn [6:8];
  logic [1:0]         stripe;
  logic [2:0]         code;
  logic               response_valid;
  logic [1:0]         response_group;
  logic [63:0]        response_esn;
  logic [2:0]         response_code;
  logic [SLOT_BITS-1:0] response_slot;
  logic [SLOT_BITS-1:0] response_ref;
  logic               response_epoch;

  // check in the partition, edges 6 to 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[6] <= 1'b0;
      stage_valid[7] <= 1'b0;
      stage_valid[8] <= 1'b0;
    end else begin
      stage_valid[6] <= check_valid;
      stage_valid[7] <= stage_valid[6];
      stage_valid[8] <= stage_valid[7];
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      stage_group[6] <= check_group;
      stage_sa[6] <= check_sa;
      stage_gen[6] <= check_gen;
      stage_esn[6] <= check_esn;
    end
    if (stage_valid[6]) begin
      stage_group[7] <= stage_group[6];
      stage_sa[7] <= stage_sa[6];
      stage_gen[7] <= stage_gen[6];
      stage_esn[7] <= stage_esn[6];
    end
    if (stage_valid[7]) begin
      stage_group[8] <= stage_group[7];
      stage_sa[8] <= stage_sa[7];
      stage_gen[8] <= stage_gen[7];
      stage_esn[8] <= stage_esn[7];
    end
  end

  assign response_due = stage_valid[8];

  // response of the stripe that held the check, edge 9
  assign stripe = stage_esn[8][1:0];
  assign code = rsp_code[3*stripe +: 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      response_valid <= stage_valid[8];
      drop_valid <= stage_valid[8] & ((code == CODE_DUPLICATE) | (code == CODE_TOO_OLD));
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      response_group <= stage_group[8];
      response_esn <= stage_esn[8];
      response_code <= code;
      response_slot <= rsp_slot[SLOT_BITS*stripe +: SLOT_BITS];
      response_ref <= rsp_ref[SLOT_BITS*stripe +: SLOT_BITS];
      response_epoch <= rsp_epoch[stripe];
      drop_sa <= stage_sa[8];
      drop_gen <= stage_gen[8];
      drop_too_old <= code == CODE_TOO_OLD;
    end
  end

  // verdict ports, edge 10
  for (genvar g = 0; g < 4; g++) begin : gen_verdict
    logic here;

    assign here = response_valid & (response_group == 2'(g));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        verdict_valid[g] <= 1'b0;
      end else begin
        verdict_valid[g] <= here;
      end
    end

    always_ff @(posedge clk) begin
      if (here) begin
        verdict_data[VERDICT_BITS*g +: 64] <= response_esn;
        verdict_data[VERDICT_BITS*g + 64 +: 3] <= response_code;
        verdict_data[VERDICT_BITS*g + 67 +: 2] <= response_esn[1:0];
        verdict_data[VERDICT_BITS*g + 69 +: SLOT_BITS] <= response_slot;
        verdict_data[VERDICT_BITS*g + 74 +: SLOT_BITS] <= response_ref;
        verdict_data[VERDICT_BITS*g + 79] <= response_epoch;
      end
    end

    assign verdict_code[3*g +: 3] = verdict_data[VERDICT_BITS*g + 64 +: 3];
  end

endmodule
