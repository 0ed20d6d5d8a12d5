module atpg_pattern_tb;

  localparam int CHAINS = 16;
  int shifts;
  localparam int INPUTS = 153;
  localparam int OUTPUTS = 100;
  localparam int REPORTED = 50;
  localparam real PERIOD = 40.0;

  logic        clock = 1'b0;
  logic        reset_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // functional pins in the order of the capture file
  logic [INPUTS-1:0] inputs = '0;
  logic        ev0_valid, ev1_valid, ev2_valid, ev3_valid, out_ready, reg_req, reg_we, tdi, tms;
  logic [23:0] ev0_time, ev1_time, ev2_time, ev3_time;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  assign {ev0_valid, ev1_valid, ev2_valid, ev3_valid, out_ready, reg_req, reg_we, tdi, tms,
          ev0_time, ev1_time, ev2_time, ev3_time, reg_addr, reg_wdata} = inputs;

  wire        gate_out, out_valid, reg_ack, tdo;
  wire [63:0] out_data;
  wire [31:0] reg_rdata;
  wire [OUTPUTS-1:0] outputs = {gate_out, out_valid, reg_ack, tdo, out_data, reg_rdata};

  tbims dut (
    .clk       (clock),
    .rst_n     (reset_n),
    .ev0_time  (ev0_time),
    .ev0_valid (ev0_valid),
    .ev1_time  (ev1_time),
    .ev1_valid (ev1_valid),
    .ev2_time  (ev2_time),
    .ev2_valid (ev2_valid),
    .ev3_time  (ev3_time),
    .ev3_valid (ev3_valid),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .gate_out  (gate_out),
    .reg_clk   (clock),
    .reg_rst_n (reset_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .tck       (1'b0),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (1'b0),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  string shift_file;
  string capture_file;
  int first;
  int count;
  logic [47:0] shift_lines [];
  logic [354:0] capture_lines [];

  int mismatches = 0;
  int first_failing = -1;
  longint compared = 0;
  int pattern_now = -1;
  int skipped = 0;

  function automatic string output_name(int bit_index);
    if (bit_index == 99) return "gate_out";
    if (bit_index == 98) return "out_valid";
    if (bit_index == 97) return "reg_ack";
    if (bit_index == 96) return "tdo";
    if (bit_index >= 32) return $sformatf("out_data[%0d]", bit_index - 32);
    return $sformatf("reg_rdata[%0d]", bit_index);
  endfunction

  function automatic void mismatch(int pattern, string where, logic seen, logic expected);
    mismatches++;
    if (first_failing < 0) first_failing = pattern;
    if (mismatches <= REPORTED)
      $display("MISMATCH pattern %0d %s: %b, expected %b at %t", pattern, where, seen, expected, $time);
    if (mismatches == REPORTED) $display("further mismatches are counted, not listed");
  endfunction

  // one rising edge of clk and reg_clk, high for half a period
  task automatic pulse();
    clock = 1'b1;
    clock <= #(PERIOD / 2.0) 1'b0;
  endtask

  // load and unload, one line a cycle
  task automatic shift(int base, int checked_pattern, bit check);
    logic [47:0] line;
    for (int cycle = 0; cycle < shifts; cycle++) begin
      line = shift_lines[base + cycle];
      #(PERIOD / 2.0);
      scan_in = line[47:32];
      #(PERIOD * 3.0 / 8.0);
      if (check) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (line[chain]) begin
            compared++;
            if (scan_out[chain] !== line[16 + chain])
              mismatch(checked_pattern, $sformatf("chain %0d cycle %0d", chain, cycle), scan_out[chain],
                       line[16 + chain]);
          end
        end
      end
      #(PERIOD / 8.0);
      pulse();
    end
  endtask

  // periods A, B and C of the capture
  task automatic capture(int pattern, logic [354:0] line);
    logic [1:0] kind;
    logic [OUTPUTS-1:0] expected;
    logic [OUTPUTS-1:0] strobe;
    kind = line[354:353];
    expected = line[199:100];
    strobe = line[99:0];

    // Period A. scan_en falls 5 ns after the last shift edge rather than with it: in a netlist without
    // delays a change at the edge races the flops' SCE and the clock gates' latches.
    #(PERIOD / 8.0);
    scan_en = 1'b0;
    #(PERIOD * 3.0 / 8.0);
    inputs = line[352:200];
    #(PERIOD * 3.0 / 8.0);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (strobe[index]) begin
        compared++;
        if (outputs[index] !== expected[index])
          mismatch(pattern, {"output ", output_name(index)}, outputs[index], expected[index]);
      end
    end
    #(PERIOD / 8.0);

    // period B
    case (kind)
      2'd1: begin
        pulse();
        #(PERIOD);
      end
      2'd2: begin
        #(PERIOD / 8.0) reset_n = 1'b0;
        #(PERIOD / 2.0) reset_n = 1'b1;
        #(PERIOD * 3.0 / 8.0);
      end
      default: #(PERIOD);
    endcase

    // period C
    scan_en = 1'b1;
    #(PERIOD / 2.0);
    inputs = '0;
    #(PERIOD / 2.0);
  endtask

  task automatic read_patterns();
    int lines;
    if (!$value$plusargs("shift=%s", shift_file)) $fatal(1, "no +shift=FILE");
    if (!$value$plusargs("capture=%s", capture_file)) $fatal(1, "no +capture=FILE");
    if (!$value$plusargs("first=%d", first)) $fatal(1, "no +first=INDEX");
    if (!$value$plusargs("count=%d", count)) $fatal(1, "no +count=PATTERNS");
    if (!$value$plusargs("shifts=%d", shifts)) $fatal(1, "no +shifts=CYCLES");
    if (count < 1) $fatal(1, "+count=%0d: a slice holds at least one pattern", count);

    // One line more than expected is read and must stay unknown, so that a longer file is caught too.
    lines = (count + 1) * shifts;
    shift_lines = new[lines + 1];
    capture_lines = new[count + 1];
    $readmemb(shift_file, shift_lines);
    $readmemb(capture_file, capture_lines);
    if ($isunknown(shift_lines[lines - 1]) || !$isunknown(shift_lines[lines]))
      $fatal(1, "%s does not hold %0d lines for %0d patterns", shift_file, lines, count);
    if ($isunknown(capture_lines[count - 1]) || !$isunknown(capture_lines[count]))
      $fatal(1, "%s does not hold %0d lines", capture_file, count);

    // an unknown expected bit would pass any value under !==
    for (int index = 0; index < lines; index++)
      if ($isunknown({shift_lines[index][47:32], shift_lines[index][15:0],
                      shift_lines[index][31:16] & shift_lines[index][15:0]}))
        $fatal(1, "%s line %0d: unknown scan_in, mask or compared bit", shift_file, index + 1);
    for (int index = 0; index < count; index++)
      if ($isunknown({capture_lines[index][354:200], capture_lines[index][99:0],
                      capture_lines[index][199:100] & capture_lines[index][99:0]})
          || capture_lines[index][354:353] == 2'd3)
        $fatal(1, "%s line %0d: unknown or bad kind, input, mask or compared bit", capture_file, index + 1);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    read_patterns();
    $display("ATPG slice: patterns %0d to %0d, %s, %s", first, first + count - 1, shift_file, capture_file);

    // Nothing was captured ahead of the first load in this run, so its unload is not compared.
    for (int cycle = 0; cycle < shifts; cycle++) skipped += $countones(shift_lines[cycle][15:0]);
    if (skipped > 0) $display("note: %0d compare bits of the first load are left out", skipped);
    for (int pattern = 0; pattern < count; pattern++) begin
      pattern_now = first + pattern;
      shift(pattern * shifts, first + pattern - 1, pattern > 0);
      capture(first + pattern, capture_lines[pattern]);
    end
    shift(count * shifts, first + count - 1, 1'b1);

    if (mismatches == 0) begin
      $display("ATPG PASS: %0d patterns, %0d bits compared", count, compared);
    end else begin
      $error("ATPG FAIL: %0d mismatches, first at pattern %0d", mismatches, first_failing);
    end
    $finish;
  end

  // watchdog: the slice has a fixed length, so any overrun is a fault of the bench or the simulator
  initial begin
    wait (count > 0 && shifts > 0);
    #((count * (shifts + 3) + shifts + 2) * PERIOD);
    $fatal(1, "ATPG FAIL: watchdog at %t, last pattern applied %0d", $time, pattern_now);
  end

endmodule
