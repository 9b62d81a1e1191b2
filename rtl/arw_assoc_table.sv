module arw_assoc_table
  import arw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  sweep_done,

  // check read, address captured at edge 3
  input  logic                  check_valid,
  input  logic [1:0]            check_bank,
  input  logic [7:0]            check_word,
  output logic [ENTRY_BITS-1:0] check_rdata,

  // merge access
  input  logic                  mb_req,
  input  logic                  mb_we,
  input  logic [SA_BITS-1:0]    mb_sa,
  input  logic [ENTRY_BITS-1:0] mb_wdata,
  output logic                  mb_gnt,
  output logic [ENTRY_BITS-1:0] mb_rdata,

  // admission skips a cycle for a waiting merge request
  output logic                  starve
);

  logic                  sweep_write;
  logic [7:0]            sweep_word;
  logic                  merge_waiting;
  logic [3:0]            wait_count;
  logic [1:0]            check_bank_q;
  logic [1:0]            merge_bank_q;
  logic [3:0]            bank_ce;
  logic [3:0]            bank_we;
  logic [7:0]            bank_addr [4];
  logic [ENTRY_BITS-1:0] bank_wdata [4];
  logic [ENTRY_BITS-1:0] bank_rdata [4];

  // sweep after reset
  assign sweep_write = rst_n & ~sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_word <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_word <= sweep_word + 8'd1;
      sweep_done <= sweep_word == 8'hff;
    end
  end

  // slot arbiter
  assign mb_gnt = mb_req & sweep_done & ~(check_valid & (check_bank == mb_sa[1:0]));
  assign merge_waiting = mb_req & ~mb_gnt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      starve <= 1'b0;
    end else begin
      wait_count <= merge_waiting ? wait_count + 4'd1 : 4'd0;
      starve <= merge_waiting & (wait_count == 4'd14);
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic check_here;
    logic merge_here;

    assign check_here = check_valid & (check_bank == 2'(b));
    assign merge_here = mb_gnt & (mb_sa[1:0] == 2'(b));
    assign bank_ce[b] = sweep_write | check_here | merge_here;
    assign bank_we[b] = sweep_write | (merge_here & mb_we);

    always_comb begin
      if (sweep_write) begin
        bank_addr[b] = sweep_word;
      end else if (check_here) begin
        bank_addr[b] = check_word;
      end else begin
        bank_addr[b] = mb_sa[SA_BITS-1:2];
      end
    end

    assign bank_wdata[b] = sweep_write ? '0 : mb_wdata;

    arw_assoc_bank u_bank (
      .clk     (clk),
      .ce_in   (bank_ce[b]),
      .we_in   (bank_we[b]),
      .addr_in (bank_addr[b]),
      .wd_in   (bank_wdata[b]),
      .rd_out  (bank_rdata[b])
    );
  end

  // read data return
  always_ff @(posedge clk) begin
    if (check_valid) begin
      check_bank_q <= check_bank;
    end
    if (mb_gnt) begin
      merge_bank_q <= mb_sa[1:0];
    end
  end

  assign check_rdata = bank_rdata[check_bank_q];
  assign mb_rdata = bank_rdata[merge_bank_q];

endmodule
