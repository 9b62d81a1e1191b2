module arw_admission
  import arw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        drop_hold,
  input  logic        starve,

  // skid stage heads
  input  logic [3:0]  head_valid,
  input  logic [7:0]  head_stripe,
  input  logic [7:0]  head_bank,
  output logic [3:0]  grant,

  // credits returned by the partitions
  input  logic [11:0] wait_credit_return,
  input  logic [11:0] slot_credit_return,

  // check holding its association bank at edge 3
  output logic        check_valid,
  output logic [1:0]  check_group,
  output logic [1:0]  check_bank
);

  localparam int CREDIT_BITS = 5;

  logic [CREDIT_BITS-1:0] wait_credits [4];
  logic [CREDIT_BITS-1:0] slot_credits [4];
  logic [CREDIT_BITS-1:0] wait_next [4];
  logic [CREDIT_BITS-1:0] slot_next [4];
  logic [3:0]             stripe_open;
  logic [3:0]             take;
  logic [3:0]             request;
  logic                   admit_open;
  logic [15:0]            ahead;
  logic [15:0]            ahead_next;
  logic [1:0]             grant_group;
  logic [1:0]             grant_bank;
  logic                   admitted;
  logic                   admitted_q;
  logic [1:0]             group_q;
  logic [1:0]             bank_q;

  // requests
  assign admit_open = core_ready & ~drop_hold & ~starve;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      request[g] = admit_open & head_valid[g] & stripe_open[head_stripe[2*g +: 2]];
    end
  end

  // Round robin, least recently admitted first, from a registered priority
  // matrix: ahead[4g + j] is set when group j goes before group g. This keeps
  // the grant two gates behind the requests, because it leaves for partition
  // g in the same cycle. The admitted group goes behind every other group and
  // the others keep their order, so a head that waits for its stripe's credit
  // is passed at most once by each other group.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      grant[g] = request[g] & ~(|(request & ahead[4*g +: 4]));
    end
  end

  // The whole matrix is written every cycle. Written bit by bit, synthesis gave its registers clock gates whose
  // enables folded to constant 1, and such a gate passes no rising edge in the timer.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 4; j++) begin
        ahead_next[4*g + j] = (j != g) && (grant[g] || (ahead[4*g + j] && !grant[j]));
      end
    end
  end

  always_comb begin
    grant_group = '0;
    grant_bank = '0;
    for (int g = 0; g < 4; g++) begin
      if (grant[g]) begin
        grant_group = 2'(g);
        grant_bank = head_bank[2*g +: 2];
      end
    end
  end

  assign admitted = |grant;

  // credit counters
  always_comb begin
    take = '0;
    for (int g = 0; g < 4; g++) begin
      if (grant[g]) begin
        take[head_stripe[2*g +: 2]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wait_next[s] = wait_credits[s] + CREDIT_BITS'(wait_credit_return[3*s +: 3]) - CREDIT_BITS'(take[s]);
      slot_next[s] = slot_credits[s] + CREDIT_BITS'(slot_credit_return[3*s +: 3]) - CREDIT_BITS'(take[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        wait_credits[s] <= CREDIT_BITS'(PENDING_ENTRIES);
        slot_credits[s] <= CREDIT_BITS'(SLOT_ENTRIES);
      end
      stripe_open <= '1;
      for (int g = 0; g < 4; g++) begin
        for (int j = 0; j < 4; j++) begin
          ahead[4*g + j] <= j < g;
        end
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        wait_credits[s] <= wait_next[s];
        slot_credits[s] <= slot_next[s];
        stripe_open[s] <= (wait_next[s] != '0) & (slot_next[s] != '0);
      end
      ahead <= ahead_next;
    end
  end

  // group and bank of the check, edges 1 and 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted_q <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      admitted_q <= admitted;
      check_valid <= admitted_q;
    end
  end

  always_ff @(posedge clk) begin
    group_q <= grant_group;
    bank_q <= grant_bank;
    check_group <= group_q;
    check_bank <= bank_q;
  end

endmodule
