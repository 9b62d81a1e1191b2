module arw_axi_events (
  input  logic           clk,
  input  logic           core_rst_n,
  input  logic [3:0]     verdict_valid,
  input  logic [11:0]    verdict_code,
  input  logic           commit_recorded,
  input  logic           commit_released,
  output logic [6*32-1:0] verdict_counts,
  output logic [31:0]    commit_count,
  output logic [31:0]    release_count,
  output logic           busy,
  output logic           busy_next
);

  // event registers
  logic [3:0]  event_valid;
  logic [11:0] event_code;
  logic        event_commit;
  logic        event_release;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_valid <= 4'd0;
      event_commit <= 1'b0;
      event_release <= 1'b0;
    end else begin
      event_valid <= verdict_valid;
      event_commit <= commit_recorded;
      event_release <= commit_released;
    end
  end

  always_ff @(posedge clk) begin
    event_code <= verdict_code;
  end

  // verdicts per code in one cycle
  logic [2:0] code_sum [6];
  logic [2:0] code_step [6];
  logic       commit_step;
  logic       release_step;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      code_sum[c] = 3'd0;
      for (int g = 0; g < 4; g++) begin
        code_sum[c] = code_sum[c] + 3'(event_valid[g] && event_code[3*g +: 3] == 3'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 6; c++) begin
        code_step[c] <= 3'd0;
      end
      commit_step <= 1'b0;
      release_step <= 1'b0;
    end else begin
      for (int c = 0; c < 6; c++) begin
        code_step[c] <= code_sum[c];
      end
      commit_step <= event_commit;
      release_step <= event_release;
    end
  end

  // counters
  for (genvar c = 0; c < 6; c++) begin : g_verdict
    arw_axi_counter #(
      .STEP_BITS(3)
    ) u_count (
      .clk(clk),
      .rst_n(core_rst_n),
      .step(code_step[c]),
      .value(verdict_counts[32*c +: 32])
    );
  end

  arw_axi_counter #(
    .STEP_BITS(1)
  ) u_commits (
    .clk(clk),
    .rst_n(core_rst_n),
    .step(commit_step),
    .value(commit_count)
  );

  arw_axi_counter #(
    .STEP_BITS(1)
  ) u_releases (
    .clk(clk),
    .rst_n(core_rst_n),
    .step(release_step),
    .value(release_count)
  );

  // busy_next is the value that busy takes at the next edge, reset included, for the root clock gates' enable register
  logic events_pending;

  always_comb begin
    events_pending = |verdict_valid || commit_recorded || commit_released;
    events_pending = events_pending || |event_valid || event_commit || event_release || commit_step || release_step;
    for (int c = 0; c < 6; c++) begin
      events_pending = events_pending || code_sum[c] != 3'd0 || code_step[c] != 3'd0;
    end
  end

  assign busy_next = !core_rst_n || events_pending;

  always_ff @(posedge clk) begin
    busy <= busy_next;
  end

endmodule
