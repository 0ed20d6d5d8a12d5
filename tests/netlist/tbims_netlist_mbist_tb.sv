`timescale 1ns/1ps

module tbims_netlist_mbist_tb;

  localparam real CLOCK_PERIOD = 8.695;
  localparam real REG_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real RESET_NS = 250.0;

  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] MBIST_RESULT = 16'h0030;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B1D_5001;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic [63:0] out_data;
  logic out_valid;
  logic gate_out;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [15:0] scan_out;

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
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  always #(CLOCK_PERIOD / 2.0) clk = ~clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  longint cycle = 0;
  always @(posedge clk)
    cycle++;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // register port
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

  // TAP: TMS and TDI change on the falling edge of TCK, TDO is taken on the rising edge
  task automatic tap_clock(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_step(bit tms_value);
    logic unused;
    tap_clock(tms_value, 1'b0, unused);
  endtask

  task automatic tap_reset();
    repeat (6)
      tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // both scans start and end in Run-Test/Idle
  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 4; i++)
      tap_clock(i == 3, code[i], captured[i]);
    tap_step(1'b1);
    tap_step(1'b0);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
  endtask

  task automatic tap_data(int length, logic [31:0] value, output logic [31:0] captured);
    captured = '0;
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < length; i++)
      tap_clock(i == length - 1, value[i], captured[i]);
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic mbist_status(output logic [13:0] status);
    logic [31:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(14, '0, captured);
    status = captured[13:0];
  endtask

  // one stuck-at fault, named by the end of the path that the SRAM model reads it at
  string fault_path = "";
  int unsigned fault_address = 9'h0A5;
  int unsigned fault_bit = 17;
  int unsigned fault_value = 0;
  int unsigned expected_fails = 0;

  initial begin
    logic [31:0] captured;
    logic [31:0] value;
    logic [13:0] status;
    longint started;

    void'($value$plusargs("fault=%s", fault_path));
    void'($value$plusargs("fault_address=%h", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    void'($value$plusargs("expected_fails=%h", expected_fails));
    tbims_sram_fault_pkg::fault_path = fault_path;
    tbims_sram_fault_pkg::fault_address = fault_address;
    tbims_sram_fault_pkg::fault_bit = fault_bit;
    tbims_sram_fault_pkg::fault_value = fault_value;
    if (fault_path.len() > 0)
      $display("fault: %s word %h bit %0d stuck at %0d", fault_path, fault_address, fault_bit, fault_value);

    // all resets together, released away from every clock edge
    #(RESET_NS + 3.1);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    tap_reset();
    tap_data(32, '0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h", captured));

    // the lanes clear their banks after reset
    started = cycle;
    do
      reg_read(STATUS, value);
    while (value[1] !== 1'b1 && cycle - started < 3000);
    if (value[1] !== 1'b1)
      fail($sformatf("STATUS.LANES_READY low after %0d cycles", cycle - started));

    tap_instruction(IR_MBIST_START);
    tap_data(1, 32'd1, captured);
    started = cycle;
    do begin
      repeat (1500) @(posedge clk);
      mbist_status(status);
    end while (status[12] !== 1'b1 && cycle - started < 40000);
    $display("MBIST_STATUS %b after %0d cycles", status, cycle - started);
    if (status[13:12] !== 2'b01)
      fail($sformatf("MBIST did not finish: busy %b, done %b", status[13], status[12]));
    if (status[11:0] !== expected_fails[11:0])
      fail($sformatf("fail bits %b, expected %b", status[11:0], expected_fails[11:0]));

    reg_read(MBIST_RESULT, value);
    $display("MBIST_RESULT %h", value);
    if (value !== (32'h0001_0000 | expected_fails[11:0]))
      fail($sformatf("MBIST_RESULT %h", value));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("netlist MBIST failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $error("netlist MBIST did not finish");
    $finish;
  end

endmodule
