package arw_pkg;

  // sizing
  parameter int PENDING_ENTRIES = 12;
  parameter int COMMIT_ENTRIES = 8;
  parameter int SLOT_ENTRIES = PENDING_ENTRIES + COMMIT_ENTRIES;
  parameter int SLOT_BITS = 5;
  parameter int OP_QUEUE_DEPTH = 8;
  parameter int COMMIT_FIFO_DEPTH = 4;
  parameter int WRITE_BUFFER_WORDS = 8;
  parameter int MERGE_ENTRIES = 8;
  parameter int DROP_QUEUE_DEPTH = 16;
  parameter int SWEEP_WORDS = 256;

  // field widths
  parameter int SA_BITS = 10;
  parameter int GEN_BITS = 8;
  parameter int DESC_BITS = 96;
  parameter int VERDICT_BITS = 80;
  parameter int ICV_BITS = 16;
  parameter int FE_DESC_BITS = 44;

  // descriptor fields
  parameter int DESC_SEQ_LSB = 0;
  parameter int DESC_SA_LSB = 32;
  parameter int DESC_HANDLE_LSB = 42;
  parameter int DESC_LEN_OK = 94;
  parameter int DESC_ESP_OK = 95;

  // verdict codes
  typedef enum logic [2:0] {
    CODE_NEW = 3'd0,
    CODE_CONDITIONAL = 3'd1,
    CODE_DUPLICATE = 3'd2,
    CODE_TOO_OLD = 3'd3,
    CODE_SA_INVALID = 3'd4,
    CODE_MALFORMED = 3'd5
  } verdict_code_t;

  // window class from the top's inference stage
  typedef enum logic [2:0] {
    CLASS_AHEAD = 3'd0,
    CLASS_WINDOW = 3'd1,
    CLASS_TOO_OLD = 3'd2,
    CLASS_SA_INVALID = 3'd3,
    CLASS_MALFORMED = 3'd4
  } check_class_t;

  // association entry fields
  parameter int ENTRY_BITS = 128;
  parameter int ENTRY_T_LSB = 0;
  parameter int ENTRY_GEN_LSB = 64;
  parameter int ENTRY_VALID = 72;
  parameter int ENTRY_ESN = 73;
  parameter int ENTRY_WINDOW_LSB = 74;
  parameter int ENTRY_DUP_LSB = 82;
  parameter int ENTRY_OLD_LSB = 105;
  parameter int DROP_COUNT_BITS = 23;

  // scan
  parameter int PART_CHAINS = 8;
  parameter int TOP_CHAINS = 9;

endpackage
