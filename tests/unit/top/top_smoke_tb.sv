`timescale 1ps / 1ps

module top_smoke_tb;

  import arw_pkg::*;

  localparam int HALF_PERIOD = 560;
  localparam int LATENCY = 11;

  typedef struct {
    int          edge_number;
    logic [2:0]  code;
    logic [63:0] esn;
    logic        exact;
  } expect_t;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic [3:0]  desc_valid;
  logic [95:0] desc_data [4];
  logic [3:0]  desc_ready;
  logic [3:0]  verdict_valid;
  logic [79:0] verdict_data [4];
  logic [3:0]  icv_valid;
  logic [15:0] icv_data [4];
  logic        awvalid;
  logic        awready;
  logic [11:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [11:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  int          edge_count;
  int          errors;
  int          verdicts;
  expect_t     pending [4][$];
  expect_t     staged [4];
  logic [8:0]  icv_tags [$];
  int          icv_lane;

  mouhoun_arw dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc0_valid    (desc_valid[0]),
    .desc0_data     (desc_data[0]),
    .desc0_ready    (desc_ready[0]),
    .desc1_valid    (desc_valid[1]),
    .desc1_data     (desc_data[1]),
    .desc1_ready    (desc_ready[1]),
    .desc2_valid    (desc_valid[2]),
    .desc2_data     (desc_data[2]),
    .desc2_ready    (desc_ready[2]),
    .desc3_valid    (desc_valid[3]),
    .desc3_data     (desc_data[3]),
    .desc3_ready    (desc_ready[3]),
    .verdict0_valid (verdict_valid[0]),
    .verdict0_data  (verdict_data[0]),
    .verdict1_valid (verdict_valid[1]),
    .verdict1_data  (verdict_data[1]),
    .verdict2_valid (verdict_valid[2]),
    .verdict2_data  (verdict_data[2]),
    .verdict3_valid (verdict_valid[3]),
    .verdict3_data  (verdict_data[3]),
    .icv0_valid     (icv_valid[0]),
    .icv0_data      (icv_data[0]),
    .icv1_valid     (icv_valid[1]),
    .icv1_data      (icv_data[1]),
    .icv2_valid     (icv_valid[2]),
    .icv2_data      (icv_data[2]),
    .icv3_valid     (icv_valid[3]),
    .icv3_data      (icv_data[3]),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_awaddr   (awaddr),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (4'hf),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_bresp    (bresp),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_araddr   (araddr),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp)
  );

  // axi_clk rises on every other rising edge of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #HALF_PERIOD;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #HALF_PERIOD;
      clk = 1'b0;
    end
  end

  // transfers and verdicts, sampled at each rising edge
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    for (int g = 0; g < 4; g++) begin
      if (desc_valid[g] && desc_ready[g]) begin
        expect_t item;
        item = staged[g];
        item.edge_number = edge_count;
        pending[g].push_back(item);
      end
      if (verdict_valid[g]) begin
        check_verdict(g);
      end
    end
  end

  task automatic check_verdict(input int g);
    expect_t     item;
    logic [2:0]  code;
    logic [63:0] esn;
    int          latency;

    verdicts++;
    if (pending[g].size() == 0) begin
      $display("error: group %0d verdict without a descriptor", g);
      errors++;
      return;
    end
    item = pending[g].pop_front();
    code = verdict_data[g][66:64];
    esn = verdict_data[g][63:0];
    latency = edge_count - item.edge_number;
    if (code !== item.code || esn !== item.esn || verdict_data[g][68:67] !== item.esn[1:0]) begin
      $display("error: group %0d esn %h code %0d, expected esn %h code %0d", g, esn, code, item.esn, item.code);
      errors++;
    end
    if (code == CODE_NEW || code == CODE_CONDITIONAL) begin
      icv_tags.push_back({verdict_data[g][73:69], verdict_data[g][68:67], verdict_data[g][79], 1'b0});
    end
    if (item.exact ? latency != LATENCY : (latency < LATENCY || latency > LATENCY + 16)) begin
      $display("error: group %0d esn %h latency %0d", g, esn, latency);
      errors++;
    end
  endtask

  // every allocated slot gets a failing icv result, rotating over the lanes
  always @(negedge clk) begin
    icv_valid = '0;
    if (icv_tags.size() != 0) begin
      icv_data[icv_lane] = {7'd0, icv_tags.pop_front()};
      icv_valid[icv_lane] = 1'b1;
      icv_lane = (icv_lane + 1) % 4;
    end
  end

  // descriptors
  function automatic logic [95:0] descriptor(input logic [9:0] sa, input logic [31:0] seq, input logic well_formed);
    logic [95:0] data;

    data = '0;
    data[31:0] = seq;
    data[41:32] = sa;
    data[73:42] = 32'h0000_1234;
    data[94] = 1'b1;
    data[95] = well_formed;
    return data;
  endfunction

  task automatic present(input int g, input logic [9:0] sa, input logic [31:0] seq, input logic well_formed,
                         input logic [2:0] code, input logic [63:0] esn, input logic exact);
    staged[g].code = code;
    staged[g].esn = esn;
    staged[g].exact = exact;
    desc_data[g] = descriptor(sa, seq, well_formed);
    desc_valid[g] = 1'b1;
    do begin
      @(negedge clk);
    end while (!pending_grew(g));
    desc_valid[g] = 1'b0;
  endtask

  // true when the last rising edge transferred on group g
  function automatic logic pending_grew(input int g);
    return pending[g].size() != 0 && pending[g][$].edge_number == edge_count - 1;
  endfunction

  task automatic single(input int g, input logic [9:0] sa, input logic [31:0] seq, input logic well_formed,
                        input logic [2:0] code, input logic [63:0] esn);
    present(g, sa, seq, well_formed, code, esn, 1'b1);
    repeat (LATENCY + 4) @(negedge clk);
  endtask

  // axi master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    #100;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    bready = 1'b1;
    fork
      begin
        do @(posedge axi_clk); while (!awready);
        #100;
        awvalid = 1'b0;
      end
      begin
        do @(posedge axi_clk); while (!wready);
        #100;
        wvalid = 1'b0;
      end
    join
    while (!bvalid) begin
      @(posedge axi_clk);
      #100;
    end
    if (bresp != 2'b00) begin
      $display("error: write to %h returned %0d", address, bresp);
      errors++;
    end
    @(posedge axi_clk);
    #100;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    #100;
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    do @(posedge axi_clk); while (!arready);
    #100;
    arvalid = 1'b0;
    while (!rvalid) begin
      @(posedge axi_clk);
      #100;
    end
    data = rdata;
    @(posedge axi_clk);
    #100;
    rready = 1'b0;
  endtask

  task automatic install(input logic [9:0] sa, input logic [63:0] right_edge, input logic [7:0] window, input logic esn_on);
    logic [127:0] entry;
    logic [31:0]  status;

    entry = '0;
    entry[63:0] = right_edge;
    entry[72] = 1'b1;
    entry[73] = esn_on;
    entry[81:74] = window;
    axi_write(12'h010, {22'd0, sa});
    axi_write(12'h020, entry[31:0]);
    axi_write(12'h024, entry[63:32]);
    axi_write(12'h028, entry[95:64]);
    axi_write(12'h02c, entry[127:96]);
    axi_write(12'h014, 32'd2);
    do begin
      axi_read(12'h004, status);
    end while (status[1]);
  endtask

  initial begin
    logic [31:0] status;

    edge_count = 0;
    icv_lane = 0;
    errors = 0;
    verdicts = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_valid = '0;
    icv_valid = '0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    wdata = '0;
    araddr = '0;
    for (int g = 0; g < 4; g++) begin
      desc_data[g] = '0;
      icv_data[g] = '0;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // sweep
    repeat (2) @(negedge clk);
    if (desc_ready !== 4'b0000) begin
      $display("error: ready during the sweep");
      errors++;
    end
    fork
      begin
        wait (desc_ready == 4'b1111);
      end
      begin
        repeat (400) @(negedge clk);
        $display("error: ready did not rise after the sweep");
        $finish;
      end
    join_any
    disable fork;
    $display("ready after %0d edges", edge_count);
    axi_read(12'h004, status);
    if (status[0] !== 1'b1) begin
      $display("error: status %h", status);
      errors++;
    end

    // associations
    install(10'd5, 64'd1000, 8'd63, 1'b1);
    install(10'd9, 64'h2_0000_0010, 8'd255, 1'b1);
    install(10'd12, 64'd500, 8'd31, 1'b0);
    install(10'd13, 64'd10, 8'd63, 1'b1);

    // one at a time, no contention
    @(negedge clk);
    single(0, 10'd5, 32'd1001, 1'b1, CODE_NEW, 64'd1001);
    single(1, 10'd5, 32'd990, 1'b1, CODE_NEW, 64'd990);
    single(2, 10'd5, 32'd900, 1'b1, CODE_NEW, 64'h1_0000_0384);
    single(3, 10'd9, 32'hffff_fff0, 1'b1, CODE_NEW, 64'h1_ffff_fff0);
    single(0, 10'd9, 32'd20, 1'b1, CODE_NEW, 64'h2_0000_0014);
    single(1, 10'd12, 32'd400, 1'b1, CODE_TOO_OLD, 64'd400);
    single(2, 10'd12, 32'd480, 1'b1, CODE_NEW, 64'd480);
    single(3, 10'd7, 32'd3, 1'b1, CODE_SA_INVALID, 64'd3);
    single(0, 10'd5, 32'd1002, 1'b0, CODE_MALFORMED, 64'd1002);
    single(1, 10'd12, 32'd0, 1'b1, CODE_TOO_OLD, 64'd0);
    single(2, 10'd13, 32'hffff_fff0, 1'b1, CODE_TOO_OLD, 64'h0_ffff_fff0);
    single(3, 10'd9, 32'd5, 1'b1, CODE_NEW, 64'h2_0000_0005);
    single(0, 10'd12, 32'h1000, 1'b1, CODE_NEW, 64'h1000);
    single(1, 10'd5, 32'd937, 1'b1, CODE_NEW, 64'd937);
    single(2, 10'd5, 32'd936, 1'b1, CODE_NEW, 64'h1_0000_03a8);

    // one group at full rate
    for (int k = 0; k < 8; k++) begin
      present(1, 10'd5, 32'd1100 + 32'(k), 1'b1, CODE_NEW, 64'd1100 + 64'(k), 1'b1);
    end
    repeat (LATENCY + 4) @(negedge clk);

    // all groups at once
    for (int round = 0; round < 3; round++) begin
      fork
        present(0, 10'd12, 32'h2000 + 32'(16 * round), 1'b1, CODE_NEW, 64'h2000 + 64'(16 * round), 1'b0);
        present(1, 10'd12, 32'h2001 + 32'(16 * round), 1'b1, CODE_NEW, 64'h2001 + 64'(16 * round), 1'b0);
        present(2, 10'd12, 32'h2002 + 32'(16 * round), 1'b1, CODE_NEW, 64'h2002 + 64'(16 * round), 1'b0);
        present(3, 10'd7, 32'h2003 + 32'(16 * round), 1'b1, CODE_SA_INVALID, 64'h2003 + 64'(16 * round), 1'b0);
      join
    end
    repeat (40) @(negedge clk);

    for (int g = 0; g < 4; g++) begin
      if (pending[g].size() != 0) begin
        $display("error: group %0d has %0d verdicts missing", g, pending[g].size());
        errors++;
      end
    end
    if (verdicts != 35) begin
      $display("error: %0d verdicts, expected 35", verdicts);
      errors++;
    end

    // idle gates
    repeat (40) @(negedge clk);
    if (dut.part_enable !== 4'b0000 || dut.merge_enable !== 1'b0) begin
      $display("error: root gates open when idle: partitions %b merge %b", dut.part_enable, dut.merge_enable);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: %0d verdicts", verdicts);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
