module arw_stripe_ctrl
  import arw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // check
  input  logic                 chk_valid,
  input  logic [SA_BITS-1:0]   chk_sa,
  input  logic [5:0]           chk_bit_index,
  input  logic [2:0]           chk_class,
  output logic                 chk_bit,

  // stripe operations
  input  logic                 op_valid,
  input  logic [SA_BITS-1:0]   op_sa,
  input  logic                 op_clear_all,
  input  logic [5:0]           op_clear_from,
  input  logic [6:0]           op_clear_count,
  input  logic                 op_set,
  input  logic [5:0]           op_set_bit,
  input  logic                 op_free,
  input  logic [SLOT_BITS-1:0] op_free_slot,

  // slot release and status
  output logic                 free_valid,
  output logic [SLOT_BITS-1:0] free_slot,
  output logic                 op_credit,
  output logic                 busy,
  output logic                 ready
);

  localparam int BANKS = 4;

  // operation stage
  logic                 stage_valid;
  logic [SA_BITS-1:0]   stage_sa;
  logic                 stage_clear_all;
  logic [5:0]           stage_clear_from;
  logic [5:0]           stage_clear_end;
  logic                 stage_clear_wrap;
  logic                 stage_set;
  logic [5:0]           stage_set_bit;
  logic                 stage_nop;
  logic                 stage_free;
  logic [SLOT_BITS-1:0] stage_free_slot;
  logic [6:0]           clear_end_sum;

  assign clear_end_sum = {1'b0, op_clear_from} + {1'b0, op_clear_count[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_free <= 1'b0;
      stage_free_slot <= '0;
    end else begin
      stage_valid <= op_valid;
      stage_free <= op_valid & op_free;
      if (op_valid) begin
        stage_free_slot <= op_free_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      stage_sa <= op_sa;
      stage_clear_all <= op_clear_all | op_clear_count[6];
      stage_clear_from <= op_clear_from;
      stage_clear_end <= clear_end_sum[5:0];
      stage_clear_wrap <= clear_end_sum[6];
      stage_set <= op_set;
      stage_set_bit <= op_set_bit;
      stage_nop <= ~op_clear_all & (op_clear_count == 7'd0) & ~op_set;
    end
  end

  assign free_valid = stage_free;
  assign free_slot = stage_free_slot;

  // operation queue
  logic                    pop;
  logic                    head_valid;
  logic [SA_BITS-1:0]      head_sa;
  logic                    head_nop;
  logic [63:0]             head_touch;
  logic [63:0]             head_set;
  logic                    queue_not_empty;
  logic                    queue_fwd_touch;
  logic                    queue_fwd_set;

  arw_op_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (stage_valid),
    .in_sa         (stage_sa),
    .in_clear_all  (stage_clear_all),
    .in_clear_from (stage_clear_from),
    .in_clear_end  (stage_clear_end),
    .in_clear_wrap (stage_clear_wrap),
    .in_set        (stage_set),
    .in_set_bit    (stage_set_bit),
    .in_nop        (stage_nop),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_sa       (head_sa),
    .head_nop      (head_nop),
    .head_touch    (head_touch),
    .head_set      (head_set),
    .not_empty     (queue_not_empty),
    .chk_sa        (chk_sa),
    .chk_bit_index (chk_bit_index),
    .fwd_touch     (queue_fwd_touch),
    .fwd_set       (queue_fwd_set)
  );

  // write buffer
  // the head waits for a free entry even when it would merge, which keeps
  // the hit compare off the queue shift path.
  logic                          buffer_has_free;
  logic                          buffer_not_empty;
  logic                          pick_valid;
  logic [2:0]                    pick_entry;
  logic [SA_BITS-1:0]            pick_sa;
  logic [63:0]                   read_touch;
  logic [63:0]                   read_set;
  logic                          read_merge;
  logic [WRITE_BUFFER_WORDS-1:0] buffer_fwd_touch;
  logic [WRITE_BUFFER_WORDS-1:0] buffer_fwd_set;
  logic                          sweeping;
  logic [7:0]                    sweep_word;

  logic                          read_valid;
  logic [2:0]                    read_entry;
  logic [1:0]                    read_bank;
  logic [7:0]                    read_word;
  logic                          read_go;
  logic                          write_valid;
  logic [2:0]                    write_entry;
  logic [1:0]                    write_bank;
  logic [7:0]                    write_word;
  logic [63:0]                   write_touch;
  logic [63:0]                   write_set;
  logic                          write_stale;
  logic                          write_go;

  assign pop = head_valid & (head_nop | buffer_has_free);

  arw_write_buffer u_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .op_valid         (pop & ~head_nop),
    .op_sa            (head_sa),
    .op_touch         (head_touch),
    .op_set           (head_set),
    .has_free         (buffer_has_free),
    .not_empty        (buffer_not_empty),
    .pick_enable      (~sweeping),
    .skip_bank_valid  (read_valid),
    .skip_bank        (read_bank),
    .skip_entry_valid (write_valid),
    .skip_entry       (write_entry),
    .pick_valid       (pick_valid),
    .pick_entry       (pick_entry),
    .pick_sa          (pick_sa),
    .read_entry       (read_entry),
    .read_touch       (read_touch),
    .read_set         (read_set),
    .read_merge       (read_merge),
    .free_entry       (write_entry),
    .free_done        (write_go & ~write_stale),
    .chk_sa           (chk_sa),
    .chk_bit_index    (chk_bit_index),
    .fwd_touch        (buffer_fwd_touch),
    .fwd_set          (buffer_fwd_set)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_credit <= 1'b0;
    end else begin
      op_credit <= pop;
    end
  end

  // bank slots
  // a window check owns its bank at edge 7. A write-back reads in one free
  // slot and writes in the next, and is dropped and retried when a check
  // takes the second slot.
  logic             check_read;
  logic [BANKS-1:0] check_hold;

  assign check_read = chk_valid & (chk_class == CLASS_WINDOW);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      check_hold[b] = check_read & (chk_sa[1:0] == 2'(b));
    end
  end

  assign write_go = write_valid & ~check_hold[write_bank] & ~sweeping;
  assign read_go = read_valid & ~check_hold[read_bank] & ~(write_go & (write_bank == read_bank)) & ~sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid & ~sweeping;
      write_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_entry <= pick_entry;
      read_bank <= pick_sa[1:0];
      read_word <= pick_sa[SA_BITS-1:2];
    end
    if (read_go) begin
      write_entry <= read_entry;
      write_bank <= read_bank;
      write_word <= read_word;
      write_touch <= read_touch;
      write_set <= read_set;
      write_stale <= read_merge;
    end
  end

  // sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_word <= '0;
      ready <= 1'b0;
    end else if (sweeping && !check_read) begin
      sweep_word <= sweep_word + 8'd1;
      if (sweep_word == 8'(SWEEP_WORDS - 1)) begin
        sweeping <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // banks
  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_we;
  logic [7:0]       bank_addr [BANKS];
  logic [63:0]      bank_wdata;
  logic [63:0]      bank_rdata [BANKS];
  logic [63:0]      write_old;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic sweep_here;
      logic write_here;
      logic read_here;
      sweep_here = sweeping & rst_n & ~check_hold[b];
      write_here = write_go & (write_bank == 2'(b));
      read_here = read_go & (read_bank == 2'(b));
      bank_ce[b] = check_hold[b] | sweep_here | write_here | read_here;
      bank_we[b] = sweep_here | write_here;
      if (check_hold[b]) begin
        bank_addr[b] = chk_sa[SA_BITS-1:2];
      end else if (sweeping) begin
        bank_addr[b] = sweep_word;
      end else if (write_here) begin
        bank_addr[b] = write_word;
      end else begin
        bank_addr[b] = read_word;
      end
    end
  end

  assign write_old = bank_rdata[write_bank];
  assign bank_wdata = sweeping ? 64'd0 : ((write_old & ~write_touch) | write_set);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    arw_window_bank u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // forwarding
  // terms are taken before edge 7 and include the operation that enters the
  // queue at edge 7. A head that moves into the buffer at edge 7 keeps its
  // order, and no write-back frees an entry of the checked bank at edge 7, so
  // the terms hold for the cycle before edge 8.
  logic                          fwd_read;
  logic                          fwd_queue_touch;
  logic                          fwd_queue_set;
  logic [WRITE_BUFFER_WORDS-1:0] fwd_buffer_touch;
  logic [WRITE_BUFFER_WORDS-1:0] fwd_buffer_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_read <= 1'b0;
    end else begin
      fwd_read <= check_read;
    end
  end

  always_ff @(posedge clk) begin
    if (check_read) begin
      fwd_queue_touch <= queue_fwd_touch;
      fwd_queue_set <= queue_fwd_set;
      fwd_buffer_touch <= buffer_fwd_touch;
      fwd_buffer_set <= buffer_fwd_set;
    end
  end

  // word select
  // one-hot selects per bank leave two AND-OR levels after the SRAM output
  // and keep every select net at a fanout of eight.
  logic [7:0] select_low [BANKS];
  logic [7:0] select_high [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      select_low[b] <= check_hold[b] ? (8'd1 << chk_bit_index[2:0]) : 8'd0;
      if (!rst_n) begin
        select_high[b] <= '0;
      end else begin
        select_high[b] <= check_hold[b] ? (8'd1 << chk_bit_index[5:3]) : 8'd0;
      end
    end
  end

  logic [8*BANKS-1:0] group_bit;
  logic [8*BANKS-1:0] group_select;
  logic               bank_bit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int h = 0; h < 8; h++) begin
        group_bit[8*b+h] = |(select_low[b] & bank_rdata[b][8*h+:8]);
        group_select[8*b+h] = select_high[b][h];
      end
    end
  end

  assign bank_bit = |(group_select & group_bit);

  logic forward_hit;
  logic forward_value;

  assign forward_hit = fwd_read & (fwd_queue_touch | (|fwd_buffer_touch));
  assign forward_value = fwd_queue_touch ? fwd_queue_set : (|fwd_buffer_set);
  assign chk_bit = forward_hit ? forward_value : bank_bit;

  // status
  assign busy = op_valid | stage_valid | queue_not_empty | buffer_not_empty | read_valid | write_valid
              | chk_valid | fwd_read | sweeping | op_credit;

endmodule
