module arw_partition
  import arw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  // front end, crossings 1 and 2
  input  logic                 fe_in_valid,
  input  logic [FE_DESC_BITS-1:0] fe_in_desc,
  output logic                 fe_out_valid,
  output logic                 fe_out_malformed,
  output logic [SA_BITS-1:0]   fe_out_sa,
  output logic [31:0]          fe_out_seq,

  // check, crossing 3
  input  logic                 chk_valid,
  input  logic [SA_BITS-1:0]   chk_sa,
  input  logic [GEN_BITS-1:0]  chk_gen,
  input  logic [63:0]          chk_esn,
  input  logic [2:0]           chk_class,

  // response, crossing 4
  output logic                 rsp_valid,
  output logic [2:0]           rsp_code,
  output logic [SLOT_BITS-1:0] rsp_slot,
  output logic [SLOT_BITS-1:0] rsp_ref,
  output logic                 rsp_epoch,

  // icv lanes, lane i in bits 16i+15:16i
  input  logic [3:0]           icv_valid,
  input  logic [63:0]          icv_data,

  // commit issue
  output logic                 cmt_valid,
  output logic [SA_BITS-1:0]   cmt_sa,
  output logic [GEN_BITS-1:0]  cmt_gen,
  output logic [63:0]          cmt_esn,
  output logic [SLOT_BITS-1:0] cmt_slot,
  input  logic                 cmt_credit,

  // stripe operations
  input  logic                 op_valid,
  input  logic [SA_BITS-1:0]   op_sa,
  input  logic                 op_clear_all,
  input  logic [5:0]           op_clear_from,
  input  logic [6:0]           op_clear_count,
  input  logic                 op_set,
  input  logic [5:0]           op_set_bit,
  input  logic                 op_free,
  input  logic [SLOT_BITS-1:0] op_free_slot,
  output logic                 op_credit,

  // credits to admission
  output logic [2:0]           wait_credit_return,
  output logic [2:0]           slot_credit_return,

  // status and counters
  output logic                 busy,
  output logic                 ready,
  input  logic [2:0]           cnt_sel,
  output logic [31:0]          cnt_value
);

  // input registers
  logic                    fe_in_valid_q;
  logic [FE_DESC_BITS-1:0] fe_in_desc_q;
  logic                    chk_valid_q;
  logic [SA_BITS-1:0]      chk_sa_q;
  logic [GEN_BITS-1:0]     chk_gen_q;
  logic [63:0]             chk_esn_q;
  logic [2:0]              chk_class_q;
  logic [3:0]              icv_valid_q;
  logic [63:0]             icv_data_q;
  logic                    op_valid_q;
  logic [SA_BITS-1:0]      op_sa_q;
  logic                    op_clear_all_q;
  logic [5:0]              op_clear_from_q;
  logic [6:0]              op_clear_count_q;
  logic                    op_set_q;
  logic [5:0]              op_set_bit_q;
  logic                    op_free_q;
  logic [SLOT_BITS-1:0]    op_free_slot_q;
  logic                    cmt_credit_q;
  logic [2:0]              cnt_sel_q;

  // Reset is registered at the partition edge, one copy per unit, so that the
  // port's input budget is not spent on the reset fan-out.
  logic rst_local_n;
  logic rst_front_n;
  logic rst_pending_n;
  logic rst_stripe_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
    rst_front_n <= rst_n;
    rst_pending_n <= rst_n;
    rst_stripe_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      fe_in_valid_q <= 1'b0;
      chk_valid_q <= 1'b0;
      icv_valid_q <= '0;
      op_valid_q <= 1'b0;
      cmt_credit_q <= 1'b0;
      cnt_sel_q <= '0;
    end else begin
      fe_in_valid_q <= fe_in_valid;
      chk_valid_q <= chk_valid;
      icv_valid_q <= icv_valid;
      op_valid_q <= op_valid;
      cmt_credit_q <= cmt_credit;
      cnt_sel_q <= cnt_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      fe_in_desc_q <= '0;
      chk_sa_q <= '0;
      chk_gen_q <= '0;
      chk_esn_q <= '0;
      chk_class_q <= '0;
      icv_data_q <= '0;
      op_sa_q <= '0;
      op_clear_all_q <= 1'b0;
      op_clear_from_q <= '0;
      op_clear_count_q <= '0;
      op_set_q <= 1'b0;
      op_set_bit_q <= '0;
      op_free_q <= 1'b0;
      op_free_slot_q <= '0;
    end else begin
      if (fe_in_valid) begin
        fe_in_desc_q <= fe_in_desc;
      end

      if (chk_valid) begin
        chk_sa_q <= chk_sa;
        chk_gen_q <= chk_gen;
        chk_esn_q <= chk_esn;
        chk_class_q <= chk_class;
      end

      for (int i = 0; i < 4; i++) begin
        if (icv_valid[i]) begin
          icv_data_q[16*i +: 16] <= icv_data[16*i +: 16];
        end
      end

      if (op_valid) begin
        op_sa_q <= op_sa;
        op_clear_all_q <= op_clear_all;
        op_clear_from_q <= op_clear_from;
        op_clear_count_q <= op_clear_count;
        op_set_q <= op_set;
        op_set_bit_q <= op_set_bit;
        op_free_q <= op_free;
        op_free_slot_q <= op_free_slot;
      end
    end
  end

  // queue front end
  logic [31:0] desc_total;
  logic [31:0] malformed_total;
  logic        front_end_busy;

  arw_front_end u_front_end (
    .clk             (clk),
    .rst_n           (rst_front_n),
    .in_valid        (fe_in_valid_q),
    .in_desc         (fe_in_desc_q),
    .out_valid       (fe_out_valid),
    .out_malformed   (fe_out_malformed),
    .out_sa          (fe_out_sa),
    .out_seq         (fe_out_seq),
    .desc_total      (desc_total),
    .malformed_total (malformed_total),
    .busy            (front_end_busy)
  );

  // stripe controller
  logic                 chk_bit;
  logic                 free_valid;
  logic [SLOT_BITS-1:0] free_slot;
  logic                 stripe_busy;
  logic                 stripe_ready;

  arw_stripe_ctrl u_stripe (
    .clk            (clk),
    .rst_n          (rst_stripe_n),
    .chk_valid      (chk_valid_q),
    .chk_sa         (chk_sa_q),
    .chk_bit_index  (chk_esn_q[7:2]),
    .chk_class      (chk_class_q),
    .chk_bit        (chk_bit),
    .op_valid       (op_valid_q),
    .op_sa          (op_sa_q),
    .op_clear_all   (op_clear_all_q),
    .op_clear_from  (op_clear_from_q),
    .op_clear_count (op_clear_count_q),
    .op_set         (op_set_q),
    .op_set_bit     (op_set_bit_q),
    .op_free        (op_free_q),
    .op_free_slot   (op_free_slot_q),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .op_credit      (op_credit),
    .busy           (stripe_busy),
    .ready          (stripe_ready)
  );

  // pending-commit table
  logic [31:0] icv_pass_total;
  logic [31:0] icv_fail_total;
  logic [31:0] orphan_total;
  logic        pending_busy;

  arw_pending_table u_pending (
    .clk                (clk),
    .rst_n              (rst_pending_n),
    .chk_valid          (chk_valid_q),
    .chk_sa             (chk_sa_q),
    .chk_gen            (chk_gen_q),
    .chk_esn            (chk_esn_q),
    .chk_class          (chk_class_q),
    .chk_bit            (chk_bit),
    .rsp_valid          (rsp_valid),
    .rsp_code           (rsp_code),
    .rsp_slot           (rsp_slot),
    .rsp_ref            (rsp_ref),
    .rsp_epoch          (rsp_epoch),
    .icv_valid          (icv_valid_q),
    .icv_data           (icv_data_q),
    .cmt_valid          (cmt_valid),
    .cmt_sa             (cmt_sa),
    .cmt_gen            (cmt_gen),
    .cmt_esn            (cmt_esn),
    .cmt_slot           (cmt_slot),
    .cmt_credit         (cmt_credit_q),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .wait_credit_return (wait_credit_return),
    .slot_credit_return (slot_credit_return),
    .icv_pass_total     (icv_pass_total),
    .icv_fail_total     (icv_fail_total),
    .orphan_total       (orphan_total),
    .busy               (pending_busy)
  );

  // status and counters
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      busy <= 1'b1;
      ready <= 1'b0;
      cnt_value <= '0;
    end else begin
      busy <= front_end_busy || pending_busy || stripe_busy || op_valid_q;
      ready <= stripe_ready;
      case (cnt_sel_q)
        3'd0: cnt_value <= desc_total;
        3'd1: cnt_value <= malformed_total;
        3'd2: cnt_value <= icv_pass_total;
        3'd3: cnt_value <= icv_fail_total;
        3'd4: cnt_value <= orphan_total;
        default: cnt_value <= '0;
      endcase
    end
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
