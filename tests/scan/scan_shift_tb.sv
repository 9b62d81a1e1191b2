`timescale 1ns/10ps

module scan_shift_tb #(
  parameter bit TOP = 0,
  parameter int CHAINS = 8,
  parameter int EXTRA_CYCLES = 200,
  parameter int MAX_CYCLES = 8192
);

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int unsigned lengths [CHAINS];
  bit          pattern [CHAINS][MAX_CYCLES];

  always #5 clk = ~clk;

  if (TOP) begin : top
    mouhoun_arw dut (
      .clk       (clk),
      .axi_clk   (clk),
      .rst_n     (1'b1),
      .axi_rst_n (1'b1),
      .scan_en   (scan_en),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end else begin : partition
    arw_partition dut (
      .clk      (clk),
      .rst_n    (1'b1),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end

  initial begin
    string       file;
    int unsigned longest;
    int unsigned cycles;
    int unsigned compared [CHAINS];
    int unsigned errors [CHAINS];
    int unsigned failed;

    if (!$value$plusargs("lengths=%s", file)) begin
      $fatal(1, "scan_shift_tb: no +lengths file");
    end
    $readmemh(file, lengths);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (lengths[i] == 0) begin
        $fatal(1, "scan_shift_tb: chain %0d has no length", i);
      end
      longest = lengths[i] > longest ? lengths[i] : longest;
      compared[i] = 0;
      errors[i] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles are more than MAX_CYCLES", cycles);
    end

    // A bit presented before edge k leaves chain i after edge k + length - 1, inverted once per flop.
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= lengths[i]) begin
          bit expected;
          expected = pattern[i][k - lengths[i]] ^ lengths[i][0];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            if (errors[i] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", i, k, scan_out[i], expected);
            end
            errors[i]++;
          end
        end
        pattern[i][k] = 1'($urandom);
        scan_in[i] = pattern[i][k];
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d length %0d: %0d bits compared, %0d wrong", i, lengths[i], compared[i], errors[i]);
      if (errors[i] != 0 || compared[i] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
