`timescale 1ps / 1ps

module ordering_tb;

  import arw_pkg::*;

  localparam int HALF_PERIOD = 560;
  localparam int LATENCY = 11;
  localparam int RACE_SA = 37;
  localparam int FIRST_OFFSET = -10;
  localparam int LAST_OFFSET = 26;

  localparam int POLICY_PASS = 0;
  localparam int POLICY_FAIL = 1;
  localparam int POLICY_HOLD = 2;

  typedef struct {
    int          sa;
    logic [31:0] seq;
    int          group;
    int          target;
    int          policy;
    int          delay;
    int          capture;
    int          sampled;
    int          code;
    int          stripe;
    int          slot;
    int          reference;
    int          epoch;
    logic [63:0] esn;
    int          icv_edge;
    bit          icv_pass;
    bit          answered;
    bit          generation_change;
  } copy_t;

  typedef struct {
    int          target;
    int          lane;
    logic [15:0] data;
    int          id;
  } result_t;

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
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

  int          edge_number;
  int          errors;
  copy_t       copies [$];
  int          waiting [4][$];
  int          expected [4][$];
  bit          driving [4];
  bit          captured [4];
  int          verdict_order [$];
  logic        rst_n_seen;
  result_t     results [$];
  int          last_advance [1024];
  int          presented;
  int          generation_edge [1024];

  mouhoun_arw dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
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

  // everything below samples and drives at the falling edge. A value seen
  // there was registered at edge_number and is sampled by the receiver at
  // edge_number + 1.
  always @(posedge clk) begin
    edge_number = edge_number + 1;
  end

  function automatic void fail(input string text);
    $display("error: edge %0d: %s", edge_number, text);
    errors++;
  endfunction

  // descriptors
  function automatic int submit(input int g, input int sa, input logic [31:0] seq, input int target,
                                input int policy, input int delay);
    copy_t item;
    item = '{default: 0};
    item.sa = sa;
    item.seq = seq;
    item.group = g;
    item.target = target;
    item.policy = policy;
    item.delay = delay;
    item.capture = -1;
    item.sampled = -1;
    item.icv_edge = -1;
    copies.push_back(item);
    waiting[g].push_back(copies.size() - 1);
    return copies.size() - 1;
  endfunction

  // a descriptor seen with ready high at a falling edge is captured at the next rising edge
  always @(negedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (captured[g]) begin
        captured[g] = 1'b0;
        driving[g] = 1'b0;
        desc_valid[g] = 1'b0;
      end
      if (!driving[g] && waiting[g].size() != 0 && copies[waiting[g][0]].target <= edge_number + 1) begin
        int id;
        id = waiting[g][0];
        desc_data[g] = '0;
        desc_data[g][31:0] = copies[id].seq;
        desc_data[g][41:32] = 10'(copies[id].sa);
        desc_data[g][73:42] = 32'(id);
        desc_data[g][95:94] = 2'b11;
        desc_valid[g] = 1'b1;
        driving[g] = 1'b1;
      end
      if (driving[g]) begin
        int id;
        id = waiting[g][0];
        if (desc_ready[g]) begin
          copies[id].capture = edge_number + 1;
          expected[g].push_back(id);
          void'(waiting[g].pop_front());
          presented++;
          captured[g] = 1'b1;
          if (copies[id].target > 0 && copies[id].target != edge_number + 1) begin
            fail($sformatf("descriptor %0d captured at %0d, wanted %0d", id, edge_number + 1, copies[id].target));
          end
        end else if (copies[id].target > 0) begin
          fail($sformatf("group %0d not ready for the exact presentation of descriptor %0d", g, id));
          copies[id].target = 0;
        end
      end
    end
  end

  // verdicts
  always @(negedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (verdict_valid[g]) begin
        take_verdict(g);
      end
    end
  end

  task automatic take_verdict(input int g);
    int          id;
    logic [79:0] v;
    v = verdict_data[g];
    if (expected[g].size() == 0) begin
      fail($sformatf("verdict on group %0d without a descriptor", g));
      return;
    end
    id = expected[g].pop_front();
    copies[id].sampled = edge_number + 1;
    verdict_order.push_back(id);
    copies[id].esn = v[63:0];
    copies[id].code = int'(v[66:64]);
    copies[id].stripe = int'(v[68:67]);
    copies[id].slot = int'(v[73:69]);
    copies[id].reference = int'(v[78:74]);
    copies[id].epoch = int'(v[79]);
    if (v[31:0] !== copies[id].seq) begin
      fail($sformatf("group %0d verdict for seq %0d, expected seq %0d", g, v[31:0], copies[id].seq));
    end
    if (copies[id].stripe != int'(copies[id].seq[1:0])) begin
      fail($sformatf("verdict stripe %0d for seq %0d", copies[id].stripe, copies[id].seq));
    end
    if (copies[id].code == CODE_NEW && copies[id].reference != copies[id].slot) begin
      fail($sformatf("NEW verdict for seq %0d has ref %0d and slot %0d", copies[id].seq, copies[id].reference, copies[id].slot));
    end
    if (copies[id].code == CODE_NEW || copies[id].code == CODE_CONDITIONAL) begin
      if (copies[id].policy != POLICY_HOLD) begin
        answer(id, copies[id].sampled + copies[id].delay, copies[id].policy == POLICY_PASS, -1);
      end
    end else if (copies[id].slot != 0 || copies[id].epoch != 0) begin
      fail($sformatf("code %0d with slot %0d epoch %0d", copies[id].code, copies[id].slot, copies[id].epoch));
    end
  endtask

  // icv results, a lane of -1 takes the first free lane at or after the target edge
  function automatic void answer(input int id, input int target, input bit pass, input int lane);
    result_t r;
    r.target = target;
    r.lane = lane;
    r.id = id;
    r.data = {7'd0, 5'(copies[id].slot), 2'(copies[id].stripe), 1'(copies[id].epoch), pass};
    copies[id].icv_pass = pass;
    copies[id].answered = 1'b1;
    results.push_back(r);
  endfunction

  always @(negedge clk) begin
    bit taken [4];
    icv_valid = '0;
    for (int lane = 0; lane < 4; lane++) begin
      taken[lane] = 1'b0;
    end
    for (int k = 0; k < results.size(); k++) begin
      if (results[k].lane >= 0 && results[k].target == edge_number + 1) begin
        taken[results[k].lane] = 1'b1;
      end
    end
    for (int k = 0; k < results.size(); k++) begin
      int lane;
      lane = -1;
      if (results[k].lane >= 0) begin
        if (results[k].target == edge_number + 1) begin
          lane = results[k].lane;
        end else if (results[k].target <= edge_number) begin
          fail($sformatf("icv result of descriptor %0d missed its edge", results[k].id));
          results.delete(k);
          k--;
          continue;
        end
      end else if (results[k].target <= edge_number + 1) begin
        for (int j = 0; j < 4; j++) begin
          if (lane < 0 && !taken[j]) begin
            lane = j;
          end
        end
      end
      if (lane >= 0) begin
        taken[lane] = 1'b1;
        icv_valid[lane] = 1'b1;
        icv_data[lane] = results[k].data;
        copies[results[k].id].icv_edge = edge_number + 1;
        results.delete(k);
        k--;
      end
    end
  end

  // merge update edges, taken from the lane stage of the merge
  always @(negedge clk) begin
    if (dut.u_merge.out_valid && dut.u_merge.out_advance) begin
      last_advance[dut.u_merge.out_sa] = edge_number;
    end
  end

  // credit bookkeeping at the partition ports
  int op_outstanding [4];
  int op_peak [4];
  int commit_outstanding [4];
  int commit_peak [4];

  always @(negedge clk) begin
    if (rst_n_seen) begin
      for (int p = 0; p < 4; p++) begin
        op_outstanding[p] += int'(dut.op_valid[p]) - int'(dut.op_credit[p]);
        commit_outstanding[p] += int'(dut.cmt_valid[p]) - int'(dut.cmt_credit[p]);
        if (op_outstanding[p] > op_peak[p]) begin
          op_peak[p] = op_outstanding[p];
        end
        if (commit_outstanding[p] > commit_peak[p]) begin
          commit_peak[p] = commit_outstanding[p];
        end
        if (op_outstanding[p] < 0 || op_outstanding[p] > OP_QUEUE_DEPTH) begin
          fail($sformatf("stripe %0d holds %0d operations against %0d credits", p, op_outstanding[p], OP_QUEUE_DEPTH));
        end
        if (commit_outstanding[p] < 0 || commit_outstanding[p] > COMMIT_FIFO_DEPTH) begin
          fail($sformatf("stripe %0d holds %0d commits against %0d credits", p, commit_outstanding[p], COMMIT_FIFO_DEPTH));
        end
      end
    end
  end


  always @(negedge clk) begin
    rst_n_seen = dut.core_rst_n;
    if (!dut.core_rst_n) begin
      for (int p = 0; p < 4; p++) begin
        op_outstanding[p] = 0;
        commit_outstanding[p] = 0;
      end
    end
  end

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
      fail($sformatf("axi write to %h returned %0d", address, bresp));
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
    if (rresp != 2'b00) begin
      fail($sformatf("axi read of %h returned %0d", address, rresp));
    end
    @(posedge axi_clk);
    #100;
    rready = 1'b0;
  endtask

  task automatic command_wait();
    logic [31:0] status;
    do begin
      axi_read(12'h004, status);
    end while (status[1]);
  endtask

  task automatic install(input int sa, input logic [63:0] right_edge, input int window, input logic esn_on);
    logic [127:0] entry;
    entry = '0;
    entry[63:0] = right_edge;
    entry[72] = 1'b1;
    entry[73] = esn_on;
    entry[81:74] = 8'(window - 1);
    axi_write(12'h010, 32'(sa));
    axi_write(12'h020, entry[31:0]);
    axi_write(12'h024, entry[63:32]);
    axi_write(12'h028, entry[95:64]);
    axi_write(12'h02c, entry[127:96]);
    axi_write(12'h014, 32'd2);
    command_wait();
    generation_edge[sa] = edge_number;
  endtask

  task automatic read_edge(input int sa, output logic [63:0] right_edge);
    logic [31:0] low;
    logic [31:0] high;
    axi_write(12'h010, 32'(sa));
    axi_write(12'h014, 32'd1);
    command_wait();
    axi_read(12'h020, low);
    axi_read(12'h024, high);
    right_edge = {high, low};
  endtask

  task automatic settle(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(negedge clk);
      quiet++;
      for (int g = 0; g < 4; g++) begin
        if (waiting[g].size() != 0 || expected[g].size() != 0) begin
          quiet = 0;
        end
      end
      if (results.size() != 0) begin
        quiet = 0;
      end
    end
  endtask

  string section_name;
  int    section_start;

  function automatic void section(input string name, input int count);
    if (section_name != "") begin
      $display("RESULT %s: %s", section_name, count == section_start ? "PASS" : $sformatf("FAIL (%0d errors)", count - section_start));
    end
    section_name = name;
    section_start = count;
  endfunction

  function automatic string code_name(input int code);
    case (code)
      CODE_NEW: return "NEW";
      CODE_CONDITIONAL: return "CONDITIONAL";
      CODE_DUPLICATE: return "DUPLICATE";
      CODE_TOO_OLD: return "TOO_OLD";
      CODE_SA_INVALID: return "SA_INVALID";
      CODE_MALFORMED: return "MALFORMED";
      default: return "?";
    endcase
  endfunction

  // schedule of one check and one commit, seen through the partition and top registers
  function automatic bit part_signal(input int p, input int which);
    case (p)
      0: case (which)
           0: return dut.u_part0.fe_in_valid_q;
           1: return dut.u_part0.fe_out_valid;
           2: return dut.u_part0.chk_valid_q;
           3: return dut.u_part0.u_pending.cmp_valid;
           4: return dut.u_part0.rsp_valid;
           5: return |dut.u_part0.icv_valid_q;
           6: return dut.u_part0.op_valid_q;
           7: return dut.u_part0.u_stripe.stage_valid;
           default: return dut.u_part0.u_stripe.queue_not_empty;
         endcase
      1: case (which)
           0: return dut.u_part1.fe_in_valid_q;
           1: return dut.u_part1.fe_out_valid;
           2: return dut.u_part1.chk_valid_q;
           3: return dut.u_part1.u_pending.cmp_valid;
           4: return dut.u_part1.rsp_valid;
           5: return |dut.u_part1.icv_valid_q;
           6: return dut.u_part1.op_valid_q;
           7: return dut.u_part1.u_stripe.stage_valid;
           default: return dut.u_part1.u_stripe.queue_not_empty;
         endcase
      2: case (which)
           0: return dut.u_part2.fe_in_valid_q;
           1: return dut.u_part2.fe_out_valid;
           2: return dut.u_part2.chk_valid_q;
           3: return dut.u_part2.u_pending.cmp_valid;
           4: return dut.u_part2.rsp_valid;
           5: return |dut.u_part2.icv_valid_q;
           6: return dut.u_part2.op_valid_q;
           7: return dut.u_part2.u_stripe.stage_valid;
           default: return dut.u_part2.u_stripe.queue_not_empty;
         endcase
      default: case (which)
           0: return dut.u_part3.fe_in_valid_q;
           1: return dut.u_part3.fe_out_valid;
           2: return dut.u_part3.chk_valid_q;
           3: return dut.u_part3.u_pending.cmp_valid;
           4: return dut.u_part3.rsp_valid;
           5: return |dut.u_part3.icv_valid_q;
           6: return dut.u_part3.op_valid_q;
           7: return dut.u_part3.u_stripe.stage_valid;
           default: return dut.u_part3.u_stripe.queue_not_empty;
         endcase
    endcase
  endfunction

  function automatic logic [SLOT_ENTRIES-1:0] passed_slots(input int p);
    case (p)
      0: return dut.u_part0.u_pending.slot_passed;
      1: return dut.u_part1.u_pending.slot_passed;
      2: return dut.u_part2.u_pending.slot_passed;
      default: return dut.u_part3.u_pending.slot_passed;
    endcase
  endfunction

  task automatic expect_edge(input string name, input int seen, input int wanted, input string label);
    if (seen != wanted) begin
      fail($sformatf("%s registered at %s, expected %s", name, seen < 0 ? "never" : $sformatf("%0d", seen), label));
    end
    $display("  %-34s %-8s %s", name, seen < 0 ? "never" : $sformatf("%0d", seen), label);
  endtask

  task automatic check_schedule();
    int id;
    int first;
    int start;
    int seen [string];
    int group;
    int stripe;
    int y;
    int m;
    logic [SLOT_ENTRIES-1:0] passed_before;

    $display("== 1. check and commit schedule ==");
    install(RACE_SA, 64'd1000, 64, 1'b0);
    settle(20);
    group = 1;
    stripe = 2;
    start = edge_number;
    id = submit(group, RACE_SA, 32'd1002, start + 3, POLICY_HOLD, 0);
    for (int t = 0; t < 16; t++) begin
      @(negedge clk);
      if (dut.head_valid[group] && !seen.exists("skid")) seen["skid"] = edge_number;
      if (part_signal(group, 0) && !seen.exists("fe_in")) seen["fe_in"] = edge_number;
      if (part_signal(group, 1) && !seen.exists("fe_out")) seen["fe_out"] = edge_number;
      if (dut.u_lookup.read_valid && !seen.exists("read")) seen["read"] = edge_number;
      if (dut.u_lookup.entry_check && !seen.exists("entry")) seen["entry"] = edge_number;
      if (dut.check_valid && !seen.exists("class")) seen["class"] = edge_number;
      if (part_signal(stripe, 2) && !seen.exists("chk_in")) seen["chk_in"] = edge_number;
      if (part_signal(stripe, 3) && !seen.exists("compare")) seen["compare"] = edge_number;
      if (part_signal(stripe, 4) && !seen.exists("code")) seen["code"] = edge_number;
      if (dut.u_response_xbar.response_valid && !seen.exists("response")) seen["response"] = edge_number;
      if (verdict_valid[group] && !seen.exists("verdict")) seen["verdict"] = edge_number;
    end
    first = copies[id].capture;
    $display("  descriptor presented from edge %0d, captured at edge %0d", first - 1, first);
    expect_edge("skid stage", seen.exists("skid") ? seen["skid"] - first : -1, 0, "E0");
    expect_edge("front end input (part g)", seen.exists("fe_in") ? seen["fe_in"] - first : -1, 1, "E1");
    expect_edge("front end output (part g)", seen.exists("fe_out") ? seen["fe_out"] - first : -1, 2, "E2");
    expect_edge("association read address", seen.exists("read") ? seen["read"] - first : -1, 3, "E3");
    expect_edge("entry register", seen.exists("entry") ? seen["entry"] - first : -1, 4, "E4");
    expect_edge("inference and class", seen.exists("class") ? seen["class"] - first : -1, 5, "E5");
    expect_edge("check input (part s)", seen.exists("chk_in") ? seen["chk_in"] - first : -1, 6, "E6");
    expect_edge("in-flight compare (part s)", seen.exists("compare") ? seen["compare"] - first : -1, 7, "E7");
    expect_edge("code and slot (part s)", seen.exists("code") ? seen["code"] - first : -1, 8, "E8");
    expect_edge("response crossbar", seen.exists("response") ? seen["response"] - first : -1, 9, "E9");
    expect_edge("verdict port register", seen.exists("verdict") ? seen["verdict"] - first : -1, 10, "E10");
    expect_edge("verdict sampled", copies[id].sampled - first, 11, "E11");
    if (copies[id].code != CODE_NEW) begin
      fail($sformatf("schedule check got %s", code_name(copies[id].code)));
    end

    // icv result and commit of the same packet
    seen.delete();
    y = edge_number + 4;
    passed_before = passed_slots(stripe);
    answer(id, y, 1'b1, 2);
    for (int t = 0; t < 30; t++) begin
      @(negedge clk);
      if (dut.icv_port_valid[2] && !seen.exists("icv_port")) seen["icv_port"] = edge_number;
      if (dut.part_icv_valid[4 * stripe + 2] && !seen.exists("icv_xbar")) seen["icv_xbar"] = edge_number;
      if (part_signal(stripe, 5) && !seen.exists("icv_part")) seen["icv_part"] = edge_number;
      if (passed_slots(stripe)[copies[id].slot] && !passed_before[copies[id].slot] && !seen.exists("passed")) seen["passed"] = edge_number;
      if (seen.exists("passed") && !passed_slots(stripe)[copies[id].slot] && !seen.exists("freed")) seen["freed"] = edge_number;
      if (dut.cmt_valid[stripe] && !seen.exists("commit")) seen["commit"] = edge_number;
      if (dut.u_merge.out_valid && !seen.exists("update")) seen["update"] = edge_number;
      if (dut.op_valid[stripe] && !seen.exists("lane")) seen["lane"] = edge_number;
      if (part_signal(stripe, 6) && !seen.exists("op_in")) seen["op_in"] = edge_number;
      if (part_signal(stripe, 7) && !seen.exists("op_stage")) seen["op_stage"] = edge_number;
      if (part_signal(stripe, 8) && !seen.exists("op_queue")) seen["op_queue"] = edge_number;
    end
    $display("  icv result presented from edge %0d, captured at edge Y = %0d", y - 1, copies[id].icv_edge);
    y = copies[id].icv_edge;
    expect_edge("icv port register", seen.exists("icv_port") ? seen["icv_port"] - y : -1, 0, "Y");
    expect_edge("icv request crossbar", seen.exists("icv_xbar") ? seen["icv_xbar"] - y : -1, 1, "Y+1");
    expect_edge("icv partition input", seen.exists("icv_part") ? seen["icv_part"] - y : -1, 2, "Y+2");
    expect_edge("slot PASSED", seen.exists("passed") ? seen["passed"] - y : -1, 3, "Y+3");
    m = seen.exists("update") ? seen["update"] : -1;
    $display("  commit leaves the partition at Y+%0d, merge update m = Y+%0d", seen["commit"] - y, m - y);
    expect_edge("merge lane register", seen.exists("lane") ? seen["lane"] - m : -1, 1, "m+1");
    expect_edge("operation partition input", seen.exists("op_in") ? seen["op_in"] - m : -1, 2, "m+2");
    expect_edge("operation stage", seen.exists("op_stage") ? seen["op_stage"] - m : -1, 3, "m+3");
    expect_edge("operation queue", seen.exists("op_queue") ? seen["op_queue"] - m : -1, 4, "m+4");
    expect_edge("slot FREE", seen.exists("freed") ? seen["freed"] - m : -1, 4, "m+4");
    settle(10);
  endtask

  // the race of a replay against the commit that moves the right edge
  task automatic fill_window(input int sa, input int low, input int high, input int skip);
    int ids [$];
    int k;
    k = 0;
    for (int n = low; n <= high; n++) begin
      if (n != skip) begin
        ids.push_back(submit(k % 4, sa, 32'(n), 0, POLICY_PASS, 2 + (k % 5)));
        k++;
      end
    end
    settle(60);
    foreach (ids[i]) begin
      if (copies[ids[i]].code != CODE_NEW) begin
        fail($sformatf("fill of %0d gave %s", copies[ids[i]].seq, code_name(copies[ids[i]].code)));
      end
    end
  endtask

  int boundary [string];

  task automatic race(input string kind, input int offset, input logic [31:0] probe);
    int          first;
    int          probe_id;
    int          y;
    int          e8;
    int          k;
    int          want;
    int          want_ref;
    string       rule;
    logic [63:0] right_edge;
    bit          ok;

    install(RACE_SA, 64'd44, 256, 1'b0);
    fill_window(RACE_SA, 45, 300, 299);
    read_edge(RACE_SA, right_edge);
    if (right_edge != 64'd300) begin
      fail($sformatf("right edge %0d after the fill, expected 300", right_edge));
    end

    first = submit(2, RACE_SA, 32'd310, 0, POLICY_HOLD, 0);
    while (copies[first].sampled < 0) begin
      @(negedge clk);
    end
    if (copies[first].code != CODE_NEW || copies[first].slot == 0) begin
      fail($sformatf("first copy of 310 gave %s in slot %0d", code_name(copies[first].code), copies[first].slot));
    end

    y = edge_number + 20;
    answer(first, y, 1'b1, 1);
    probe_id = submit(0, RACE_SA, probe, y + offset, POLICY_FAIL, 3);
    settle(40);

    e8 = copies[probe_id].sampled - 3;
    k = e8 - last_advance[RACE_SA];
    ok = copies[probe_id].sampled - copies[probe_id].capture == LATENCY;
    if (!ok) begin
      fail($sformatf("probe latency %0d", copies[probe_id].sampled - copies[probe_id].capture));
    end

    // expected at exact visibility, E8 = m + 5 is the first check that sees the commit
    want_ref = 0;
    if (kind == "replay") begin
      want = k >= 5 ? CODE_TOO_OLD : CODE_DUPLICATE;
    end else if (kind == "copy") begin
      if (y + 3 >= e8) begin
        want = CODE_CONDITIONAL;
        want_ref = copies[first].slot;
      end else begin
        want = CODE_DUPLICATE;
        want_ref = k >= 5 ? 0 : copies[first].slot;
      end
    end else begin
      want = CODE_NEW;
      want_ref = copies[probe_id].slot;
    end

    rule = "";
    if (copies[probe_id].code == CODE_NEW && kind != "fresh" && kind != "cleared") begin
      rule = " replay accepted";
    end
    if (kind == "replay" && copies[probe_id].code == CODE_CONDITIONAL) begin
      rule = " replay accepted";
    end
    if (copies[probe_id].code != want || copies[probe_id].reference != want_ref) begin
      fail($sformatf("%s %0d offset %0d: %s ref %0d, expected %s ref %0d%s", kind, probe, offset,
                     code_name(copies[probe_id].code), copies[probe_id].reference, code_name(want), want_ref, rule));
    end
    $display("  %-7s seq %3d  E0-Y %3d  E8-m %3d  verdict %-11s ref %2d  expected %-11s ref %2d  %s", kind, probe, offset,
             k, code_name(copies[probe_id].code), copies[probe_id].reference, code_name(want), want_ref,
             (copies[probe_id].code == want && copies[probe_id].reference == want_ref) ? "ok" : "MISMATCH");

    // port-only view: the first offset at which the commit is seen
    if (!boundary.exists(kind)) begin
      if ((kind == "replay" && copies[probe_id].code == CODE_TOO_OLD) ||
          (kind == "copy" && copies[probe_id].code == CODE_DUPLICATE && copies[probe_id].reference == 0)) begin
        boundary[kind] = offset;
      end
    end
    settle(10);
  endtask

  task automatic sweep();
    int blocker;

    $display("== 2 and 3. merge visibility sweep, T = 300, W = 256, commit of 310 against probes ==");

    // slot 0 of stripe 2 stays taken, so a reference to the first copy differs from no reference
    install(500, 64'd1000, 64, 1'b0);
    blocker = submit(1, 500, 32'd1002, 0, POLICY_HOLD, 0);
    settle(5);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) race("replay", offset, 32'd50);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) race("copy", offset, 32'd310);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) race("fresh", offset, 32'd299);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) race("cleared", offset, 32'd305);
    answer(blocker, edge_number + 2, 1'b0, -1);
    settle(10);
    if (!boundary.exists("replay") || !boundary.exists("copy")) begin
      fail("no offset saw the commit");
    end else begin
      $display("  port view: new T first seen at E0-Y = %0d, passed slot first gone at E0-Y = %0d",
               boundary["replay"], boundary["copy"]);
      if (boundary["replay"] != boundary["copy"]) begin
        fail("the new right edge and the window change become visible at different edges");
      end
    end
  endtask

  // random traffic with duplicates, then the credit limits
  task automatic random_run(input int count);
    int          sa_list [4];
    logic [63:0] top [4];
    int          recent [$];
    int          ids [$];
    int          first_id;

    $display("== 4. random run of %0d descriptors, then credit limits ==", count);
    sa_list = '{100, 101, 102, 103};
    for (int i = 0; i < 4; i++) begin
      install(sa_list[i], 64'd1000, 64, 1'b0);
      top[i] = 64'd1000;
    end
    first_id = copies.size();
    for (int n = 0; n < count; n++) begin
      int          i;
      int          g;
      logic [31:0] seq;
      int          policy;
      i = $urandom_range(3);
      g = $urandom_range(3);
      if (recent.size() != 0 && $urandom_range(99) < 30) begin
        int r;
        r = recent[$urandom_range(recent.size() - 1)];
        seq = copies[r].seq;
        i = copies[r].sa - 100;
      end else begin
        seq = 32'(top[i] - 64'd70 + 64'($urandom_range(80)));
        if (64'(seq) > top[i]) begin
          top[i] = 64'(seq);
        end
      end
      policy = $urandom_range(99) < 75 ? POLICY_PASS : POLICY_FAIL;
      ids.push_back(submit(g, sa_list[i], seq, 0, policy, $urandom_range(45)));
      recent.push_back(ids[$]);
      if (recent.size() > 24) begin
        void'(recent.pop_front());
      end
      if ($urandom_range(99) < 40) begin
        @(negedge clk);
      end
    end
    settle(200);
    check_anti_replay(first_id);
  endtask

  // at most one kept copy per number, and nothing passes a recorded number
  task automatic check_anti_replay(input int first_id);
    int          owner [4][32];
    int          chain [int];
    int          kept [string];
    int          same [string][$];
    int          problems;
    problems = 0;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 32; j++) begin
        owner[s][j] = -1;
      end
    end
    // copies in the order of their verdicts, which fixes the holder of every slot
    foreach (verdict_order[i]) begin
      int id;
      id = verdict_order[i];
      if (id >= first_id) begin
        if (copies[id].code == CODE_CONDITIONAL) begin
          chain[id] = owner[copies[id].stripe][copies[id].reference];
        end
        if (copies[id].code == CODE_NEW || copies[id].code == CODE_CONDITIONAL) begin
          owner[copies[id].stripe][copies[id].slot] = id;
        end
      end
    end
    for (int id = first_id; id < copies.size(); id++) begin
      string key;
      key = $sformatf("%0d/%0d", copies[id].sa, copies[id].esn);
      if (copies[id].sampled < 0) begin
        fail($sformatf("descriptor %0d got no verdict", id));
      end
      same[key].push_back(id);
    end
    for (int id = first_id; id < copies.size(); id++) begin
      string key;
      key = $sformatf("%0d/%0d", copies[id].sa, copies[id].esn);
      if (copies[id].code == CODE_NEW || copies[id].code == CODE_CONDITIONAL) begin
        if (!copies[id].answered) begin
          fail($sformatf("descriptor %0d got no icv result", id));
        end
        if (copies[id].icv_pass && !settled_before(id, chain)) begin
          kept[key] = kept.exists(key) ? kept[key] + 1 : 1;
          if (kept[key] > 1) begin
            fail($sformatf("second kept copy of sa %0d esn %0d (descriptor %0d)", copies[id].sa, copies[id].esn, id));
            problems++;
          end
        end
      end
      // a copy checked after another copy passed must be dropped
      foreach (same[key][i]) begin
        int j;
        j = same[key][i];
        if (j != id && copies[j].icv_pass && copies[j].icv_edge >= 0 && copies[j].icv_edge + 3 <= copies[id].sampled - 4 &&
            (copies[id].code == CODE_NEW || copies[id].code == CODE_CONDITIONAL)) begin
          fail($sformatf("sa %0d esn %0d: %s at E8 %0d after a pass at Y %0d", copies[id].sa, copies[id].esn,
                         code_name(copies[id].code), copies[id].sampled - 3, copies[j].icv_edge));
          problems++;
          break;
        end
      end
    end
    $display("  %0d descriptors, %0d numbers kept, %0d anti-replay problems", copies.size() - first_id, kept.size(), problems);
  endtask

  function automatic bit settled_before(input int id, input int chain [int]);
    int ref_id;
    if (copies[id].code != CODE_CONDITIONAL) return 1'b0;
    ref_id = chain[id];
    while (ref_id >= 0) begin
      if (copies[ref_id].icv_pass) return 1'b1;
      if (copies[ref_id].code != CODE_CONDITIONAL) return 1'b0;
      ref_id = chain[ref_id];
    end
    return 1'b0;
  endfunction

  task automatic credit_limits();
    logic [31:0] value;
    int          total;
    install(120, 64'd1000, 64, 1'b0);
    for (int s = 0; s < 4; s++) begin
      int ids [$];
      int seen;
      for (int n = 0; n < PENDING_ENTRIES + 4; n++) begin
        ids.push_back(submit(n % 4, 120, 32'(1004 + 4 * n + s), 0, POLICY_HOLD, 0));
      end
      repeat (80) @(negedge clk);
      seen = 0;
      foreach (ids[i]) begin
        if (copies[ids[i]].sampled >= 0) seen++;
      end
      $display("  stripe %0d: %0d of %0d checks admitted with no icv result", s, seen, ids.size());
      if (seen != PENDING_ENTRIES) begin
        fail($sformatf("stripe %0d admitted %0d checks without results, expected %0d", s, seen, PENDING_ENTRIES));
      end
      for (int round = 0; round < 2; round++) begin
        foreach (ids[i]) begin
          if (copies[ids[i]].sampled >= 0 && !copies[ids[i]].answered) begin
            answer(ids[i], edge_number + 2, 1'b0, -1);
          end
        end
        repeat (60) @(negedge clk);
      end
      settle(40);
    end
    for (int s = 0; s < 4; s++) begin
      if (dut.u_admission.wait_credits[s] != 5'(PENDING_ENTRIES) || dut.u_admission.slot_credits[s] != 5'(SLOT_ENTRIES)) begin
        fail($sformatf("stripe %0d credits %0d waiting and %0d slots after draining", s,
                       dut.u_admission.wait_credits[s], dut.u_admission.slot_credits[s]));
      end
    end
    counters();
  endtask

  // counter reads are made with one held check per stripe, because a
  // partition whose root gate is closed never takes the counter select.
  task automatic counters();
    logic [31:0] value;
    int          total;
    int          holders [4];
    for (int s = 0; s < 4; s++) begin
      holders[s] = submit(s, 120, 32'(1200 + s), 0, POLICY_HOLD, 0);
    end
    settle(5);
    for (int g = 0; g < 4; g++) begin
      axi_read(12'(12'h090 + 32 * g), value);
      if (value != 0) begin
        fail($sformatf("stripe %0d counted %0d orphans", g, value));
      end
    end
    total = 0;
    for (int c = 0; c < 6; c++) begin
      axi_read(12'(12'h040 + 4 * c), value);
      total += int'(value);
    end
    $display("  verdict counters %0d, descriptors presented %0d, orphans 0 expected", total, presented);
    if (total != presented) begin
      fail("verdict counters differ from the descriptors presented");
    end
    for (int s = 0; s < 4; s++) begin
      answer(holders[s], edge_number + 2, 1'b0, -1);
    end
    settle(10);
  endtask

  // descriptor counter of every group read while the partitions are idle
  task automatic idle_counters();
    logic [31:0] value;
    int          count [4];
    $display("== counter read with idle partitions ==");
    for (int g = 0; g < 4; g++) begin
      count[g] = 0;
    end
    foreach (copies[id]) begin
      if (copies[id].capture >= 0) count[copies[id].group]++;
    end
    repeat (50) @(negedge clk);
    for (int g = 0; g < 4; g++) begin
      axi_read(12'(12'h080 + 32 * g), value);
      axi_read(12'(12'h090 + 32 * g), value);
      axi_read(12'(12'h080 + 32 * g), value);
      $display("  group %0d descriptors read %0d, presented %0d", g, value, count[g]);
      if (value != 32'(count[g])) begin
        fail($sformatf("group %0d descriptor counter reads %0d, expected %0d", g, value, count[g]));
      end
    end
  endtask

  // bank 0 of stripe 0 is held by window checks of SA 196 in every other
  // cycle, with checks of an uninstalled SA in between. A write-back needs two
  // free slots in a row, which pushes the buffer of stripe 0 toward full while commits move the
  // right edges of sixteen other words of that bank.
  task automatic operation_pressure(input int rounds);
    $display("== 5. operation credits under a held bank ==");
    for (int w = 0; w < 16; w++) begin
      install(200 + 4 * w, 64'd2000, 64, 1'b0);
    end
    install(196, 64'd2000, 64, 1'b0);
    for (int r = 0; r < rounds; r++) begin
      for (int w = 0; w < 16; w++) begin
        void'(submit(1 + w % 3, 200 + 4 * w, 32'(2002 + 8 * r + (w % 3)), 0, POLICY_PASS, 0));
      end
      for (int h = 0; h < 80; h++) begin
        void'(submit(0, 196, 32'(1940 + 4 * (h % 12)), 0, POLICY_FAIL, 0));
        void'(submit(0, 901, 32'(4 * h + 1), 0, POLICY_FAIL, 0));
      end
    end
    settle(300);
    for (int p = 0; p < 4; p++) begin
      $display("  stripe %0d: peak %0d operations in flight (credits %0d), peak %0d commits (credits %0d)", p,
               op_peak[p], OP_QUEUE_DEPTH, commit_peak[p], COMMIT_FIFO_DEPTH);
    end
    if (op_peak[0] < OP_QUEUE_DEPTH) begin
      fail($sformatf("stripe 0 never used all %0d operation credits, the limit went untested", OP_QUEUE_DEPTH));
    end
  endtask

  initial begin
    logic [31:0] status;
    string       only;

    edge_number = 0;
    errors = 0;
    presented = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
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
      driving[g] = 1'b0;
    end
    for (int s = 0; s < 1024; s++) begin
      last_advance[s] = -1;
    end
    if (!$value$plusargs("only=%s", only)) begin
      only = "all";
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    fork
      wait (desc_ready == 4'b1111);
      begin
        repeat (600) @(negedge clk);
        fail("ready did not rise after the sweep");
        $finish;
      end
    join_any
    disable fork;
    @(negedge clk);

    if (only == "all" || only == "schedule") begin
      section("1. check schedule", errors);
      check_schedule();
    end
    if (only == "all" || only == "sweep") begin
      section("2 and 3. merge override and exact visibility", errors);
      sweep();
    end
    if (only == "all" || only == "random") begin
      section("4. credits after a random run", errors);
      random_run(3000);
      credit_limits();
    end
    if (only == "all" || only == "pressure") begin
      section("5. operation and commit credits", errors);
      operation_pressure(12);
      credit_limits();
    end
    if (only == "all" || only == "counters") begin
      section("counter read with idle partitions", errors);
      idle_counters();
    end
    section("", errors);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd4000000000);
    $display("FAIL: timeout at edge %0d", edge_number);
    $finish;
  end

endmodule
