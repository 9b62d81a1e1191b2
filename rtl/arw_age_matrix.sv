module arw_age_matrix #(
  parameter int ENTRIES = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [ENTRIES-1:0] alloc,
  input  logic [ENTRIES-1:0] candidates,
  output logic [ENTRIES-1:0] youngest,
  input  logic [ENTRIES-1:0] old_candidates,
  output logic [ENTRIES-1:0] oldest
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // one bit per pair i < j, set when i was allocated before j
  logic [PAIRS-1:0]                older;
  logic [ENTRIES-1:0][ENTRIES-1:0] older_than;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i < j) begin : g_upper
        localparam int P = pair(i, j);

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            older[P] <= 1'b0;
          end else if (alloc[j]) begin
            older[P] <= 1'b1;
          end else if (alloc[i]) begin
            older[P] <= 1'b0;
          end
        end

        assign older_than[i][j] = older[P];
      end else if (i > j) begin : g_lower
        assign older_than[i][j] = !older[pair(j, i)];
      end else begin : g_diagonal
        assign older_than[i][j] = 1'b0;
      end
    end
  end

  // a candidate with no younger candidate
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      youngest[i] = candidates[i] && !(|(candidates & older_than[i]));
    end
  end

  // a candidate of the second set with no older candidate of that set
  logic [ENTRIES-1:0] row;

  always_comb begin
    row = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = old_candidates[i];
      for (int j = 0; j < ENTRIES; j++) begin
        row = older_than[j];
        if (old_candidates[j] && row[i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

endmodule
