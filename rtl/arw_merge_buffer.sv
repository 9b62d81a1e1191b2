module arw_merge_buffer
  import arw_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // check override
  input  logic [SA_BITS-1:0]                       ovr_sa,
  output logic                                     ovr_hit,
  output logic [ENTRY_BITS-1:0]                    ovr_entry,

  // pipeline lookup, returns the right edge, generation and valid bit
  input  logic [SA_BITS-1:0]                       look_sa,
  input  logic [MERGE_ENTRIES-1:0]                 look_mask,
  output logic [MERGE_ENTRIES-1:0]                 look_match,
  output logic [MERGE_ENTRIES-1:0]                 look_hit,
  output logic [ENTRY_ESN:0]                       look_data,

  // allocation probe, also matches an entry that is being filled, against the lookup SA or the fill SA
  input  logic                                     probe_pick,
  input  logic [SA_BITS-1:0]                       probe_sa,
  output logic                                     probe_hit,

  // upper half of the entry, read for the update stage
  input  logic [MERGE_ENTRIES-1:0]                 upper_sel,
  output logic [ENTRY_BITS-1:ENTRY_GEN_LSB]        upper_data,

  // whole entry for write-backs and SA commands
  input  logic [MERGE_ENTRIES-1:0]                 full_sel,
  output logic [SA_BITS-1:0]                       full_sa,
  output logic [ENTRY_BITS-1:0]                    full_data,

  // field update, marks the entry dirty, so select only entries that change
  input  logic [MERGE_ENTRIES-1:0]                 update_sel,
  input  logic [ENTRY_BITS-1:0]                    update_mask,
  input  logic [ENTRY_BITS-1:0]                    update_data,

  // new tag for an entry whose bank word is being read
  input  logic [MERGE_ENTRIES-1:0]                 claim_sel,
  input  logic [SA_BITS-1:0]                       claim_sa,

  // whole clean entry from the bank or from a check
  input  logic [MERGE_ENTRIES-1:0]                 load_sel,
  input  logic [SA_BITS-1:0]                       load_sa,
  input  logic [ENTRY_BITS-1:0]                    load_data,
  input  logic                                     load_check,

  // written back
  input  logic [MERGE_ENTRIES-1:0]                 clean_sel,

  // recency, checks that hit count as a use
  input  logic [MERGE_ENTRIES-1:0]                 touch,
  input  logic                                     age_tick,

  // commits to come, counted from a check of probe_sa in the cycle after its override read
  input  logic                                     check,
  input  logic [MERGE_ENTRIES-1:0]                 settle,
  input  logic [3:0]                               head_valid,
  input  logic [4*SA_BITS-1:0]                     head_sa,

  output logic [MERGE_ENTRIES-1:0]                 tag_valid,
  output logic [MERGE_ENTRIES-1:0]                 present,
  output logic [MERGE_ENTRIES-1:0]                 dirty,
  output logic [MERGE_ENTRIES-1:0]                 owed,
  output logic [MERGE_ENTRIES-1:0]                 heads,
  output logic [MERGE_ENTRIES-1:0]                 stale,
  output logic [MERGE_ENTRIES-1:0][MERGE_ENTRIES-1:0] older
);

  logic [MERGE_ENTRIES-1:0][SA_BITS-1:0]    tags;
  logic [ENTRY_BITS-1:0]                    entries [MERGE_ENTRIES];
  logic [MERGE_ENTRIES-1:0]                 ovr_match;
  logic [MERGE_ENTRIES-1:0]                 look_equal;
  logic [MERGE_ENTRIES-1:0]                 probe_equal;
  logic [MERGE_ENTRIES-1:0]                 probe_match;
  logic [MERGE_ENTRIES-1:0]                 used;
  logic [MERGE_ENTRIES-1:0]                 check_match;
  logic [MERGE_ENTRIES-1:0]                 lapsed;

  localparam int OWED_BITS = 3;

  // storage
  for (genvar e = 0; e < MERGE_ENTRIES; e++) begin : g_entry

    always_ff @(posedge clk) begin
      if (claim_sel[e]) begin
        tags[e] <= claim_sa;
      end else if (load_sel[e]) begin
        tags[e] <= load_sa;
      end
    end

    always_ff @(posedge clk) begin
      if (load_sel[e]) begin
        entries[e] <= load_data;
      end else if (update_sel[e]) begin
        entries[e] <= (entries[e] & ~update_mask) | (update_data & update_mask);
      end
    end

    // Checks whose commit or drop has not yet left the lookup stage. A check that ends in neither (ICV failure)
    // leaves its count behind, so the count is ignored once the entry has lapsed.
    logic [OWED_BITS-1:0] owed_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_count <= '0;
      end else if (claim_sel[e]) begin
        owed_count <= '0;
      end else if (load_sel[e]) begin
        owed_count <= OWED_BITS'(load_check);
      end else if (check_match[e] && !settle[e]) begin
        owed_count <= owed_count + OWED_BITS'(owed_count != '1);
      end else if (settle[e] && !check_match[e]) begin
        owed_count <= owed_count - OWED_BITS'(owed_count != '0);
      end
    end

    assign owed[e] = owed_count != '0 && !lapsed[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_valid[e] <= 1'b0;
        present[e] <= 1'b0;
        dirty[e] <= 1'b0;
      end else if (claim_sel[e]) begin
        tag_valid[e] <= 1'b1;
        present[e] <= 1'b0;
        dirty[e] <= 1'b0;
      end else if (load_sel[e]) begin
        tag_valid[e] <= 1'b1;
        present[e] <= 1'b1;
        dirty[e] <= 1'b0;
      end else if (update_sel[e]) begin
        dirty[e] <= 1'b1;
      end else if (clean_sel[e]) begin
        dirty[e] <= 1'b0;
      end
    end

  end

  // stale after two unused age ticks, lapsed after seven
  for (genvar e = 0; e < MERGE_ENTRIES; e++) begin : g_age
    logic [2:0] age;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age <= 3'd7;
      end else if (used[e]) begin
        age <= 3'd0;
      end else if (age_tick && age != 3'd7) begin
        age <= age + 3'd1;
      end
    end

    assign stale[e] = age >= 3'd2;
    assign lapsed[e] = age == 3'd7;
  end

  // least-recently-used order, one flop per pair, older[i][j] when i was used before j
  assign used = touch | ovr_match | claim_sel | load_sel;

  for (genvar i = 0; i < MERGE_ENTRIES; i++) begin : g_order_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < MERGE_ENTRIES; j++) begin : g_order_column
      logic earlier;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          earlier <= 1'b1;
        end else if (used[i] != used[j]) begin
          earlier <= used[j];
        end
      end

      assign older[i][j] = earlier;
      assign older[j][i] = !earlier;
    end
  end

  // tag compares
  always_comb begin
    for (int e = 0; e < MERGE_ENTRIES; e++) begin
      ovr_match[e] = tag_valid[e] && present[e] && tags[e] == ovr_sa;
      look_equal[e] = tags[e] == look_sa;
      look_match[e] = tag_valid[e] && present[e] && look_equal[e];
      look_hit[e] = look_match[e] && !look_mask[e];
      probe_equal[e] = tags[e] == probe_sa;
      probe_match[e] = tag_valid[e] && (probe_pick ? look_equal[e] : probe_equal[e]);
      check_match[e] = check && tag_valid[e] && present[e] && probe_equal[e];
      heads[e] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        heads[e] = heads[e] || (head_valid[s] && tag_valid[e] && tags[e] == head_sa[s*SA_BITS +: SA_BITS]);
      end
    end
  end

  assign ovr_hit = |ovr_match;
  assign probe_hit = |probe_match;

  // read ports, AND-OR over one-hot selects
  always_comb begin
    ovr_entry = '0;
    look_data = '0;
    upper_data = '0;
    full_sa = '0;
    full_data = '0;
    for (int e = 0; e < MERGE_ENTRIES; e++) begin
      ovr_entry = ovr_entry | (entries[e] & {ENTRY_BITS{ovr_match[e]}});
      look_data = look_data | (entries[e][ENTRY_ESN:0] & {(ENTRY_ESN+1){look_hit[e]}});
      upper_data = upper_data | (entries[e][ENTRY_BITS-1:ENTRY_GEN_LSB] & {(ENTRY_BITS-ENTRY_GEN_LSB){upper_sel[e]}});
      full_sa = full_sa | (tags[e] & {SA_BITS{full_sel[e]}});
      full_data = full_data | (entries[e] & {ENTRY_BITS{full_sel[e]}});
    end
  end

endmodule
