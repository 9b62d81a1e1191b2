module arw_top_lookup
  import arw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // check after edge 2
  input  logic                  check_valid,
  input  logic [1:0]            check_group,
  input  logic [3:0]            fe_out_malformed,
  input  logic [4*SA_BITS-1:0]  fe_out_sa,
  input  logic [127:0]          fe_out_seq,

  // association bank read
  output logic [7:0]            check_word,
  input  logic [ENTRY_BITS-1:0] check_rdata,

  // merge buffer override and prefetch
  output logic [SA_BITS-1:0]    ovr_sa,
  input  logic                  ovr_hit,
  input  logic [ENTRY_BITS-1:0] ovr_entry,
  output logic                  pf_valid,
  output logic [SA_BITS-1:0]    pf_sa,
  output logic [ENTRY_BITS-1:0] pf_entry,

  // check after edge 3
  output logic                  read_valid,

  // entry register, edge 4
  output logic                  entry_check,
  output logic [1:0]            entry_group,
  output logic [SA_BITS-1:0]    entry_sa,
  output logic [31:0]           entry_seq,
  output logic                  entry_malformed,
  output logic [63:0]           entry_t,
  output logic [GEN_BITS-1:0]   entry_gen,
  output logic                  entry_valid,
  output logic                  entry_esn,
  output logic [7:0]            entry_window
);

  logic [SA_BITS-1:0]    front_sa;
  logic [31:0]           front_seq;
  logic                  front_malformed;
  logic [1:0]            read_group;
  logic [31:0]           read_seq;
  logic                  read_malformed;
  logic [ENTRY_BITS-1:0] entry_word;

  // front end output of group g
  assign front_sa = fe_out_sa[SA_BITS*check_group +: SA_BITS];
  assign front_seq = fe_out_seq[32*check_group +: 32];
  assign front_malformed = fe_out_malformed[check_group];
  assign check_word = front_sa[SA_BITS-1:2];

  // edge 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= check_valid;
    end
  end

  // the merge reads ovr_sa every cycle for its recency order, so it must never be unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovr_sa <= '0;
    end else if (check_valid) begin
      ovr_sa <= front_sa;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      read_group <= check_group;
      read_seq <= front_seq;
      read_malformed <= front_malformed;
    end
  end

  // edge 4
  assign entry_word = ovr_hit ? ovr_entry : check_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_check <= 1'b0;
      pf_valid <= 1'b0;
    end else begin
      entry_check <= read_valid;
      pf_valid <= read_valid & ~ovr_hit & ~read_malformed & check_rdata[ENTRY_VALID];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      entry_group <= read_group;
      entry_sa <= ovr_sa;
      entry_seq <= read_seq;
      entry_malformed <= read_malformed;
      entry_t <= entry_word[ENTRY_T_LSB +: 64];
      entry_gen <= entry_word[ENTRY_GEN_LSB +: GEN_BITS];
      entry_valid <= entry_word[ENTRY_VALID];
      entry_esn <= entry_word[ENTRY_ESN];
      entry_window <= entry_word[ENTRY_WINDOW_LSB +: 8];
      pf_sa <= ovr_sa;
      pf_entry <= check_rdata;
    end
  end

endmodule
