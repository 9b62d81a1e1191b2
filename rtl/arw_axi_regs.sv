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

  output logic                  busy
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
  logic [1:0]  group;
  logic [2:0]  group_select;
  logic        read_hit;
  logic [31:0] read_value;
  logic        write_hit;
  logic        command_hit;
  logic        command_legal;
  logic [3:0]  data_hit;
  logic        index_hit;

  assign word = request_addr[11:2];
  assign aligned = request_addr[1:0] == 2'd0;
  assign group_hit = word[9:5] == 5'd1 && word[2:0] <= 3'd4;
  assign group = word[4:3];
  assign group_select = word[2:0];
  assign index_hit = word == WORD_SA_INDEX;
  assign command_hit = word == WORD_SA_COMMAND;
  assign command_legal = request_wdata[31:2] == 30'd0 && request_wdata[1:0] != 2'd0 && !sa_cmd_valid;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      data_hit[i] = word == WORD_SA_DATA0 + 10'(i);
    end
  end

  logic [SA_BITS-1:0] sa_index;
  logic [31:0]        sa_data [4];

  always_comb begin
    read_hit = 1'b1;
    read_value = 32'd0;
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_STATUS: read_value = {30'd0, sa_cmd_valid, !core_down};
      WORD_CONFIG: read_value = CONFIG_VALUE;
      WORD_SA_INDEX: read_value = 32'(sa_index);
      WORD_SA_COMMAND: read_value = 32'd0;
      WORD_SA_DATA0: read_value = sa_data[0];
      WORD_SA_DATA1: read_value = sa_data[1];
      WORD_SA_DATA2: read_value = sa_data[2];
      WORD_SA_DATA3: read_value = sa_data[3];
      WORD_VERDICTS0: read_value = verdict_counts[31:0];
      WORD_VERDICTS1: read_value = verdict_counts[63:32];
      WORD_VERDICTS2: read_value = verdict_counts[95:64];
      WORD_VERDICTS3: read_value = verdict_counts[127:96];
      WORD_VERDICTS4: read_value = verdict_counts[159:128];
      WORD_VERDICTS5: read_value = verdict_counts[191:160];
      WORD_COMMITS: read_value = commit_count;
      WORD_RELEASES: read_value = release_count;
      default: read_hit = 1'b0;
    endcase
  end

  assign write_hit = index_hit || (command_hit && command_legal) || (|data_hit);

  // request sequencing
  logic       counting;
  logic       request_ack;
  logic       request_new;
  logic       write_accept;
  logic       count_start;
  logic [1:0] count_wait;
  logic [1:0] count_group;

  assign request_new = !counting && request_toggle != request_ack && !core_down;
  assign write_accept = request_new && request_write && aligned && write_hit;
  assign count_start = request_new && !request_write && aligned && group_hit;

  // both toggles restart from zero whenever either side is in reset, and each
  // side sees the other's reset for at least two clk edges, so they agree
  // again whichever clk edge the reset starts or ends on
  always_ff @(posedge clk) begin
    if (!core_rst_n || !port_up) begin
      counting <= 1'b0;
      request_ack <= 1'b0;
      response_toggle <= 1'b0;
    end else if (request_new) begin
      request_ack <= request_toggle;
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
      count_group <= group;
    end
  end

  // response held until the next request
  always_ff @(posedge clk) begin
    if (request_new) begin
      response_data <= request_write ? 32'd0 : read_value;
      response_error <= !aligned || (request_write ? !write_hit : !(read_hit || group_hit));
    end else if (counting && count_wait == 2'd0) begin
      response_data <= cnt_value[32*count_group +: 32];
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
      end else if (count_start && group == 2'(g)) begin
        cnt_sel[3*g +: 3] <= group_select;
      end
    end
  end

  // sa registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sa_index <= '0;
    end else if (write_accept && index_hit) begin
      sa_index <= request_wdata[SA_BITS-1:0];
    end
  end

  // a register write at the done edge wins over the copy of the result
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!core_rst_n) begin
        sa_data[i] <= 32'd0;
      end else if (write_accept && data_hit[i]) begin
        sa_data[i] <= request_wdata;
      end else if (sa_cmd_done && sa_cmd_valid) begin
        sa_data[i] <= sa_rsp_data[32*i +: 32];
      end
    end
  end

  // sa command to the merge
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sa_cmd_valid <= 1'b0;
    end else if (sa_cmd_done) begin
      sa_cmd_valid <= 1'b0;
    end else if (write_accept && command_hit) begin
      sa_cmd_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sa_cmd_op <= 2'd0;
      sa_cmd_index <= '0;
    end else if (write_accept && command_hit) begin
      sa_cmd_op <= request_wdata[1:0];
      sa_cmd_index <= sa_index;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept && command_hit) begin
      sa_cmd_data <= {sa_data[3], sa_data[2], sa_data[1], sa_data[0]};
    end
  end

  assign busy = core_down || sa_cmd_valid || counting || request_toggle != request_ack || !port_up || !port_rst_n;

endmodule
