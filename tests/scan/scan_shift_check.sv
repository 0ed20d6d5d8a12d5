module scan_shift_check #(
  parameter int CHAINS = 16,
  parameter real PERIOD_NS = 40.0
) (
  output logic              clk,
  output logic              rst_n,
  output logic              test_mode,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int longest;
  int patterns;
  int seed;
  int errors;
  int checked;
  string lengths_file;
  logic [CHAINS-1:0] sent [$];

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // chain lengths in flops, one a line, from the scan definition
  initial begin
    int file;
    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "no +lengths=FILE");
    file = $fopen(lengths_file, "r");
    if (file == 0) $fatal(1, "cannot read %s", lengths_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1) $fatal(1, "%s holds fewer than %0d lengths", lengths_file, CHAINS);
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(file);
  end

  initial begin
    if (!$value$plusargs("patterns=%d", patterns)) patterns = 256;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    checked = 0;

    // reset through the test-mode bypass, then shift
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    scan_in = '0;
    repeat (3) @(posedge clk);
    #(PERIOD_NS / 4.0) rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Inputs change a quarter period after the rising edge and outputs are read a quarter period
    // before the next, as a tester strobes them.
    for (int cycle = 0; cycle < longest + patterns; cycle++) begin
      #(PERIOD_NS / 4.0);
      scan_in = $urandom();
      sent.push_back(scan_in);
      #(PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked++;
          if (scan_out[chain] !== sent[cycle - length[chain]][chain]) begin
            errors++;
            if (errors <= 20)
              $display("chain %0d: cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[cycle - length[chain]][chain]);
          end
        end
      end
      @(posedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) $display("chain %0d: %0d flops", chain, length[chain]);
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits compared", CHAINS, checked);
    end else begin
      $error("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
