`timescale 1ns/1ps

module tbims_idle_tb;

  // The period is split into whole picoseconds so that it stays exactly 8.695 ns.
  localparam real CLOCK_HIGH_NS = 4.348;
  localparam real CLOCK_LOW_NS = 4.347;
  localparam real REG_PERIOD = 40.0;
  localparam real RESET_NS = 250.0;
  localparam int READY_LIMIT = 3000;
  localparam int SETTLE_CYCLES = 16;

  localparam logic [15:0] STATUS = 16'h0008;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [63:0] out_data;
  logic out_valid;
  logic gate_out;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic tdo;
  logic [15:0] scan_out;

  // no events, the receiver ready, the TAP held in reset with tck stopped, functional mode
  tbims dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev0_time  (24'd0),
    .ev0_valid (1'b0),
    .ev1_time  (24'd0),
    .ev1_valid (1'b0),
    .ev2_time  (24'd0),
    .ev2_valid (1'b0),
    .ev3_time  (24'd0),
    .ev3_valid (1'b0),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .gate_out  (gate_out),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .tck       (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .trst_n    (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  always begin
    #CLOCK_LOW_NS clk = 1'b1;
    #CLOCK_HIGH_NS clk = 1'b0;
  end

  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  longint cycle = 0;
  always @(posedge clk)
    cycle++;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // register port, four-phase handshake on reg_clk
  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= address;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    value = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for a read of %h", address));
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("idle window failed");
    end
    $finish;
  endtask

  // outputs that must rest during the window
  task automatic check_quiet();
    if (out_valid !== 1'b0 || gate_out !== 1'b0 || reg_ack !== 1'b0 || tdo !== 1'b0)
      fail($sformatf("out_valid %b, gate_out %b, reg_ack %b, tdo %b in the idle window", out_valid, gate_out,
                     reg_ack, tdo));
  endtask

  initial begin
    string vcd_file;
    int window;
    logic [31:0] status;
    longint started;
    realtime opened;

    vcd_file = "idle.vcd";
    window = 2000;
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("cycles=%d", window));

    // core and register port resets together, released away from every clock edge
    #(RESET_NS + 3.1);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // the lanes clear their banks after reset
    started = cycle;
    do
      reg_read(STATUS, status);
    while (status[1] !== 1'b1 && cycle - started < READY_LIMIT);
    if (status[1] !== 1'b1) begin
      fail($sformatf("STATUS.LANES_READY low %0d cycles after reset", cycle - started));
      finish_bench();
    end
    $display("STATUS %h, lanes ready %0d cycles after reset", status, cycle - started);
    if (status[0] !== 1'b0 || status[2] !== 1'b0 || status[3] !== 1'b0)
      fail($sformatf("STATUS %h: running, priming or MBIST busy", status));

    // The window runs from one falling edge to another, so it holds every rising edge's activity once.
    repeat (SETTLE_CYCLES) @(negedge clk);
    opened = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    repeat (window) begin
      @(negedge clk);
      check_quiet();
    end
    $dumpflush;
    $display("IDLE_WINDOW %0d cycles, %0.3f to %0.3f ns", window, opened, $realtime);

    finish_bench();
  end

  initial begin
    int window;
    window = 2000;
    void'($value$plusargs("cycles=%d", window));
    #((window + 2 * READY_LIMIT) * (CLOCK_HIGH_NS + CLOCK_LOW_NS) + 10_000.0);
    $display("BENCH FAIL (watchdog)");
    $error("idle bench did not finish");
    $finish;
  end

endmodule
