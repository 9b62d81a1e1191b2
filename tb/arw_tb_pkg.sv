package arw_tb_pkg;

  import arw_pkg::*;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_CONFIG = 12'h008;
  localparam bit [11:0] REG_SA_INDEX = 12'h010;
  localparam bit [11:0] REG_SA_COMMAND = 12'h014;
  localparam bit [11:0] REG_SA_DATA = 12'h020;
  localparam bit [11:0] REG_VERDICTS = 12'h040;
  localparam bit [11:0] REG_COMMITS = 12'h060;
  localparam bit [11:0] REG_RELEASES = 12'h064;
  localparam bit [11:0] REG_GROUP = 12'h080;

  // counters: VERDICTS0..5, COMMITS, RELEASES and five per group
  localparam int COUNTER_REGISTERS = 28;

  localparam bit [31:0] ID_VALUE = 32'h4D41_5257;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam int SA_READ = 1;
  localparam int SA_INSTALL = 2;
  localparam int SA_REMOVE = 3;

  // the largest decryptor delay that keeps full rate
  localparam int ICV_FULL_RATE_DELAY = 4 * PENDING_ENTRIES - 15;

  class arw_tb_desc;
    int id;
    int group;
    bit [95:0] data;
    longint earliest;
    longint presented;
    bit ready_at_present;
    bit icv_pass;
    int icv_delay;
    longint icv_at;
    int icv_lane;
    int twin_lane;
    bit twin_pass;
    bit orphan_epoch_first;
    int repeat_after;
    int expect_code;

    function new();
      presented = -1;
      ready_at_present = 0;
      icv_pass = 1;
      icv_delay = 20;
      icv_at = -1;
      icv_lane = -1;
      twin_lane = -1;
      twin_pass = 0;
      orphan_epoch_first = 0;
      repeat_after = 0;
      expect_code = -1;
    endfunction
  endclass

  class arw_tb_icv;
    int lane;
    bit [15:0] data;
  endclass

  class arw_tb_icv_list;
    arw_tb_icv items[$];
  endclass

  function automatic bit [95:0] make_desc(input int sa, input bit [31:0] seq, input int id,
                                          input bit esp_ok, input bit len_ok);
    bit [95:0] data;

    data = '0;
    data[31:0] = seq;
    data[41:32] = 10'(sa);
    data[73:42] = 32'(id);
    data[DESC_LEN_OK] = len_ok;
    data[DESC_ESP_OK] = esp_ok;
    return data;
  endfunction

  function automatic bit is_counter(input bit [11:0] addr);
    if (addr[1:0] != 2'b00)
      return 0;
    if (addr >= REG_VERDICTS && addr < REG_VERDICTS + 12'h18)
      return 1;
    if (addr == REG_COMMITS || addr == REG_RELEASES)
      return 1;
    return addr >= REG_GROUP && addr < REG_GROUP + 12'h80 && addr[4:0] <= 5'h10;
  endfunction

  function automatic bit [127:0] make_entry(input bit [63:0] t, input int window, input bit esn_on,
                                            input int dup, input int old);
    bit [127:0] entry;

    entry = '0;
    entry[63:0] = t;
    entry[ENTRY_VALID] = 1'b1;
    entry[ENTRY_ESN] = esn_on;
    entry[81:74] = 8'(window - 1);
    entry[104:82] = 23'(dup);
    entry[127:105] = 23'(old);
    return entry;
  endfunction

endpackage
