module arw_axi_regs
  import arw_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  core_ready,

  // port side, axi_clk registers
  input  logic                  port_rst_n,
  input  logic                  request_toggle,
  input  logic                  request_write,
  input  logic [11:0]           request_addr,
  input  logic [31:0]           request_wdata,
  output logic                  response_toggle,
  output logic                  response_error,
  output logic [31:0]           response_data,
  output logic                  core_down,

  // sa commands
  output logic                  sa_cmd_valid,
  output logic                  sa_cmd_valid_next,
  output logic [1:0]            sa_cmd_op,
  output logic [SA_BITS-1:0]    sa_cmd_index,
  output logic [ENTRY_BITS-1:0] sa_cmd_data,
  input  logic                  sa_cmd_done,
  input  logic [ENTRY_BITS-1:0] sa_rsp_data,

  // counters
  input  logic [6*32-1:0]       verdict_counts,
  input  logic [31:0]           commit_count,
  input  logic [31:0]           release_count,
  output logic [11:0]           cnt_sel,
  input  logic [127:0]          cnt_value,

  output logic                  busy,
  output logic                  busy_next
);

  localparam logic [31:0] ID_VALUE = 32'h4D41_5257;
  localparam logic [31:0] CONFIG_VALUE = {19'd0, 5'(COMMIT_ENTRIES), 3'd0, 5'(PENDING_ENTRIES)};

  // the partition registers cnt_sel, then its value, so capture at the third edge
  localparam logic [1:0] COUNT_WAIT = 2'd2;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_CONFIG = 10'h002;
  localparam logic [9:0] WORD_SA_INDEX = 10'h004;
  localparam logic [9:0] WORD_SA_COMMAND = 10'h005;
  localparam logic [9:0] WORD_SA_DATA0 = 10'h008;
  localparam logic [9:0] WORD_SA_DATA1 = 10'h009;
  localparam logic [9:0] WORD_SA_DATA2 = 10'h00A;
  localparam logic [9:0] WORD_SA_DATA3 = 10'h00B;
  localparam logic [9:0] WORD_VERDICTS0 = 10'h010;
  localparam logic [9:0] WORD_VERDICTS1 = 10'h011;
  localparam logic [9:0] WORD_VERDICTS2 = 10'h012;
  localparam logic [9:0] WORD_VERDICTS3 = 10'h013;
  localparam logic [9:0] WORD_VERDICTS4 = 10'h014;
  localparam logic [9:0] WORD_VERDICTS5 = 10'h015;
  localparam logic [9:0] WORD_COMMITS = 10'h018;
  localparam logic [9:0] WORD_RELEASES = 10'h019;

  // core state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_down <= 1'b1;
    end else if (core_ready) begin
      core_down <= 1'b0;
    end
  end

  logic port_up;

  always_ff @(posedge clk) begin
    port_up <= port_rst_n;
  end

  // request decode
  logic [9:0]  word;
  logic        aligned;
  logic        group_hit;
  logic        index_hit;
  logic        command_hit;
  logic        command_value;
  logic [3:0]  data_hit;

  assign word = request_addr[11:2];
  assign aligned = request_addr[1:0] == 2'd0;
  assign group_hit = word[9:5] == 5'd1 && word[2:0] <= 3'd4;
  assign index_hit = word == WORD_SA_INDEX;
  assign command_hit = word == WORD_SA_COMMAND;
  assign command_value = request_wdata[31:2] == 30'd0 && request_wdata[1:0] != 2'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      data_hit[i] = word == WORD_SA_DATA0 + 10'(i);
    end
  end

  // read sources, one select bit each
  localparam int SOURCES = 17;

  logic [9:0]  source_word [SOURCES];
  logic [31:0] source_value [SOURCES];
  logic [SOURCES-1:0] source_hit;

  assign source_word[0] = WORD_ID;
  assign source_word[1] = WORD_STATUS;
  assign source_word[2] = WORD_CONFIG;
  assign source_word[3] = WORD_SA_INDEX;
  assign source_word[4] = WORD_SA_COMMAND;
  assign source_word[5] = WORD_SA_DATA0;
  assign source_word[6] = WORD_SA_DATA1;
  assign source_word[7] = WORD_SA_DATA2;
  assign source_word[8] = WORD_SA_DATA3;
  assign source_word[9] = WORD_VERDICTS0;
  assign source_word[10] = WORD_VERDICTS1;
  assign source_word[11] = WORD_VERDICTS2;
  assign source_word[12] = WORD_VERDICTS3;
  assign source_word[13] = WORD_VERDICTS4;
  assign source_word[14] = WORD_VERDICTS5;
  assign source_word[15] = WORD_COMMITS;
  assign source_word[16] = WORD_RELEASES;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      source_hit[i] = word == source_word[i];
    end
  end

  // The request is decoded into registers at the edge that sees it and acted on at the next
  // one, because the address comes from an axi_clk register and the read multiplexer does not
  // fit behind the decode in one clk cycle. The port holds the request until its response.
  logic               request_held;
  logic               held_write;
  logic               held_aligned;
  logic               held_group_hit;
  logic [1:0]         held_group;
  logic [2:0]         held_group_select;
  logic               held_index_hit;
  logic               held_command_hit;
  logic               held_command_value;
  logic [3:0]         held_data_hit;
  logic [SOURCES-1:0] held_source;
  logic               counting;

  always_ff @(posedge clk) begin
    if (!request_held && !counting) begin
      held_write <= request_write;
      held_aligned <= aligned;
      held_group_hit <= group_hit;
      held_group <= word[4:3];
      held_group_select <= word[2:0];
      held_index_hit <= index_hit;
      held_command_hit <= command_hit;
      held_command_value <= command_value;
      held_data_hit <= data_hit;
      held_source <= source_hit;
    end
  end

  logic [SA_BITS-1:0] sa_index;
  logic [31:0]        sa_data [4];
  logic               read_hit;
  logic [31:0]        read_value;
  logic               command_legal;
  logic               write_hit;

  assign source_value[0] = ID_VALUE;
  assign source_value[1] = {30'd0, sa_cmd_valid, !core_down};
  assign source_value[2] = CONFIG_VALUE;
  assign source_value[3] = 32'(sa_index);
  assign source_value[4] = 32'd0;
  assign source_value[5] = sa_data[0];
  assign source_value[6] = sa_data[1];
  assign source_value[7] = sa_data[2];
  assign source_value[8] = sa_data[3];
  assign source_value[9] = verdict_counts[31:0];
  assign source_value[10] = verdict_counts[63:32];
  assign source_value[11] = verdict_counts[95:64];
  assign source_value[12] = verdict_counts[127:96];
  assign source_value[13] = verdict_counts[159:128];
  assign source_value[14] = verdict_counts[191:160];
  assign source_value[15] = commit_count;
  assign source_value[16] = release_count;

  always_comb begin
    read_value = 32'd0;
    for (int i = 0; i < SOURCES; i++) begin
      read_value = read_value | (source_value[i] & {32{held_source[i]}});
    end
  end

  assign read_hit = |held_source;
  assign command_legal = held_command_value && !sa_cmd_valid;
  assign write_hit = held_index_hit || (held_command_hit && command_legal) || (|held_data_hit);

  // request sequencing
  logic       request_ack;
  logic       request_new;
  logic       write_accept;
  logic       count_start;
  logic [1:0] count_wait;

  assign request_new = !counting && !request_held && request_toggle != request_ack && !core_down;
  assign write_accept = request_held && held_write && held_aligned && write_hit;
  assign count_start = request_held && !held_write && held_aligned && held_group_hit;

  // both toggles restart from zero whenever either side is in reset, and each
  // side sees the other's reset for at least two clk edges, so they agree
  // again whichever clk edge the reset starts or ends on
  always_ff @(posedge clk) begin
    if (!core_rst_n || !port_up) begin
      request_held <= 1'b0;
      counting <= 1'b0;
      request_ack <= 1'b0;
      response_toggle <= 1'b0;
    end else if (request_new) begin
      request_held <= 1'b1;
      request_ack <= request_toggle;
    end else if (request_held) begin
      request_held <= 1'b0;
      counting <= count_start;
      if (!count_start) begin
        response_toggle <= !response_toggle;
      end
    end else if (counting && count_wait == 2'd0) begin
      counting <= 1'b0;
      response_toggle <= !response_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (counting) begin
      count_wait <= count_wait - 2'd1;
    end else begin
      count_wait <= COUNT_WAIT;
    end
  end

  // response held until the next request
  always_ff @(posedge clk) begin
    if (request_held) begin
      response_data <= held_write ? 32'd0 : read_value;
      response_error <= !held_aligned || (held_write ? !write_hit : !(read_hit || held_group_hit));
    end else if (counting && count_wait == 2'd0) begin
      response_data <= cnt_value[32*held_group +: 32];
    end
  end

  // partition counter select
  // A fixed slice per group, because a write at a variable offset becomes a
  // select with a negative base in the netlist, which Verilator 5.046 computes
  // wrongly.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (!core_rst_n) begin
        cnt_sel[3*g +: 3] <= 3'd0;
      end else if (count_start && held_group == 2'(g)) begin
        cnt_sel[3*g +: 3] <= held_group_select;
      end
    end
  end

  // sa registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sa_index <= '0;
    end else if (write_accept && held_index_hit) begin
      sa_index <= request_wdata[SA_BITS-1:0];
    end
  end

  // a register write at the done edge wins over the copy of the result
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!core_rst_n) begin
        sa_data[i] <= 32'd0;
      end else if (write_accept && held_data_hit[i]) begin
        sa_data[i] <= request_wdata;
      end else if (sa_cmd_done && sa_cmd_valid) begin
        sa_data[i] <= sa_rsp_data[32*i +: 32];
      end
    end
  end

  // sa command to the merge; its next value also goes to the merge's clock gate, which registers it
  always_comb begin
    if (!core_rst_n) begin
      sa_cmd_valid_next = 1'b0;
    end else if (sa_cmd_done) begin
      sa_cmd_valid_next = 1'b0;
    end else if (write_accept && held_command_hit) begin
      sa_cmd_valid_next = 1'b1;
    end else begin
      sa_cmd_valid_next = sa_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    sa_cmd_valid <= sa_cmd_valid_next;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sa_cmd_op <= 2'd0;
      sa_cmd_index <= '0;
    end else if (write_accept && held_command_hit) begin
      sa_cmd_op <= request_wdata[1:0];
      sa_cmd_index <= sa_index;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept && held_command_hit) begin
      sa_cmd_data <= {sa_data[3], sa_data[2], sa_data[1], sa_data[0]};
    end
  end

  // Registered, since the port wakes the core side. The root clock gates' enable register takes the next value, so
  // that it holds busy in the same cycles as this register.
  assign busy_next = !core_rst_n || core_down || sa_cmd_valid || counting || request_held || request_toggle != request_ack ||
                     !port_up || !port_rst_n;

  always_ff @(posedge clk) begin
    busy <= busy_next;
  end

endmodule
