module arw_pending_icv
  import arw_pkg::*;
(
  input  logic [3:0]              icv_valid,
  input  logic [4*ICV_BITS-1:0]   icv_data,
  input  logic [SLOT_ENTRIES-1:0] slot_waiting,
  input  logic [SLOT_ENTRIES-1:0] slot_epoch,
  output logic [SLOT_ENTRIES-1:0] slot_pass,
  output logic [SLOT_ENTRIES-1:0] slot_fail,
  output logic [2:0]              pass_count,
  output logic [2:0]              fail_count,
  output logic [2:0]              orphan_count
);

  logic [3:0]                lane_pass;
  logic [3:0]                lane_epoch;
  logic [3:0][SLOT_BITS-1:0] lane_slot;
  logic [3:0]                lane_match;
  logic [3:0]                lane_applied;

  // lane fields, stripe bits ignored
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_pass[i] = icv_data[ICV_BITS*i];
      lane_epoch[i] = icv_data[ICV_BITS*i+1];
      lane_slot[i] = icv_data[ICV_BITS*i+4 +: SLOT_BITS];
    end
  end

  // slot waiting with the same epoch
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_match[i] = 1'b0;
      for (int s = 0; s < SLOT_ENTRIES; s++) begin
        if (lane_slot[i] == SLOT_BITS'(s)) begin
          lane_match[i] = icv_valid[i] && slot_waiting[s] && (slot_epoch[s] == lane_epoch[i]);
        end
      end
    end
  end

  // lane order, a slot taken by a lower lane is gone
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_applied[i] = lane_match[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i && lane_applied[j] && (lane_slot[j] == lane_slot[i])) begin
          lane_applied[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    slot_pass = '0;
    slot_fail = '0;
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < SLOT_ENTRIES; s++) begin
        if (lane_applied[i] && (lane_slot[i] == SLOT_BITS'(s))) begin
          slot_pass[s] = slot_pass[s] || lane_pass[i];
          slot_fail[s] = slot_fail[s] || !lane_pass[i];
        end
      end
    end
  end

  always_comb begin
    pass_count = '0;
    fail_count = '0;
    orphan_count = '0;
    for (int i = 0; i < 4; i++) begin
      pass_count = pass_count + 3'(lane_applied[i] && lane_pass[i]);
      fail_count = fail_count + 3'(lane_applied[i] && !lane_pass[i]);
      orphan_count = orphan_count + 3'(icv_valid[i] && !lane_applied[i]);
    end
  end

endmodule
