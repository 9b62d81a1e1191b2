`timescale 1ns/1ps

module arw_tb;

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
  bit present_in_reset;

  // descriptor and decryptor side
  arw_tb_desc send_queue [4][$];
  arw_tb_desc current [4];
  bit transfer [4];
  arw_tb_desc expect_queue [4][$];
  arw_tb_icv_list icv_plan [longint];
  int icv_rotate;
  int next_id;
  bit feed_run;
  int feed_skip;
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

  // measurement
  bit record_verdicts;
  longint verdict_edges [$];
  longint last_present_edge;
  longint window_start;
  longint window_end;
  real window_start_ns;
  real window_end_ns;
  longint commit_sample_edge [$];
  longint commit_sample_value [$];
  bit reader_run;
  bit reader_done;

  // power virus activity, from the ports
  bit virus_measure;
  bit tag_live [4][32];
  bit tag_epoch [4][32];
  int tag_sa [4][32];
  bit [63:0] tag_esn [4][32];
  bit [63:0] virus_edge [1024];
  bit [63:0] window_shadow [4][1024];
  bit word_written [4][1024];
  bit word_changed [4][1024];
  longint bit_flips;
  int group_checks [4];
  int response_lane_checks [4][4];
  int icv_lane_results [4][4];
  int axi_reads;
  bit counter_read [bit [11:0]];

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

  int case_errors;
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
    if (k == window_start)
      window_start_ns = $realtime;
    if (k == window_end)
      window_end_ns = $realtime;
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
    if (present_in_reset)
      return;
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
      if (virus_measure)
        observe_verdict(g, item, k);
      if (item.expect_code >= 0 && copy.code != item.expect_code)
        fail($sformatf("expected %s from the case table, seen %s", code_name(item.expect_code), copy.describe()));
      if (record_verdicts)
        verdict_edges.push_back(k);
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
        if (virus_measure)
          observe_icv(l, placed[l].data, k + 1);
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
      if (virus_measure && e >= window_start && e < window_end && is_counter(s_axi_araddr)) begin
        axi_reads++;
        counter_read[s_axi_araddr] = 1;
      end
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
  task automatic sa_remove(input int sa);
    bit [31:0] word;

    sa_select(sa);
    reg_write(REG_SA_COMMAND, SA_REMOVE, RESP_OKAY);
    sa_wait_idle(sa);
    reg_read(REG_SA_DATA + 12'd8, word);
    if (word[ENTRY_VALID - 64])
      fail($sformatf("SA_DATA2 after a remove of SA %0d still has valid set (0x%08x)", sa, word));
    sa_data_known = 0;
  endtask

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

  task automatic case_begin();
    case_errors = arw_ref_log::errors;
  endtask

  task automatic case_end(input string name);
    if (arw_ref_log::errors == case_errors)
      $display("CASE %s ok", name);
    else
      $display("CASE %s failed", name);
  endtask

  function automatic arw_ref_copy copy_of(arw_tb_desc item);
    if (item_copy.exists(item.id))
      return item_copy[item.id];
    return null;
  endfunction

  function automatic int rate_per_kcycle(int first, int last);
    if (last <= first || last >= verdict_edges.size())
      return 0;
    return int'((longint'(last - first) * 1000) / (verdict_edges[last] - verdict_edges[first]));
  endfunction

  task automatic counter_reader();
    bit [31:0] value;
    bit [31:0] previous;

    previous = 0;
    reader_done = 0;
    while (reader_run) begin
      reg_read(REG_COMMITS, value);
      if (value < previous)
        fail("COMMITS counter went backwards");
      previous = value;
      commit_sample_edge.push_back(last_read_edge);
      commit_sample_value.push_back(longint'(value));
      reg_read(REG_VERDICTS, value);
      reg_read(REG_GROUP + 12'h8, value);
      reg_read(REG_RELEASES, value);
    end
    reader_done = 1;
  endtask

  // COMMITS in alternate reads, with the other counters in turn between
  task automatic counter_sweeper();
    bit [11:0] others [$];
    bit [31:0] value;
    bit [31:0] previous;
    int turn;

    for (int c = 0; c < 6; c++)
      others.push_back(REG_VERDICTS + 12'(4 * c));
    others.push_back(REG_RELEASES);
    for (int g = 0; g < 4; g++)
      for (int f = 0; f < 5; f++)
        others.push_back(REG_GROUP + 12'(32 * g + 4 * f));
    previous = 0;
    turn = 0;
    reader_done = 0;
    while (reader_run) begin
      reg_read(REG_COMMITS, value);
      if (value < previous)
        fail("COMMITS counter went backwards");
      previous = value;
      commit_sample_edge.push_back(last_read_edge);
      commit_sample_value.push_back(longint'(value));
      reg_read(others[turn], value);
      turn = (turn + 1) % others.size();
    end
    reader_done = 1;
  endtask

  // bring-up shared by every run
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
    $display("FIGURE verdict_latency_cycles %0d", latency_max);
    $display("FIGURE commit_wait_max_cycles %0d", model.commit_wait_max);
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

  task automatic run_test();
    case (test_name)
      "workload": t_workload();
      "line_rate": t_line_rate();
      "idle": t_idle();
      "hot_sa": t_hot_sa();
      "bank_thrash": t_bank_thrash();
      "duplicates": t_duplicates();
      "reorder": t_reorder();
      "icv": t_icv();
      "rekey": t_rekey();
      "inference": t_inference();
      "resets": t_resets();
      "idle_restart": t_idle_restart();
      "virus": t_virus();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  function automatic arw_tb_desc probe(input int group, input int sa, input bit [31:0] seq,
                                       input longint at, input int expect_code);
    arw_tb_desc item;

    item = send(group, sa, seq, at);
    item.icv_pass = 0;
    item.icv_delay = 4;
    item.expect_code = expect_code;
    return item;
  endfunction

  function automatic int window_count(longint first, longint last);
    int count;

    count = 0;
    foreach (verdict_edges[i])
      if (verdict_edges[i] >= first && verdict_edges[i] < last)
        count++;
    return count;
  endfunction

  // checks are counted as verdicts at the ports, one per admitted check, and
  // commits as the COMMITS counter read over AXI at the window's edges
  function automatic void window_rates(output int checks_rate, output int commits_rate);
    int low;
    int high;

    checks_rate = int'((longint'(window_count(window_start, window_end)) * 1000) / (window_end - window_start));
    low = -1;
    high = -1;
    foreach (commit_sample_edge[i]) begin
      if (low < 0 && commit_sample_edge[i] >= window_start)
        low = i;
      if (commit_sample_edge[i] <= window_end)
        high = i;
    end
    commits_rate = 0;
    if (low >= 0 && high > low)
      commits_rate = int'(((commit_sample_value[high] - commit_sample_value[low]) * 1000) /
                          (commit_sample_edge[high] - commit_sample_edge[low]));
  endfunction

  task automatic t_workload();
    bit [63:0] t0;
    longint start;
    int j;
    bit [31:0] first;
    bit [31:0] seq;
    int jumps [5];
    arw_tb_desc item;
    int checks_rate;
    int commits_rate;

    watchdog_edges = 120000;
    power_on(8);
    t0 = 64'h0000_0001_ffff_ff00;
    sa_load(make_entry(t0, 256, 1'b1, 0, 0));
    for (int sa = 0; sa < 1024; sa++) begin
      sa_select(sa);
      reg_write(REG_SA_COMMAND, SA_INSTALL, RESP_OKAY);
      sa_wait_idle(sa);
    end

    // every sa in turn, sixteen numbers each with one right-edge jump,
    // stripes rotating 0 to 3 over consecutive descriptors
    // one descriptor alone, for the latency figure
    void'(probe(0, 0, t0[31:0] + 32'd600, edge_count + 2, CODE_NEW));
    drain(10);

    jumps = '{257, 129, 65, 253, 5};
    exact_icv_delay = 1;
    icv_delay_default = ICV_FULL_RATE_DELAY;
    void'($value$plusargs("icv_delay=%d", icv_delay_default));
    start = edge_count + 20;
    j = 0;
    for (int sa = 0; sa < 1024; sa++) begin
      first = t0[31:0] + 32'd1 + 32'((sa * 37) % 200);
      for (int i = 0; i < 16; i++) begin
        seq = (i < 8) ? first + 32'(i) : first + 32'(7 + jumps[sa % 5] + i - 8);
        item = send(j % 4, sa, seq, start);
        item.icv_lane = (j + sa) % 4;
        j++;
      end
    end
    case_begin();
    window_start = start + 300;
    window_end = start + 16384 - 64;
    record_verdicts = 1;
    reader_run = 1;
    fork
      counter_reader();
    join_none
    drain(10);
    reader_run = 0;
    wait (reader_done);
    record_verdicts = 0;
    exact_icv_delay = 0;

    window_rates(checks_rate, commits_rate);
    $display("FIGURE checks_per_kcycle %0d", checks_rate);
    $display("FIGURE commits_per_kcycle %0d", commits_rate);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);
    if (checks_rate < 1000 || commits_rate < 1000)
      fail($sformatf("full rate not sustained: %0d checks and %0d commits per 1000 cycles", checks_rate, commits_rate));
    case_end("review03_sustained_credits");
    case_end("review07_merge_refill_many_sa");
  endtask

  function automatic void observe_verdict(int group, arw_tb_desc item, longint k);
    bit [79:0] verdict;
    int stripe;
    int slot;

    verdict = verdict_data[group];
    stripe = int'(verdict[68:67]);
    slot = int'(verdict[73:69]);
    if (verdict[66:64] == CODE_NEW || verdict[66:64] == CODE_CONDITIONAL) begin
      tag_live[stripe][slot] = 1;
      tag_epoch[stripe][slot] = verdict[79];
      tag_sa[stripe][slot] = int'(item.data[41:32]);
      tag_esn[stripe][slot] = verdict[63:0];
    end
    if (k >= window_start && k < window_end) begin
      group_checks[group]++;
      response_lane_checks[stripe][group]++;
    end
  endfunction

  // Results come in lane order, so of two results for one slot the second
  // finds the tag spent, as the partition takes it for an orphan. A commit
  // counts in the span only when its merge update, COMMIT_MIN_EDGES to
  // SETTLE_EDGES after the pass, cannot fall outside it.
  function automatic void observe_icv(int lane, bit [15:0] data, longint y);
    int stripe;
    int slot;

    stripe = int'(data[3:2]);
    slot = int'(data[8:4]);
    if (y >= window_start && y < window_end)
      icv_lane_results[lane][stripe]++;
    if (!tag_live[stripe][slot] || tag_epoch[stripe][slot] != data[1])
      return;
    tag_live[stripe][slot] = 0;
    if (data[0])
      window_commit(tag_sa[stripe][slot], tag_esn[stripe][slot],
                    y + COMMIT_MIN_EDGES >= window_start && y + SETTLE_EDGES <= window_end);
  endfunction

  // The merge rule for one commit, on the bench's own copy of every right
  // edge and window word, in the order of the passes. Commits of different
  // stripes can reach the merge a few cycles apart, which changes only which
  // empty positions a short right-edge move clears. A word counts as written
  // when a commit changes its bits. Every virus SA is installed with ESN on
  // and W = 256.
  function automatic void window_commit(int sa, bit [63:0] esn, bit in_span);
    bit [63:0] right_edge;
    bit [63:0] old_word [4];

    right_edge = virus_edge[sa];
    if (too_old(esn, right_edge, 256))
      return;
    for (int p = 0; p < 4; p++)
      old_word[p] = window_shadow[p][sa];
    if (esn > right_edge) begin
      if (esn - right_edge > 256) begin
        for (int p = 0; p < 4; p++)
          window_shadow[p][sa] = '0;
      end else begin
        for (bit [63:0] x = right_edge + 1; x < esn; x++)
          window_shadow[x[1:0]][sa][x[7:2]] = 1'b0;
      end
      virus_edge[sa] = esn;
    end
    window_shadow[esn[1:0]][sa][esn[7:2]] = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (window_shadow[p][sa] == old_word[p])
        continue;
      word_changed[p][sa] = 1;
      if (!in_span)
        continue;
      word_written[p][sa] = 1;
      bit_flips += $countones(window_shadow[p][sa] ^ old_word[p]);
    end
  endfunction

  // admission takes one check per cycle over the four groups, so a group at
  // full rate has 250 of every 1000 cycles
  function automatic void virus_group_rates();
    int rate;

    for (int g = 0; g < 4; g++) begin
      rate = int'((longint'(group_checks[g]) * 1000) / (window_end - window_start));
      $display("FIGURE virus_group%0d_checks_per_kcycle %0d", g, rate);
      if (rate < 250)
        fail($sformatf("group %0d took %0d checks per 1000 cycles in the measured span, below its full-rate 250", g, rate));
    end
  endfunction

  function automatic void virus_activity();
    int written;
    int first;
    string missed;
    int checks;
    int used;
    int fewest;
    int counters;

    // window words, stripe p in partition p
    for (int p = 0; p < 4; p++) begin
      written = 0;
      first = -1;
      missed = "";
      for (int sa = 0; sa < 1024; sa++) begin
        if (word_written[p][sa]) begin
          written++;
          continue;
        end
        if (first < 0)
          first = sa;
        missed = {missed, $sformatf(" %0d", sa)};
      end
      $display("FIGURE virus_part%0d_window_words_written %0d", p, written);
      if (written < 1024) begin
        fail($sformatf("partition %0d: %0d of its 1024 window words not written in the measured span, the first bank %0d word %0d (SA %0d)",
                       p, 1024 - written, first % 4, first / 4, first));
        $display("NOTE partition %0d, SAs whose window word was not written:%s", p, missed);
      end
    end
    $display("FIGURE virus_window_bit_flips %0d", bit_flips);
    written = 0;
    foreach (word_changed[p, sa])
      written += word_changed[p][sa];
    $display("NOTE %0d of the 4096 window words were written over the whole run", written);

    // request crossbar, check into partition p
    used = 0;
    for (int p = 0; p < 4; p++) begin
      checks = 0;
      for (int g = 0; g < 4; g++)
        checks += response_lane_checks[p][g];
      if (checks > 0)
        used++;
      else
        fail($sformatf("request crossbar lane into partition %0d carried no check in the measured span", p));
    end
    $display("FIGURE virus_request_lanes_used %0d", used);

    // response crossbar, partition p to verdict port g
    used = 0;
    fewest = 1 << 30;
    for (int p = 0; p < 4; p++)
      for (int g = 0; g < 4; g++) begin
        if (response_lane_checks[p][g] > 0)
          used++;
        else
          fail($sformatf("response crossbar lane from partition %0d to verdict port %0d carried no verdict in the measured span", p, g));
        if (response_lane_checks[p][g] < fewest)
          fewest = response_lane_checks[p][g];
      end
    $display("FIGURE virus_response_lanes_used %0d", used);
    $display("FIGURE virus_response_lane_fewest_verdicts %0d", fewest);

    // icv lane l into partition p
    used = 0;
    fewest = 1 << 30;
    for (int l = 0; l < 4; l++)
      for (int p = 0; p < 4; p++) begin
        if (icv_lane_results[l][p] > 0)
          used++;
        else
          fail($sformatf("ICV lane %0d into partition %0d carried no result in the measured span", l, p));
        if (icv_lane_results[l][p] < fewest)
          fewest = icv_lane_results[l][p];
      end
    $display("FIGURE virus_icv_lanes_used %0d", used);
    $display("FIGURE virus_icv_lane_fewest_results %0d", fewest);

    // counter sweep
    counters = 0;
    first = -1;
    for (int a = 0; a < 4096; a += 4) begin
      if (!is_counter(12'(a)))
        continue;
      if (counter_read.exists(12'(a)))
        counters++;
      else if (first < 0)
        first = a;
    end
    $display("FIGURE virus_axi_counter_reads %0d", axi_reads);
    $display("FIGURE virus_axi_counters_read %0d", counters);
    if (counters < COUNTER_REGISTERS)
      fail($sformatf("the counter sweep read %0d of the %0d counters in the measured span, not the one at 0x%03h",
                     counters, COUNTER_REGISTERS, first));
  endfunction

  // every group presents in every cycle, so admission takes one check per
  // cycle, and every result returns at the full-rate delay. sas k and
  // 1023 - k alternate with right edges of complementary bit patterns, so the
  // sa and esn fields flip nearly every bit from one check to the next. each
  // sa takes eight numbers inside its window, which read the window word,
  // seven a little ahead, and six cycles after its last one a jump that
  // clears its word in every stripe. the jump waits because commits of
  // different stripes may reach the merge a few cycles out of order, and a
  // commit behind the jump would be dropped. the stripe turns so that every
  // group, and the ICV lane of its results, meets every stripe. the traffic
  // runs 16 steps into a second pass, numbered from the right edges the jumps
  // left, because the measured span opens about ten steps in and must hold a
  // whole pass. meanwhile the axi port reads COMMITS and each other counter in
  // turn.
  task automatic t_virus();
    bit [63:0] edges [2];
    bit [31:0] right_edge [1024];
    bit [31:0] seq;
    longint start;
    int j;
    int sa;
    int stripe;
    arw_tb_desc item;
    int checks_rate;
    int commits_rate;

    watchdog_edges = 120000;
    power_on(8);
    edges = '{64'haaaa_aaaa_5555_5555, 64'h5555_5555_aaaa_aaaa};
    for (int half = 0; half < 2; half++) begin
      sa_load(make_entry(edges[half], 256, 1'b1, 0, 0));
      for (sa = 512 * half; sa < 512 * (half + 1); sa++) begin
        sa_select(sa);
        reg_write(REG_SA_COMMAND, SA_INSTALL, RESP_OKAY);
        sa_wait_idle(sa);
      end
    end
    for (sa = 0; sa < 1024; sa++)
      virus_edge[sa] = edges[sa / 512];
    virus_measure = 1;

    // one descriptor alone, for the latency figure. it goes on group 3, so
    // admission takes group 0 next and the groups in the order of the list.
    void'(probe(3, 0, edges[0][31:0] + 32'd600, edge_count + 2, CODE_NEW));
    drain(10);

    exact_icv_delay = 1;
    icv_delay_default = ICV_FULL_RATE_DELAY;
    start = edge_count + 20;
    for (sa = 0; sa < 1024; sa++)
      right_edge[sa] = edges[sa / 512][31:0];
    j = 0;
    for (int step = 0; step <= 512 + 16; step++) begin
      int pair;
      int count [2];

      pair = step % 512;
      count = '{0, 0};
      for (int q = 0; q < 32; q++) begin
        int half;

        half = q % 2;
        if (q == 4 || q == 5) begin
          if (step == 0)
            continue;
          sa = half ? 1023 - (pair + 511) % 512 : (pair + 511) % 512;
          right_edge[sa] += 32'd2048;
          seq = right_edge[sa];
        end else begin
          if (step == 512 + 16)
            continue;
          sa = half ? 1023 - pair : pair;
          if (count[half] < 8)
            seq = right_edge[sa] - 32'd160 + 32'(4 * count[half]);
          else
            seq = right_edge[sa] + 32'(4 * (count[half] - 7));
          count[half]++;
        end
        stripe = (j + j / 4) % 4;
        item = send(j % 4, sa, {seq[31:2], 2'(stripe)}, start);
        item.icv_lane = j % 4;
        j++;
      end
    end
    case_begin();
    window_start = start + 300;
    window_end = start + j - 64;
    record_verdicts = 1;
    reader_run = 1;
    fork
      counter_sweeper();
    join_none
    drain(10);
    reader_run = 0;
    wait (reader_done);
    record_verdicts = 0;
    exact_icv_delay = 0;
    virus_measure = 0;

    window_rates(checks_rate, commits_rate);
    $display("FIGURE virus_checks_per_kcycle %0d", checks_rate);
    $display("FIGURE virus_commits_per_kcycle %0d", commits_rate);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);
    if (checks_rate < 1000 || commits_rate < 1000)
      fail($sformatf("full rate not sustained: %0d checks and %0d commits per 1000 cycles", checks_rate, commits_rate));
    virus_group_rates();
    case_end("power_virus_full_rate");

    case_begin();
    virus_activity();
    case_end("power_virus_activity");
  endtask

  task automatic t_line_rate();
    longint start;
    int count;
    bit [31:0] next_seq [64];
    arw_tb_desc item;
    int sa;

    watchdog_edges = 30000;
    power_on(8);
    for (int i = 0; i < 64; i++) begin
      sa_install(i, 64'h100, 256, 1'b1);
      next_seq[i] = 32'h101;
    end
    count = 6000;
    start = edge_count + 20;
    for (int j = 0; j < count; j++) begin
      sa = (j / 8) % 64;
      item = send(j % 4, sa, next_seq[sa], start + (3 * j) / 2);
      item.icv_delay = 30 + (j % 7) * 3;
      next_seq[sa]++;
    end
    window_start = start + 300;
    window_end = start + (3 * count) / 2 - 64;
    record_verdicts = 1;
    drain(10);
    record_verdicts = 0;
    $display("FIGURE line_rate_checks_per_kcycle %0d",
             int'((longint'(window_count(window_start, window_end)) * 1000) / (window_end - window_start)));
    $display("FIGURE line_rate_start_ns %0.1f", window_start_ns);
    $display("FIGURE line_rate_end_ns %0.1f", window_end_ns);
  endtask

  task automatic t_idle();
    longint start;

    watchdog_edges = 20000;
    power_on(8);
    for (int sa = 0; sa < 8; sa++)
      sa_install(sa, 64'd1000, 256, 1'b1);
    start = edge_count + 10;
    for (int j = 0; j < 64; j++)
      void'(send(j % 4, j % 8, 32'(1001 + j / 8), start + j));
    drain(200);

    window_start = edge_count + 1;
    window_end = window_start + 3000;
    while (edge_count <= window_end)
      @(negedge clk);
    $display("FIGURE idle_start_ns %0.1f", window_start_ns);
    $display("FIGURE idle_end_ns %0.1f", window_end_ns);

    case_begin();
    void'(probe(1, 3, 32'd2000, edge_count + 1, CODE_NEW));
    drain(20);
    if (latency_max != 11)
      fail($sformatf("latency from presentation %0d, expected 11", latency_max));
    case_end("review12_latency_from_presentation");

    // a partition counter read while an sa command waits for its bank.
    // checks of absent sas hold association bank 1 in every cycle, so the
    // command waits for the starved slot while partition 3 is idle.
    case_begin();
    reg_expect(REG_GROUP + 12'h70, 32'(model.orphans[3]), "GROUP3 orphans");
    sa_select(97);
    start = edge_count + 4;
    for (int j = 0; j < 120; j++)
      void'(probe(j % 3, 101 + 4 * (j % 5), 32'(4 * j + j % 3), start, CODE_SA_INVALID));
    wait_cycles(24);
    fork
      reg_write(REG_SA_COMMAND, SA_READ, RESP_OKAY);
      reg_expect(REG_GROUP + 12'h60, 32'(model.group_desc[3]), "GROUP3 descriptors during an SA command");
    join
    sa_wait_idle(97);
    drain(10);
    sa_check(97, 1'b1);
    case_end("counter_read_during_sa_command");
    read_behind_write_back();
  endtask

  // The merge writes the commit of sa x back to association bank 1 while
  // checks of absent sas hold that bank, and a read of sa y, which the merge
  // buffer holds, waits behind the write-back in the update stage. The read
  // must return y's entry whichever cycle the write-back ends in.
  task automatic read_behind_write_back();
    int x;
    int y;
    longint base;
    arw_tb_desc item;

    case_begin();
    x = 201;
    y = 202;
    sa_install(y, 64'd3000, 128, 1'b1);
    sa_install(x, 64'd7000, 256, 1'b1);
    sa_select(y);
    for (int r = 0; r < 12; r++) begin
      base = edge_count + 4;
      item = send(3, x, 32'(7001 + r), base);
      item.icv_at = base + 40;
      for (int j = 0; j < 96; j++)
        void'(probe(j % 3, 101 + 4 * (j % 5), 32'(4 * j + j % 3), base + 20, CODE_SA_INVALID));

      // The read starts one AXI cycle later in each round. The write-back
      // waits from about 14 cycles after the result to the starved-bank
      // slot 17 cycles on, and the rounds run from 4 cycles before that
      // window to 4 cycles after it, so a shift of the pipeline still
      // leaves reads inside it.
      wait_cycles(40 + 2 * r);
      sa_check(y, 1'b1);
      drain(10);
    end
    sa_check(x, 1'b1);
    case_end("sa_read_behind_write_back");
  endtask

  task automatic t_hot_sa();
    longint start;
    int rotation [8];
    arw_tb_desc item;

    watchdog_edges = 30000;
    power_on(8);
    sa_install(5, 64'd1000, 256, 1'b1);
    void'(probe(0, 5, 32'd6000, edge_count + 2, CODE_NEW));
    drain(10);
    rotation = '{7, 3, 5, 1, 6, 2, 4, 0};
    start = edge_count + 20;
    case_begin();
    for (int j = 0; j < 4096; j++) begin
      item = send(j % 4, 5, 32'(1001 + j), start);
      item.icv_delay = 30 + rotation[j % 8];
      if (j % 61 == 60) begin
        item = send((j + 2) % 4, 5, 32'(1001 + j - (j % 40) - 1), start);
        item.icv_delay = 25;
      end
    end
    record_verdicts = 1;
    drain(10);
    record_verdicts = 0;
    $display("FIGURE hot_sa_checks_per_kcycle %0d", rate_per_kcycle(200, verdict_edges.size() - 200));
    verdict_edges.delete();
    case_end("review08_hot_sa_rotated_commits");
  endtask

  task automatic t_bank_thrash();
    longint start;
    bit [31:0] next_seq [16];
    bit [31:0] commits_before;
    bit [31:0] releases_before;
    bit [31:0] commits_after;
    bit [31:0] releases_after;
    int permutation [8];
    arw_tb_desc item;
    arw_tb_desc sent [$];
    int sa;
    int rate;
    int floor_rate;

    watchdog_edges = 120000;
    power_on(8);

    // nine sas of association bank 0 committing in turn
    case_begin();
    for (int i = 0; i < 9; i++) begin
      sa_install(4 * (i + 1), 64'd1000, 256, 1'b1);
      next_seq[i] = 32'd1001;
    end
    start = edge_count + 20;
    for (int j = 0; j < 1800; j++) begin
      item = send(j % 4, 4 * (j % 9 + 1), next_seq[j % 9], start);
      next_seq[j % 9]++;
    end
    record_verdicts = 1;
    drain(SETTLE_EDGES + 40);
    record_verdicts = 0;
    rate = rate_per_kcycle(200, 1600);
    $display("FIGURE bank_thrash_checks_per_kcycle %0d", rate);

    // specified rate, none for other sizes
    floor_rate = (PENDING_ENTRIES == 12) ? 441 : (PENDING_ENTRIES == 20) ? 522 : 0;
    if (rate <= 0)
      fail($sformatf("bank_thrash: rate not measured, %0d verdicts recorded", verdict_edges.size()));
    else if (rate < floor_rate)
      fail($sformatf("bank_thrash: %0d checks per 1000 cycles for nine sas of bank 0, below %0d", rate, floor_rate));
    verdict_edges.delete();
    wait_commits();
    for (int i = 0; i < 9; i++)
      sa_check(4 * (i + 1), 1'b1);
    case_end("review11_nine_sa_bank_rate");
    case_end("review07_merge_refill");

    // sixteen sas of bank 1 at line rate: every commit is recorded
    case_begin();
    for (int i = 0; i < 16; i++) begin
      sa_install(1 + 4 * i, 64'd5000, 256, 1'b1);
      next_seq[i] = 32'd5001;
    end
    reg_read(REG_COMMITS, commits_before);
    reg_read(REG_RELEASES, releases_before);
    start = edge_count + 20;
    for (int j = 0; j < 1600; j++) begin
      item = send(j % 4, 1 + 4 * (j % 16), next_seq[j % 16], start + (3 * j) / 2);
      item.icv_delay = 30 + (j % 5) * 4;
      next_seq[j % 16]++;
    end
    drain(SETTLE_EDGES + 40);
    wait_commits();
    reg_read(REG_COMMITS, commits_after);
    reg_read(REG_RELEASES, releases_after);
    if (commits_after - commits_before != 32'd1600 || releases_after != releases_before)
      fail($sformatf("sixteen sas of one bank: %0d commits recorded and %0d released of 1600",
                     commits_after - commits_before, releases_after - releases_before));
    for (int i = 0; i < 16; i++)
      sa_check(1 + 4 * i, 1'b1);
    case_end("second2_commit_list_bound_sixteen_sa");

    // two sas of bank 2 alternating with reordered results, then every number again
    case_begin();
    sa_install(2, 64'd3000, 256, 1'b1);
    sa_install(6, 64'd3000, 256, 1'b1);
    permutation = '{5, 2, 7, 0, 3, 6, 1, 4};
    start = edge_count + 20;
    for (int j = 0; j < 512; j++) begin
      sa = (j % 2 == 1) ? 6 : 2;
      item = send(j % 4, sa, 32'(3001 + j / 2), start);
      item.icv_delay = 8 + permutation[j % 8] * 4;
      item.icv_pass = (j % 7 != 3);
      sent.push_back(item);
    end
    drain(SETTLE_EDGES + 40);
    start = edge_count + 20;
    foreach (sent[j]) begin
      sa = (j % 2 == 1) ? 6 : 2;
      void'(probe(j % 4, sa, 32'(3001 + j / 2), start + j / 2,
                  sent[j].icv_pass ? CODE_DUPLICATE : CODE_NEW));
    end
    drain(SETTLE_EDGES + 40);
    sa_check(2, 1'b1);
    sa_check(6, 1'b1);
    case_end("second3_two_sa_one_bank_alternating");

    for (int stripe = 0; stripe < 4; stripe++)
      stripe_backlog(stripe);
    for (int stripe = 0; stripe < 4; stripe++)
      queue_set_then_clear(stripe);
    generation_wrap_under_backlog();
    merge_commits_to_come();
  endtask

  // every group presents in every cycle, to sixteen esn-off sas of all four
  // banks in turn, each number a small step past the sa's last. results pass
  // 1 to 120 cycles after their verdicts, beyond the full-rate delay. one
  // descriptor in 32 repeats the number of the oldest passed copy, so that
  // its verdict shows whether the slot is still held.
  task automatic backlog_feeder();
    bit [31:0] next_seq [16];
    longint replayed [int];
    arw_ref_copy oldest;
    int sent;
    int turn;
    int sa;
    arw_tb_desc item;

    for (int i = 0; i < 16; i++)
      next_seq[i] = 32'd16;
    sent = 0;
    turn = 0;
    while (feed_run) begin
      for (int g = 0; g < 4; g++) begin
        while (send_queue[g].size() < 2) begin
          sent++;
          if (sent % 32 == 0) begin
            oldest = oldest_passed(replayed);
            if (oldest != null) begin
              replayed[oldest.id] = edge_count;
              item = send(g, oldest.sa, oldest.seq, edge_count);
              item.icv_pass = 0;
              continue;
            end
          end
          sa = 64 + turn % 16;
          turn++;
          if (sa == feed_skip)
            continue;
          next_seq[sa - 64] += 32'(1 + turn % 3);
          item = send(g, sa, next_seq[sa - 64], edge_count);
          item.icv_delay = 1 + (item.id * 37) % 120;
        end
      end
      @(negedge clk);
    end
  endtask

  // oldest passed copy, not repeated in the last 64 cycles nor found free
  function automatic arw_ref_copy oldest_passed(ref longint replayed [int]);
    arw_ref_copy copy;
    arw_ref_copy best;

    best = null;
    for (int s = 0; s < 4; s++) begin
      for (int q = 0; q < 32; q++) begin
        copy = model.holder[s][q];
        if (copy == null)
          continue;
        if (copy.dropped || !copy.icv_known || !copy.icv_pass || copy.state == null || copy.sa == feed_skip)
          continue;
        if (replayed.exists(copy.id))
          if (replayed[copy.id] + 64 > edge_count || copy.wait_seen < replayed[copy.id])
            continue;
        if (best == null || copy.y < best.y)
          best = copy;
      end
    end
    return best;
  endfunction

  // oldest passed copy shown waiting in the last 200 cycles, else any
  function automatic arw_ref_copy longest_waiting();
    arw_ref_copy copy;
    arw_ref_copy best;

    best = null;
    for (int pass = 0; pass < 2 && best == null; pass++) begin
      for (int s = 0; s < 4; s++) begin
        for (int q = 0; q < 32; q++) begin
          copy = model.holder[s][q];
          if (copy == null)
            continue;
          if (copy.dropped || !copy.icv_known || !copy.icv_pass || copy.state == null)
            continue;
          if (pass == 0 && copy.wait_seen + 200 < edge_count)
            continue;
          if (best == null || copy.y < best.y)
            best = copy;
        end
      end
    end
    return best;
  endfunction

  // a passed commit waits for the merge while the backlog lasts, and 256
  // installs of its sa bring the generation back to the commit's own
  task automatic generation_wrap_under_backlog();
    arw_ref_copy victim;
    longint run_wait;
    longint accepted;
    bit [1:0] resp;
    bit done;

    case_begin();
    run_wait = model.commit_wait_max;
    model.commit_wait_max = 0;
    for (int i = 0; i < 16; i++)
      sa_install(64 + i, 64'd16, 256, 1'b0);
    feed_skip = -1;
    feed_run = 1;
    fork
      backlog_feeder();
    join_none
    wait_cycles(3000);
    victim = longest_waiting();
    feed_skip = victim.sa;
    $display("NOTE backlog: sa %0d esn 0x%0h in stripe %0d slot %0d, passed at edge %0d, shown waiting %0d cycles",
             victim.sa, victim.esn, victim.stripe, victim.slot, victim.y, victim.wait_shown);
    wait_cycles(150);

    // each install as soon as the one before is answered
    sa_load(make_entry(victim.esn - 64'd10, 256, 1'b0, 0, 0));
    sa_select(victim.sa);
    model_commands = 0;
    accepted = edge_count;
    $display("NOTE backlog: installs from edge %0d", accepted);
    for (int i = 0; i < 256; i++) begin
      do begin
        accepted = edge_count;
        axi_write(REG_SA_COMMAND, SA_INSTALL, resp, done);
      end while (done && resp == RESP_SLVERR);
      if (!done || resp != RESP_OKAY)
        fail($sformatf("install %0d of sa %0d answered 0x%0h", i, victim.sa, resp));
      void'(model.command(victim.sa, SA_INSTALL, sa_data_shadow, accepted));
    end
    model_commands = 1;
    sa_wait_idle(victim.sa);
    sa_data_known = 0;
    $display("NOTE backlog: installs done at edge %0d, the copy shown waiting %0d cycles", edge_count, victim.wait_shown);
    feed_run = 0;
    drain(SETTLE_EDGES + 40);
    wait_commits();

    void'(probe(0, victim.sa, victim.esn[31:0], edge_count + 2, CODE_NEW));
    drain(10);
    for (int i = 0; i < 16; i++)
      sa_check(64 + i, 1'b1);
    $display("FIGURE backlog_commit_wait_max_cycles %0d", model.commit_wait_max);
    if (run_wait > model.commit_wait_max)
      model.commit_wait_max = run_wait;
    case_end("generation_wrap_under_backlog");
  endtask

  // twelve sas of association bank 0, then nine more with no drain between,
  // so the nine start to commit while the merge buffer holds the twelve.
  // the window opens 3000 cycles after the edge that samples the first
  // descriptor of the nine, and counts their verdicts by sample edge.
  task automatic merge_commits_to_come();
    int limit;
    int twelve [12];
    int nine [9];
    bit [31:0] next_seq [int];
    arw_tb_desc heads [4];
    arw_tb_desc sent [$];
    arw_tb_desc item;
    arw_ref_copy copy;
    longint start;
    longint first;
    longint window_open;
    longint window_close;
    int idle;
    int checks;
    int after;
    int rate;
    int sa;

    case_begin();
    limit = (PENDING_ENTRIES == 12) ? 296 : 200;
    for (int k = 0; k < 12; k++) begin
      twelve[k] = 400 + 4 * k;
      sa_install(twelve[k], 64'(7000 + 13 * k), 256, 1'b1);
      next_seq[twelve[k]] = 32'(7001 + 13 * k);
    end
    for (int k = 0; k < 9; k++) begin
      nine[k] = 4 + 4 * k;
      sa_install(nine[k], 64'(3000 + 11 * k), 256, 1'b1);
      next_seq[nine[k]] = 32'(3001 + 11 * k);
    end

    // twelve sas in turn
    start = edge_count + 20;
    for (int j = 0; j < 360; j++) begin
      sa = twelve[j % 12];
      item = send(j % 4, sa, next_seq[sa], start);
      item.expect_code = CODE_NEW;
      next_seq[sa]++;
    end

    // nine sas in turn, topped up until the window closes
    first = -1;
    window_open = -1;
    window_close = -1;
    idle = 0;
    while (first < 0 ? edge_count < start + 20000 : edge_count < window_close) begin
      while (sent.size() < 6000 && (send_queue[0].size() < 9 || send_queue[1].size() < 9 ||
                                    send_queue[2].size() < 9 || send_queue[3].size() < 9)) begin
        sa = nine[sent.size() % 9];
        item = send((360 + sent.size()) % 4, sa, next_seq[sa], start);
        item.expect_code = CODE_NEW;
        next_seq[sa]++;
        if (sent.size() < 4)
          heads[sent.size()] = item;
        sent.push_back(item);
      end
      if (first < 0) begin
        foreach (heads[g])
          if (heads[g] != null && heads[g].presented >= 0 && (first < 0 || heads[g].presented < first))
            first = heads[g].presented;
        if (first >= 0) begin
          window_open = first + 1 + 3000;
          window_close = window_open + 6000;
        end
      end
      if (edge_count > start + 1)
        for (int g = 0; g < 4; g++)
          if (current[g] == null)
            idle++;
      @(negedge clk);
    end
    drain(SETTLE_EDGES + 40);
    wait_commits();

    checks = 0;
    after = 0;
    foreach (sent[i]) begin
      copy = copy_of(sent[i]);
      if (copy == null)
        continue;
      if (copy.v >= window_open && copy.v < window_close)
        checks++;
      if (copy.v >= window_close)
        after++;
    end
    rate = checks / 6;
    $display("NOTE merge_commits_to_come: window edges %0d to %0d, %0d checks of the nine, %0d after it, %0d descriptors",
             window_open, window_close, checks, after, sent.size());
    $display("FIGURE merge_commits_to_come_checks_per_kcycle %0d", rate);
    if (first < 0)
      fail("merge_commits_to_come: no descriptor of the nine sas was presented, so the rate was not measured");
    else if (idle > 0 || after == 0)
      fail($sformatf("merge_commits_to_come: traffic did not last the window (%0d idle port cycles, %0d verdicts after it)",
                     idle, after));
    else if (rate < limit)
      fail($sformatf("merge_commits_to_come: %0d checks per 1000 cycles for nine sas of bank 0 after twelve, below %0d",
                     rate, limit));

    foreach (twelve[k])
      sa_check(twelve[k], 1'b1);
    foreach (nine[k])
      sa_check(nine[k], 1'b1);
    case_end("merge_commits_to_come");
  endtask

  function automatic bit [31:0] z_number(input int stripe, input int i);
    return 32'(8800 + 4 * i + stripe);
  endfunction

  // with the merge held, seven passed slots of stripe a keep their places and
  // waiting slots are freed one at a time, so copies of one number take slot
  // 17 and then the freed slots in their order. each copy after the first
  // must name the one before it, whose slot is above its own. the filler in
  // slot 16 passes later, when slot 0 holds a waiting copy.
  function automatic void stalled_slots(input int z, input int a, input longint start, input int freed [$],
                                        input int groups [2], output arw_tb_desc chain [$]);
    arw_tb_desc item;
    int held;

    held = 0;
    for (int i = 0; i < 17; i++) begin
      item = send(groups[i % 2], z, z_number(a, i), start + 4 * i);
      item.icv_pass = 0;
      item.icv_delay = 400;
      if (i == 16) begin
        item.icv_pass = 1;
        item.icv_delay = 250;
      end else if (held < 7 && !(i inside {freed})) begin
        item.icv_pass = 1;
        item.icv_delay = 4;
        held++;
      end
      foreach (freed[k])
        if (i == freed[k])
          item.icv_at = start + 81 + 16 * k;
    end
    chain.delete();
    for (int c = 0; c <= freed.size() + 1; c++) begin
      item = send(groups[c % 2], z, z_number(a, 20), start + 68 + 16 * c);
      item.icv_pass = 0;
      item.icv_delay = 400;
      item.expect_code = (c == 0) ? CODE_NEW : CODE_CONDITIONAL;
      chain.push_back(item);
    end
    item = send(groups[1], z, z_number(a, 17), start + 300);
    item.icv_pass = 0;
    item.icv_delay = 300;
  endfunction

  // a copy in another slot would leave its pair of the age matrix untested
  function automatic void chain_slots(input arw_tb_desc chain [$], input int freed [$], input int a);
    arw_ref_copy copy;
    int planned;

    foreach (chain[c]) begin
      if (c > freed.size())
        break;
      planned = (c == 0) ? 17 : freed[c - 1];
      copy = copy_of(chain[c]);
      if (copy == null || copy.slot != planned)
        fail($sformatf("copy %0d of the slot chain in stripe %0d is not in its planned slot %0d", c, a, planned));
    end
  endfunction

  // window checks in every other cycle keep one bank of stripe s from
  // writing back while twenty sas of that bank move t, so their operations,
  // wrapping past bit 63 and not in turn, back up the write buffer and the
  // operation queue. every position of the full windows is checked after.
  // the jumps commit in stripes s and s + 1 only, because a held slot in the
  // stripe of a slot chain would move every copy to another slot.
  task automatic stripe_backlog(input int s);
    int b;
    int x;
    int z;
    int y [20];
    bit [31:0] t [20];
    bit [31:0] c [20];
    longint base;
    arw_tb_desc item;
    bit [31:0] commits;
    bit [31:0] releases;
    int z_other;
    arw_tb_desc chain [$];
    arw_tb_desc chain_other [$];
    int freed [$];
    int freed_other [$];

    case_begin();
    b = (s + 1) % 4;
    x = b + 4 * (64 + s);
    sa_install(x, 64'd5000, 256, 1'b1);
    z = (s + 2) % 4 + 4 * (170 + s);
    sa_install(z, 64'd9000, 256, 1'b1);
    z_other = (s + 2) % 4 + 4 * (160 + s);
    sa_install(z_other, 64'd9000, 256, 1'b1);
    for (int k = 0; k < 20; k++) begin
      y[k] = b + 4 * (80 + 20 * s + k);
      t[k] = 32'(4096 + 512 * k + ((k % 2 == 0) ? 240 : 100) + k % 4);
      c[k] = t[k] + 32'(20 + (7 * k) % 23);
      if (k % 4 == 0)
        c[k] = c[k] + 32'((s - int'(c[k] % 4) + 4) % 4);
      else
        c[k] = c[k] + 32'((s + 1 - int'(c[k] % 4) + 4) % 4);
      sa_install(y[k], 64'(t[k]), 256, 1'b1);
    end

    // every position of stripe s recorded but the one that the jump sets
    base = edge_count + 4;
    for (int k = 0; k < 20; k++) begin
      for (int n = 0; n < 64; n++) begin
        bit [31:0] number;

        number = t[k] - 32'(4 * n) - ((t[k] - 32'(s)) % 4);
        if (number == c[k] - 32'd256)
          continue;
        item = send(n % 4, y[k], number, base);
        item.icv_delay = 4;
      end
    end
    drain(SETTLE_EDGES + 10);

    // checks on x in every other cycle, jumps of the twenty sas in between
    base = edge_count + 4;
    // the last checks of the run are jumps that have left the merge
    for (int i = 0; i < 200; i++) begin
      if (i >= 192 && i % 2 == 0)
        item = send(0, y[2 * (i - 192)], c[2 * (i - 192)], base + 2 * i);
      else
        item = send(0, x, 32'(4800 + 4 * (i % 50) + s), base + 2 * i);
      item.icv_pass = 0;
      item.icv_delay = 2;
    end
    for (int k = 0; k < 20; k++) begin
      item = send(1, y[k], c[k], base + 2 * k + 1);
      item.icv_delay = 8;
    end
    freed = '{12, 11, 9, 7, 2};
    freed_other = '{11, 9, 7, 2};
    stalled_slots(z, (s + 3) % 4, base + 201, freed, '{2, 3}, chain);
    stalled_slots(z_other, (s + 2) % 4, base + 203, freed_other, '{1, 1}, chain_other);
    drain(SETTLE_EDGES + 10);
    chain_slots(chain, freed, (s + 3) % 4);
    chain_slots(chain_other, freed_other, (s + 2) % 4);
    wait_commits();
    reg_read(REG_COMMITS, commits);
    reg_read(REG_RELEASES, releases);
    if (commits + releases != 32'(model.passes_applied))
      fail($sformatf("stripe %0d backlog: COMMITS %0d + RELEASES %0d differ from %0d passed ICV results",
                     s, commits, releases, model.passes_applied));

    for (int i = 0; i < 21; i++) begin
      void'(probe(2 + i % 2, z, z_number((s + 3) % 4, i), edge_count + 4, -1));
      void'(probe(i % 2, z_other, z_number((s + 2) % 4, i), edge_count + 4, -1));
    end
    drain(10);

    // cleared, set and kept positions of stripe s
    base = edge_count + 4;
    for (int k = 0; k < 20; k++) begin
      for (int n = 0; n < 66; n++) begin
        bit [31:0] number;

        number = c[k] + 32'd8 - 32'(4 * n) - ((c[k] + 32'd8 - 32'(s)) % 4);
        void'(probe(n % 4, y[k], number, base, -1));
      end
    end
    drain(10);
    case_end($sformatf("stripe%0d_backlog", s));
  endtask

  // checks on x in every other cycle hold bank b of stripe s, so eight
  // commits of the sas f fill its write buffer, which cannot write back. the
  // next eight operations wait in the operation queue: sets from the sas g
  // and, for each sa w, the set of a commit of a followed by the whole-word
  // clear of a jump to a + 1025. a check of a + 1024, at the position of a,
  // must read the clear whichever queue place the set holds, and the leading
  // sets move the pairs over places 0 to 6. a check of a + 601, which the
  // jump moves into the next high half, shows that the jump was applied, so
  // the write buffer did hold eight words.
  task automatic queue_set_then_clear(input int s);
    int b;
    int x;
    int f [8];
    int g [6];
    int w [4];
    int leads [3];
    int pairs [3];
    bit [31:0] f_next [8];
    bit [31:0] g_next [6];
    bit [31:0] a [4];
    longint base;
    longint at;
    arw_tb_desc item;

    case_begin();
    b = (s + 1) % 4;
    x = b + 4 * (240 + s);
    sa_install(x, 64'd5000, 256, 1'b1);
    for (int i = 0; i < 8; i++) begin
      f[i] = b + 4 * (176 + 16 * s + i);
      f_next[i] = 32'(4097 + (s + 3) % 4);
      sa_install(f[i], 64'(f_next[i] - 1), 256, 1'b1);
    end
    for (int i = 0; i < 6; i++) begin
      g[i] = (b + 1) % 4 + 4 * (176 + 16 * s + i);
      g_next[i] = 32'(4097 + (s + 3) % 4);
      sa_install(g[i], 64'(g_next[i] - 1), 256, 1'b1);
    end
    leads = '{0, 4, 6};
    pairs = '{4, 2, 1};

    foreach (leads[r]) begin
      for (int j = 0; j < pairs[r]; j++) begin
        w[j] = (b + 2) % 4 + 4 * (176 + 16 * s + 3 * j + r);
        a[j] = 32'(8193 + (s + 3) % 4 + 4096 * j);
        sa_install(w[j], 64'(a[j] - 1), 256, 1'b1);
      end
      base = edge_count + 4;
      for (int i = 0; i < 160; i++) begin
        item = send(0, x, 32'(4800 + 4 * (i % 50) + s), base + 2 * i);
        item.icv_pass = 0;
        item.icv_delay = 1;
      end

      // the write buffer fills, then the queue in this order
      for (int i = 0; i < 8; i++) begin
        item = send(1, f[i], f_next[i], base + 9 + 8 * i);
        item.icv_delay = 1;
        f_next[i] += 4;
      end
      at = base + 97;
      for (int i = 0; i < leads[r]; i++) begin
        item = send(2, g[i], g_next[i], at);
        item.icv_delay = 1;
        g_next[i] += 4;
        at += 8;
      end
      for (int j = 0; j < pairs[r]; j++) begin
        item = send(2, w[j], a[j], at);
        item.icv_delay = 1;
        at += 8;
      end
      for (int j = 0; j < pairs[r]; j++) begin
        item = send(3, w[j], a[j] + 32'd1025, at);
        item.icv_delay = 1;
        at += 8;
      end

      // while the queue is still held
      at = base + 201;
      for (int j = 0; j < pairs[r]; j++) begin
        void'(probe(2, w[j], a[j] + 32'd1024, at, CODE_NEW));
        void'(probe(3, w[j], a[j] + 32'd601, at + 4, CODE_NEW));
        at += 8;
      end
      drain(SETTLE_EDGES + 10);

      // and after the write-back
      base = edge_count + 4;
      for (int j = 0; j < pairs[r]; j++) begin
        void'(probe(j % 4, w[j], a[j] + 32'd1024, base + j, CODE_NEW));
        void'(probe(j % 4, w[j], a[j] + 32'd1025, base + j + 4, CODE_DUPLICATE));
      end
      drain(10);
    end
    case_end($sformatf("stripe%0d_queue_set_then_clear", s));
  endtask

  task automatic t_duplicates();
    longint base;
    bit [31:0] n;
    arw_tb_desc first;
    arw_tb_desc second;
    arw_tb_desc third;
    arw_tb_desc fourth;
    arw_ref_copy copy;

    watchdog_edges = 30000;
    power_on(8);
    sa_install(9, 64'd1000, 256, 1'b1);
    n = 2000;

    // a second copy on another queue 0 to 8 cycles later, the first passing or failing
    case_begin();
    for (int pass = 1; pass >= 0; pass--) begin
      for (int d = 0; d <= 8; d++) begin
        base = edge_count + 10;
        first = send(d % 4, 9, n, base);
        first.icv_delay = 16;
        first.icv_pass = pass[0];
        second = send((d + 1) % 4, 9, n, base + d);
        second.icv_delay = 16;
        drain(4);
        n += 5;
      end
    end

    // a third copy
    for (int d = 0; d <= 8; d++) begin
      base = edge_count + 10;
      first = send(d % 4, 9, n, base);
      first.icv_delay = 20;
      second = send((d + 1) % 4, 9, n, base + d);
      second.icv_delay = 20;
      third = send((d + 2) % 4, 9, n, base + 2 * d);
      third.icv_delay = 3;
      drain(4);
      n += 5;
    end

    // copies around the edge where the first result is applied
    for (int pass = 1; pass >= 0; pass--) begin
      for (int offset = 5; offset <= 16; offset++) begin
        base = edge_count + 10;
        first = send(0, 9, n, base);
        first.icv_delay = 3;
        first.icv_pass = pass[0];
        second = send(1, 9, n, base + offset);
        second.icv_pass = 0;
        drain(4);
        n += 5;
      end
    end
    case_end("review01_dup_spacing_0_to_8");

    // the same spacings on sa 1023 with every bit of the esn above the low
    // byte set, so the in-flight compares see ones on every sa and high bit
    case_begin();
    sa_install(1023, 64'hffff_ffff_ffff_fe00, 256, 1'b1);
    n = 32'hffff_ff01;
    for (int s = 0; s < 4; s++) begin
      for (int d = 0; d <= 8; d++) begin
        base = edge_count + 10;
        first = send(d % 4, 1023, n + 32'(s), base);
        first.icv_delay = 16;
        first.icv_pass = d[0];
        second = send((d + 1) % 4, 1023, n + 32'(s), base + d);
        second.icv_delay = 16;
        drain(4);
        n += 4;
      end
    end
    sa_check(1023, 1'b1);
    case_end("dup_spacing_high_esn");

    // forged first copy, then the genuine one, then a third, then a late one
    case_begin();
    base = edge_count + 10;
    first = send(0, 9, n, base);
    first.icv_pass = 0;
    first.icv_delay = 30;
    first.expect_code = CODE_NEW;
    second = send(1, 9, n, base + 3);
    second.icv_delay = 10;
    second.expect_code = CODE_CONDITIONAL;
    third = send(2, 9, n, base + 6);
    third.icv_delay = 12;
    third.expect_code = CODE_CONDITIONAL;
    fourth = send(3, 9, n, base + 60);
    fourth.expect_code = CODE_DUPLICATE;
    drain(SETTLE_EDGES + 20);
    model.resolve_all();
    copy = copy_of(second);
    if (copy == null || copy.ref_copy != copy_of(first) || !copy.kept)
      fail("genuine copy after a forged one is not CONDITIONAL on it and kept");
    copy = copy_of(third);
    if (copy == null || copy.ref_copy != copy_of(second) || copy.kept)
      fail("third copy does not name the youngest waiting copy, or is kept");
    copy = copy_of(first);
    if (copy == null || copy.kept)
      fail("forged copy is kept");
    void'(probe(0, 9, n, edge_count + 2, CODE_DUPLICATE));
    drain(10);
    case_end("second4_forged_then_genuine");
    waiting_copy_each_slot();
  endtask

  // copies of other numbers wait in slots 0 to d - 1 of stripe 0, so the
  // first copy of n takes slot d. a check of sa 614, installed twice and so
  // of another generation, follows it, and then a second copy of n, which
  // must name slot d. the high half of every esn is all ones.
  task automatic waiting_copy_each_slot();
    longint base;
    bit [31:0] n;
    arw_tb_desc item;
    arw_tb_desc first;
    arw_ref_copy copy;

    case_begin();
    sa_install(613, 64'hffff_ffff_0000_1000, 256, 1'b1);
    sa_install(614, 64'hffff_ffff_0000_1000, 256, 1'b1);
    sa_install(614, 64'hffff_ffff_0000_1000, 256, 1'b1);
    for (int d = 0; d < 10; d++) begin
      base = edge_count + 4;
      for (int i = 0; i < d; i++) begin
        item = send(i % 4, 613, 32'h1000 - 32'(4 * i), base + 2 * i);
        item.icv_pass = 0;
        item.icv_delay = 40;
      end
      n = 32'h0f80 - 32'(4 * d);
      first = send(d % 4, 613, n, base + 2 * d);
      first.icv_pass = 0;
      first.icv_delay = 40;
      first.expect_code = CODE_NEW;
      item = send((d + 1) % 4, 614, 32'h0f40 - 32'(4 * d), base + 2 * d + 2);
      item.icv_pass = 0;
      item.icv_delay = 40;
      item = send((d + 2) % 4, 613, n, base + 2 * d + 6);
      item.icv_pass = 0;
      item.icv_delay = 40;
      item.expect_code = CODE_CONDITIONAL;
      drain(10);
      copy = copy_of(first);
      if (copy == null || copy.slot != d)
        fail($sformatf("first copy of 0x%08h is not in its planned slot %0d of stripe 0", n, d));
    end
    case_end("waiting_copy_each_slot");
  endtask

  task automatic t_reorder();
    longint base;
    bit [63:0] t;
    bit [63:0] n;
    int jumps [7];
    bit [63:0] probes [8];
    arw_tb_desc item;

    watchdog_edges = 40000;
    power_on(8);

    // right-edge jumps
    case_begin();
    sa_install(12, 64'd5000, 256, 1'b1);
    t = 5000;
    jumps = '{1, 2, 255, 256, 257, 1000, 3};
    foreach (jumps[i]) begin
      n = t + 64'(jumps[i]);
      item = send(0, 12, n[31:0], edge_count + 4);
      item.icv_delay = 6;
      drain(SETTLE_EDGES + 10);
      probes = '{n, n - 1, t, n - 64'(jumps[i]) + 1, n - 255, n - 256, n + 1, t - 1};
      base = edge_count + 4;
      foreach (probes[p])
        void'(probe(p % 4, 12, probes[p][31:0], base + 2 * p, -1));
      drain(10);
      t = n;
    end

    // reordered commits
    base = edge_count + 4;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8; i++) begin
        item = send((8 * b + i) % 4, 12, 32'(t + 64'(8 * b + 8 - i)), base);
        item.icv_delay = 10 + (i * 3) % 8;
      end
    end
    drain(SETTLE_EDGES + 10);
    base = edge_count + 4;
    for (int i = 1; i <= 33; i++)
      void'(probe(i % 4, 12, 32'(t + 64'(i)), base, (i == 33) ? CODE_NEW : CODE_DUPLICATE));
    drain(10);
    case_end("reorder_and_jumps");

    // replays of in-window numbers while a commit moves T past them
    case_begin();
    sa_install(13, 64'd44, 256, 1'b1);
    base = edge_count + 4;
    for (int s = 45; s <= 300; s++)
      void'(send(s % 4, 13, 32'(s), base));
    drain(SETTLE_EDGES + 10);
    for (int r = 0; r < 8; r++) begin
      base = edge_count + 4;
      item = send(0, 13, 32'(310 + 10 * r), base);
      item.icv_delay = 8 + r;
      for (int offset = 0; offset < 48; offset++) begin
        item = send(1 + offset % 3, 13, 32'(45 + 10 * r + offset % 10), base + offset);
        item.icv_pass = 0;
      end
      drain(SETTLE_EDGES + 10);
    end
    case_end("second1_replay_against_t_move");

    // a number just below a moving right edge
    case_begin();
    sa_install(14, 64'd1000, 256, 1'b1);
    t = 1000;
    for (int r = 0; r < 24; r++) begin
      base = edge_count + 4;
      item = send(0, 14, 32'(t + 2), base);
      item.icv_delay = 4 + r % 6;
      void'(probe(1 + r % 3, 14, 32'(t + 1), base + 2 * r, CODE_NEW));
      drain(SETTLE_EDGES);
      t = t + 2;
    end
    case_end("review02_t_jump_race");

    // checks of the word that a commit is updating
    case_begin();
    sa_install(15, 64'd2000, 256, 1'b1);
    t = 2000;
    for (int r = 0; r < 16; r++) begin
      n = t + 8;
      base = edge_count + 4;
      item = send(0, 15, n[31:0], base);
      item.icv_delay = 5;
      void'(probe(1, 15, 32'(n - 4), base + 8 + r, CODE_NEW));
      void'(probe(2, 15, 32'(n + 4), base + 9 + r, CODE_NEW));
      void'(probe(3, 15, 32'(t), base + 10 + r, (r == 0) ? CODE_NEW : CODE_DUPLICATE));
      drain(SETTLE_EDGES);
      t = n;
    end
    case_end("same_word_race");
    write_buffer_refill();
    queue_release_behind_sets();
    write_back_turns();
    admission_turns();
  endtask

  // window checks of x in every other cycle, so that bank x[1:0] of stripe 0
  // never has the two free cycles in a row that a write-back needs
  function automatic void hold_bank(input int x, input longint base, input int checks);
    arw_tb_desc item;

    for (int i = 0; i < checks; i++) begin
      item = send(0, x, 32'(4800 + 4 * (i % 50)), base + 2 * i);
      item.icv_pass = 0;
      item.icv_delay = 1;
    end
  endfunction

  // checks on x hold bank 1 of stripe 0 while eight commits of the sas f
  // fill its write buffer and eight of the sas g wait in the operation
  // queue. the second round writes other words, so it needs every entry that
  // the first round used to have been written back and freed. all sixteen
  // updates of a round must leave the merge before the hold ends.
  task automatic write_buffer_refill();
    int x;
    int f [2][8];
    int g [2][8];
    longint base;
    arw_tb_desc item;
    bit [31:0] commits;
    bit [31:0] releases;

    case_begin();
    x = 1 + 4 * 240;
    sa_install(x, 64'd5000, 256, 1'b1);
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 8; i++) begin
        f[r][i] = 1 + 4 * (200 + 8 * r + i);
        g[r][i] = 2 + 4 * (200 + 8 * r + i);
        sa_install(f[r][i], 64'd4099, 256, 1'b1);
        sa_install(g[r][i], 64'd4099, 256, 1'b1);
      end
    end

    for (int r = 0; r < 2; r++) begin
      base = edge_count + 4;
      hold_bank(x, base, 200);
      for (int i = 0; i < 8; i++) begin
        item = send(1, f[r][i], 32'd4100, base + 9 + 8 * i);
        item.icv_delay = 1;
        item = send(2, g[r][i], 32'd4100, base + 97 + 8 * i);
        item.icv_delay = 1;
      end

      // while the bank is still held
      while (edge_count < base + 300)
        @(negedge clk);
      reg_read(REG_COMMITS, commits);
      reg_read(REG_RELEASES, releases);
      if (commits + releases != 32'(model.passes_applied))
        fail($sformatf("round %0d: COMMITS %0d + RELEASES %0d with bank 1 of stripe 0 held, %0d passed ICV results",
                       r, commits, releases, model.passes_applied));
      drain(SETTLE_EDGES + 10);
    end

    base = edge_count + 4;
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 8; i++) begin
        void'(probe(i % 4, f[r][i], 32'd4100, base, CODE_DUPLICATE));
        void'(probe(i % 4, g[r][i], 32'd4100, base, CODE_DUPLICATE));
      end
    end
    drain(10);
    case_end("write_buffer_refill");
  endtask

  // checks on x hold bank 1 of stripe 0 while eight commits fill its write
  // buffer and the sets of three commits wait in the operation queue. a
  // jump of sa r leaves an earlier copy below the window, and the release
  // of its commit joins the queue last. the sets must still be written once
  // the queue moves.
  task automatic queue_release_behind_sets();
    int x;
    int r;
    int f [8];
    int g [3];
    longint base;
    arw_tb_desc item;

    case_begin();
    x = 1 + 4 * 240;
    sa_install(x, 64'd5000, 256, 1'b1);
    r = 3 + 4 * 216;
    sa_install(r, 64'd5000, 256, 1'b1);
    for (int i = 0; i < 8; i++) begin
      f[i] = 1 + 4 * (216 + i);
      sa_install(f[i], 64'd4099, 256, 1'b1);
    end
    for (int j = 0; j < 3; j++) begin
      g[j] = 2 + 4 * (216 + j);
      sa_install(g[j], 64'd4099, 256, 1'b1);
    end

    base = edge_count + 4;
    item = send(3, r, 32'd4900, base);
    item.icv_at = base + 250;
    item.expect_code = CODE_NEW;
    item = send(3, r, 32'd5400, base + 2);
    item.icv_delay = 1;
    item.expect_code = CODE_NEW;
    hold_bank(x, base + 40, 200);
    for (int i = 0; i < 8; i++) begin
      item = send(1, f[i], 32'd4100, base + 49 + 8 * i);
      item.icv_delay = 1;
    end
    for (int j = 0; j < 3; j++) begin
      item = send(2, g[j], 32'd4100, base + 137 + 8 * j);
      item.icv_delay = 1;
    end
    drain(SETTLE_EDGES + 10);
    wait_commits();

    base = edge_count + 4;
    for (int i = 0; i < 8; i++)
      void'(probe(i % 4, f[i], 32'd4100, base, CODE_DUPLICATE));
    for (int j = 0; j < 3; j++)
      void'(probe(j % 4, g[j], 32'd4100, base + 8, CODE_DUPLICATE));
    drain(10);
    case_end("queue_release_behind_sets");
  endtask

  // checks of sas 920 and 921 hold banks 0 and 1 of stripe 3 in turn, in
  // every cycle, so neither bank has the two free cycles in a row that a
  // write-back needs. passed results then move the right edges of eight sas,
  // each move clearing a position of stripe 3: 920, 921, 924 and 925 first,
  // whose words stay in the write buffer, then the four sas of bank 2, five
  // moves each. bank 2 is free, so its words must still be written back. if
  // they stay, the write buffer and then the operation queue fill, the merge
  // holds its updates, and the drops that it leaves queued stop admission.
  task automatic write_back_turns();
    int sas [8];
    bit [31:0] right_edge [8];
    int z;
    int stripe;
    bit [31:0] n;
    longint base;
    longint hold_start;
    int gap;
    arw_tb_desc item;

    case_begin();
    sas = '{920, 921, 924, 925, 926, 930, 934, 938};

    // The checks of sa 961 before this case left its entry loaded ahead in
    // the merge buffer, where it would keep one of the eight places. A read
    // command passes through the merge and releases it.
    sa_check(961, 1'b1);
    foreach (sas[i]) begin
      sa_install(sas[i], 64'd5000, 256, 1'b1);
      right_edge[i] = 32'd5000;
    end

    // the numbers that the held checks find recorded, and a commit of each
    // of the other six, which leaves all eight sas in the merge buffer
    base = edge_count + 4;
    for (int i = 0; i < 16; i++) begin
      item = send(i % 4, sas[i % 2], 32'(4999 - 4 * (i / 2)), base);
      item.icv_delay = 4;
    end
    for (int i = 2; i < 8; i++) begin
      item = send(i % 4, sas[i], 32'd4988, base + 16);
      item.icv_delay = 4;
    end
    drain(SETTLE_EDGES + 10);

    // right-edge moves, checked now and passed during the hold, on stripes 0 to 2
    base = edge_count + 4;
    hold_start = base + 40;
    for (int j = 0; j < 24; j++) begin
      z = (j < 8) ? j : 4 + j % 4;
      stripe = j % 3;
      n = right_edge[z] + 32'd4;
      n = n + 32'((stripe - int'(n % 4) + 4) % 4);
      right_edge[z] = n;
      item = send(2 + j % 2, sas[z], n, base + j / 2);
      item.icv_at = hold_start + 24 + 6 * j;
      item.expect_code = CODE_NEW;
    end

    // one check in four allocates and fails at once, which the waiting credits allow
    for (int i = 0; i < 220; i++) begin
      if (i % 8 < 2) begin
        item = send(i % 2, sas[i % 2], 32'(4967 - 4 * ((i / 8) % 8)), hold_start);
        item.icv_pass = 0;
        item.icv_delay = 1;
      end else begin
        item = send(i % 2, sas[i % 2], 32'(4999 - 4 * ((i / 2) % 8)), hold_start);
        item.expect_code = CODE_DUPLICATE;
      end
    end

    // every sa stays in the merge buffer, so the merge keeps up with the
    // drops and commits, and admission takes a held check in every cycle
    while (edge_count < hold_start)
      @(negedge clk);
    verdict_edges.delete();
    record_verdicts = 1;
    drain(SETTLE_EDGES + 10);
    record_verdicts = 0;
    gap = 0;
    for (int i = 1; i < verdict_edges.size(); i++)
      if (verdict_edges[i] - verdict_edges[i - 1] > gap)
        gap = int'(verdict_edges[i] - verdict_edges[i - 1]);
    if (verdict_edges.size() != 220 || gap > 4)
      fail($sformatf("%0d verdicts of the checks that hold banks 0 and 1 of stripe 3, with a gap of %0d cycles between two",
                     verdict_edges.size(), gap));
    verdict_edges.delete();

    base = edge_count + 4;
    foreach (sas[i])
      void'(probe(i % 4, sas[i], right_edge[i], base + i, CODE_DUPLICATE));
    drain(10);
    case_end("write_back_turns");
  endtask

  // verdicts of the items on one stripe, sampled in [first, last)
  function automatic int verdicts_between(arw_tb_desc items [$], int stripe, longint first, longint last);
    arw_ref_copy copy;
    int count;

    count = 0;
    foreach (items[i]) begin
      copy = copy_of(items[i]);
      if (copy != null && copy.stripe == stripe && copy.v >= first && copy.v < last)
        count++;
    end
    return count;
  endfunction

  // groups 0 to 2 stream sas 41, 42 and 43 on stripes 0 to 2 with ICV
  // results 300 cycles after the verdict, so each stripe runs out of waiting
  // credits and gets them back one at a time. a head of group 3 for stripe 2
  // must take one of the next credits of stripe 2, and the stripe-3
  // descriptors of sa 45 behind it must follow.
  task automatic admission_turns();
    int delay;
    int sas [3];
    arw_tb_desc stream [3][$];
    arw_tb_desc behind [4];
    arw_tb_desc head;
    arw_tb_desc item;
    arw_ref_copy copy;
    longint base;
    longint start;
    longint deadline;
    longint last;
    int limit;
    int passed_by;

    case_begin();
    delay = 300;
    sas = '{41, 42, 43};
    foreach (sas[g])
      sa_install(sas[g], 64'(100000 + 5000 * g), 256, 1'b0);
    sa_install(45, 64'd115000, 256, 1'b0);

    base = edge_count + 4;
    for (int g = 0; g < 3; g++) begin
      for (int i = 0; i < 60; i++) begin
        item = send(g, sas[g], 32'(100000 + 5000 * g + 4 * (i + 1) + g), base);
        item.icv_delay = delay;
        stream[g].push_back(item);
      end
    end
    head = send(3, 45, 32'd115002, base + 600);
    head.icv_delay = delay;
    head.expect_code = CODE_NEW;
    foreach (behind[i]) begin
      behind[i] = send(3, 45, 32'(115003 + 4 * i), base + 600);
      behind[i].icv_delay = delay;
      behind[i].expect_code = CODE_NEW;
    end

    while (head.presented < 0)
      @(negedge clk);
    if (!head.ready_at_present)
      fail("desc3_ready low when the stripe-2 head of group 3 was presented");
    start = head.presented + 12;

    // limit: the stripe-2 credits out at arrival are back within one loop (delay + 15), and group 2 may go first once
    limit = delay + 16;

    // each descriptor behind may wait for one check of each other group, with 8 cycles of slack
    deadline = start + limit + 4 * $size(behind) + 8;
    while (edge_count < deadline && copy_of(behind[$size(behind) - 1]) == null)
      @(negedge clk);

    copy = copy_of(head);
    last = (copy != null) ? copy.v : edge_count + 1;
    if (copy == null)
      fail($sformatf("stripe-2 head of group 3 has no verdict %0d cycles after it was presented", last - head.presented));
    else if (last - start > limit)
      fail($sformatf("stripe-2 head of group 3 waited %0d cycles for admission, more than %0d", last - start, limit));
    for (int g = 0; g < 3; g++) begin
      passed_by = verdicts_between(stream[g], 2, start, last);
      if (passed_by > 1)
        fail($sformatf("%0d stripe-2 checks of group %0d admitted while the stripe-2 head of group 3 waited", passed_by, g));
    end
    foreach (behind[i])
      if (copy_of(behind[i]) == null)
        fail($sformatf("stripe-3 descriptor %0d of group 3 has no verdict %0d cycles after the head was presented",
                       i, last - head.presented));
    drain(SETTLE_EDGES + 10);

    if (copy_of(head) != null && copy_of(behind[$size(behind) - 1]) != null) begin
      last = copy_of(head).v;
      $display("NOTE admission_turns: stripe-2 head of group 3 waited %0d cycles, passed by %0d stripe-2 checks of group 2",
               last - start, verdicts_between(stream[2], 2, start, last));
      $display("NOTE admission_turns: last stripe-3 descriptor behind it %0d cycles after the head",
               copy_of(behind[$size(behind) - 1]).v - last);
    end
    case_end("admission_turns");
  endtask

  task automatic t_icv();
    longint base;
    arw_tb_desc item;
    arw_tb_desc sent [$];
    bit [31:0] data;
    bit [1:0] resp;
    bit done;

    watchdog_edges = 30000;
    power_on(8);
    for (int sa = 20; sa < 24; sa++)
      sa_install(sa, 64'd1000, 256, 1'b1);

    // failed results leave the number free
    case_begin();
    base = edge_count + 4;
    for (int j = 0; j < 64; j++) begin
      item = send(j % 4, 20 + j % 4, 32'(1001 + j), base + j / 2);
      item.icv_pass = (j % 3 != 0);
      item.icv_delay = 10 + j % 7;
      sent.push_back(item);
    end
    drain(SETTLE_EDGES + 10);
    base = edge_count + 4;
    foreach (sent[j])
      void'(probe(j % 4, 20 + j % 4, 32'(1001 + j), base + j / 2,
                  sent[j].icv_pass ? CODE_DUPLICATE : CODE_NEW));
    drain(10);
    case_end("icv_fail");

    // four results for one stripe in one cycle, twice
    case_begin();
    for (int round = 0; round < 2; round++) begin
      base = edge_count + 4;
      for (int i = 0; i < 4; i++) begin
        item = send(i, 21, 32'(2000 + 16 * round + 4 * i), base + i);
        item.icv_at = base + 40;
        item.icv_lane = i;
        item.icv_pass = (round == 0) || (i % 2 == 0);
      end
      drain(SETTLE_EDGES + 10);
    end
    base = edge_count + 4;
    for (int i = 0; i < 4; i++) begin
      void'(probe(i, 21, 32'(2000 + 4 * i), base + i, CODE_DUPLICATE));
      void'(probe(i, 21, 32'(2016 + 4 * i), base + 4 + i, (i % 2 == 0) ? CODE_DUPLICATE : CODE_NEW));
    end
    drain(10);
    case_end("review09_four_icv_one_stripe");

    // orphans: two lanes on one slot, wrong epoch, repeated result, free slot
    case_begin();
    base = edge_count + 4;
    item = send(0, 22, 32'd3001, base);
    item.icv_lane = 1;
    item.twin_lane = 3;
    item.twin_pass = 0;
    item = send(1, 22, 32'd3005, base + 2);
    item.icv_lane = 0;
    item.icv_pass = 0;
    item.twin_lane = 2;
    item.twin_pass = 1;
    item = send(2, 22, 32'd3009, base + 4);
    item.orphan_epoch_first = 1;
    item = send(3, 22, 32'd3013, base + 6);
    item.repeat_after = 6;
    drain(SETTLE_EDGES + 10);
    data = '0;
    data[0] = 1'b1;
    data[3:2] = 2'd2;
    data[8:4] = 5'(SLOT_ENTRIES - 1);
    plan_icv(edge_count + 3, 0, data);
    data[1] = 1'b1;
    plan_icv(edge_count + 3, 1, data);
    drain(20);
    base = edge_count + 4;
    void'(probe(0, 22, 32'd3001, base, CODE_DUPLICATE));
    void'(probe(1, 22, 32'd3005, base + 1, CODE_NEW));
    void'(probe(2, 22, 32'd3009, base + 2, CODE_DUPLICATE));
    void'(probe(3, 22, 32'd3013, base + 3, CODE_DUPLICATE));
    drain(10);
    case_end("icv_orphans");

    // a passed result on one lane, then two more copies in the same slot
    // with results on other lanes. the third has the first one's epoch, so
    // the old data of the first lane must not apply to it.
    case_begin();
    sa_install(24, 64'd2000, 256, 1'b1);
    for (int s = 0; s < 4; s++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bit [31:0] n [3];

        for (int r = 0; r < 3; r++)
          n[r] = 32'(1760 + 16 * (3 * lane + r) + s);
        item = send(lane, 24, n[0], edge_count + 2);
        item.icv_lane = lane;
        item.icv_delay = 4;
        drain(SETTLE_EDGES + 10);
        item = send(lane, 24, n[1], edge_count + 2);
        item.icv_lane = (lane + 1) % 4;
        item.icv_pass = 0;
        item.icv_delay = 4;
        drain(10);
        item = send(lane, 24, n[2], edge_count + 2);
        item.icv_lane = (lane + 2) % 4;
        item.icv_pass = 0;
        item.icv_delay = 30;
        drain(10);
        base = edge_count + 2;
        void'(probe(0, 24, n[2], base, CODE_NEW));
        void'(probe(1, 24, n[1], base + 1, CODE_NEW));
        void'(probe(2, 24, n[0], base + 2, CODE_DUPLICATE));
        drain(10);
      end
    end
    case_end("icv_stale_lane_data");

    // error responses
    case_begin();
    reg_write(REG_ID, 32'h0, RESP_SLVERR);
    reg_write(REG_VERDICTS, 32'h0, RESP_SLVERR);
    axi_read(12'h100, data, resp, done);
    if (!done || resp !== RESP_SLVERR)
      fail($sformatf("read of unmapped 0x100 answered 0x%0h", resp));
    reg_expect(REG_ID, ID_VALUE, "ID after error responses");
    case_end("axi_error_responses");
  endtask

  task automatic t_rekey();
    longint base;
    longint start;
    bit [31:0] next_a;
    bit [31:0] next_b;
    arw_tb_desc item;
    int round;

    watchdog_edges = 40000;
    power_on(8);

    // a full window, removed and installed again with T = 1000
    case_begin();
    sa_install(30, 64'd744, 256, 1'b1);
    base = edge_count + 4;
    for (int s = 745; s <= 1000; s++)
      void'(send(s % 4, 30, 32'(s), base));
    drain(SETTLE_EDGES + 10);
    void'(probe(2, 30, 32'd990, edge_count + 2, CODE_DUPLICATE));
    drain(10);
    sa_remove(30);
    void'(probe(2, 30, 32'd990, edge_count + 2, CODE_SA_INVALID));
    drain(10);
    sa_install(30, 64'd1000, 256, 1'b1);
    base = edge_count + 4;
    void'(probe(2, 30, 32'd990, base, CODE_NEW));
    void'(probe(0, 30, 32'd1000, base + 1, CODE_NEW));
    void'(probe(1, 30, 32'd745, base + 2, CODE_NEW));
    void'(probe(3, 30, 32'd744, base + 3, CODE_NEW));
    void'(probe(1, 30, 32'd1001, base + 4, CODE_NEW));
    drain(10);
    sa_check(30, 1'b1);
    case_end("second5_reinstall_leaves_no_old_bits");

    // installs and removes under traffic with commits in flight
    case_begin();
    sa_install(31, 64'd10000, 256, 1'b1);
    sa_install(32, 64'd20000, 256, 1'b1);
    next_a = 10001;
    next_b = 20001;
    start = edge_count + 20;
    for (int j = 0; j < 2400; j++) begin
      if (j % 3 == 2) begin
        item = send(j % 4, 32, next_b, start + j);
        next_b++;
      end else begin
        item = send(j % 4, 31, next_a, start + j);
        next_a++;
      end
      item.icv_delay = 40;
    end
    round = 0;
    while (edge_count < start + 2400) begin
      wait_cycles(100);
      if (round % 3 == 1)
        sa_remove(31);
      else
        sa_install(31, 64'(10001 + (edge_count - start) * 2 / 3 - 100), 256, 1'b1);
      sa_check(32, 1'b0);
      round++;
    end
    sa_install(31, 64'(next_a), 256, 1'b1);
    drain(SETTLE_EDGES + 10);
    base = edge_count + 4;
    for (int i = 0; i < 64; i++) begin
      item = send(i % 4, 31, next_a + 32'(i + 1), base);
      item.icv_delay = ICV_FULL_RATE_DELAY;
    end
    drain(SETTLE_EDGES + 10);
    sa_check(31, 1'b1);
    sa_check(32, 1'b1);
    case_end("review04_release_on_dropped_commit");
    case_end("review10_generation_rekey");

    // word 0 of each bank against the words one address bit away, with
    // numbers recorded only in the other words
    case_begin();
    for (int b = 0; b < 4; b++)
      for (int k = 0; k <= 8; k++)
        sa_install(b + ((k == 0) ? 0 : 4 << (k - 1)), 64'd1000, 256, 1'b1);
    base = edge_count + 4;
    for (int b = 0; b < 4; b++) begin
      for (int k = 1; k <= 8; k++) begin
        for (int s = 0; s < 4; s++) begin
          item = send(s, b + (4 << (k - 1)), 32'(896 + 4 * k + s), base);
          item.icv_delay = 6;
        end
      end
    end
    drain(SETTLE_EDGES + 10);
    base = edge_count + 4;
    for (int b = 0; b < 4; b++)
      for (int n = 900; n < 932; n++)
        void'(probe(n % 4, b, 32'(n), base, CODE_NEW));
    drain(10);
    base = edge_count + 4;
    for (int b = 0; b < 4; b++)
      for (int k = 1; k <= 8; k++)
        void'(probe(k % 4, b + (4 << (k - 1)), 32'(896 + 4 * k + b), base, CODE_DUPLICATE));
    drain(10);
    case_end("window_word_per_sa");
    install_under_drops();
  endtask

  // twelve checks of a recorded number read the old entry while an install
  // of the sa reaches the merge, one axi cycle later in each round. their
  // drops must not count on the new generation.
  task automatic install_under_drops();
    longint base;
    arw_tb_desc item;

    case_begin();
    for (int round = 0; round < 14; round++) begin
      sa_install(240, 64'd5000, 64, 1'b0);
      item = send(0, 240, 32'd4990, edge_count + 2);
      item.icv_delay = 4;
      item.expect_code = CODE_NEW;
      drain(SETTLE_EDGES + 10);
      sa_check(240, 1'b1);
      sa_load(make_entry(64'd5000, 64, 1'b0, 0, 0));
      base = edge_count + 20;
      for (int i = 0; i < 12; i++)
        void'(probe(i % 4, 240, 32'd4990, base + i / 4, -1));
      while (edge_count < base - 8 + 2 * round)
        @(negedge clk);
      reg_write(REG_SA_COMMAND, SA_INSTALL, RESP_OKAY);
      sa_wait_idle(240);
      sa_data_known = 0;
      drain(10);
      sa_check(240, 1'b1);
    end
    case_end("install_under_drops");
  endtask

  task automatic inference_case(input int sa, input bit [63:0] t, input int window, input bit esn_on,
                                input bit [31:0] seqs [], input int codes []);
    longint base;

    sa_install(sa, t, window, esn_on);
    base = edge_count + 4;
    foreach (seqs[i])
      void'(probe(i % 4, sa, seqs[i], base + 2 * i, codes[i]));
    drain(10);
  endtask

  task automatic t_inference();
    arw_tb_desc item;
    longint base;

    watchdog_edges = 30000;
    power_on(8);
    case_begin();

    // esn on, window inside one half: Tl >= W - 1
    inference_case(40, 64'h5_0000_1000, 256, 1'b1,
                   '{32'h1000, 32'h0f01, 32'h0f00, 32'h1001, 32'hffff_ffff},
                   '{CODE_NEW, CODE_NEW, CODE_NEW, CODE_NEW, CODE_NEW});

    // window across the low-half wrap: Tl < W - 1
    inference_case(41, 64'h5_0000_0010, 256, 1'b1,
                   '{32'hffff_ff11, 32'hffff_ff10, 32'h5, 32'h11, 32'hffff_ffff},
                   '{CODE_NEW, CODE_NEW, CODE_NEW, CODE_NEW, CODE_NEW});

    // high half would go below zero, and esn 0
    inference_case(42, 64'h0_0000_0010, 256, 1'b1,
                   '{32'hffff_fff0, 32'h0, 32'h5, 32'h20},
                   '{CODE_TOO_OLD, CODE_TOO_OLD, CODE_NEW, CODE_NEW});

    // window of 64 near the top of a half, forward wrap
    inference_case(43, 64'h1_ffff_fff0, 64, 1'b1,
                   '{32'h5, 32'hffff_ffb1, 32'hffff_ffb0, 32'hffff_fff0},
                   '{CODE_NEW, CODE_NEW, CODE_NEW, CODE_NEW});

    // window of 64 just past a wrap, backward inference
    inference_case(44, 64'h2_0000_0005, 64, 1'b1,
                   '{32'hffff_fff0, 32'hffff_ffc5, 32'hffff_ffc6, 32'h5},
                   '{CODE_NEW, CODE_NEW, CODE_NEW, CODE_NEW});

    // window of one
    inference_case(45, 64'h100, 1, 1'b1,
                   '{32'h100, 32'hff, 32'h101},
                   '{CODE_NEW, CODE_NEW, CODE_NEW});

    // window of 64, bottom edge
    inference_case(46, 64'h3_0000_0100, 64, 1'b1,
                   '{32'hc1, 32'hc0, 32'h100},
                   '{CODE_NEW, CODE_NEW, CODE_NEW});

    // esn off
    inference_case(47, 64'h100, 64, 1'b0,
                   '{32'h100, 32'hc1, 32'hc0, 32'hffff_ffff, 32'h0, 32'h101},
                   '{CODE_NEW, CODE_NEW, CODE_TOO_OLD, CODE_NEW, CODE_TOO_OLD, CODE_NEW});
    inference_case(48, 64'h10, 256, 1'b0,
                   '{32'h1, 32'h0, 32'hffff_fff0},
                   '{CODE_NEW, CODE_TOO_OLD, CODE_NEW});

    // a commit that carries T over the wrap, then numbers on both sides
    sa_install(49, 64'h0_ffff_fff0, 64, 1'b1);
    item = send(0, 49, 32'h3, edge_count + 4);
    item.icv_delay = 5;
    drain(SETTLE_EDGES + 10);
    base = edge_count + 4;
    void'(probe(0, 49, 32'hffff_fff8, base, CODE_NEW));
    void'(probe(1, 49, 32'hffff_fff0, base + 2, CODE_NEW));
    void'(probe(2, 49, 32'hffff_ffc4, base + 4, CODE_NEW));
    void'(probe(3, 49, 32'hffff_ffc3, base + 6, CODE_NEW));
    void'(probe(0, 49, 32'h3, base + 8, CODE_DUPLICATE));
    void'(probe(1, 49, 32'h4, base + 10, CODE_NEW));
    drain(10);

    // a commit inferred into the lower half
    sa_install(50, 64'h2_0000_0010, 256, 1'b1);
    item = send(2, 50, 32'hffff_fff0, edge_count + 4);
    item.icv_delay = 5;
    drain(SETTLE_EDGES + 10);
    void'(probe(3, 50, 32'hffff_fff0, edge_count + 4, CODE_DUPLICATE));
    drain(10);

    // esn off commit near the top of the 32-bit range
    sa_install(51, 64'hffff_ff00, 256, 1'b0);
    item = send(0, 51, 32'hffff_fff0, edge_count + 4);
    item.icv_delay = 5;
    drain(SETTLE_EDGES + 10);
    base = edge_count + 4;
    void'(probe(1, 51, 32'hffff_ff00, base, CODE_NEW));
    void'(probe(2, 51, 32'h5, base + 2, CODE_TOO_OLD));
    void'(probe(3, 51, 32'hffff_fff0, base + 4, CODE_DUPLICATE));
    drain(10);

    // malformed and invalid sa
    base = edge_count + 4;
    item = send(0, 40, 32'h2000, base);
    item.data[DESC_ESP_OK] = 1'b0;
    item.expect_code = CODE_MALFORMED;
    item = send(1, 40, 32'h2001, base + 1);
    item.data[DESC_LEN_OK] = 1'b0;
    item.expect_code = CODE_MALFORMED;
    void'(probe(2, 60, 32'h10, base + 2, CODE_SA_INVALID));
    drain(10);
    for (int sa = 40; sa < 52; sa++)
      sa_check(sa, 1'b1);
    case_end("rfc4303_inference");
    sa_index_bits();
    esn_off_high_t();
  endtask

  // esn off with T above 2^32
  task automatic esn_off_high_t();
    longint base;
    arw_tb_desc item;

    case_begin();
    sa_install(701, 64'h1_0000_03e8, 64, 1'b0);
    base = edge_count + 4;
    item = send(0, 701, 32'd1001, base);
    item.icv_delay = 2;
    item.expect_code = CODE_NEW;
    void'(probe(1, 701, 32'd1001, base + 213, CODE_DUPLICATE));
    drain(10);
    sa_check(701, 1'b1);
    case_end("esn_off_t_above_32_bits");
  endtask

  // Each group alternates an absent sa with the installed sas one index bit
  // away, so every bit of the sa field rises and falls between two checks of
  // one group. A bit that one front end drops or holds turns NEW into
  // SA_INVALID or back.
  task automatic sa_index_bits();
    int absent;
    longint base;

    case_begin();
    absent = 10'h2aa;
    for (int b = 0; b < SA_BITS; b++)
      sa_install(absent ^ (1 << b), 64'd3000, 256, 1'b1);
    base = edge_count + 4;
    for (int g = 0; g < 4; g++) begin
      for (int b = 0; b < SA_BITS; b++) begin
        void'(probe(g, absent, 32'(5000 + 4 * b + (g + b + 2) % 4), base, CODE_SA_INVALID));
        void'(probe(g, absent ^ (1 << b), 32'(2760 + 48 * g + 4 * b + (g + b) % 4), base, CODE_NEW));
      end
      void'(probe(g, absent, 32'(5100 + g), base, CODE_SA_INVALID));
    end
    drain(10);
    case_end("sa_index_bits_per_group");
  endtask

  // background traffic for the reset cases
  task automatic reset_traffic(input int sa, inout bit [31:0] next_seq);
    longint base;

    base = edge_count + 2;
    for (int j = 0; j < 48; j++) begin
      void'(send(j % 4, sa, next_seq, base + (3 * j) / 2));
      next_seq++;
    end
  endtask

  task automatic after_reset();
    sa_index_shadow = -1;
    sa_data_known = 0;
  endtask

  task automatic t_resets();
    longint base;
    bit [31:0] next_seq;
    bit [31:0] data;
    bit [1:0] resp;
    bit done;
    longint released;
    arw_tb_desc item;

    watchdog_edges = 40000;

    // both resets at their minimum lengths from the power-up state
    case_begin();
    power_on(4);
    after_reset();
    for (int sa = 0; sa < 8; sa++)
      void'(probe(sa % 4, sa, 32'(100 + sa), edge_count + 2 + sa, CODE_SA_INVALID));
    drain(10);
    sa_install(1, 64'd1000, 256, 1'b1);
    for (int s = 0; s < 8; s++)
      void'(probe(s % 4, 1, 32'(1000 - 4 * s - s % 4), edge_count + 2 + s, CODE_NEW));
    drain(10);
    case_end("review06_reset_sweep");

    // core reset alone in each cycle of an axi read and at both clk phases
    case_begin();
    next_seq = 1001;
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < 6; offset++) begin
        sa_install(1, 64'(next_seq - 1), 256, 1'b1);
        reset_traffic(1, next_seq);
        wait_cycles(20);
        fork
          axi_read(REG_VERDICTS, data, resp, done);
        join_none
        while (s_axi_arvalid !== 1'b1)
          @(negedge clk);
        repeat (offset)
          axi_step();
        if (phase == 1)
          @(negedge clk);
        rst_n = 0;
        wait_cycles(4);
        rst_n = 1;
        released = edge_count;

        // a descriptor and an axi access in the first cycle after the reset
        item = probe(phase + offset % 3, 1, 32'd5, released + 1, CODE_SA_INVALID);
        fork
          reg_write(REG_SA_INDEX, 32'(offset), RESP_OKAY);
        join_none
        reg_expect(REG_ID, ID_VALUE, "ID just after core reset");
        wait (!read_busy && !write_busy);
        after_reset();
        wait_ready();
        drain(10);
      end
    end
    case_end("review05_core_reset_cuts_axi");

    // axi reset alone during a read and during a write, core traffic going on
    case_begin();
    sa_install(1, 64'(next_seq - 1), 256, 1'b1);
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 6; offset++) begin
        reset_traffic(1, next_seq);
        wait_cycles(10);
        fork
          if (kind == 0)
            axi_read(REG_COMMITS, data, resp, done);
          else
            axi_write(REG_SA_INDEX, 32'd7, resp, done);
        join_none
        while (s_axi_arvalid !== 1'b1 && s_axi_awvalid !== 1'b1)
          @(negedge clk);
        repeat (offset)
          axi_step();
        axi_abort = 1;
        axi_step();
        axi_rst_n = 0;
        axi_step();
        axi_step();
        axi_rst_n = 1;
        axi_abort = 0;
        wait (!read_busy && !write_busy);
        after_reset();
        reg_expect(REG_ID, ID_VALUE, "ID just after AXI reset");
        drain(10);
      end
    end
    sa_check(1, 1'b1);
    case_end("review05_axi_reset");

    // both resets together in mid-traffic
    case_begin();
    for (int offset = 0; offset < 4; offset++) begin
      sa_install(1, 64'(next_seq - 1), 256, 1'b1);
      reset_traffic(1, next_seq);
      wait_cycles(25);
      fork
        axi_read(REG_COMMITS, data, resp, done);
      join_none
      while (s_axi_arvalid !== 1'b1)
        @(negedge clk);
      repeat (offset)
        axi_step();
      axi_abort = 1;
      axi_step();
      rst_n = 0;
      axi_rst_n = 0;
      axi_step();
      axi_step();
      rst_n = 1;
      axi_rst_n = 1;
      axi_abort = 0;
      released = edge_count;
      item = probe(offset % 4, 1, 32'd7, released + 1, CODE_SA_INVALID);
      wait (!read_busy);
      reg_expect(REG_ID, ID_VALUE, "ID just after both resets");
      after_reset();
      wait_ready();
      drain(10);
    end
    case_end("review05_both_resets");

    // an sa command cut by a core reset
    case_begin();
    sa_load(make_entry(64'd1000, 256, 1'b1, 0, 0));
    sa_select(2);
    fork
      axi_write(REG_SA_COMMAND, SA_INSTALL, resp, done);
    join_none
    while (s_axi_awvalid !== 1'b1)
      @(negedge clk);
    axi_step();
    rst_n = 0;
    wait_cycles(4);
    rst_n = 1;
    wait (!write_busy);
    after_reset();
    wait_ready();
    void'(probe(0, 2, 32'd1001, edge_count + 2, CODE_SA_INVALID));
    drain(10);
    case_end("review05_sa_command_cut");

    // group 0 presents back to back through a core reset of four cycles
    case_begin();
    sa_install(1, 64'd1000, 256, 1'b1);
    base = edge_count + 2;
    for (int j = 0; j < 40; j++)
      void'(send(0, 1, 32'(1001 + j), base));
    wait_cycles(16);
    present_in_reset = 1;
    rst_n = 0;
    wait_cycles(4);
    rst_n = 1;
    present_in_reset = 0;
    after_reset();
    wait_ready();
    drain(10);
    case_end("core_reset_with_descriptors_held");
  endtask

  task automatic t_idle_restart();
    bit [31:0] next_seq [4];
    int idle_cycles [3];
    longint base;
    arw_tb_desc item;

    watchdog_edges = 30000;
    power_on(8);
    for (int sa = 0; sa < 4; sa++) begin
      sa_install(sa, 64'd1000, 256, 1'b1);
      next_seq[sa] = 1001;
    end
    idle_cycles = '{200, 600, 1500};
    case_begin();
    foreach (idle_cycles[r]) begin
      drain(0);
      wait_cycles(idle_cycles[r]);

      // four descriptors in the first cycle after idle, then a burst
      base = edge_count + 1;
      for (int j = 0; j < 68; j++) begin
        item = send(j % 4, j % 4, next_seq[j % 4], base + ((j < 4) ? 0 : j - 3));
        item.icv_delay = (j % 5 == 0) ? 3 : 30;
        item.icv_pass = (j % 11 != 5);
        if (j < 4)
          item.expect_code = CODE_NEW;
        next_seq[j % 4]++;
      end
      drain(SETTLE_EDGES + 10);
      reg_expect(REG_ID, ID_VALUE, "ID after idle");
    end

    // a result that arrives long after its verdict
    wait_cycles(300);
    item = send(2, 2, next_seq[2], edge_count + 1);
    item.icv_delay = 900;
    next_seq[2]++;
    drain(SETTLE_EDGES + 10);
    void'(probe(2, 2, next_seq[2] - 1, edge_count + 2, CODE_DUPLICATE));
    drain(10);
    if (latency_max != 11)
      fail($sformatf("latency from presentation %0d, expected 11", latency_max));
    case_end("review06_idle_restart");
    case_end("review12_latency_from_presentation");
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
    record_verdicts = 0;
    last_present_edge = 0;
    window_start = -1;
    window_end = -1;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    reader_run = 0;
    reader_done = 1;
    present_in_reset = 0;
    feed_run = 0;
    feed_skip = -1;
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
    case_errors = 0;
    slverr_count = 0;
    arw_ref_log::errors = 0;
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    run_test();
  end

endmodule
