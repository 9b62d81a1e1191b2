module arw_clock_control (
  input  logic       clk,
  input  logic       port_rst_n,
  input  logic       core_rst_n,
  input  logic       core_ready,

  // partitions
  input  logic [3:0] front_wake,
  input  logic       icv_wake,
  input  logic [3:0] check_wake,
  input  logic [3:0] part_busy,
  input  logic [3:0] part_transfer,
  input  logic [3:0] part_direct,
  input  logic [3:0] part_next,
  output logic [3:0] part_enable,

  // merge
  input  logic       merge_wake,
  input  logic       merge_busy,
  input  logic       merge_transfer,
  input  logic       merge_direct,
  input  logic       merge_next,
  output logic       merge_enable
);

  localparam int UNITS = 5;

  logic [UNITS-1:0] wake;
  logic [UNITS-1:0] busy;
  logic [UNITS-1:0] transfer;
  logic [UNITS-1:0] next;
  logic [UNITS-1:0] enable_q;
  logic [1:0]       hold [UNITS];
  logic [UNITS-1:0] holding;
  logic             opening;

  assign wake = {merge_wake, front_wake | check_wake | {4{icv_wake}}};
  assign busy = {merge_busy, part_busy};
  assign transfer = {merge_transfer, part_transfer};
  assign next = {merge_next, part_next};

  // every gate stays open from the reset pin until all sweeps have ended
  assign opening = ~port_rst_n | ~core_ready;

  // The hold count has no enable and its nonzero flag is a register of its own, which keeps
  // the late wake and transfer inputs one gate from the enable register.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable_q <= '1;
      holding <= '0;
      for (int u = 0; u < UNITS; u++) begin
        hold[u] <= '0;
      end
    end else begin
      for (int u = 0; u < UNITS; u++) begin
        enable_q[u] <= opening | wake[u] | transfer[u] | busy[u] | holding[u] | next[u];
        holding[u] <= wake[u] | transfer[u] | (hold[u] > 2'd1);
        hold[u] <= (wake[u] | transfer[u]) ? 2'd3 : hold[u] - 2'(holding[u]);
      end
    end
  end

  // A transfer term is an output register that opens the gate in the cycle it shows a transfer. Those that nothing
  // earlier announces (merge lanes, commit credits, credit returns, the AXI port) open it directly, as *_direct, and
  // must be register outputs, so that the gate latch sees a clean level. The others come as *_next, the value that
  // their register takes at the next edge, into enable_q, which then holds them in the same cycles as their own
  // registers and keeps them off the gate's short enable path. The *_transfer inputs carry every term, direct and
  // next, for the hold count. So each enable is high in exactly the cycles in which enable_q, without the next terms,
  // or any transfer term is.
  assign part_enable = enable_q[3:0] | part_direct;
  assign merge_enable = enable_q[4] | merge_direct;

endmodule
