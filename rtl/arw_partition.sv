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
