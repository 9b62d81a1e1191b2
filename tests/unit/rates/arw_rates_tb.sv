`timescale 1ns/1ps

module arw_rates_tb;

  import arw_pkg::*;
  import arw_ref_pkg::*;
  import arw_tb_pkg::*;

  logic                  clk;
  logic                  axi_clk;
  logic                  rst_n;
  logic                  axi_rst_n;
  logic                  scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;
  logic [3:0]            desc_valid;
  logic [95:0]           desc_data [4];
  logic [3:0]            desc_ready;
  logic [3:0]            verdict_valid;
  logic [79:0]           verdict_data [4];
  logic [3:0]            icv_valid;
  logic [15:0]           icv_data [4];
  logic                  s_axi_awvalid;
  logic                  s_axi_awready;
  logic [11:0]           s_axi_awaddr;
  logic                  s_axi_wvalid;
  logic                  s_axi_wready;
  logic [31:0]           s_axi_wdata;
  logic [3:0]            s_axi_wstrb;
  logic                  s_axi_bvalid;
  logic                  s_axi_bready;
  logic [1:0]            s_axi_bresp;
  logic                  s_axi_arvalid;
  logic                  s_axi_arready;
  logic [11:0]           s_axi_araddr;
  logic                  s_axi_rvalid;
  logic                  s_axi_rready;
  logic [31:0]           s_axi_rdata;
  logic [1:0]            s_axi_rresp;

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
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  string test_name;
  real period_ns;
  longint edge_count;
  longint watchdog_edges;
  arw_ref_model model;

  // reset state as the design samples it, kept by the clock process
  bit in_reset;
  longint reset_edge;
  longint release_edge;
  bit axi_in_reset;
  bit [1:0] axi_low_history;
  bit judge;
  bit axi_judge;
  bit ready_seen [4];

  // descriptor and decryptor side
  arw_tb_desc send_queue [4][$];
  arw_tb_desc current [4];
  bit transfer [4];
  arw_tb_desc expect_queue [4][$];
  arw_tb_icv_list icv_plan [longint];
  int icv_rotate;
  int next_id;
  int icv_delay_default;
  bit exact_icv_delay;

  // latency
  int latency_max;
  int latency_all_max;
  longint recent_present [$];
  longint recent_verdict [$];
  longint recent_drop [$];
  longint presentations [$];
  int slverr_count;
  longint last_present_edge;

  // axi master and monitor
  bit write_busy;
  bit read_busy;
  bit axi_abort;
  bit model_commands;
  longint last_read_edge;
  int sa_index_shadow;
  bit [127:0] sa_data_shadow;
  bit sa_data_known;
  int aw_pending;
  int w_pending;
  longint write_accept [$];
  longint read_accept [$];
  longint command_read_edge;

  arw_ref_copy item_copy [int];

  // clocks
  initial begin
    period_ns = 1.1198;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    axi_clk = 0;
    edge_count = 0;
    watchdog_edges = 60000;
    in_reset = 0;
    reset_edge = -100000;
    release_edge = -100000;
    axi_in_reset = 0;
    axi_low_history = 2'b00;
    judge = 0;
    axi_judge = 0;
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      sample_resets();
      if (edge_count > watchdog_edges) begin
        arw_ref_log::fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_edges));
        $display("BENCH FAIL watchdog");
        $finish;
      end
      clk = 1;
      axi_clk = edge_count[0];
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // resets as sampled at this edge
  function automatic void sample_resets();
    if (rst_n === 1'b0) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_edge = edge_count;
      end
    end else if (in_reset) begin
      in_reset = 0;
      release_edge = edge_count;
      for (int g = 0; g < 4; g++)
        ready_seen[g] = 0;
    end
    if (in_reset && edge_count == reset_edge + 3)
      judge = 1;
    if (edge_count[0]) begin
      axi_in_reset = (axi_rst_n === 1'b0);
      if (axi_in_reset)
        axi_judge = 1;
    end
  endfunction

  function automatic bit core_blocked(longint edge_index);
    if (reset_edge < 0)
      return 0;
    if (in_reset)
      return edge_index >= reset_edge + 4;
    return edge_index >= reset_edge + 4 && edge_index < release_edge + SWEEP_WORDS - 1;
  endfunction

  function automatic void fail(string text);
    arw_ref_log::fail(text);
  endfunction

  // per-cycle work at the falling edge
  always @(negedge clk)
    tick();

  function automatic void tick();
    longint k;

    if (model == null)
      return;
    k = edge_count;
    arw_ref_log::now = k;
    if (in_reset && k == reset_edge)
      reset_seen();
    if (k == reset_edge + 4)
      reset_flush();
    model.icv_apply_due(k);
    monitor_verdicts(k);
    drive_icv(k);
    drive_descriptors(k);
    axi_idle_data();
    check_ports(k);
    if (k % 64 == 0)
      model.resolve_all();
  endfunction

  function automatic void reset_seen();
    icv_plan.delete();
    for (int g = 0; g < 4; g++) begin
      send_queue[g].delete();
      current[g] = null;
      transfer[g] = 0;
    end
  endfunction

  function automatic void reset_flush();
    for (int g = 0; g < 4; g++)
      expect_queue[g].delete();
    model.core_reset();
    recent_present.delete();
    recent_verdict.delete();
    recent_drop.delete();
  endfunction

  function automatic void monitor_verdicts(longint k);
    arw_tb_desc item;
    arw_ref_copy copy;

    if (!judge)
      return;
    for (int g = 0; g < 4; g++) begin
      if ($isunknown(verdict_valid[g])) begin
        fail($sformatf("verdict%0d_valid is unknown", g));
        continue;
      end
      if (verdict_valid[g] !== 1'b1)
        continue;
      if (core_blocked(k)) begin
        fail($sformatf("verdict on group %0d during reset or sweep", g));
        continue;
      end
      if (expect_queue[g].size() == 0) begin
        fail($sformatf("verdict on group %0d with no descriptor outstanding: data 0x%020h", g, verdict_data[g]));
        continue;
      end
      item = expect_queue[g].pop_front();
      if ($isunknown(verdict_data[g]))
        fail($sformatf("verdict%0d_data has unknown bits", g));
      copy = model.check(item.id, g, item.data, k + 1, verdict_data[g]);
      item_copy[item.id] = copy;
      tally_verdict(item, k);
      if (item.expect_code >= 0 && copy.code != item.expect_code)
        fail($sformatf("expected %s, seen %s", code_name(item.expect_code), copy.describe()));
      measure_latency(item, k, copy);
      if (copy.allocates())
        schedule_icv(item, copy, k);
    end
  endfunction

  function automatic bit credits_free(int stripe, longint edge_index);
    arw_ref_copy holder;
    int waiting;
    int busy;

    waiting = 0;
    busy = 0;
    for (int slot = 0; slot < 32; slot++) begin
      holder = model.holder[stripe][slot];
      if (holder == null || holder.dropped || holder.v - 3 >= edge_index)
        continue;
      if (!holder.icv_known || holder.y + 5 >= edge_index)
        waiting++;
      if (!holder.icv_known || holder.y + 5 >= edge_index ||
          (holder.icv_pass && holder.y + COMMIT_WAIT_EDGES + 6 >= edge_index))
        busy++;
    end
    return waiting < PENDING_ENTRIES - 1 && busy < SLOT_ENTRIES - 1;
  endfunction

  // latency counts from the cycle a descriptor is first presented. It is held
  // to 11 only when nothing else was presented in the 16 cycles before and the
  // stripe had credits, because admission may stall for a starved bank user.
  function automatic void measure_latency(arw_tb_desc item, longint k, arw_ref_copy copy);
    int latency;
    bit alone;
    int drops;

    latency = int'(k - item.presented);
    if (latency > latency_all_max)
      latency_all_max = latency;
    if (latency < 11)
      fail($sformatf("verdict %0d cycles after presentation, before the schedule allows: %s", latency, copy.describe()));
    alone = item.ready_at_present;
    foreach (recent_present[i])
      if (recent_present[i] <= item.presented && recent_verdict[i] >= item.presented + 10)
        alone = 0;
    foreach (presentations[i])
      if (presentations[i] + 16 >= item.presented && presentations[i] <= item.presented && presentations[i] != item.presented)
        alone = 0;
    if (presented_together(item.presented) > 1)
      alone = 0;
    drops = 0;
    foreach (recent_drop[i])
      if (recent_drop[i] + 40 >= item.presented)
        drops++;
    if (drops >= 3)
      alone = 0;
    if (!credits_free(int'(item.data[1:0]), item.presented + 1))
      alone = 0;
    if (alone) begin
      if (latency != 11)
        fail($sformatf("uncontended verdict after %0d cycles, expected 11: %s", latency, copy.describe()));
      if (latency > latency_max)
        latency_max = latency;
    end
    recent_present.push_back(item.presented);
    recent_verdict.push_back(k);
    if (recent_present.size() > 48) begin
      void'(recent_present.pop_front());
      void'(recent_verdict.pop_front());
    end
    if (copy.code == CODE_DUPLICATE || copy.code == CODE_TOO_OLD) begin
      recent_drop.push_back(k);
      if (recent_drop.size() > 8)
        void'(recent_drop.pop_front());
    end
  endfunction

  function automatic int presented_together(longint cycle);
    int count;

    count = 0;
    foreach (presentations[i])
      if (presentations[i] == cycle)
        count++;
    return count;
  endfunction

  function automatic void plan_icv(longint at, int lane, bit [15:0] data);
    arw_tb_icv entry;

    entry = new();
    entry.lane = lane;
    entry.data = data;
    if (!icv_plan.exists(at))
      icv_plan[at] = new();
    icv_plan[at].items.push_back(entry);
  endfunction

  // decryptor: one result for every NEW or CONDITIONAL verdict
  function automatic void schedule_icv(arw_tb_desc item, arw_ref_copy copy, longint k);
    bit [15:0] data;
    longint at;

    data = '0;
    data[0] = item.icv_pass && !copy.force_fail;
    data[1] = copy.epoch;
    data[3:2] = 2'(copy.stripe);
    data[8:4] = 5'(copy.slot);
    if (item.icv_at >= 0)
      at = (item.icv_at > k) ? item.icv_at : k + 1;
    else
      at = k + ((item.icv_delay < 1) ? 1 : item.icv_delay);
    plan_icv(at, item.icv_lane, data);
    if (item.twin_lane >= 0) begin
      data[0] = item.twin_pass;
      plan_icv(at, item.twin_lane, data);
      data[0] = item.icv_pass && !copy.force_fail;
    end
    if (item.orphan_epoch_first)
      plan_icv((at - 2 > k) ? at - 2 : k + 1, -1, data ^ 16'h0002);
    if (item.repeat_after > 0)
      plan_icv(at + item.repeat_after, -1, data);
  endfunction

  function automatic void drive_icv(longint k);
    arw_tb_icv_list list;
    arw_tb_icv placed [4];
    arw_tb_icv later [$];
    int lane;

    for (int l = 0; l < 4; l++)
      placed[l] = null;
    if (icv_plan.exists(k)) begin
      list = icv_plan[k];
      icv_plan.delete(k);
      foreach (list.items[i]) begin
        lane = list.items[i].lane;
        if (lane >= 0 && placed[lane] == null)
          placed[lane] = list.items[i];
        else if (lane >= 0)
          later.push_back(list.items[i]);
      end
      foreach (list.items[i]) begin
        if (list.items[i].lane >= 0)
          continue;
        lane = -1;
        for (int l = 0; l < 4; l++)
          if (lane < 0 && placed[(icv_rotate + l) % 4] == null)
            lane = (icv_rotate + l) % 4;
        if (lane >= 0)
          placed[lane] = list.items[i];
        else
          later.push_back(list.items[i]);
      end
      icv_rotate = (icv_rotate + 1) % 4;
      foreach (later[i]) begin
        if (exact_icv_delay)
          fail("decryptor could not return a result at its planned edge");
        if (!icv_plan.exists(k + 1))
          icv_plan[k + 1] = new();
        icv_plan[k + 1].items.push_front(later[i]);
      end
    end
    for (int l = 0; l < 4; l++) begin
      icv_valid[l] = (placed[l] != null);
      if (placed[l] != null) begin
        icv_data[l] = placed[l].data;
        model.icv_sampled(placed[l].data, k + 1);
      end else begin
        icv_data[l] = 16'($urandom);
      end
    end
  endfunction

  function automatic void drive_descriptors(longint k);
    for (int g = 0; g < 4; g++) begin
      if (transfer[g]) begin
        current[g] = null;
        transfer[g] = 0;
      end
      if (current[g] == null && send_queue[g].size() > 0 && send_queue[g][0].earliest <= k) begin
        current[g] = send_queue[g].pop_front();
        current[g].presented = k;
        current[g].ready_at_present = (desc_ready[g] === 1'b1);
        last_present_edge = k;
        presentations.push_back(k);
        if (presentations.size() > 64)
          void'(presentations.pop_front());
      end
      desc_valid[g] = (current[g] != null);
      // The coverage build evaluates both arms of a conditional, so a null handle is never dereferenced inside one.
      if (current[g] != null)
        desc_data[g] = current[g].data;
      else
        desc_data[g] = {$urandom, $urandom, $urandom};
      if (current[g] != null && desc_ready[g] === 1'b1) begin
        transfer[g] = 1;
        expect_queue[g].push_back(current[g]);
        if (in_reset && k >= reset_edge + 1)
          fail($sformatf("desc%0d taken at edge r0+%0d of a core reset, where its skid stage is in reset", g, k + 1 - reset_edge));
      end
    end
  endfunction

  function automatic void check_ports(longint k);
    if (!judge)
      return;
    for (int g = 0; g < 4; g++) begin
      if ($isunknown(desc_ready[g]))
        fail($sformatf("desc%0d_ready is unknown", g));
      if (desc_ready[g] === 1'b1)
        ready_seen[g] = 1;
    end
    // ready sampled at edge k + 1
    if (in_reset && k >= reset_edge + 1 && desc_ready != 4'b0000)
      fail($sformatf("desc_ready 0x%0h during core reset", desc_ready));
    if (!in_reset && release_edge > reset_edge && k < release_edge + SWEEP_WORDS - 1 && desc_ready != 4'b0000)
      fail($sformatf("desc_ready 0x%0h during the sweep, %0d cycles after reset", desc_ready, k - release_edge));
    if (!in_reset && release_edge > reset_edge && k == release_edge + SWEEP_WORDS + 40) begin
      for (int g = 0; g < 4; g++)
        if (!ready_seen[g])
          fail($sformatf("desc%0d_ready did not rise after the sweep", g));
    end
  endfunction

  // junk on the data of every idle channel
  function automatic void axi_idle_data();
    if (s_axi_awvalid !== 1'b1)
      s_axi_awaddr = 12'($urandom);
    if (s_axi_wvalid !== 1'b1) begin
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
    end
    if (s_axi_arvalid !== 1'b1)
      s_axi_araddr = 12'($urandom);
  endfunction

  // axi protocol monitor at the axi edge
  always @(posedge axi_clk)
    axi_monitor();

  function automatic void axi_monitor();
    longint e;
    bit cut;

    e = edge_count;
    if (axi_judge && axi_low_history == 2'b11) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI ready or valid outputs not low during AXI reset");
    end
    axi_low_history = {axi_low_history[0], axi_in_reset};
    if (axi_in_reset) begin
      aw_pending = 0;
      w_pending = 0;
      write_accept.delete();
      read_accept.delete();
      return;
    end
    if (!axi_judge || !judge)
      return;
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("AXI handshake output unknown");
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      aw_pending++;
      if (core_blocked(e))
        fail("AXI write address accepted during core reset or sweep");
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      w_pending++;
      if (core_blocked(e))
        fail("AXI write data accepted during core reset or sweep");
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      read_accept.push_back(e);
      if (core_blocked(e))
        fail("AXI read accepted during core reset or sweep");
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (write_accept.size() == 0) begin
        fail("AXI write response with no write outstanding");
      end else begin
        cut = write_accept[0] < (in_reset ? NEVER : release_edge) && e > reset_edge + 4 && reset_edge >= write_accept[0] - 1;
        if (cut && s_axi_bresp !== RESP_SLVERR)
          fail($sformatf("write accepted at edge %0d and cut by the core reset at edge %0d answered 0x%0h, not SLVERR",
                         write_accept[0], reset_edge, s_axi_bresp));
        void'(write_accept.pop_front());
        if (s_axi_bresp === RESP_SLVERR)
          slverr_count++;
      end
    end
    while (aw_pending > 0 && w_pending > 0) begin
      write_accept.push_back(e);
      aw_pending--;
      w_pending--;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (read_accept.size() == 0) begin
        fail("AXI read response with no read outstanding");
      end else begin
        cut = read_accept[0] < (in_reset ? NEVER : release_edge) && e > reset_edge + 4 && reset_edge >= read_accept[0] - 1;
        if (cut && s_axi_rresp !== RESP_SLVERR)
          fail($sformatf("read accepted at edge %0d and cut by the core reset at edge %0d answered 0x%0h, not SLVERR",
                         read_accept[0], reset_edge, s_axi_rresp));
        void'(read_accept.pop_front());
        if (s_axi_rresp === RESP_SLVERR)
          slverr_count++;
      end
    end
  endfunction

  // axi master, driven half a core cycle before each axi edge
  task automatic axi_step();
    @(negedge clk);
    while (axi_clk !== 1'b0)
      @(negedge clk);
  endtask

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, output bit [1:0] resp, output bit done);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    int waited;

    while (write_busy)
      axi_step();
    write_busy = 1;
    axi_step();
    done = 0;
    resp = 2'b11;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    forever begin
      if (axi_abort)
        break;
      aw_now = !aw_done && s_axi_awready === 1'b1;
      w_now = !w_done && s_axi_wready === 1'b1;
      if (aw_done && w_done && s_axi_bvalid === 1'b1) begin
        resp = s_axi_bresp;
        done = 1;
      end
      if ((aw_now || aw_done) && (w_now || w_done) && !(aw_done && w_done) &&
          addr == REG_SA_COMMAND && model_commands)
        command_accepted(data, edge_count + 1);
      axi_step();
      if (done)
        break;
      if (aw_now) begin
        s_axi_awvalid = 0;
        aw_done = 1;
      end
      if (w_now) begin
        s_axi_wvalid = 0;
        w_done = 1;
      end
      waited++;
      if (waited > 3000) begin
        fail($sformatf("AXI write to 0x%03h got no response", addr));
        break;
      end
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    write_busy = 0;
  endtask

  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp, output bit done);
    bit ar_done;
    bit ar_now;
    int waited;

    while (read_busy)
      axi_step();
    read_busy = 1;
    axi_step();
    done = 0;
    resp = 2'b11;
    data = '0;
    s_axi_araddr = addr;
    s_axi_arvalid = 1;
    ar_done = 0;
    waited = 0;
    forever begin
      if (axi_abort)
        break;
      ar_now = !ar_done && s_axi_arready === 1'b1;
      if (ar_done && s_axi_rvalid === 1'b1) begin
        resp = s_axi_rresp;
        data = s_axi_rdata;
        done = 1;
        last_read_edge = edge_count + 1;
      end
      axi_step();
      if (done)
        break;
      if (ar_now) begin
        s_axi_arvalid = 0;
        ar_done = 1;
      end
      waited++;
      if (waited > 3000) begin
        fail($sformatf("AXI read of 0x%03h got no response", addr));
        break;
      end
    end
    s_axi_arvalid = 0;
    read_busy = 0;
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input bit [1:0] expect_resp);
    bit [1:0] resp;
    bit done;

    axi_write(addr, data, resp, done);
    if (done && resp !== expect_resp)
      fail($sformatf("AXI write of 0x%08h to 0x%03h answered 0x%0h, expected 0x%0h", data, addr, resp, expect_resp));
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit done;

    axi_read(addr, data, resp, done);
    if (done && resp !== RESP_OKAY)
      fail($sformatf("AXI read of 0x%03h answered 0x%0h", addr, resp));
    if (done && $isunknown(data))
      fail($sformatf("AXI read of 0x%03h returned unknown bits", addr));
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] data;

    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // sa commands
  function automatic void command_accepted(bit [31:0] data, longint edge_index);
    if (data == SA_INSTALL || data == SA_REMOVE)
      void'(model.command(sa_index_shadow, int'(data), sa_data_shadow, edge_index));
    if (data == SA_READ)
      command_read_edge = edge_index;
  endfunction

  task automatic sa_select(input int sa);
    if (sa_index_shadow != sa) begin
      reg_write(REG_SA_INDEX, 32'(sa), RESP_OKAY);
      sa_index_shadow = sa;
    end
  endtask

  task automatic sa_load(input bit [127:0] entry);
    for (int w = 0; w < 4; w++) begin
      if (!sa_data_known || sa_data_shadow[32 * w +: 32] != entry[32 * w +: 32])
        reg_write(REG_SA_DATA + 12'(4 * w), entry[32 * w +: 32], RESP_OKAY);
    end
    sa_data_shadow = entry;
    sa_data_known = 1;
  endtask

  task automatic sa_wait_idle(input int sa);
    bit [31:0] status;
    int polls;

    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 400);
    if (status[1])
      fail("STATUS.busy stays set after an SA command");
    model.command_done(sa, last_read_edge);
  endtask

  task automatic sa_install(input int sa, input bit [63:0] t, input int window, input bit esn_on);
    sa_load(make_entry(t, window, esn_on, 0, 0));
    sa_select(sa);
    reg_write(REG_SA_COMMAND, SA_INSTALL, RESP_OKAY);
    sa_wait_idle(sa);
    sa_data_known = 0;
  endtask

  // every command leaves the resulting entry in SA_DATA

  task automatic sa_check(input int sa, input bit quiet);
    bit [127:0] entry;
    bit [31:0] word;
    longint m_lo;

    sa_select(sa);
    reg_write(REG_SA_COMMAND, SA_READ, RESP_OKAY);
    m_lo = command_read_edge;
    sa_wait_idle(sa);
    for (int w = 0; w < 4; w++) begin
      reg_read(REG_SA_DATA + 12'(4 * w), word);
      entry[32 * w +: 32] = word;
    end
    sa_data_shadow = entry;
    model.check_entry(sa, entry, m_lo, last_read_edge, quiet);
  endtask

  task automatic check_counters();
    bit [31:0] commits;
    bit [31:0] releases;

    reg_expect(REG_STATUS, 32'h1, "STATUS");
    for (int c = 0; c < 6; c++)
      reg_expect(REG_VERDICTS + 12'(4 * c), 32'(model.verdicts[c]), $sformatf("VERDICTS%0d", c));
    for (int g = 0; g < 4; g++) begin
      reg_expect(REG_GROUP + 12'(32 * g), 32'(model.group_desc[g]), $sformatf("GROUP%0d descriptors", g));
      reg_expect(REG_GROUP + 12'(32 * g + 4), 32'(model.group_malformed[g]), $sformatf("GROUP%0d malformed", g));
      reg_expect(REG_GROUP + 12'(32 * g + 8), 32'(model.icv_passes[g]), $sformatf("GROUP%0d ICV passes", g));
      reg_expect(REG_GROUP + 12'(32 * g + 12), 32'(model.icv_fails[g]), $sformatf("GROUP%0d ICV fails", g));
      reg_expect(REG_GROUP + 12'(32 * g + 16), 32'(model.orphans[g]), $sformatf("GROUP%0d orphans", g));
    end
    reg_read(REG_COMMITS, commits);
    reg_read(REG_RELEASES, releases);
    if (commits + releases != 32'(model.passes_applied))
      fail($sformatf("COMMITS %0d + RELEASES %0d differ from %0d passed ICV results", commits, releases, model.passes_applied));
    if (commits < 32'(model.commits_sure))
      fail($sformatf("COMMITS %0d below the %0d commits that must be recorded", commits, model.commits_sure));
    if (releases < 32'(model.releases_sure))
      fail($sformatf("RELEASES %0d below the %0d commits that must be dropped", releases, model.releases_sure));
  endtask

  // stimulus
  function automatic arw_tb_desc send(input int group, input int sa, input bit [31:0] seq, input longint at);
    arw_tb_desc item;

    item = new();
    item.id = next_id;
    next_id++;
    item.group = group;
    item.data = make_desc(sa, seq, item.id, 1'b1, 1'b1);
    item.earliest = at;
    item.icv_delay = icv_delay_default;
    send_queue[group].push_back(item);
    return item;
  endfunction

  function automatic bit quiet_now();
    for (int g = 0; g < 4; g++)
      if (send_queue[g].size() > 0 || current[g] != null || expect_queue[g].size() > 0)
        return 0;
    return icv_plan.size() == 0 && model.unanswered() == 0 && model.icv_queue_edge.size() == 0;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic drain(input int settle);
    int waited;

    waited = 0;
    while (!quiet_now() && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (!quiet_now())
      fail("traffic did not drain: descriptors, verdicts or ICV results still outstanding");
    wait_cycles(settle);
  endtask

  task automatic wait_ready();
    int waited;

    waited = 0;
    while (desc_ready !== 4'b1111 && waited < SWEEP_WORDS + 200) begin
      @(negedge clk);
      waited++;
    end
    if (desc_ready !== 4'b1111)
      fail("descriptor ready did not rise after reset");
  endtask

  task automatic power_on(input int core_cycles);
    rst_n = 0;
    axi_rst_n = 0;
    while (edge_count < core_cycles)
      @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    wait_ready();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONFIG, {19'b0, 5'(COMMIT_ENTRIES), 3'b0, 5'(PENDING_ENTRIES)}, "CONFIG");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
  endtask

  // commits wait in the merge for bank slots, so a run settles on the counters
  task automatic wait_commits();
    bit [31:0] commits;
    bit [31:0] releases;
    longint first;
    int polls;

    polls = 0;
    do begin
      first = edge_count;
      reg_read(REG_COMMITS, commits);
      reg_read(REG_RELEASES, releases);
      model.commits_counted(first, last_read_edge, longint'(commits + releases));
      polls++;
    end while (commits + releases != 32'(model.passes_applied) && polls < 200);
  endtask

  task automatic finish_run();
    drain(SETTLE_EDGES + 60);
    wait_commits();
    check_counters();
    model.resolve_all();
    if (model.unresolved.size() != 0)
      fail($sformatf("%0d copies left without a receiver decision", model.unresolved.size()));
    $display("NOTE longest commit wait %0d cycles", model.commit_wait_max);
    $display("NOTE largest latency including contention %0d cycles, %0d descriptors, %0d kept by the receiver",
             latency_all_max, next_id, model.kept_count);
    $display("NOTE %0d verdicts had one allowed outcome, %0d raced a commit or install, %0d AXI responses were SLVERR",
             model.exact_checks, model.raced_checks, slverr_count);
    if (arw_ref_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", arw_ref_log::errors);
    $finish;
  endtask

  // measured programs
  localparam int WARMUP_CYCLES = 3000;
  localparam int MEASURE_CYCLES = 6000;
  localparam int BLOCK = 36;
  localparam int MAX_PHASES = 16;
  localparam int NINE = 9;
  localparam int TWELVE = 12;
  localparam int TWELVE_FIRST_SA = 400;
  localparam int HEAD_WAIT_LIMIT = 2000;

  // the verdicts over which bank_thrash takes its rate
  localparam int BENCH_FIRST = 200;
  localparam int BENCH_LAST = 1600;

  typedef enum int {
    PHASE_TWELVE,
    PHASE_SAME,
    PHASE_SPREAD,
    PHASE_STRIPED,
    PHASE_DRAIN
  } phase_kind_t;

  int phases;
  string phase_token [MAX_PHASES];
  string phase_name [MAX_PHASES];
  phase_kind_t phase_kind [MAX_PHASES];
  bit phase_measured [MAX_PHASES];
  int phase_packets [MAX_PHASES];
  int phase_sa_count [MAX_PHASES];
  int phase_sa [MAX_PHASES][TWELVE];
  int phase_sent [MAX_PHASES];
  arw_tb_desc phase_head [MAX_PHASES];
  int phase_checks [MAX_PHASES];
  int phase_group_checks [MAX_PHASES][4];
  int phase_wait_max [MAX_PHASES];
  int phase_loads [MAX_PHASES];
  int phase_write_backs [MAX_PHASES];
  int phase_miss_cycles [MAX_PHASES];
  longint phase_verdict_edges [MAX_PHASES][$];
  int phase_of [int];
  bit [31:0] next_seq [int];
  bit used_sa [int];
  int replay_packet;

  function automatic bit in_window(int p, longint k);
    longint first;

    if (!phase_measured[p] || phase_head[p] == null)
      return 0;
    first = phase_head[p].presented;
    if (first < 0)
      return 0;
    return k >= first + WARMUP_CYCLES && k < first + WARMUP_CYCLES + MEASURE_CYCLES;
  endfunction

  function automatic void tally_verdict(arw_tb_desc item, longint k);
    int p;

    if (!phase_of.exists(item.id))
      return;
    p = phase_of[item.id];
    if (phase_verdict_edges[p].size() <= BENCH_LAST)
      phase_verdict_edges[p].push_back(k);
    if (in_window(p, k)) begin
      phase_checks[p]++;
      phase_group_checks[p][item.group]++;
    end
    if (k - item.presented > phase_wait_max[p])
      phase_wait_max[p] = int'(k - item.presented);
  endfunction

  // Miss reads, write-backs and miss cycles of the merge are taken from
  // inside the design, because no port or counter shows them. The two states
  // are those of alloc_state_t in arw_merge.
  localparam bit [2:0] ALLOC_DATA = 3'd3;
  localparam bit [2:0] ALLOC_WRITE = 3'd4;

  always @(negedge clk)
    if (model != null) begin
      tally_merge(edge_count);
      watch_ports(edge_count);
    end

  // A descriptor left at its port while the other groups go on is a hang of
  // that group, which the cycle watchdog does not see.
  function automatic void watch_ports(longint k);
    for (int g = 0; g < 4; g++) begin
      if (current[g] == null)
        continue;
      if (k - current[g].presented == HEAD_WAIT_LIMIT)
        fail($sformatf("desc%0d held at its port for %0d cycles: sa %0d seq %0d, stripe %0d",
                       g, HEAD_WAIT_LIMIT, current[g].data[41:32], current[g].data[31:0], current[g].data[1:0]));
    end
  endfunction

  function automatic void tally_merge(longint k);
    for (int p = 0; p < phases; p++) begin
      if (!in_window(p, k))
        continue;
      if (dut.u_merge.alloc_state == ALLOC_DATA)
        phase_loads[p]++;
      if (dut.u_merge.alloc_state == ALLOC_WRITE && dut.u_merge.mb_gnt)
        phase_write_backs[p]++;
      if (dut.u_merge.m1_miss)
        phase_miss_cycles[p]++;
    end
  endfunction

  // program tokens: case1 to case5, twelve:<packets> and drain
  function automatic void parse_program(string text);
    string tokens [$];
    string name;
    int count;
    int colon;
    int from;
    int seen;
    int next_sa;

    from = 0;
    for (int c = 0; c <= text.len(); c++) begin
      if (c < text.len() && text[c] != ",")
        continue;
      if (c > from)
        tokens.push_back(text.substr(from, c - 1));
      from = c + 1;
    end

    phases = 0;
    next_sa = 4;
    foreach (tokens[t]) begin
      if (phases == MAX_PHASES) begin
        fail($sformatf("program has more than %0d phases", MAX_PHASES));
        return;
      end
      colon = -1;
      for (int i = 0; i < tokens[t].len(); i++)
        if (tokens[t][i] == ":")
          colon = i;
      name = (colon < 0) ? tokens[t] : tokens[t].substr(0, colon - 1);
      count = (colon < 0) ? 0 : tokens[t].substr(colon + 1, tokens[t].len() - 1).atoi();
      phase_token[phases] = name;
      phase_measured[phases] = 1;
      phase_sa_count[phases] = NINE;
      phase_packets[phases] = 0;
      case (name)
        "case1", "case5": phase_kind[phases] = PHASE_SAME;
        "case2", "case3": phase_kind[phases] = PHASE_SPREAD;
        "case4": phase_kind[phases] = PHASE_STRIPED;
        "twelve": begin
          phase_kind[phases] = PHASE_TWELVE;
          phase_measured[phases] = 0;
          phase_sa_count[phases] = TWELVE;
          phase_packets[phases] = ((count + BLOCK - 1) / BLOCK) * BLOCK;
        end
        "drain": begin
          phase_kind[phases] = PHASE_DRAIN;
          phase_measured[phases] = 0;
          phase_sa_count[phases] = 0;
        end
        default: begin
          fail($sformatf("unknown program token %s", name));
          return;
        end
      endcase
      seen = 0;
      for (int p = 0; p < phases; p++)
        if (phase_token[p] == name)
          seen++;
      phase_name[phases] = (seen == 0) ? name : $sformatf("%s_%0d", name, seen + 1);

      // the twelve are one set of sas throughout, and the measured phases
      // after a drain take the sas of the first ones again
      if (phase_kind[phases] == PHASE_DRAIN)
        next_sa = 4;
      for (int k = 0; k < phase_sa_count[phases]; k++) begin
        if (phase_kind[phases] == PHASE_TWELVE) begin
          phase_sa[phases][k] = TWELVE_FIRST_SA + 4 * k;
        end else begin
          phase_sa[phases][k] = next_sa;
          next_sa += 4;
        end
      end
      phase_sent[phases] = 0;
      phase_head[phases] = null;
      phase_checks[phases] = 0;
      phase_group_checks[phases] = '{default: 0};
      phase_wait_max[phases] = 0;
      phase_loads[phases] = 0;
      phase_write_backs[phases] = 0;
      phase_miss_cycles[phases] = 0;
      phases++;
    end
  endfunction

  function automatic bit [63:0] right_edge(int p, int k);
    case (phase_kind[p])
      PHASE_TWELVE: return 64'(7000 + 13 * k);
      PHASE_SAME: return 64'd1000;
      default: return 64'(3000 + 11 * k);
    endcase
  endfunction

  // SA k of a striped phase starts on stripe k mod 4, so that its packet j,
  // which goes to group j mod 4, always carries a number of that stripe
  function automatic bit [31:0] first_number(int p, int k);
    bit [31:0] first;

    first = 32'(right_edge(p, k)) + 32'd1;
    if (phase_kind[p] == PHASE_STRIPED)
      while (first[1:0] != 2'(k))
        first++;
    return first;
  endfunction

  // the sas of the phases up to the next drain
  task automatic install_segment(int first);
    bit installed [int];
    int sa;

    for (int p = first; p < phases && phase_kind[p] != PHASE_DRAIN; p++) begin
      for (int k = 0; k < phase_sa_count[p]; k++) begin
        sa = phase_sa[p][k];
        if (installed.exists(sa) || (phase_kind[p] == PHASE_TWELVE && used_sa.exists(sa)))
          continue;
        sa_install(sa, right_edge(p, k), 256, 1'b1);
        next_seq[sa] = first_number(p, k);
        installed[sa] = 1;
        used_sa[sa] = 1;
      end
    end
  endtask

  function automatic void send_block(int p, longint start);
    arw_tb_desc item;
    int j;
    int sa;
    bit [31:0] seq;

    for (int b = 0; b < BLOCK; b++) begin
      j = phase_sent[p];
      sa = phase_sa[p][j % phase_sa_count[p]];
      seq = next_seq[sa];

      // +replay_packet repeats a number while the verdict is still expected
      // NEW, only to show that a wrong verdict fails the run
      if (p == 0 && j == replay_packet)
        seq--;
      else
        next_seq[sa]++;
      item = send(j % 4, sa, seq, start);
      item.expect_code = CODE_NEW;
      phase_of[item.id] = p;
      if (j == 0)
        phase_head[p] = item;
      phase_sent[p]++;
    end
  endfunction

  function automatic bit phase_done(int p);
    if (!phase_measured[p])
      return phase_sent[p] >= phase_packets[p];
    if (phase_head[p] == null)
      return 0;
    if (phase_head[p].presented < 0)
      return 0;
    return edge_count >= phase_head[p].presented + WARMUP_CYCLES + MEASURE_CYCLES;
  endfunction

  function automatic bit queues_low();
    for (int g = 0; g < 4; g++)
      if (send_queue[g].size() < BLOCK / 4)
        return 1;
    return 0;
  endfunction

  // every group keeps a descriptor waiting until the last window closes
  task automatic feed_program();
    longint start;

    install_segment(0);
    start = edge_count + 20;
    for (int p = 0; p < phases; p++) begin
      if (phase_kind[p] == PHASE_DRAIN) begin
        drain(SETTLE_EDGES + 40);
        wait_commits();
        install_segment(p + 1);
        start = edge_count + 20;
        continue;
      end
      while (!phase_done(p)) begin
        if (queues_low())
          send_block(p, start);
        @(negedge clk);
      end
    end
  endtask

  function automatic int bench_measure(int p);
    if (phase_verdict_edges[p].size() <= BENCH_LAST)
      return -1;
    return int'((longint'(BENCH_LAST - BENCH_FIRST) * 1000) /
                (phase_verdict_edges[p][BENCH_LAST] - phase_verdict_edges[p][BENCH_FIRST]));
  endfunction

  task automatic run_program();
    string text;
    longint first;
    int cycles;

    if (!$value$plusargs("program=%s", text))
      text = "case5";
    test_name = text;
    replay_packet = -1;
    void'($value$plusargs("replay_packet=%d", replay_packet));
    parse_program(text);
    if (phases == 0)
      fail("empty program");

    cycles = 20000;
    for (int p = 0; p < phases; p++) begin
      if (phase_measured[p])
        cycles += WARMUP_CYCLES + MEASURE_CYCLES + 1000;
      else if (phase_kind[p] == PHASE_DRAIN)
        cycles += 10000;
      else
        cycles += 4 * phase_packets[p];
    end
    watchdog_edges = cycles;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_edges));

    power_on(8);
    feed_program();
    drain(SETTLE_EDGES + 40);
    wait_commits();
    foreach (used_sa[sa])
      sa_check(sa, 1'b1);

    for (int p = 0; p < phases; p++) begin
      if (!phase_measured[p])
        continue;
      first = phase_head[p].presented;
      $display("NOTE %s: window edges %0d to %0d, %0d checks, %0d merge misses read from the bank, %0d write-backs, %0d cycles with a miss in the lookup stage",
               phase_name[p], first + WARMUP_CYCLES, first + WARMUP_CYCLES + MEASURE_CYCLES,
               phase_checks[p], phase_loads[p], phase_write_backs[p], phase_miss_cycles[p]);
      $display("NOTE %s: checks by group %0d %0d %0d %0d, longest wait from presentation %0d cycles", phase_name[p],
               phase_group_checks[p][0], phase_group_checks[p][1], phase_group_checks[p][2], phase_group_checks[p][3],
               phase_wait_max[p]);
      $display("FIGURE %s_checks_per_kcycle %0d", phase_name[p],
               int'((longint'(phase_checks[p]) * 1000) / MEASURE_CYCLES));
      if (p == 0 && phase_name[p] == "case5")
        $display("FIGURE case5_verdicts_200_to_1600_per_kcycle %0d", bench_measure(p));
    end
    finish_run();
  endtask

  initial begin
    rst_n = 0;
    axi_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    desc_valid = '0;
    icv_valid = '0;
    for (int g = 0; g < 4; g++) begin
      desc_data[g] = '0;
      icv_data[g] = '0;
      current[g] = null;
      transfer[g] = 0;
      ready_seen[g] = 0;
    end
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 1;
    next_id = 0;
    icv_rotate = 0;
    icv_delay_default = 20;
    exact_icv_delay = 0;
    latency_max = 0;
    latency_all_max = 0;
    last_present_edge = 0;
    write_busy = 0;
    read_busy = 0;
    axi_abort = 0;
    model_commands = 1;
    last_read_edge = 0;
    sa_index_shadow = -1;
    sa_data_shadow = '0;
    sa_data_known = 0;
    aw_pending = 0;
    w_pending = 0;
    command_read_edge = 0;
    slverr_count = 0;
    phases = 0;
    arw_ref_log::errors = 0;
    model = new();
    run_program();
  end

endmodule
