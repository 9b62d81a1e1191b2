module arw_axi
  import arw_pkg::*;
(
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  core_ready,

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
  output logic [1:0]            s_axi_rresp,

  output logic                  sa_cmd_valid,
  output logic                  sa_cmd_valid_next,
  output logic [1:0]            sa_cmd_op,
  output logic [SA_BITS-1:0]    sa_cmd_index,
  output logic [ENTRY_BITS-1:0] sa_cmd_data,
  input  logic                  sa_cmd_done,
  input  logic [ENTRY_BITS-1:0] sa_rsp_data,

  input  logic [3:0]            verdict_valid,
  input  logic [11:0]           verdict_code,
  input  logic                  commit_recorded,
  input  logic                  commit_released,

  output logic [11:0]           cnt_sel,
  input  logic [127:0]          cnt_value,

  output logic                  busy,
  output logic                  port_busy,
  output logic                  core_busy_next
);

  logic        port_rst_n;
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_data;
  logic        core_down;

  // axi_clk side
  arw_axi_port u_port (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .core_rst_n(core_rst_n),
    .core_down(core_down),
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
    .port_rst_n(port_rst_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response_toggle(response_toggle),
    .response_error(response_error),
    .response_data(response_data),
    .busy(port_busy)
  );

  // core side
  logic [6*32-1:0] verdict_counts;
  logic [31:0]     commit_count;
  logic [31:0]     release_count;
  logic            regs_busy;
  logic            events_busy;
  logic            regs_busy_next;
  logic            events_busy_next;

  arw_axi_regs u_regs (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_ready(core_ready),
    .port_rst_n(port_rst_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response_toggle(response_toggle),
    .response_error(response_error),
    .response_data(response_data),
    .core_down(core_down),
    .sa_cmd_valid(sa_cmd_valid),
    .sa_cmd_valid_next(sa_cmd_valid_next),
    .sa_cmd_op(sa_cmd_op),
    .sa_cmd_index(sa_cmd_index),
    .sa_cmd_data(sa_cmd_data),
    .sa_cmd_done(sa_cmd_done),
    .sa_rsp_data(sa_rsp_data),
    .verdict_counts(verdict_counts),
    .commit_count(commit_count),
    .release_count(release_count),
    .cnt_sel(cnt_sel),
    .cnt_value(cnt_value),
    .busy(regs_busy),
    .busy_next(regs_busy_next)
  );

  arw_axi_events u_events (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .verdict_valid(verdict_valid),
    .verdict_code(verdict_code),
    .commit_recorded(commit_recorded),
    .commit_released(commit_released),
    .verdict_counts(verdict_counts),
    .commit_count(commit_count),
    .release_count(release_count),
    .busy(events_busy),
    .busy_next(events_busy_next)
  );

  // The root clock gates take the port's busy directly, from axi_clk registers, and the core side's as the next
  // value of its busy registers, which the gates' enable register holds in the same cycles as those registers.
  assign busy = port_busy || regs_busy || events_busy;
  assign core_busy_next = regs_busy_next || events_busy_next;

endmodule
