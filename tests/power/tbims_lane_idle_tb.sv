`timescale 1ns/1ps

module tbims_lane_idle_tb;

  // The period is split into whole picoseconds so that it stays exactly 8.695 ns.
  localparam real CLOCK_HIGH_NS = 4.348;
  localparam real CLOCK_LOW_NS = 4.347;
  localparam real RESET_NS = 250.0;
  localparam int READY_LIMIT = 3000;
  localparam int SETTLE_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ro_valid;
  logic [8:0] ro_bin;
  logic [39:0] ro_data;
  logic ro_sat;
  logic lane_ready;
  logic stat_late;
  logic stat_sat;
  logic [1:0] bist_fail;
  logic [3:0] scan_out;

  // inputs as the top holds them when idle: lane enabled, no sequence, no readout, no MBIST
  tbims_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_time     (24'd0),
    .ev_valid    (1'b0),
    .seq_valid   (1'b0),
    .seq_chip    (9'd0),
    .seq_start   (24'd0),
    .seq_length  (24'd0),
    .seq_banks   (6'd0),
    .ro_start    (1'b0),
    .ro_bank     (1'b0),
    .clear_start (1'b0),
    .ro_valid    (ro_valid),
    .ro_bin      (ro_bin),
    .ro_data     (ro_data),
    .ro_sat      (ro_sat),
    .lane_ready  (lane_ready),
    .cfg_enable  (1'b1),
    .cfg_k_mant  (24'd0),
    .cfg_k_shift (5'd16),
    .stat_late   (stat_late),
    .stat_sat    (stat_sat),
    .bist_en     (1'b0),
    .bist_men    (1'b0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_port   (1'b0),
    .bist_addr   (9'd0),
    .bist_wdata  (1'b0),
    .bist_check  (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b0),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  always begin
    #CLOCK_LOW_NS clk = 1'b1;
    #CLOCK_HIGH_NS clk = 1'b0;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("lane idle window failed");
    end
    $finish;
  endtask

  // outputs that must rest during the window
  task automatic check_quiet();
    if (lane_ready !== 1'b1)
      fail("lane_ready low in the idle window");
    if (ro_valid !== 1'b0 || stat_late !== 1'b0 || stat_sat !== 1'b0)
      fail($sformatf("ro_valid %b, stat_late %b, stat_sat %b in the idle window", ro_valid, stat_late, stat_sat));
    if ($isunknown({ro_bin, ro_data, ro_sat, bist_fail}))
      fail("unknown readout or MBIST output in the idle window");
  endtask

  initial begin
    string vcd_file;
    int window;
    int waited;
    realtime started;

    vcd_file = "idle.vcd";
    window = 2000;
    waited = 0;
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("cycles=%d", window));

    // reset, released away from a clock edge
    #(RESET_NS + 3.1);
    if (lane_ready !== 1'b0)
      fail($sformatf("lane_ready %b in reset", lane_ready));
    rst_n = 1'b1;

    // the clear of both banks after reset
    @(negedge clk);
    while (lane_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (lane_ready !== 1'b1) begin
      fail($sformatf("lane_ready low %0d cycles after reset", waited));
      finish_bench();
    end
    $display("lane ready %0d cycles after reset", waited);
    repeat (SETTLE_CYCLES) @(negedge clk);

    // The window runs from one falling edge to another, so it holds every rising edge's activity once.
    started = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    repeat (window) begin
      @(negedge clk);
      check_quiet();
    end
    $dumpflush;
    $display("IDLE_WINDOW %0d cycles, %0.3f to %0.3f ns", window, started, $realtime);

    finish_bench();
  end

  initial begin
    int window;
    window = 2000;
    void'($value$plusargs("cycles=%d", window));
    #((window + 2 * READY_LIMIT) * (CLOCK_HIGH_NS + CLOCK_LOW_NS) + 10_000.0);
    $display("BENCH FAIL (watchdog)");
    $error("lane idle bench did not finish");
    $finish;
  end

endmodule
