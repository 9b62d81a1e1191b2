`timescale 1ps / 1ps

module inference_tb;

  import arw_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        entry_check;
  logic [31:0] entry_seq;
  logic        entry_malformed;
  logic [63:0] entry_t;
  logic        entry_valid;
  logic        entry_esn;
  logic [7:0]  entry_window;
  logic        check_valid;
  logic [1:0]  check_group;
  logic [9:0]  check_sa;
  logic [7:0]  check_gen;
  logic [63:0] check_esn;
  logic [2:0]  check_class;
  int          errors;

  arw_inference dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .entry_check     (entry_check),
    .entry_group     (2'd1),
    .entry_sa        (10'd3),
    .entry_seq       (entry_seq),
    .entry_malformed (entry_malformed),
    .entry_t         (entry_t),
    .entry_gen       (8'd7),
    .entry_valid     (entry_valid),
    .entry_esn       (entry_esn),
    .entry_window    (entry_window),
    .check_valid     (check_valid),
    .check_group     (check_group),
    .check_sa        (check_sa),
    .check_gen       (check_gen),
    .check_esn       (check_esn),
    .check_class     (check_class)
  );

  // RFC 4303 Appendix A, written directly on 64-bit numbers
  task automatic reference(output logic [63:0] esn, output logic [2:0] class_out);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] window;
    logic [31:0] seq_high;
    logic        negative;

    low = entry_t[31:0];
    high = entry_t[63:32];
    window = {24'd0, entry_window} + 32'd1;
    negative = 1'b0;
    if (entry_malformed) begin
      esn = {32'd0, entry_seq};
      class_out = CLASS_MALFORMED;
      return;
    end
    if (!entry_valid) begin
      esn = {32'd0, entry_seq};
      class_out = CLASS_SA_INVALID;
      return;
    end
    if (!entry_esn) begin
      esn = {32'd0, entry_seq};
      if (entry_seq == 32'd0) class_out = CLASS_TOO_OLD;
      else if (entry_seq > low) class_out = CLASS_AHEAD;
      else if (low - entry_seq < window) class_out = CLASS_WINDOW;
      else class_out = CLASS_TOO_OLD;
      return;
    end
    if (low >= window - 32'd1) begin
      seq_high = entry_seq >= low - window + 32'd1 ? high : high + 32'd1;
    end else if (entry_seq >= low - window + 32'd1) begin
      negative = high == 32'd0;
      seq_high = negative ? high : high - 32'd1;
    end else begin
      seq_high = high;
    end
    esn = {seq_high, entry_seq};
    if (negative || esn == 64'd0) class_out = CLASS_TOO_OLD;
    else if (esn > entry_t) class_out = CLASS_AHEAD;
    else if (entry_t - esn < {32'd0, window}) class_out = CLASS_WINDOW;
    else class_out = CLASS_TOO_OLD;
  endtask

  function automatic logic [31:0] near(input logic [31:0] base);
    case ($urandom_range(0, 3))
      0: return base + 32'($urandom_range(0, 300)) - 32'd150;
      1: return base - 32'($urandom_range(0, 300));
      2: return 32'($urandom_range(0, 300)) - 32'd150;
      default: return $urandom;
    endcase
  endfunction

  initial begin
    logic [63:0] esn;
    logic [2:0]  class_expected;
    int          count [5];

    clk = 1'b0;
    rst_n = 1'b0;
    entry_check = 1'b0;
    errors = 0;
    for (int k = 0; k < 5; k++) count[k] = 0;
    #10 clk = 1'b1;
    #10 clk = 1'b0;
    rst_n = 1'b1;
    for (int n = 0; n < 200000; n++) begin
      logic [31:0] high;

      case ($urandom_range(0, 3))
        0: high = 32'd0;
        1: high = 32'hffff_ffff;
        2: high = 32'($urandom_range(0, 3));
        default: high = $urandom;
      endcase
      entry_t = {high, near(32'd0)};
      if ($urandom_range(0, 1) == 1) entry_t[31:0] = $urandom;
      entry_window = $urandom_range(0, 3) == 0 ? 8'd255 : 8'($urandom);
      entry_seq = near(entry_t[31:0]);
      entry_malformed = $urandom_range(0, 50) == 0;
      entry_valid = $urandom_range(0, 50) != 0;
      entry_esn = $urandom_range(0, 4) != 0;
      entry_check = 1'b1;
      #10 clk = 1'b1;
      #10 clk = 1'b0;
      reference(esn, class_expected);
      count[class_expected]++;
      if (!check_valid || check_esn !== esn || check_class !== class_expected || check_gen !== 8'd7 || check_sa !== 10'd3 || check_group !== 2'd1) begin
        if (errors < 10) begin
          $display("error: t %h w %0d seq %h esn_on %b: got %h class %0d, expected %h class %0d",
                   entry_t, entry_window, entry_seq, entry_esn, check_esn, check_class, esn, class_expected);
        end
        errors++;
      end
    end
    $display("classes ahead %0d window %0d too_old %0d sa_invalid %0d malformed %0d",
             count[0], count[1], count[2], count[3], count[4]);
    if (errors == 0) begin
      $display("PASS: inference");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
