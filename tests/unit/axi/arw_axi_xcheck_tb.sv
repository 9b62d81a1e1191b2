module arw_axi_xcheck_tb;
  import arw_pkg::*;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #5;
    clk = 1'b1;
    axi_clk = !axi_clk;
    #5;
    clk = 1'b0;
  end

  logic                  axi_rst_n = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  core_ready = 1'b0;
  logic                  s_axi_awvalid = 1'b0;
  logic                  s_axi_awready;
  logic [11:0]           s_axi_awaddr = 12'h020;
  logic                  s_axi_wvalid = 1'b0;
  logic                  s_axi_wready;
  logic [31:0]           s_axi_wdata = 32'h0BAD_CAFE;
  logic [3:0]            s_axi_wstrb = 4'hF;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready = 1'b1;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_arvalid = 1'b0;
  logic                  s_axi_arready;
  logic [11:0]           s_axi_araddr = 12'h020;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready = 1'b1;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;
  logic                  sa_cmd_valid;
  logic [1:0]            sa_cmd_op;
  logic [SA_BITS-1:0]    sa_cmd_index;
  logic [ENTRY_BITS-1:0] sa_cmd_data;
  logic [11:0]           cnt_sel;
  logic                  busy;

  arw_axi dut (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .clk(clk),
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
    .sa_cmd_done(1'b0),
    .sa_rsp_data(128'd0),
    .verdict_valid(4'd0),
    .verdict_code(12'd0),
    .commit_recorded(1'b0),
    .commit_released(1'b0),
    .cnt_sel(cnt_sel),
    .cnt_value(128'd0),
    .busy(busy)
  );

  logic [31:0] control;
  integer      errors = 0;
  logic        checking = 1'b0;

  assign control = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
                    s_axi_rvalid, s_axi_rresp, sa_cmd_valid, sa_cmd_op, cnt_sel, busy, s_axi_rdata[7:0]};

  // no control output unknown once both resets have been applied
  always @(negedge clk) begin
    if (checking && ^control === 1'bx) begin
      errors = errors + 1;
      $display("ERROR %0t: unknown control output %b", $time, control);
    end
  end

  initial begin
    repeat (6) @(posedge clk);
    #1;
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    checking = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    core_ready = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(s_axi_bvalid && s_axi_bready)) @(posedge clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (s_axi_bresp !== 2'b00) begin
      errors = errors + 1;
      $display("ERROR write response %b", s_axi_bresp);
    end
    s_axi_arvalid = 1'b1;
    @(posedge axi_clk);
    while (!(s_axi_rvalid && s_axi_rready)) @(posedge clk);
    if (s_axi_rdata !== 32'h0BAD_CAFE || s_axi_rresp !== 2'b00) begin
      errors = errors + 1;
      $display("ERROR read %h %b", s_axi_rdata, s_axi_rresp);
    end
    #1;
    s_axi_arvalid = 1'b0;
    repeat (20) @(posedge clk);
    if (errors == 0) $display("PASS arw_axi_xcheck_tb");
    else $display("FAIL arw_axi_xcheck_tb errors %0d", errors);
    $finish;
  end

endmodule
