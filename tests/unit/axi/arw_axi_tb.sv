module arw_axi_tb;
  import arw_pkg::*;

  timeunit 1ns;
  timeprecision 10ps;

  localparam real HALF = 0.56;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks
  // both clocks change in one time step, so neither domain sees the other's
  // update of that edge
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic gate_open = 1'b1;
  logic gate_latch = 1'b1;
  logic core_clk;

  initial begin
    forever begin
      #(HALF);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(HALF);
      clk = 1'b0;
    end
  end

  // clock gate model for the core side, opened by busy one edge later
  bit gating = 1'b0;

  always @(negedge clk) begin
    gate_latch <= gate_open || !gating;
  end

  assign core_clk = clk && gate_latch;

  // design under test
  logic                  axi_rst_n = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  core_ready = 1'b0;
  logic                  s_axi_awvalid = 1'b0;
  logic                  s_axi_awready;
  logic [11:0]           s_axi_awaddr = '0;
  logic                  s_axi_wvalid = 1'b0;
  logic                  s_axi_wready;
  logic [31:0]           s_axi_wdata = '0;
  logic [3:0]            s_axi_wstrb = '0;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready = 1'b0;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_arvalid = 1'b0;
  logic                  s_axi_arready;
  logic [11:0]           s_axi_araddr = '0;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready = 1'b0;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;
  logic                  sa_cmd_valid;
  logic [1:0]            sa_cmd_op;
  logic [SA_BITS-1:0]    sa_cmd_index;
  logic [ENTRY_BITS-1:0] sa_cmd_data;
  logic                  sa_cmd_done = 1'b0;
  logic [ENTRY_BITS-1:0] sa_rsp_data = '0;
  logic [3:0]            verdict_valid = '0;
  logic [11:0]           verdict_code = '0;
  logic                  commit_recorded = 1'b0;
  logic                  commit_released = 1'b0;
  logic [11:0]           cnt_sel;
  logic [127:0]          cnt_value;
  logic                  busy;

  arw_axi dut (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_ready(core_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .sa_cmd_valid(sa_cmd_valid),
    .sa_cmd_op(sa_cmd_op),
    .sa_cmd_index(sa_cmd_index),
    .sa_cmd_data(sa_cmd_data),
    .sa_cmd_done(sa_cmd_done),
    .sa_rsp_data(sa_rsp_data),
    .verdict_valid(verdict_valid),
    .verdict_code(verdict_code),
    .commit_recorded(commit_recorded),
    .commit_released(commit_released),
    .cnt_sel(cnt_sel),
    .cnt_value(cnt_value),
    .busy(busy)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  // clk edge count and core stop history
  longint clk_edges = 0;
  bit     core_hold = 1'b1;
  bit     stop_at [longint];

  always @(posedge clk) begin
    clk_edges++;
    stop_at[clk_edges] = !core_rst_n || core_hold;
    if (!core_rst_n) begin
      core_hold = 1'b1;
    end else if (core_ready) begin
      core_hold = 1'b0;
    end
  end

  function automatic bit stopped_between(input longint first, input longint last);
    for (longint e = first; e <= last; e++) begin
      if (stop_at.exists(e) && stop_at[e]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  bit reset_wake = 1'b0;

  always @(posedge clk) begin
    gate_open <= busy || !core_rst_n || reset_wake;
  end

  // sweep model
  int sweep_cycles = 8;
  int sweep_left = 0;

  always @(posedge clk) begin
    #0.1;
    if (!core_rst_n) begin
      core_ready = 1'b0;
      sweep_left = sweep_cycles;
    end else if (sweep_left > 0) begin
      sweep_left--;
    end else begin
      core_ready = 1'b1;
    end
  end

  // partition counter model
  logic [2:0]  part_sel [4];
  logic [31:0] part_value [4];

  function automatic logic [31:0] part_count(input int g, input logic [2:0] select, input longint edge_index);
    return {4'hC, 2'(g), select, 23'(edge_index)};
  endfunction

  always @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      part_sel[g] <= cnt_sel[3*g +: 3];
      part_value[g] <= part_count(g, part_sel[g], clk_edges);
    end
  end

  assign cnt_value = {part_value[3], part_value[2], part_value[1], part_value[0]};

  // merge model
  logic [127:0] sa_table [int];
  int           merge_delay_max = 10;
  int           merge_commands = 0;
  logic [1:0]   merge_op;
  logic [9:0]   merge_index;
  logic [127:0] merge_data;
  bit           merge_active = 1'b0;
  int           merge_left = 0;

  function automatic logic [127:0] table_entry(input int index);
    if (sa_table.exists(index)) begin
      return sa_table[index];
    end
    return '0;
  endfunction

  function automatic logic [127:0] merge_apply(input logic [1:0] op, input int index, input logic [127:0] data);
    logic [127:0] entry;
    entry = table_entry(index);
    case (op)
      2'd2: begin
        data[ENTRY_GEN_LSB +: GEN_BITS] = entry[ENTRY_GEN_LSB +: GEN_BITS] + 8'd1;
        entry = data;
      end
      2'd3: begin
        entry[ENTRY_VALID] = 1'b0;
        entry[ENTRY_GEN_LSB +: GEN_BITS] = entry[ENTRY_GEN_LSB +: GEN_BITS] + 8'd1;
      end
      default: begin
      end
    endcase
    sa_table[index] = entry;
    return entry;
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #0.1;
      sa_cmd_done = 1'b0;
      if (!core_rst_n) begin
        merge_active = 1'b0;
      end else if (merge_active) begin
        if (!sa_cmd_valid || sa_cmd_op != merge_op || sa_cmd_index != merge_index || sa_cmd_data != merge_data) begin
          fail("sa command changed before done");
        end
        merge_left--;
        if (merge_left == 0) begin
          sa_rsp_data = merge_apply(merge_op, int'(merge_index), merge_data);
          sa_cmd_done = 1'b1;
          merge_active = 1'b0;
        end
      end else if (sa_cmd_valid) begin
        if (sa_cmd_op == 2'd0) begin
          fail("sa command with op 0");
        end
        merge_active = 1'b1;
        merge_op = sa_cmd_op;
        merge_index = sa_cmd_index;
        merge_data = sa_cmd_data;
        merge_left = $urandom_range(merge_delay_max / 2 + 1, merge_delay_max);
        merge_commands++;
      end
    end
  end

  // counter events
  bit          events_on = 1'b0;
  longint      verdict_ref [6];
  longint      commit_ref = 0;
  longint      release_ref = 0;

  initial begin
    for (int c = 0; c < 6; c++) begin
      verdict_ref[c] = 0;
    end
    forever begin
      @(posedge clk);
      #0.1;
      verdict_valid = '0;
      commit_recorded = 1'b0;
      commit_released = 1'b0;
      if (events_on) begin
        for (int g = 0; g < 4; g++) begin
          verdict_valid[g] = $urandom_range(3) != 0;
          verdict_code[3*g +: 3] = 3'($urandom_range(5));
          if (verdict_valid[g]) begin
            verdict_ref[verdict_code[3*g +: 3]]++;
          end
        end
        commit_recorded = $urandom_range(1);
        commit_released = $urandom_range(3) == 0;
        commit_ref += commit_recorded;
        release_ref += commit_released;
      end
    end
  end

  // protocol checks
  int  aw_count = 0;
  int  w_count = 0;
  int  b_count = 0;
  int  ar_count = 0;
  int  r_count = 0;
  bit  b_held = 1'b0;
  bit  r_held = 1'b0;
  logic [1:0]  b_resp_held;
  logic [1:0]  r_resp_held;
  logic [31:0] r_data_held;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_held = 1'b0;
      r_held = 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) aw_count++;
      if (s_axi_wvalid && s_axi_wready) w_count++;
      if (s_axi_arvalid && s_axi_arready) ar_count++;
      if (s_axi_bvalid) begin
        if (b_held && s_axi_bresp != b_resp_held) fail("bresp changed while held");
        if (b_count >= aw_count || b_count >= w_count) fail("write response without a request");
        if (s_axi_bready) begin
          b_count++;
          b_held = 1'b0;
        end else begin
          b_held = 1'b1;
          b_resp_held = s_axi_bresp;
        end
      end else if (b_held) begin
        fail("bvalid dropped before the handshake");
        b_held = 1'b0;
      end
      if (s_axi_rvalid) begin
        if (r_held && (s_axi_rresp != r_resp_held || s_axi_rdata != r_data_held)) fail("read response changed while held");
        if (r_count >= ar_count) fail("read response without a request");
        if (s_axi_rready) begin
          r_count++;
          r_held = 1'b0;
        end else begin
          r_held = 1'b1;
          r_resp_held = s_axi_rresp;
          r_data_held = s_axi_rdata;
        end
      end else if (r_held) begin
        fail("rvalid dropped before the handshake");
        r_held = 1'b0;
      end
      if (aw_count > b_count + 1 || w_count > b_count + 1 || ar_count > r_count + 1) begin
        fail("more than one request accepted");
      end
    end
  end

  // ready and valid low in reset, ready low while the core is stopped
  always @(posedge axi_clk) begin
    automatic bit in_axi_reset = !axi_rst_n;
    #0.1;
    if (in_axi_reset && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
      fail("handshake output high in axi reset");
    end
    if (stop_at[clk_edges] && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("ready high while the core is stopped");
    end
  end

  // master
  task automatic wait_axi(input int cycles);
    repeat (cycles) begin
      @(posedge axi_clk);
    end
    #0.2;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
    #0.2;
  endtask

  task automatic address_channel(input bit write, input logic [11:0] addr, input int delay,
                                 output bit aborted, output longint edge_index);
    aborted = 1'b0;
    edge_index = 0;
    repeat (delay) begin
      wait_axi(1);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        return;
      end
    end
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = addr;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = addr;
    end
    forever begin
      automatic bit taken = write ? s_axi_awready : s_axi_arready;
      wait_axi(1);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (taken) begin
        edge_index = clk_edges;
        break;
      end
    end
    if (write) begin
      s_axi_awvalid = 1'b0;
      s_axi_awaddr = 12'($urandom);
    end else begin
      s_axi_arvalid = 1'b0;
      s_axi_araddr = 12'($urandom);
    end
  endtask

  task automatic data_channel(input logic [31:0] data, input logic [3:0] strobe, input int delay,
                              output bit aborted, output longint edge_index);
    aborted = 1'b0;
    edge_index = 0;
    repeat (delay) begin
      wait_axi(1);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        return;
      end
    end
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    forever begin
      automatic bit taken = s_axi_wready;
      wait_axi(1);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (taken) begin
        edge_index = clk_edges;
        break;
      end
    end
    s_axi_wvalid = 1'b0;
    s_axi_wdata = $urandom;
  endtask

  task automatic response_channel(input bit write, input int delay, output bit aborted,
                                  output longint edge_index, output logic [1:0] resp, output logic [31:0] data);
    bit seen;
    aborted = 1'b0;
    seen = 1'b0;
    edge_index = 0;
    resp = 2'bxx;
    data = 'x;
    forever begin
      automatic bit valid = write ? s_axi_bvalid : s_axi_rvalid;
      automatic bit ready = write ? s_axi_bready : s_axi_rready;
      if (valid && !seen) begin
        seen = 1'b1;
        edge_index = clk_edges;
      end
      if (valid && ready) begin
        resp = write ? s_axi_bresp : s_axi_rresp;
        data = s_axi_rdata;
      end
      wait_axi(1);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (valid && ready) begin
        break;
      end
      if (seen && delay > 0) begin
        delay--;
      end else if (seen) begin
        if (write) begin
          s_axi_bready = 1'b1;
        end else begin
          s_axi_rready = 1'b1;
        end
      end
    end
    if (write) begin
      s_axi_bready = 1'b0;
    end else begin
      s_axi_rready = 1'b0;
    end
  endtask

  typedef struct {
    bit          aborted;
    logic [1:0]  resp;
    logic [31:0] data;
    longint      first_edge;
    longint      response_edge;
  } result_t;

  int order_mode = -1;
  int ready_delay_max = 3;

  // order 0: together, 1: address first, 2: data first
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe, output result_t result);
    bit     aw_aborted;
    bit     w_aborted;
    longint aw_edge;
    longint w_edge;
    int     order;
    int     lead;
    int     aw_delay;
    int     w_delay;
    order = order_mode >= 0 ? order_mode : $urandom_range(2);
    lead = $urandom_range(1, 4);
    aw_delay = order == 2 ? lead : 0;
    w_delay = order == 1 ? lead : 0;
    fork
      address_channel(1'b1, addr, aw_delay, aw_aborted, aw_edge);
      data_channel(data, strobe, w_delay, w_aborted, w_edge);
    join
    result.first_edge = aw_edge < w_edge ? aw_edge : w_edge;
    if (aw_edge == 0) result.first_edge = w_edge;
    if (w_edge == 0) result.first_edge = aw_edge;
    if (aw_aborted || w_aborted) begin
      result.aborted = 1'b1;
      return;
    end
    response_channel(1'b1, $urandom_range(ready_delay_max), result.aborted, result.response_edge, result.resp, result.data);
  endtask

  task automatic axi_read(input logic [11:0] addr, output result_t result);
    bit     ar_aborted;
    longint ar_edge;
    address_channel(1'b0, addr, 0, ar_aborted, ar_edge);
    result.first_edge = ar_edge;
    if (ar_aborted) begin
      result.aborted = 1'b1;
      return;
    end
    response_channel(1'b0, $urandom_range(ready_delay_max), result.aborted, result.response_edge, result.resp, result.data);
  endtask

  // register model
  logic [9:0]  sa_index_ref = '0;
  logic [31:0] sa_data_ref [4] = '{default: '0};

  function automatic void clear_model();
    sa_index_ref = '0;
    for (int i = 0; i < 4; i++) begin
      sa_data_ref[i] = '0;
    end
  endfunction

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected, input string what);
    result_t result;
    axi_write(addr, data, 4'hF, result);
    if (result.aborted) begin
      fail({what, ": write aborted"});
    end else if (result.resp !== expected) begin
      fail($sformatf("%s: write 0x%03x resp %0d, expected %0d", what, addr, result.resp, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected, input string what);
    result_t result;
    axi_read(addr, result);
    if (result.aborted) begin
      fail({what, ": read aborted"});
    end else if (result.resp !== expected) begin
      fail($sformatf("%s: read 0x%03x resp %0d, expected %0d", what, addr, result.resp, expected));
    end else if (expected == OKAY && result.data !== data) begin
      fail($sformatf("%s: read 0x%03x data %08x, expected %08x", what, addr, result.data, data));
    end
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    result_t result;
    axi_read(addr, result);
    if (result.aborted || result.resp != OKAY) begin
      fail($sformatf("read 0x%03x failed", addr));
    end
    data = result.data;
  endtask

  task automatic wait_command_idle();
    logic [31:0] status;
    repeat (200) begin
      read_value(12'h004, status);
      if (!status[1]) begin
        return;
      end
    end
    fail("sa command never finished");
  endtask

  task automatic check_model(input string what);
    read_expect(12'h010, 32'(sa_index_ref), OKAY, what);
    for (int i = 0; i < 4; i++) begin
      read_expect(12'h020 + 12'(4 * i), sa_data_ref[i], OKAY, what);
    end
  endtask

  // resets
  longint core_reset_edge = 0;

  // the top opens the clock gate before its pipelined reset arrives
  task automatic core_reset(input int cycles);
    if (gating) begin
      reset_wake = 1'b1;
      wait_clk(2);
    end
    core_rst_n = 1'b0;
    core_reset_edge = clk_edges + 1;
    wait_clk(cycles);
    core_rst_n = 1'b1;
    reset_wake = 1'b0;
  endtask

  task automatic axi_reset(input int cycles);
    #0.1;
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    wait_axi(cycles);
    #0.1;
    axi_rst_n = 1'b1;
    #0.1;
  endtask

  task automatic wait_ready();
    while (!core_ready || core_hold) begin
      wait_clk(1);
    end
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] value;
    read_expect(12'h000, 32'h4D41_5257, OKAY, "id");
    read_expect(12'h004, 32'h0000_0001, OKAY, "status");
    read_expect(12'h008, {19'd0, 5'(COMMIT_ENTRIES), 3'd0, 5'(PENDING_ENTRIES)}, OKAY, "config");
    read_expect(12'h014, 32'd0, OKAY, "sa command reads zero");
    check_model("reset values");
    for (int n = 0; n < 40; n++) begin
      automatic int which = $urandom_range(4);
      automatic logic [31:0] data = $urandom;
      if (which == 4) begin
        write_expect(12'h010, data, OKAY, "sa index");
        sa_index_ref = data[9:0];
      end else begin
        write_expect(12'h020 + 12'(4 * which), data, OKAY, "sa data");
        sa_data_ref[which] = data;
      end
      if ($urandom_range(3) == 0) begin
        check_model("register model");
      end
    end
    check_model("register model");
    read_value(12'h010, value);
    if (value[31:10] != 0) fail("sa index high bits not zero");
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [$] = '{12'h00C, 12'h018, 12'h01C, 12'h030, 12'h03C, 12'h058, 12'h05C, 12'h068,
                                  12'h07C, 12'h094, 12'h098, 12'h09C, 12'h0B4, 12'h0FC, 12'h100, 12'h400, 12'hFFC};
    logic [11:0] read_only [$] = '{12'h000, 12'h004, 12'h008, 12'h040, 12'h054, 12'h060, 12'h064, 12'h080,
                                   12'h090, 12'h0A8, 12'h0CC, 12'h0F0};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'd0, SLVERR, "unmapped read");
      write_expect(unmapped[i], $urandom, SLVERR, "unmapped write");
    end
    foreach (read_only[i]) begin
      write_expect(read_only[i], $urandom, SLVERR, "read-only write");
    end
    for (int a = 1; a < 4; a++) begin
      read_expect(12'h000 + 12'(a), 32'd0, SLVERR, "misaligned read");
      write_expect(12'h020 + 12'(a), $urandom, SLVERR, "misaligned write");
    end
    for (int s = 0; s < 15; s++) begin
      result_t result;
      axi_write(12'h020, $urandom, 4'(s), result);
      if (result.resp !== SLVERR) fail("partial strobe not refused");
    end
    write_expect(12'h014, 32'd0, SLVERR, "command 0");
    write_expect(12'h014, 32'd5, SLVERR, "command 5");
    write_expect(12'h014, 32'h8000_0001, SLVERR, "command with high bits");
    read_expect(12'h004, 32'h0000_0001, OKAY, "no command started");
    check_model("after refused writes");
  endtask

  task automatic command(input logic [1:0] op, input int index);
    logic [127:0] expected;
    write_expect(12'h010, 32'(index), OKAY, "command index");
    sa_index_ref = 10'(index);
    expected = merge_apply_preview(op, index);
    write_expect(12'h014, 32'(op), OKAY, "command start");
    wait_command_idle();
    for (int i = 0; i < 4; i++) begin
      sa_data_ref[i] = expected[32*i +: 32];
    end
    check_model("command result");
  endtask

  function automatic logic [127:0] merge_apply_preview(input logic [1:0] op, input int index);
    logic [127:0] entry;
    logic [127:0] data;
    entry = table_entry(index);
    data = {sa_data_ref[3], sa_data_ref[2], sa_data_ref[1], sa_data_ref[0]};
    case (op)
      2'd2: begin
        data[ENTRY_GEN_LSB +: GEN_BITS] = entry[ENTRY_GEN_LSB +: GEN_BITS] + 8'd1;
        return data;
      end
      2'd3: begin
        entry[ENTRY_VALID] = 1'b0;
        entry[ENTRY_GEN_LSB +: GEN_BITS] = entry[ENTRY_GEN_LSB +: GEN_BITS] + 8'd1;
        return entry;
      end
      default: return entry;
    endcase
  endfunction

  task automatic test_commands();
    logic [31:0] status;
    int          commands_before;
    merge_delay_max = 10;
    for (int n = 0; n < 12; n++) begin
      automatic int index = $urandom_range(1023);
      for (int i = 0; i < 4; i++) begin
        automatic logic [31:0] data = $urandom;
        if (i == 2) data[ENTRY_VALID - 64] = 1'b1;
        write_expect(12'h020 + 12'(4 * i), data, OKAY, "entry");
        sa_data_ref[i] = data;
      end
      command(2'd2, index);
      if (!table_entry(index)[ENTRY_VALID]) fail("install did not set valid");
      command(2'd1, index);
      if ($urandom_range(1)) begin
        command(2'd3, index);
        command(2'd1, index);
      end
    end

    // busy refusal and writes during a command
    merge_delay_max = 200;
    commands_before = merge_commands;
    write_expect(12'h014, 32'd1, OKAY, "long command");
    read_value(12'h004, status);
    if (status != 32'h3) fail($sformatf("status %08x during a command", status));
    write_expect(12'h014, 32'd2, SLVERR, "command while busy");
    write_expect(12'h020, 32'h1234_5678, OKAY, "data write while busy");
    write_expect(12'h010, 32'd77, OKAY, "index write while busy");
    sa_index_ref = 10'd77;
    if (!busy) fail("busy low during a command");
    wait_command_idle();
    if (merge_commands != commands_before + 1) fail("refused command reached the merge");
    begin
      automatic logic [127:0] entry = table_entry(int'(merge_index));
      for (int i = 0; i < 4; i++) sa_data_ref[i] = entry[32*i +: 32];
    end
    check_model("after a long command");
    merge_delay_max = 10;
  endtask

  task automatic quiet_events();
    events_on = 1'b0;
    wait_clk(6);
  endtask

  task automatic check_counters(input string what);
    for (int c = 0; c < 6; c++) begin
      read_expect(12'h040 + 12'(4 * c), 32'(verdict_ref[c]), OKAY, {what, " verdicts"});
    end
    read_expect(12'h060, 32'(commit_ref), OKAY, {what, " commits"});
    read_expect(12'h064, 32'(release_ref), OKAY, {what, " releases"});
  endtask

  task automatic test_counters();
    logic [31:0] first;
    logic [31:0] second;
    events_on = 1'b1;
    wait_clk(300);
    quiet_events();
    check_counters("counters");

    // reads under traffic move forward
    events_on = 1'b1;
    read_value(12'h040, first);
    wait_clk(20);
    read_value(12'h040, second);
    if (second <= first) fail("verdict counter not counting under traffic");
    quiet_events();
    check_counters("counters under traffic");

    // four verdicts of one code in one cycle
    @(posedge clk);
    #0.1;
    verdict_valid = 4'hF;
    verdict_code = {4{3'd4}};
    verdict_ref[4] += 4;
    wait_clk(6);
    check_counters("four in one cycle");

    // wrap
    force dut.u_events.u_commits.value = 32'hFFFF_FFFE;
    force dut.u_events.g_verdict[2].u_count.value = 32'h0001_FFFD;
    force dut.u_events.g_verdict[5].u_count.value = 32'hFFFF_FFFF;
    wait_clk(1);
    release dut.u_events.u_commits.value;
    release dut.u_events.g_verdict[2].u_count.value;
    release dut.u_events.g_verdict[5].u_count.value;
    commit_ref = 64'hFFFF_FFFE;
    verdict_ref[2] = 64'h0001_FFFD;
    verdict_ref[5] = 64'hFFFF_FFFF;
    events_on = 1'b1;
    wait_clk(20);
    quiet_events();
    if (commit_ref < 64'h1_0000_0000) fail("wrap test did not wrap");
    check_counters("wrap");
  endtask

  task automatic test_groups();
    for (int n = 0; n < 60; n++) begin
      automatic int g = $urandom_range(3);
      automatic int k = $urandom_range(4);
      automatic logic [11:0] addr = 12'h080 + 12'(32 * g + 4 * k);
      result_t result;
      axi_read(addr, result);
      if (result.resp != OKAY) begin
        fail("group read refused");
      end else if (result.data[31:23] != {4'hC, 2'(g), 3'(k)}) begin
        fail($sformatf("group %0d select %0d read %08x", g, k, result.data));
      end else if (result.data[22:0] < 23'(result.first_edge) || result.data[22:0] > 23'(result.response_edge)) begin
        fail($sformatf("group value from edge %0d, request at %0d", result.data[22:0], result.first_edge));
      end
    end
  endtask

  // reads and writes overlapping
  task automatic test_overlap();
    for (int n = 0; n < 30; n++) begin
      automatic int which = $urandom_range(3);
      automatic logic [31:0] data = $urandom;
      automatic int other = $urandom_range(3);
      result_t write_result;
      result_t read_result;
      fork
        axi_write(12'h020 + 12'(4 * which), data, 4'hF, write_result);
        begin
          wait_axi($urandom_range(3));
          axi_read(12'h020 + 12'(4 * other), read_result);
        end
      join
      if (write_result.resp != OKAY || read_result.resp != OKAY) fail("overlap refused");
      if (other != which && read_result.data != sa_data_ref[other]) fail("overlap read data");
      if (other == which && read_result.data != sa_data_ref[other] && read_result.data != data) fail("overlap same word");
      sa_data_ref[which] = data;
    end
    check_model("overlap");
  endtask

  // a master that sends the next request before the response
  task automatic test_pipelined();
    for (int n = 0; n < 8; n++) begin
      bit          aborted;
      longint      edge_index;
      logic [1:0]  resp [2];
      logic [31:0] data [2];
      logic [31:0] value [2];
      value[0] = $urandom;
      value[1] = $urandom;
      fork
        begin
          address_channel(1'b0, 12'h000, 0, aborted, edge_index);
          address_channel(1'b0, 12'h008, 0, aborted, edge_index);
        end
        begin
          response_channel(1'b0, 6, aborted, edge_index, resp[0], data[0]);
          response_channel(1'b0, 0, aborted, edge_index, resp[1], data[1]);
        end
      join
      if (resp[0] != OKAY || data[0] != 32'h4D41_5257) fail("first of two reads");
      if (resp[1] != OKAY || data[1] != {19'd0, 5'(COMMIT_ENTRIES), 3'd0, 5'(PENDING_ENTRIES)}) fail("second of two reads");
      fork
        begin
          address_channel(1'b1, 12'h020, 0, aborted, edge_index);
          address_channel(1'b1, 12'h024, 0, aborted, edge_index);
        end
        begin
          data_channel(value[0], 4'hF, n % 3, aborted, edge_index);
          data_channel(value[1], 4'hF, 0, aborted, edge_index);
        end
        begin
          response_channel(1'b1, 6, aborted, edge_index, resp[0], data[0]);
          response_channel(1'b1, 0, aborted, edge_index, resp[1], data[1]);
        end
      join
      if (resp[0] != OKAY || resp[1] != OKAY) fail("two writes");
      sa_data_ref[0] = value[0];
      sa_data_ref[1] = value[1];
      check_model("two writes");
    end
  endtask

  int outcome [3][4];

  // one reset at an offset into a transfer
  // mode 0: core, 1: axi, 2: both
  task automatic reset_during(input int mode, input bit write, input int offset, input bit early_access);
    result_t     result;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] old_value;
    int          which;
    which = $urandom_range(3);
    addr = write ? 12'h020 + 12'(4 * which) : 12'h000;
    data = $urandom;
    old_value = sa_data_ref[which];
    sweep_cycles = $urandom_range(12);
    fork
      begin
        if (write) begin
          axi_write(addr, data, 4'hF, result);
        end else begin
          axi_read(addr, result);
        end
      end
      begin
        wait_clk(offset);
        if (mode == 0) begin
          core_reset(4);
        end else begin
          while (axi_clk != 1'b1) begin
            wait_clk(1);
          end
          if (mode == 2) begin
            fork
              core_reset(4 + offset % 2);
              axi_reset(2);
            join
          end else begin
            axi_reset(2);
          end
        end
      end
    join

    // outcome
    outcome[mode][result.aborted ? 3 : result.resp]++;
    if (mode == 0) begin
      automatic bit stopped = stopped_between(result.first_edge, result.response_edge);
      if (result.aborted) begin
        fail("transfer aborted by a core reset");
      end else if (stopped && result.resp != SLVERR) begin
        fail($sformatf("core reset at %0d: resp %0d, expected SLVERR", offset, result.resp));
      end else if (!stopped && result.resp != OKAY) begin
        fail($sformatf("core reset at %0d: resp %0d outside the reset", offset, result.resp));
      end else if (!stopped && !write && result.data != 32'h4D41_5257) begin
        fail("read data before a core reset");
      end
    end

    // first access after the reset
    if (early_access) begin
      if (mode != 1) begin
        while (!core_rst_n) wait_clk(1);
      end
      if (mode != 0) begin
        while (!axi_rst_n) wait_axi(1);
      end
    end else begin
      wait_ready();
    end

    if (mode != 1) begin
      clear_model();
      if (write && !result.aborted && result.resp == OKAY && result.first_edge > core_reset_edge) begin
        sa_data_ref[which] = data;
      end
      for (int c = 0; c < 6; c++) verdict_ref[c] = 0;
      commit_ref = 0;
      release_ref = 0;
      read_expect(12'h010, 32'd0, OKAY, "first access after a core reset");
    end else if (write) begin
      logic [31:0] value;
      read_value(addr, value);
      if (!result.aborted && result.resp == OKAY && value != data) begin
        fail("write answered before an axi reset is lost");
      end else if (value != old_value && value != data) begin
        fail("word after an axi reset is neither value");
      end
      sa_data_ref[which] = value;
    end else begin
      read_expect(12'h010, 32'(sa_index_ref), OKAY, "read after an axi reset");
    end
    wait_ready();
    check_model("after reset");
  endtask

  task automatic test_resets();
    for (int mode = 0; mode < 3; mode++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < 28; offset++) begin
          order_mode = offset % 3;
          reset_during(mode, write[0], offset, offset % 2 == 0);
          wait_clk($urandom_range(1));
        end
      end
    end
    order_mode = -1;
    for (int mode = 0; mode < 3; mode++) begin
      $display("reset mode %0d: okay %0d slverr %0d aborted %0d", mode, outcome[mode][0], outcome[mode][2], outcome[mode][3]);
    end
  endtask

  // command across an axi reset, counters across an axi reset
  task automatic test_axi_reset_keeps_core();
    logic [31:0] status;
    int          commands_before;
    merge_delay_max = 40;
    commands_before = merge_commands;
    events_on = 1'b1;
    write_expect(12'h014, 32'd1, OKAY, "command before an axi reset");
    wait_axi(2);
    axi_reset(2);
    wait_command_idle();
    if (merge_commands != commands_before + 1) fail("command lost in an axi reset");
    begin
      automatic logic [127:0] entry = table_entry(int'(merge_index));
      for (int i = 0; i < 4; i++) sa_data_ref[i] = entry[32*i +: 32];
    end
    axi_reset(3);
    quiet_events();
    check_counters("counters across axi resets");
    check_model("sa registers across axi resets");
    merge_delay_max = 10;
  endtask

  // a request presented in the first cycle after each reset ends
  task automatic test_first_cycle();
    for (int phase = 0; phase < 4; phase++) begin
      result_t result;
      sweep_cycles = phase < 2 ? 0 : 6;
      wait_clk(phase % 2);
      fork
        core_reset(4);
        begin
          while (core_rst_n) #0.1;
          while (!core_rst_n) #0.1;
          axi_read(12'h000, result);
        end
      join
      if (result.resp != OKAY || result.data != 32'h4D41_5257) fail("read in the first cycle after a core reset");
      clear_model();
      check_counters_reset();
      wait_clk(phase % 2);
      axi_reset(2);
      axi_read(12'h008, result);
      if (result.resp != OKAY || result.data != {19'd0, 5'(COMMIT_ENTRIES), 3'd0, 5'(PENDING_ENTRIES)}) begin
        fail("read in the first cycle after an axi reset");
      end
      axi_reset(2);
      write_expect(12'h02C, 32'hA5A5_0000 + 32'(phase), OKAY, "write in the first cycle after an axi reset");
      sa_data_ref[3] = 32'hA5A5_0000 + 32'(phase);
      check_model("first cycle");
    end
  endtask

  task automatic check_counters_reset();
    for (int c = 0; c < 6; c++) verdict_ref[c] = 0;
    commit_ref = 0;
    release_ref = 0;
    check_counters("after core reset");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("gated")) gating = 1'b1;
    $display("seed %0d gated %0d", seed, gating);

    wait_clk(3);
    axi_rst_n = 1'b0;
    core_rst_n = 1'b0;
    wait_clk(6);
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_ready();
    wait_clk(2);
    if (busy) fail("busy after reset");

    test_registers();
    test_errors();
    test_commands();
    if (!gating) test_counters();
    test_groups();
    test_overlap();
    test_pipelined();
    test_resets();
    if (!gating) test_axi_reset_keeps_core();
    test_first_cycle();
    wait_clk(10);
    if (busy) fail("busy when idle");

    if (errors == 0) begin
      $display("PASS arw_axi_tb seed %0d", seed);
    end else begin
      $display("FAIL arw_axi_tb seed %0d errors %0d", seed, errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL arw_axi_tb time-out");
    $finish;
  end

endmodule
