`timescale 1ns/1ps

`ifndef CROSSINGS_DESIGN
`define CROSSINGS_DESIGN tbims
`endif

module tbims_crossings_tb;

  // reg_clk and tck are whole multiples of the clk period, so that every access and every TAP
  // read meets the same clock phases and two runs of one access can be compared edge for edge
  localparam realtime PERIOD = 8.696;
  localparam realtime REG_PERIOD = 5 * PERIOD;
  localparam realtime TCK_PERIOD = 6 * PERIOD;
  localparam realtime RESET_NS = 250.0;
  localparam int REG_TIMEOUT = 200;

  // The reset reaches one bit every STEP. The last early bit changes GAP before the edge, the first
  // late one GAP after it, and the reset pin falls GAP after the last bit.
  localparam realtime STEP = 0.01;
  localparam realtime GAP = 0.05;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] TIME_FINE = 16'h0014;
  localparam logic [15:0] TIME_OFFSET = 16'h0018;
  localparam logic [15:0] TAU_RATIO = 16'h001C;
  localparam logic [15:0] LANE_ENABLE = 16'h0020;
  localparam logic [15:0] SAT_COUNT = 16'h002C;
  localparam logic [15:0] MBIST_RESULT = 16'h0030;
  localparam int REGISTERS = 14;
  localparam string REGISTER_NAMES [REGISTERS] = '{"ID", "CONTROL", "STATUS", "CHIP_LEN", "FRAME_SEQS",
    "TIME_FINE", "TIME_OFFSET", "TAU_RATIO", "LANE_ENABLE", "FRAME_COUNT", "LATE_COUNT", "SAT_COUNT",
    "MBIST_RESULT", "DECONV_CYCLES"};
  localparam logic [31:0] ID_VALUE = 32'h7B1D_0100;
  localparam logic [23:0] TAU_VALUE = 24'h5A_C3A5;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B1D_5001;

  // MBIST fault of the TAP cases: bit 17 of word 0x0A5 of lane 2, bank 1 stuck at 0, fail bit 5
  localparam string FAULT_PATH = "u_lane2.u_bank1.u_macro.read_word";
  localparam int FAULT_FAIL_BIT = 5;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] out_data;
  logic out_valid;
  logic gate_out;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic trst_n = 1'b0;
  logic [15:0] scan_out;

  `CROSSINGS_DESIGN dut (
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
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // clocks
  initial forever #(PERIOD / 2) clk = ~clk;

  initial begin
    #(0.75 * PERIOD);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  initial begin
    #(0.25 * PERIOD);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  // verdict and cases
  string model_name = "";
  string case_name = "";
  int errors = 0;
  int case_errors = 0;
  int cases = 0;
  int failed_cases = 0;
  bit debug = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR at %0.3f ns: %s %s: %s", $realtime, model_name, case_name, message);
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
    case_errors = errors;
    cases++;
  endfunction

  function automatic void end_case();
    if (errors == case_errors) begin
      $display("CASE %s %s: pass", model_name, case_name);
    end else begin
      failed_cases++;
      $display("CASE %s %s: FAIL (%0d errors)", model_name, case_name, errors - case_errors);
    end
    case_name = "";
  endfunction

  task automatic finish_bench();
    $display("MODEL %s: %0d cases, %0d failed", model_name, cases, failed_cases);
    if (errors == 0 && cases > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("crossing model %s failed", model_name);
    end
    $finish;
  endtask

  // a skew instant already passed is a fault of the bench
  task automatic wait_until(realtime moment);
    if (moment < $realtime)
      fail($sformatf("skew instant %0.3f ns already passed", moment));
    else
      #(moment - $realtime);
  endtask

  // register port master
  typedef enum int {
    ACCESS_DONE,
    ACCESS_ABANDONED,
    ACCESS_HUNG
  } outcome_t;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output outcome_t outcome);
    int waited;
    string what;
    what = $sformatf("%s of %h", write ? "write" : "read", address);
    value = 'x;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && reg_rst_n === 1'b1 && waited < REG_TIMEOUT);
    if (reg_rst_n !== 1'b1) begin
      reg_req <= 1'b0;
      outcome = ACCESS_ABANDONED;
      return;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the %s within %0d reg_clk periods: the port hangs", what, REG_TIMEOUT));
      reg_req <= 1'b0;
      outcome = ACCESS_HUNG;
      return;
    end
    value = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && reg_rst_n === 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0 && reg_rst_n === 1'b1) begin
      fail($sformatf("reg_ack stays high after reg_req fell for the %s: the port hangs", what));
      outcome = ACCESS_HUNG;
      return;
    end
    outcome = ACCESS_DONE;
  endtask

  task automatic pulse_register_reset();
    reg_rst_n = 1'b0;
    #(RESET_NS);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
  endtask

  // An access outside the skew must complete. A hung port is freed with reg_rst_n for the next case.
  task automatic reg_plain(input bit write, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] value);
    outcome_t outcome;
    reg_access(write, address, data, value, outcome);
    if (outcome != ACCESS_DONE) begin
      fail($sformatf("the port does not work: %s of %h ended %s", write ? "write" : "read", address,
                     outcome.name()));
      pulse_register_reset();
    end else if ($isunknown(value)) begin
      fail($sformatf("reg_rdata of %h unknown while reg_ack is high", address));
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    reg_plain(1'b1, address, data, value);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    reg_plain(1'b0, address, '0, value);
  endtask

  task automatic check_port();
    logic [31:0] value;
    reg_read(ID, value);
    if (!$isunknown(value) && value !== ID_VALUE)
      fail($sformatf("ID reads %h after the case", value));
  endtask

  task automatic read_registers(output logic [31:0] values [REGISTERS]);
    for (int i = 0; i < REGISTERS; i++)
      reg_read(16'(4 * i), values[i]);
  endtask

  task automatic wait_lanes_ready();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      repeat (100) @(posedge clk);
      reg_read(STATUS, value);
      tries++;
    end while (value[1] !== 1'b1 && tries < 40);
    if (value[1] !== 1'b1)
      fail("STATUS.LANES_READY stays low after the core reset");
  endtask

  // one acknowledge a request, none in reset
  bit request_seen = 1'b0;
  logic ack_before = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_req === 1'b1)
      request_seen = 1'b1;
    if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
      if (!request_seen)
        fail("reg_ack rose again with no new request: an access acknowledged twice");
      request_seen = 1'b0;
    end
    if (reg_rst_n === 1'b0 && reg_ack !== 1'b0)
      fail("reg_ack not low while reg_rst_n is low");
    ack_before = reg_ack;
  end

  // TMS and TDI change on the falling edge of tck and TDO is taken on the rising edge
  task automatic tap_clock(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_step(bit tms_value);
    logic value;
    tap_clock(tms_value, 1'b0, value);
  endtask

  task automatic tap_reset();
    repeat (6)
      tap_step(1'b1);
    tap_step(1'b0);
  endtask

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

  // from Run-Test/Idle, Capture-DR is taken at the third rising edge of tck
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

  task automatic check_idcode();
    logic [31:0] captured;
    tap_instruction(IR_IDCODE);
    tap_data(32, 32'hA5A5_5A5A, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h after the case", captured));
  endtask

  task automatic read_mbist_status(output logic [13:0] status);
    logic [31:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(14, '0, captured);
    status = captured[13:0];
  endtask

  // A bit is affected where a probe saw the reset change it, and it then takes the value that the
  // reset gave it.
  logic [63:0] effect_mask;
  logic [63:0] effect_value;

  task automatic learn_effect(int width, logic [63:0] held [$], logic [63:0] during [$], string what);
    logic [63:0] mask;
    logic [63:0] value;
    mask = '0;
    value = '0;
    foreach (held[p]) begin
      for (int i = 0; i < width; i++) begin
        if ($isunknown(held[p][i]) || $isunknown(during[p][i])) begin
          fail($sformatf("probe %0d of %s: bit %0d unknown (held %b, in reset %b)", p, what, i, held[p][i],
                         during[p][i]));
        end else if (held[p][i] !== during[p][i]) begin
          if (mask[i] && value[i] !== during[p][i])
            fail($sformatf("probes of %s: the reset gives bit %0d two values", what, i));
          mask[i] = 1'b1;
          value[i] = during[p][i];
        end
      end
    end
    effect_mask = mask;
    effect_value = value;
    $display("PROBE %s: the reset changes %0d of %0d bits, mask %h, to %h", what, $countones(mask), width, mask,
             value);
  endtask

  // The forces follow forced_value, a static copy, because a force takes no automatic variable.
  // A signal with no affected bit is left alone.
  typedef enum int {
    FIELDS,
    READ_DATA,
    STATUS_SOURCES
  } target_t;

  logic [63:0] forced_value;

  function automatic logic [63:0] target_value(target_t target);
    case (target)
      FIELDS:         return 64'({dut.u_reg_front.write, dut.u_reg_front.address, dut.u_reg_front.wdata});
      READ_DATA:      return 64'(dut.u_regs.rdata);
      STATUS_SOURCES: return 64'({dut.u_mbist.busy, dut.u_mbist.done, dut.dp_bist_fail_q, dut.lane_bist_fail_q});
      default:        return 'x;
    endcase
  endfunction

  task automatic force_target(target_t target);
    case (target)
      FIELDS: begin
        if (effect_mask[38])
          force dut.u_reg_front.write = forced_value[38];
        if (|effect_mask[37:24])
          force dut.u_reg_front.address = forced_value[37:24];
        if (|effect_mask[23:0])
          force dut.u_reg_front.wdata = forced_value[23:0];
      end
      READ_DATA: begin
        if (|effect_mask[31:0])
          force dut.u_regs.rdata = forced_value[31:0];
      end
      STATUS_SOURCES: begin
        if (effect_mask[13])
          force dut.u_mbist.busy = forced_value[13];
        if (effect_mask[12])
          force dut.u_mbist.done = forced_value[12];
        if (|effect_mask[11:8])
          force dut.dp_bist_fail_q = forced_value[11:8];
        if (|effect_mask[7:0])
          force dut.lane_bist_fail_q = forced_value[7:0];
      end
      default: ;
    endcase
  endtask

  // The forced value stays after the release until the design assigns again, and by then the
  // reset pin holds every affected bit at the value that was forced.
  task automatic release_target(target_t target);
    case (target)
      FIELDS: begin
        release dut.u_reg_front.write;
        release dut.u_reg_front.address;
        release dut.u_reg_front.wdata;
      end
      READ_DATA: begin
        release dut.u_regs.rdata;
      end
      STATUS_SOURCES: begin
        release dut.u_mbist.busy;
        release dut.u_mbist.done;
        release dut.dp_bist_fail_q;
        release dut.lane_bist_fail_q;
      end
      default: ;
    endcase
  endtask

  // The reset's effect reaches the bits of early one at a time before the edge and the others
  // one at a time after it. Returns at the instant for the reset pin.
  task automatic stagger(target_t target, logic [63:0] early, realtime clock_edge);
    int early_bits [$];
    int late_bits [$];
    for (int i = 0; i < 64; i++)
      if (effect_mask[i]) begin
        if (early[i])
          early_bits.push_back(i);
        else
          late_bits.push_back(i);
      end
    wait_until(clock_edge - GAP - STEP * early_bits.size());
    forced_value = target_value(target);
    force_target(target);
    foreach (early_bits[k]) begin
      #(STEP);
      forced_value[early_bits[k]] = effect_value[early_bits[k]];
    end
    wait_until(clock_edge + GAP);
    foreach (late_bits[k]) begin
      forced_value[late_bits[k]] = effect_value[late_bits[k]];
      #(STEP);
    end
    #(GAP);
    if (debug)
      $display("%0.3f ns: %0d bits before the edge at %0.3f ns, %0d after", $realtime, early_bits.size(),
               clock_edge, late_bits.size());
  endtask

  // the clk edge that ends the cycle in which tbims_regs takes an access
  task automatic wait_access_cycle(output realtime clock_edge, output bit found);
    found = 1'b0;
    repeat (400) begin
      @(posedge clk);
      clock_edge = $realtime + PERIOD;
      #(0.1);
      if (dut.u_regs.request_sync === 1'b1 && dut.u_regs.ack === 1'b0) begin
        found = 1'b1;
        return;
      end
    end
    fail("tbims_regs took no access");
  endtask

  // the reg_clk edge at which the front end, waiting with the synchronized acknowledge, completes
  task automatic wait_completing_edge(output realtime clock_edge, output int edges, output bit found);
    found = 1'b0;
    edges = 0;
    repeat (REG_TIMEOUT) begin
      @(posedge reg_clk);
      edges++;
      clock_edge = $realtime + REG_PERIOD;
      #(0.1);
      if (dut.u_reg_front.request === 1'b1 && dut.u_reg_front.ack_sync === 1'b1) begin
        found = 1'b1;
        return;
      end
    end
    fail("the front end never waited with the acknowledge");
  endtask

  task automatic power_up();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    #(RESET_NS + PERIOD * 0.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    tap_reset();
    wait_lanes_ready();
  endtask

  // reg_rst_n alone in the core's access cycle

  function automatic logic [38:0] fields(bit write, logic [13:0] address, logic [23:0] wdata);
    return {write, address, wdata};
  endfunction

  // STATUS but its RUNNING bit, the frame and event counters and DECONV_CYCLES
  function automatic bit moves_while_running(int index);
    return index inside {2, 9, 10, 11, 13};
  endfunction

  task automatic register_reset_case(string name, logic [15:0] address, logic [23:0] data,
                                     logic [23:0] written, logic [38:0] early, bit running);
    logic [31:0] values_before [REGISTERS];
    logic [31:0] values_after [REGISTERS];
    logic [31:0] value;
    outcome_t outcome;
    realtime clock_edge;
    bit found;
    bit restored;
    int target;
    begin_case(name);
    target = address / 4;
    read_registers(values_before);
    fork
      reg_access(1'b1, address, 32'(data), value, outcome);
      begin
        wait_access_cycle(clock_edge, found);
        if (found) begin
          stagger(FIELDS, 64'(early), clock_edge);
          reg_rst_n = 1'b0;
          #(GAP);
          release_target(FIELDS);
          #(RESET_NS);
          reg_rst_n = 1'b1;
        end
      end
    join
    repeat (3) @(posedge reg_clk);

    // the core took the request, so the write is whole and nothing else moved
    read_registers(values_after);
    for (int i = 0; i < REGISTERS; i++) begin
      if (i == target) begin
        if (values_after[i] !== 32'(written))
          fail($sformatf("%s reads %h, not the %h written (was %h)", REGISTER_NAMES[i], values_after[i], written,
                         values_before[i]));
      end else if (running && moves_while_running(i)) begin
        if (i == 2 && values_after[i][0] !== values_before[i][0])
          fail($sformatf("STATUS.RUNNING %b, was %b", values_after[i][0], values_before[i][0]));
      end else if (values_after[i] !== values_before[i]) begin
        fail($sformatf("%s reads %h, was %h", REGISTER_NAMES[i], values_after[i], values_before[i]));
      end
    end

    // put back what moved, and let a started or stopped acquisition settle before the next case
    restored = 1'b0;
    for (int i = 0; i < REGISTERS; i++)
      if (values_after[i] !== values_before[i] && i inside {1, 3, 4, 5, 6, 7, 8}) begin
        reg_write(16'(4 * i), values_before[i]);
        restored = 1'b1;
      end
    if (restored)
      wait_lanes_ready();
    check_port();
    end_case();
  endtask

  task automatic run_register_reset();
    logic [63:0] held [$];
    logic [63:0] during [$];
    logic [31:0] value;
    model_name = "register_reset";

    // probe with every pin high, then with every pin low
    begin_case("probe");
    for (int p = 0; p < 2; p++) begin
      if (p == 0)
        reg_write(16'hFFFC, 32'hFFFF_FFFF);
      else
        reg_read(ID, value);
      repeat (4) @(posedge reg_clk);
      held.push_back(target_value(FIELDS));
      reg_rst_n = 1'b0;
      #(RESET_NS / 2);
      during.push_back(target_value(FIELDS));
      #(RESET_NS / 2);
      reg_rst_n = 1'b1;
      repeat (3) @(posedge reg_clk);
    end
    learn_effect(39, held, during, "register_reset request fields {write, address[13:0], wdata[23:0]}");
    end_case();

    // split patterns, given as the fields reset before the edge
    register_reset_case("tau_ratio_to_control", TAU_RATIO, 24'h3C_5A5B, 24'h3C_5A5B, fields(0, 14'h0006, 0), 0);
    register_reset_case("sat_count_to_lane_enable", SAT_COUNT, 24'h00_0005, 24'h00_0000, fields(0, 14'h0003, 0), 0);
    register_reset_case("tau_ratio_data_split", TAU_RATIO, 24'hA5_5A5B, 24'hA5_5A5B, fields(0, 0, 24'h00_0FFF), 0);
    register_reset_case("write_bit_first", TAU_RATIO, 24'h12_3457, 24'h12_3457, fields(1, 0, 0), 0);
    register_reset_case("alternate_bits", TIME_OFFSET, 24'h6B_2D91, 24'h6B_2D91,
                        fields(0, 14'h2AAA, 24'hAA_AAAA), 0);
    register_reset_case("address_after_data", LANE_ENABLE, 24'h00_0006, 24'h00_0006, fields(0, 0, 24'hFF_FFFF), 0);

    // an even value written to CONTROL would stop acquisition
    reg_write(CONTROL, 32'd1);
    repeat (200) @(posedge clk);
    register_reset_case("tau_ratio_stops_acquisition", TAU_RATIO, 24'h24_6802, 24'h24_6802, fields(0, 14'h0006, 0),
                        1);
    reg_write(CONTROL, 32'd0);
  endtask

  // rst_n alone at the reg_clk edge that completes an access

  // the deciding flip-flops of the front end: {state, request, reg_ack, reg_rdata}
  function automatic logic [35:0] deciding();
    return {dut.u_reg_front.state, dut.u_reg_front.request, dut.u_reg_front.reg_ack, dut.u_reg_front.reg_rdata};
  endfunction

  // the flops of mask take their bits of value, the others keep what the edge gave them
  task automatic deposit_deciding(logic [35:0] value, logic [35:0] mask);
    value = (value & mask) | (deciding() & ~mask);
    if (|mask[35:34])
      if (!$cast(dut.u_reg_front.state, value[35:34]))
        fail($sformatf("state %b is not a state of the front end", value[35:34]));
    if (mask[33])
      dut.u_reg_front.request = value[33];
    if (mask[32])
      dut.u_reg_front.reg_ack = value[32];
    if (|mask[31:0])
      dut.u_reg_front.reg_rdata = value[31:0];
  endtask

  typedef enum int {
    RESET_BEFORE,
    RESET_AFTER
  } reset_side_t;

  logic [35:0] last_deciding;
  int last_edges;

  // A read of TAU_RATIO after a read of a zero register, with the core reset on one side of the
  // completing edge. Early read-data bits take the reset's effect before the edge, and the mixed
  // flops of the front end are deposited just after it.
  task automatic core_reset_run(reset_side_t side, logic [31:0] early, logic [35:0] mix_value,
                                logic [35:0] mix_mask);
    logic [31:0] value;
    logic [31:0] dummy;
    outcome_t outcome;
    realtime clock_edge;
    int edges;
    bit found;
    reg_write(TAU_RATIO, 32'(TAU_VALUE));
    reg_read(TIME_FINE, dummy);
    fork
      reg_access(1'b0, TAU_RATIO, '0, value, outcome);
      begin
        wait_completing_edge(clock_edge, edges, found);
        if (found) begin
          if (side == RESET_BEFORE) begin
            wait_until(clock_edge - 6 * GAP);
          end else if (|mix_mask) begin
            wait_until(clock_edge + STEP);
            deposit_deciding(mix_value, mix_mask);
            wait_until(clock_edge + 6 * GAP);
          end else if (|early) begin
            stagger(READ_DATA, 64'(early), clock_edge);
          end else begin
            wait_until(clock_edge + 6 * GAP);
          end
          rst_n = 1'b0;
          #(GAP);
          release_target(READ_DATA);
          wait_until(clock_edge + 1.0);
          last_deciding = deciding();
          last_edges = edges;
          #(RESET_NS);
          rst_n = 1'b1;
        end
      end
    join

    // once, on the value before the reset or on the reset value
    if (outcome == ACCESS_DONE && value !== 32'(TAU_VALUE) && value !== 32'd0)
      fail($sformatf("TAU_RATIO acknowledged with %h, neither %h before the reset nor 0 after it", value,
                     32'(TAU_VALUE)));
    if (outcome == ACCESS_HUNG)
      pulse_register_reset();
    repeat (20) @(posedge reg_clk);
    check_port();
  endtask

  task automatic run_core_reset();
    logic [63:0] held [$];
    logic [63:0] during [$];
    logic [31:0] value;
    logic [35:0] before_edge;
    logic [35:0] after_edge;
    logic [35:0] differs;
    int edges_before;
    model_name = "core_reset";

    // probe with three read values
    begin_case("probe");
    for (int p = 0; p < 3; p++) begin
      if (p < 2) begin
        reg_write(TAU_RATIO, p == 0 ? 32'(TAU_VALUE) : 32'(~TAU_VALUE));
        reg_read(TAU_RATIO, value);
      end else begin
        reg_read(ID, value);
      end
      repeat (4) @(posedge clk);
      held.push_back(target_value(READ_DATA));
      rst_n = 1'b0;
      #(RESET_NS / 2);
      during.push_back(target_value(READ_DATA));
      #(RESET_NS / 2);
      rst_n = 1'b1;
      repeat (10) @(posedge clk);
    end
    learn_effect(32, held, during, "core_reset read data u_regs.rdata[31:0]");
    end_case();

    // read data partly reset before the completing edge, rst_n just after it
    begin_case("read_data_low_half_first");
    core_reset_run(RESET_AFTER, 32'h0000_FFFF, '0, '0);
    end_case();
    begin_case("read_data_high_half_first");
    core_reset_run(RESET_AFTER, 32'hFFFF_0000, '0, '0);
    end_case();
    begin_case("read_data_alternate_bits_first");
    core_reset_run(RESET_AFTER, 32'h5555_5555, '0, '0);
    end_case();
    begin_case("read_data_one_bit_first");
    core_reset_run(RESET_AFTER, 32'h0000_0001, '0, '0);
    end_case();

    // the same access with rst_n just before and just after the completing edge
    begin_case("reset_before_edge");
    core_reset_run(RESET_BEFORE, '0, '0, '0);
    before_edge = last_deciding;
    edges_before = last_edges;
    end_case();
    begin_case("reset_after_edge");
    core_reset_run(RESET_AFTER, '0, '0, '0);
    after_edge = last_deciding;
    if (last_edges != edges_before)
      fail($sformatf("the two runs complete %0d and %0d reg_clk edges after the start", edges_before, last_edges));
    end_case();

    differs = before_edge ^ after_edge;
    if ($isunknown(differs)) begin
      fail($sformatf("deciding flops unknown: %h before, %h after", before_edge, after_edge));
      differs = '0;
    end
    $display("PROBE core_reset deciding flops {state, request, reg_ack, reg_rdata}: %h with the reset before the edge, %h after, %0d differ",
             before_edge, after_edge, $countones(differs));

    // Where the two runs differ, a flop may resolve either way. The flops of each mask take the
    // value of the run with the reset before the edge.
    begin_case("state_stays_wait");
    core_reset_run(RESET_AFTER, '0, before_edge, differs & 36'hC_0000_0000);
    end_case();
    begin_case("ack_stays_low");
    core_reset_run(RESET_AFTER, '0, before_edge, differs & 36'h1_0000_0000);
    end_case();
    begin_case("read_data_mixed");
    core_reset_run(RESET_AFTER, '0, before_edge, differs & 36'h0_5555_5555);
    end_case();
    begin_case("request_stays_high");
    core_reset_run(RESET_AFTER, '0, before_edge, differs & 36'h2_0000_0000);
    end_case();
  endtask

  // rst_n alone while the TAP takes the MBIST status

  task automatic mbist_with_fault(output logic [13:0] status);
    logic [31:0] captured;
    logic [31:0] value;
    int polls;
    tbims_sram_fault_pkg::fault_path = FAULT_PATH;
    tbims_sram_fault_pkg::fault_address = 9'h0A5;
    tbims_sram_fault_pkg::fault_bit = 17;
    tbims_sram_fault_pkg::fault_value = 1'b0;
    tap_instruction(IR_MBIST_START);
    tap_data(1, 32'd1, captured);
    polls = 0;
    do begin
      repeat (1500) @(posedge clk);
      reg_read(MBIST_RESULT, value);
      polls++;
    end while (value[16] !== 1'b1 && polls < 30);
    tbims_sram_fault_pkg::fault_path = "";
    read_mbist_status(status);
    if (status !== 14'(1 << 12 | 1 << FAULT_FAIL_BIT))
      fail($sformatf("MBIST with a fault in %s: MBIST_STATUS %b", FAULT_PATH, status));
  endtask

  // Capture-DR is the seventh rising edge of tck after the start, behind four Run-Test/Idle
  // steps. The core reset lands around the edge edges_ahead periods before it.
  task automatic tap_status_case(string name, logic [13:0] early, int edges_ahead, logic [13:0] before_reset,
                                 logic [13:0] after_reset);
    logic [31:0] captured;
    realtime start;
    begin_case(name);
    @(posedge tck);
    start = $realtime;
    fork
      begin
        repeat (4)
          tap_step(1'b0);
        tap_data(14, '0, captured);
      end
      begin
        stagger(STATUS_SOURCES, 64'(early), start + (7 - edges_ahead) * TCK_PERIOD);
        rst_n = 1'b0;
        #(GAP);
        release_target(STATUS_SOURCES);
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    if (captured[13:0] !== before_reset && captured[13:0] !== after_reset)
      fail($sformatf("MBIST_STATUS %b mixes the status before the reset (%b) and after it (%b)", captured[13:0],
                     before_reset, after_reset));
    else if (debug)
      $display("%s: MBIST_STATUS %b", name, captured[13:0]);
    check_idcode();
    wait_lanes_ready();
    check_port();
    end_case();
  endtask

  task automatic run_tap_status();
    logic [63:0] held [$];
    logic [63:0] during [$];
    logic [13:0] status;
    logic [13:0] after_reset;
    string name;
    model_name = "tap_status";

    // probe after a failing run
    begin_case("probe");
    mbist_with_fault(status);
    held.push_back(target_value(STATUS_SOURCES));
    rst_n = 1'b0;
    #(RESET_NS / 2);
    during.push_back(target_value(STATUS_SOURCES));
    #(RESET_NS / 2);
    rst_n = 1'b1;
    learn_effect(14, held, during, "tap_status sources {busy, done, fail[11:0]}");
    wait_lanes_ready();
    end_case();

    for (int edges_ahead = 1; edges_ahead <= 6; edges_ahead++) begin
      for (int order = 0; order < 2; order++) begin
        mbist_with_fault(status);
        after_reset = (status & ~effect_mask[13:0]) | (effect_value[13:0] & effect_mask[13:0]);
        name = $sformatf("%s_first_%0d_edges_ahead", order == 0 ? "fail" : "done", edges_ahead);
        tap_status_case(name, order == 0 ? 14'h0FFF : 14'h1000, edges_ahead, status, after_reset);
      end
    end
  endtask

  // sequence
  initial begin
    void'($value$plusargs("model=%s", model_name));
    debug = $test$plusargs("debug");
    power_up();
    case (model_name)
      "register_reset": run_register_reset();
      "core_reset":     run_core_reset();
      "tap_status":     run_tap_status();
      default:          fail($sformatf("unknown model '%s'", model_name));
    endcase
    finish_bench();
  end

  initial begin
    #(20ms);
    fail("watchdog: the model did not finish");
    finish_bench();
  end

endmodule
