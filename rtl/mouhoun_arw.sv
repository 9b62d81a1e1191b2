module mouhoun_arw
  import arw_pkg::*;
(
  input  logic                  clk,
  input  logic                  axi_clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  // descriptors
  input  logic                  desc0_valid,
  input  logic [95:0]           desc0_data,
  output logic                  desc0_ready,
  input  logic                  desc1_valid,
  input  logic [95:0]           desc1_data,
  output logic                  desc1_ready,
  input  logic                  desc2_valid,
  input  logic [95:0]           desc2_data,
  output logic                  desc2_ready,
  input  logic                  desc3_valid,
  input  logic [95:0]           desc3_data,
  output logic                  desc3_ready,

  // verdicts
  output logic                  verdict0_valid,
  output logic [79:0]           verdict0_data,
  output logic                  verdict1_valid,
  output logic [79:0]           verdict1_data,
  output logic                  verdict2_valid,
  output logic [79:0]           verdict2_data,
  output logic                  verdict3_valid,
  output logic [79:0]           verdict3_data,

  // icv results
  input  logic                  icv0_valid,
  input  logic [15:0]           icv0_data,
  input  logic                  icv1_valid,
  input  logic [15:0]           icv1_data,
  input  logic                  icv2_valid,
  input  logic [15:0]           icv2_data,
  input  logic                  icv3_valid,
  input  logic [15:0]           icv3_data,

  // axi4-lite slave
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [11:0]           s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp
);

  localparam int HEAD_BITS = FE_DESC_BITS;

  // resets and readiness
  logic                        port_rst_n;
  logic                        core_rst_n;
  logic                        core_ready;
  logic                        sweep_done;

  // descriptor path
  logic [3:0]                  desc_valid;
  logic [DESC_BITS-1:0]        desc_data [4];
  logic [3:0]                  desc_ready;
  logic [3:0]                  arrival;
  logic [3:0]                  head_valid;
  logic [HEAD_BITS-1:0]        head_data [4];
  logic [7:0]                  head_stripe;
  logic [7:0]                  head_bank;
  logic [3:0]                  grant;
  logic                        starve;
  logic                        admit_check;
  logic [1:0]                  admit_group;
  logic [1:0]                  admit_bank;

  // partition front ends
  logic [3:0]                  fe_out_valid;
  logic [3:0]                  fe_out_malformed;
  logic [4*SA_BITS-1:0]        fe_out_sa;
  logic [127:0]                fe_out_seq;

  // association table and merge buffer
  logic [7:0]                  check_word;
  logic [ENTRY_BITS-1:0]       check_rdata;
  logic [SA_BITS-1:0]          ovr_sa;
  logic                        ovr_hit;
  logic [ENTRY_BITS-1:0]       ovr_entry;
  logic                        pf_valid;
  logic [SA_BITS-1:0]          pf_sa;
  logic [ENTRY_BITS-1:0]       pf_entry;
  logic                        mb_req;
  logic                        mb_we;
  logic [SA_BITS-1:0]          mb_sa;
  logic [ENTRY_BITS-1:0]       mb_wdata;
  logic                        mb_gnt;
  logic [ENTRY_BITS-1:0]       mb_rdata;
  logic                        read_valid;

  // entry register
  logic                        entry_check;
  logic [1:0]                  entry_group;
  logic [SA_BITS-1:0]          entry_sa;
  logic [31:0]                 entry_seq;
  logic                        entry_malformed;
  logic [63:0]                 entry_t;
  logic [GEN_BITS-1:0]         entry_gen;
  logic                        entry_valid;
  logic                        entry_esn;
  logic [7:0]                  entry_window;

  // inference register
  logic                        check_valid;
  logic [1:0]                  check_group;
  logic [SA_BITS-1:0]          check_sa;
  logic [GEN_BITS-1:0]         check_gen;
  logic [63:0]                 check_esn;
  logic [2:0]                  check_class;

  // check and response crossings
  logic [3:0]                  chk_valid;
  logic [SA_BITS-1:0]          chk_sa;
  logic [GEN_BITS-1:0]         chk_gen;
  logic [63:0]                 chk_esn;
  logic [2:0]                  chk_class;
  logic [3:0]                  rsp_valid;
  logic [11:0]                 rsp_code;
  logic [4*SLOT_BITS-1:0]      rsp_slot;
  logic [4*SLOT_BITS-1:0]      rsp_ref;
  logic [3:0]                  rsp_epoch;
  logic                        response_due;
  logic                        drop_valid;
  logic [SA_BITS-1:0]          drop_sa;
  logic [GEN_BITS-1:0]         drop_gen;
  logic                        drop_too_old;
  logic                        drop_hold;
  logic [3:0]                  verdict_valid;
  logic [4*VERDICT_BITS-1:0]   verdict_data;
  logic [11:0]                 verdict_code;

  // icv lanes
  logic [3:0]                  icv_port_valid;
  logic [4*ICV_BITS-1:0]       icv_port_data;
  logic [15:0]                 part_icv_valid;
  logic [63:0]                 part_icv_data;

  // commits and stripe operations
  logic [3:0]                  cmt_valid;
  logic [4*SA_BITS-1:0]        cmt_sa;
  logic [4*GEN_BITS-1:0]       cmt_gen;
  logic [255:0]                cmt_esn;
  logic [4*SLOT_BITS-1:0]      cmt_slot;
  logic [3:0]                  cmt_credit;
  logic [3:0]                  op_valid;
  logic [4*SA_BITS-1:0]        op_sa;
  logic [3:0]                  op_clear_all;
  logic [23:0]                 op_clear_from;
  logic [27:0]                 op_clear_count;
  logic [3:0]                  op_set;
  logic [23:0]                 op_set_bit;
  logic [3:0]                  op_free;
  logic [4*SLOT_BITS-1:0]      op_free_slot;
  logic [3:0]                  op_credit;
  logic [11:0]                 wait_credit_return;
  logic [11:0]                 slot_credit_return;

  // axi commands and counters
  logic                        sa_cmd_valid;
  logic [1:0]                  sa_cmd_op;
  logic [SA_BITS-1:0]          sa_cmd_index;
  logic [ENTRY_BITS-1:0]       sa_cmd_data;
  logic                        sa_cmd_done;
  logic [ENTRY_BITS-1:0]       sa_rsp_data;
  logic                        commit_recorded;
  logic                        commit_released;
  logic [11:0]                 cnt_sel;
  logic                        axi_busy;
  logic                        axi_port_busy;
  logic                        axi_core_busy_next;
  logic                        sa_cmd_valid_next;
  logic [3:0]                  part_direct;
  logic [127:0]                cnt_value;

  // clocking and status
  logic [3:0]                  part_busy;
  logic [3:0]                  part_ready;
  logic                        merge_busy;
  logic [3:0]                  part_wake;
  logic [3:0]                  check_wake;
  logic [3:0]                  part_transfer;
  logic [3:0]                  part_enable;
  logic                        merge_enable;
  logic [3:0]                  part_clk;
  logic                        merge_clk;
  logic [PART_CHAINS-1:0]      scan_link [5];

  // resets
  arw_reset_ctrl u_reset_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .sweep_done (sweep_done),
    .part_ready (part_ready),
    .port_rst_n (port_rst_n),
    .core_rst_n (core_rst_n),
    .core_ready (core_ready)
  );

  // descriptor skid stages, edge 0
  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data[0] = desc0_data;
  assign desc_data[1] = desc1_data;
  assign desc_data[2] = desc2_data;
  assign desc_data[3] = desc3_data;
  assign desc0_ready = desc_ready[0];
  assign desc1_ready = desc_ready[1];
  assign desc2_ready = desc_ready[2];
  assign desc3_ready = desc_ready[3];

  for (genvar g = 0; g < 4; g++) begin : gen_skid
    arw_skid #(
      .WIDTH (HEAD_BITS)
    ) u_skid (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .accept    (core_ready & port_rst_n),
      .in_valid  (desc_valid[g]),
      .in_data   ({desc_data[g][DESC_ESP_OK], desc_data[g][DESC_LEN_OK], desc_data[g][DESC_SA_LSB +: SA_BITS], desc_data[g][DESC_SEQ_LSB +: 32]}),
      .in_ready  (desc_ready[g]),
      .arrival   (arrival[g]),
      .out_valid (head_valid[g]),
      .out_data  (head_data[g]),
      .out_pop   (grant[g])
    );

    assign head_stripe[2*g +: 2] = head_data[g][1:0];
    assign head_bank[2*g +: 2] = head_data[g][32 +: 2];
  end

  // admission, edge 1
  arw_admission u_admission (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_ready         (core_ready),
    .drop_hold          (drop_hold),
    .starve             (starve),
    .head_valid         (head_valid),
    .head_stripe        (head_stripe),
    .head_bank          (head_bank),
    .grant              (grant),
    .wait_credit_return (wait_credit_return),
    .slot_credit_return (slot_credit_return),
    .check_valid        (admit_check),
    .check_group        (admit_group),
    .check_bank         (admit_bank)
  );

  // association table, edges 3 and 4
  arw_assoc_table u_assoc_table (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sweep_done  (sweep_done),
    .check_valid (admit_check),
    .check_bank  (admit_bank),
    .check_word  (check_word),
    .check_rdata (check_rdata),
    .mb_req      (mb_req),
    .mb_we       (mb_we),
    .mb_sa       (mb_sa),
    .mb_wdata    (mb_wdata),
    .mb_gnt      (mb_gnt),
    .mb_rdata    (mb_rdata),
    .starve      (starve)
  );

  arw_top_lookup u_lookup (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .check_valid      (admit_check),
    .check_group      (admit_group),
    .fe_out_malformed (fe_out_malformed),
    .fe_out_sa        (fe_out_sa),
    .fe_out_seq       (fe_out_seq),
    .check_word       (check_word),
    .check_rdata      (check_rdata),
    .ovr_sa           (ovr_sa),
    .ovr_hit          (ovr_hit),
    .ovr_entry        (ovr_entry),
    .pf_valid         (pf_valid),
    .pf_sa            (pf_sa),
    .pf_entry         (pf_entry),
    .read_valid       (read_valid),
    .entry_check      (entry_check),
    .entry_group      (entry_group),
    .entry_sa         (entry_sa),
    .entry_seq        (entry_seq),
    .entry_malformed  (entry_malformed),
    .entry_t          (entry_t),
    .entry_gen        (entry_gen),
    .entry_valid      (entry_valid),
    .entry_esn        (entry_esn),
    .entry_window     (entry_window)
  );

  // inference, edge 5
  arw_inference u_inference (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .entry_check     (entry_check),
    .entry_group     (entry_group),
    .entry_sa        (entry_sa),
    .entry_seq       (entry_seq),
    .entry_malformed (entry_malformed),
    .entry_t         (entry_t),
    .entry_gen       (entry_gen),
    .entry_valid     (entry_valid),
    .entry_esn       (entry_esn),
    .entry_window    (entry_window),
    .check_valid     (check_valid),
    .check_group     (check_group),
    .check_sa        (check_sa),
    .check_gen       (check_gen),
    .check_esn       (check_esn),
    .check_class     (check_class)
  );

  // icv port registers, edge Y
  arw_top_icv_port u_icv_port (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_valid ({icv3_valid, icv2_valid, icv1_valid, icv0_valid}),
    .port_data  ({icv3_data, icv2_data, icv1_data, icv0_data}),
    .icv_valid  (icv_port_valid),
    .icv_data   (icv_port_data)
  );

  // request crossbar, edges 6 and Y+1
  arw_request_xbar u_request_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .check_valid    (check_valid),
    .check_sa       (check_sa),
    .check_gen      (check_gen),
    .check_esn      (check_esn),
    .check_class    (check_class),
    .chk_valid      (chk_valid),
    .chk_sa         (chk_sa),
    .chk_gen        (chk_gen),
    .chk_esn        (chk_esn),
    .chk_class      (chk_class),
    .icv_valid      (icv_port_valid),
    .icv_data       (icv_port_data),
    .part_icv_valid (part_icv_valid),
    .part_icv_data  (part_icv_data)
  );

  // partitions
  arw_partition u_part0 (
    .clk                (part_clk[0]),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_link[0]),
    .scan_out           (scan_link[1]),
    .fe_in_valid        (grant[0]),
    .fe_in_desc         (head_data[0]),
    .fe_out_valid       (fe_out_valid[0]),
    .fe_out_malformed   (fe_out_malformed[0]),
    .fe_out_sa          (fe_out_sa[SA_BITS*0 +: SA_BITS]),
    .fe_out_seq         (fe_out_seq[32*0 +: 32]),
    .chk_valid          (chk_valid[0]),
    .chk_sa             (chk_sa),
    .chk_gen            (chk_gen),
    .chk_esn            (chk_esn),
    .chk_class          (chk_class),
    .rsp_valid          (rsp_valid[0]),
    .rsp_code           (rsp_code[3*0 +: 3]),
    .rsp_slot           (rsp_slot[SLOT_BITS*0 +: SLOT_BITS]),
    .rsp_ref            (rsp_ref[SLOT_BITS*0 +: SLOT_BITS]),
    .rsp_epoch          (rsp_epoch[0]),
    .icv_valid          (part_icv_valid[4*0 +: 4]),
    .icv_data           (part_icv_data),
    .cmt_valid          (cmt_valid[0]),
    .cmt_sa             (cmt_sa[SA_BITS*0 +: SA_BITS]),
    .cmt_gen            (cmt_gen[GEN_BITS*0 +: GEN_BITS]),
    .cmt_esn            (cmt_esn[64*0 +: 64]),
    .cmt_slot           (cmt_slot[SLOT_BITS*0 +: SLOT_BITS]),
    .cmt_credit         (cmt_credit[0]),
    .op_valid           (op_valid[0]),
    .op_sa              (op_sa[SA_BITS*0 +: SA_BITS]),
    .op_clear_all       (op_clear_all[0]),
    .op_clear_from      (op_clear_from[6*0 +: 6]),
    .op_clear_count     (op_clear_count[7*0 +: 7]),
    .op_set             (op_set[0]),
    .op_set_bit         (op_set_bit[6*0 +: 6]),
    .op_free            (op_free[0]),
    .op_free_slot       (op_free_slot[SLOT_BITS*0 +: SLOT_BITS]),
    .op_credit          (op_credit[0]),
    .wait_credit_return (wait_credit_return[3*0 +: 3]),
    .slot_credit_return (slot_credit_return[3*0 +: 3]),
    .busy               (part_busy[0]),
    .ready              (part_ready[0]),
    .cnt_sel            (cnt_sel[3*0 +: 3]),
    .cnt_value          (cnt_value[32*0 +: 32])
  );

  arw_partition u_part1 (
    .clk                (part_clk[1]),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_link[1]),
    .scan_out           (scan_link[2]),
    .fe_in_valid        (grant[1]),
    .fe_in_desc         (head_data[1]),
    .fe_out_valid       (fe_out_valid[1]),
    .fe_out_malformed   (fe_out_malformed[1]),
    .fe_out_sa          (fe_out_sa[SA_BITS*1 +: SA_BITS]),
    .fe_out_seq         (fe_out_seq[32*1 +: 32]),
    .chk_valid          (chk_valid[1]),
    .chk_sa             (chk_sa),
    .chk_gen            (chk_gen),
    .chk_esn            (chk_esn),
    .chk_class          (chk_class),
    .rsp_valid          (rsp_valid[1]),
    .rsp_code           (rsp_code[3*1 +: 3]),
    .rsp_slot           (rsp_slot[SLOT_BITS*1 +: SLOT_BITS]),
    .rsp_ref            (rsp_ref[SLOT_BITS*1 +: SLOT_BITS]),
    .rsp_epoch          (rsp_epoch[1]),
    .icv_valid          (part_icv_valid[4*1 +: 4]),
    .icv_data           (part_icv_data),
    .cmt_valid          (cmt_valid[1]),
    .cmt_sa             (cmt_sa[SA_BITS*1 +: SA_BITS]),
    .cmt_gen            (cmt_gen[GEN_BITS*1 +: GEN_BITS]),
    .cmt_esn            (cmt_esn[64*1 +: 64]),
    .cmt_slot           (cmt_slot[SLOT_BITS*1 +: SLOT_BITS]),
    .cmt_credit         (cmt_credit[1]),
    .op_valid           (op_valid[1]),
    .op_sa              (op_sa[SA_BITS*1 +: SA_BITS]),
    .op_clear_all       (op_clear_all[1]),
    .op_clear_from      (op_clear_from[6*1 +: 6]),
    .op_clear_count     (op_clear_count[7*1 +: 7]),
    .op_set             (op_set[1]),
    .op_set_bit         (op_set_bit[6*1 +: 6]),
    .op_free            (op_free[1]),
    .op_free_slot       (op_free_slot[SLOT_BITS*1 +: SLOT_BITS]),
    .op_credit          (op_credit[1]),
    .wait_credit_return (wait_credit_return[3*1 +: 3]),
    .slot_credit_return (slot_credit_return[3*1 +: 3]),
    .busy               (part_busy[1]),
    .ready              (part_ready[1]),
    .cnt_sel            (cnt_sel[3*1 +: 3]),
    .cnt_value          (cnt_value[32*1 +: 32])
  );

  arw_partition u_part2 (
    .clk                (part_clk[2]),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_link[2]),
    .scan_out           (scan_link[3]),
    .fe_in_valid        (grant[2]),
    .fe_in_desc         (head_data[2]),
    .fe_out_valid       (fe_out_valid[2]),
    .fe_out_malformed   (fe_out_malformed[2]),
    .fe_out_sa          (fe_out_sa[SA_BITS*2 +: SA_BITS]),
    .fe_out_seq         (fe_out_seq[32*2 +: 32]),
    .chk_valid          (chk_valid[2]),
    .chk_sa             (chk_sa),
    .chk_gen            (chk_gen),
    .chk_esn            (chk_esn),
    .chk_class          (chk_class),
    .rsp_valid          (rsp_valid[2]),
    .rsp_code           (rsp_code[3*2 +: 3]),
    .rsp_slot           (rsp_slot[SLOT_BITS*2 +: SLOT_BITS]),
    .rsp_ref            (rsp_ref[SLOT_BITS*2 +: SLOT_BITS]),
    .rsp_epoch          (rsp_epoch[2]),
    .icv_valid          (part_icv_valid[4*2 +: 4]),
    .icv_data           (part_icv_data),
    .cmt_valid          (cmt_valid[2]),
    .cmt_sa             (cmt_sa[SA_BITS*2 +: SA_BITS]),
    .cmt_gen            (cmt_gen[GEN_BITS*2 +: GEN_BITS]),
    .cmt_esn            (cmt_esn[64*2 +: 64]),
    .cmt_slot           (cmt_slot[SLOT_BITS*2 +: SLOT_BITS]),
    .cmt_credit         (cmt_credit[2]),
    .op_valid           (op_valid[2]),
    .op_sa              (op_sa[SA_BITS*2 +: SA_BITS]),
    .op_clear_all       (op_clear_all[2]),
    .op_clear_from      (op_clear_from[6*2 +: 6]),
    .op_clear_count     (op_clear_count[7*2 +: 7]),
    .op_set             (op_set[2]),
    .op_set_bit         (op_set_bit[6*2 +: 6]),
    .op_free            (op_free[2]),
    .op_free_slot       (op_free_slot[SLOT_BITS*2 +: SLOT_BITS]),
    .op_credit          (op_credit[2]),
    .wait_credit_return (wait_credit_return[3*2 +: 3]),
    .slot_credit_return (slot_credit_return[3*2 +: 3]),
    .busy               (part_busy[2]),
    .ready              (part_ready[2]),
    .cnt_sel            (cnt_sel[3*2 +: 3]),
    .cnt_value          (cnt_value[32*2 +: 32])
  );

  arw_partition u_part3 (
    .clk                (part_clk[3]),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_link[3]),
    .scan_out           (scan_link[4]),
    .fe_in_valid        (grant[3]),
    .fe_in_desc         (head_data[3]),
    .fe_out_valid       (fe_out_valid[3]),
    .fe_out_malformed   (fe_out_malformed[3]),
    .fe_out_sa          (fe_out_sa[SA_BITS*3 +: SA_BITS]),
    .fe_out_seq         (fe_out_seq[32*3 +: 32]),
    .chk_valid          (chk_valid[3]),
    .chk_sa             (chk_sa),
    .chk_gen            (chk_gen),
    .chk_esn            (chk_esn),
    .chk_class          (chk_class),
    .rsp_valid          (rsp_valid[3]),
    .rsp_code           (rsp_code[3*3 +: 3]),
    .rsp_slot           (rsp_slot[SLOT_BITS*3 +: SLOT_BITS]),
    .rsp_ref            (rsp_ref[SLOT_BITS*3 +: SLOT_BITS]),
    .rsp_epoch          (rsp_epoch[3]),
    .icv_valid          (part_icv_valid[4*3 +: 4]),
    .icv_data           (part_icv_data),
    .cmt_valid          (cmt_valid[3]),
    .cmt_sa             (cmt_sa[SA_BITS*3 +: SA_BITS]),
    .cmt_gen            (cmt_gen[GEN_BITS*3 +: GEN_BITS]),
    .cmt_esn            (cmt_esn[64*3 +: 64]),
    .cmt_slot           (cmt_slot[SLOT_BITS*3 +: SLOT_BITS]),
    .cmt_credit         (cmt_credit[3]),
    .op_valid           (op_valid[3]),
    .op_sa              (op_sa[SA_BITS*3 +: SA_BITS]),
    .op_clear_all       (op_clear_all[3]),
    .op_clear_from      (op_clear_from[6*3 +: 6]),
    .op_clear_count     (op_clear_count[7*3 +: 7]),
    .op_set             (op_set[3]),
    .op_set_bit         (op_set_bit[6*3 +: 6]),
    .op_free            (op_free[3]),
    .op_free_slot       (op_free_slot[SLOT_BITS*3 +: SLOT_BITS]),
    .op_credit          (op_credit[3]),
    .wait_credit_return (wait_credit_return[3*3 +: 3]),
    .slot_credit_return (slot_credit_return[3*3 +: 3]),
    .busy               (part_busy[3]),
    .ready              (part_ready[3]),
    .cnt_sel            (cnt_sel[3*3 +: 3]),
    .cnt_value          (cnt_value[32*3 +: 32])
  );
  // response crossbar and verdict ports, edges 9 and 10
  arw_response_xbar u_response_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .check_valid   (check_valid),
    .check_group   (check_group),
    .check_sa      (check_sa),
    .check_gen     (check_gen),
    .check_esn     (check_esn),
    .rsp_code      (rsp_code),
    .rsp_slot      (rsp_slot),
    .rsp_ref       (rsp_ref),
    .rsp_epoch     (rsp_epoch),
    .response_due  (response_due),
    .drop_valid    (drop_valid),
    .drop_sa       (drop_sa),
    .drop_gen      (drop_gen),
    .drop_too_old  (drop_too_old),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .verdict_code  (verdict_code)
  );

  assign verdict0_valid = verdict_valid[0];
  assign verdict1_valid = verdict_valid[1];
  assign verdict2_valid = verdict_valid[2];
  assign verdict3_valid = verdict_valid[3];
  assign verdict0_data = verdict_data[0 +: VERDICT_BITS];
  assign verdict1_data = verdict_data[VERDICT_BITS +: VERDICT_BITS];
  assign verdict2_data = verdict_data[2*VERDICT_BITS +: VERDICT_BITS];
  assign verdict3_data = verdict_data[3*VERDICT_BITS +: VERDICT_BITS];

  // right-edge merge
  arw_merge u_merge (
    .clk             (merge_clk),
    .rst_n           (core_rst_n),
    .core_ready      (core_ready),
    .ovr_sa          (ovr_sa),
    .ovr_hit         (ovr_hit),
    .ovr_entry       (ovr_entry),
    .pf_check        (entry_check & ~entry_malformed & entry_valid),
    .pf_valid        (pf_valid),
    .pf_sa           (pf_sa),
    .pf_entry        (pf_entry),
    .mb_req          (mb_req),
    .mb_we           (mb_we),
    .mb_sa           (mb_sa),
    .mb_wdata        (mb_wdata),
    .mb_gnt          (mb_gnt),
    .mb_rdata        (mb_rdata),
    .cmt_valid       (cmt_valid),
    .cmt_sa          (cmt_sa),
    .cmt_gen         (cmt_gen),
    .cmt_esn         (cmt_esn),
    .cmt_slot        (cmt_slot),
    .cmt_credit      (cmt_credit),
    .op_valid        (op_valid),
    .op_sa           (op_sa),
    .op_clear_all    (op_clear_all),
    .op_clear_from   (op_clear_from),
    .op_clear_count  (op_clear_count),
    .op_set          (op_set),
    .op_set_bit      (op_set_bit),
    .op_free         (op_free),
    .op_free_slot    (op_free_slot),
    .op_credit       (op_credit),
    .drop_valid      (drop_valid),
    .drop_sa         (drop_sa),
    .drop_gen        (drop_gen),
    .drop_too_old    (drop_too_old),
    .drop_hold       (drop_hold),
    .sa_cmd_valid    (sa_cmd_valid),
    .sa_cmd_op       (sa_cmd_op),
    .sa_cmd_index    (sa_cmd_index),
    .sa_cmd_data     (sa_cmd_data),
    .sa_cmd_done     (sa_cmd_done),
    .sa_rsp_data     (sa_rsp_data),
    .commit_recorded (commit_recorded),
    .commit_released (commit_released),
    .busy            (merge_busy)
  );

  // axi4-lite slave
  arw_axi u_axi (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_ready      (core_ready),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .sa_cmd_valid    (sa_cmd_valid),
    .sa_cmd_valid_next (sa_cmd_valid_next),
    .sa_cmd_op       (sa_cmd_op),
    .sa_cmd_index    (sa_cmd_index),
    .sa_cmd_data     (sa_cmd_data),
    .sa_cmd_done     (sa_cmd_done),
    .sa_rsp_data     (sa_rsp_data),
    .verdict_valid   (verdict_valid),
    .verdict_code    (verdict_code),
    .commit_recorded (commit_recorded),
    .commit_released (commit_released),
    .cnt_sel         (cnt_sel),
    .cnt_value       (cnt_value),
    .busy            (axi_busy),
    .port_busy       (axi_port_busy),
    .core_busy_next  (axi_core_busy_next)
  );

  // root clock gates
  assign part_wake = arrival | head_valid;

  for (genvar p = 0; p < 4; p++) begin : gen_wake
    assign check_wake[p] = entry_check & (entry_seq[1:0] == 2'(p));
    // a counter read needs the partition's cnt_sel and cnt_value registers clocked
    assign part_direct[p] = op_valid[p] | cmt_credit[p] | (wait_credit_return[3*p +: 3] != 3'd0) | (slot_credit_return[3*p +: 3] != 3'd0) | axi_port_busy;
    assign part_transfer[p] = part_direct[p] | axi_busy;
  end

  // A partition's busy register is high in the cycle before its cmt_valid rises and while cmt_valid is high, so the
  // merge gate takes the commits through its enable register, and no partition output reaches its enable pin.
  arw_clock_control u_clock_control (
    .clk            (clk),
    .port_rst_n     (port_rst_n),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .front_wake     (part_wake),
    .icv_wake       (|icv_port_valid),
    .check_wake     (check_wake),
    .part_busy      (part_busy),
    .part_transfer  (part_transfer),
    .part_direct    (part_direct),
    .part_next      ({4{axi_core_busy_next}}),
    .part_enable    (part_enable),
    .merge_wake     (read_valid | response_due),
    .merge_busy     (merge_busy | (|part_busy)),
    .merge_transfer ((|cmt_valid) | sa_cmd_valid | drop_valid),
    .merge_direct   (drop_valid),
    .merge_next     (sa_cmd_valid_next),
    .merge_enable   (merge_enable)
  );

  for (genvar p = 0; p < 4; p++) begin : gen_part_gate
    arw_clock_gate u_gate (
      .clk       (clk),
      .enable    (part_enable[p]),
      .scan_en   (scan_en),
      .gated_clk (part_clk[p])
    );
  end

  arw_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_enable),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  // scan, top chain 8 is inserted by the flow
  assign scan_link[0] = scan_in[PART_CHAINS-1:0];
  assign scan_out[PART_CHAINS-1:0] = scan_link[4];
  assign scan_out[TOP_CHAINS-1] = 1'b0;

`ifndef SYNTHESIS
  // The check starts once a reset has been held at the core for six edges in a row. A simulation from a random start
  // clocks the top before the pipelined reset arrives, and the random values of the reset pipeline can show
  // a reset of up to three edges that leaves other registers unreset. Synthesis reads neither the flag nor the check.
  logic [2:0] reset_edges = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_edges <= reset_edges + 3'(reset_edges != 3'd7);
      reset_seen <= reset_seen | (reset_edges >= 3'd5);
    end else begin
      reset_edges <= '0;
    end
  end

  // transfers into the merge that its gate must pass
  always_ff @(posedge clk) begin
    if (core_rst_n && reset_seen && !scan_en) begin
      assert (merge_enable || !((|cmt_valid) || drop_valid || sa_cmd_valid || (|op_credit) || mb_gnt));
    end
  end
`endif

endmodule
