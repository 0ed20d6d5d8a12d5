`timescale 1ns/1ps

module tbims_lockstep_tb;

  localparam real RESET_NS = 250.0;
  localparam real REG_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;

  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] CHIP_LEN = 16'h000C;
  localparam logic [15:0] FRAME_SEQS = 16'h0010;
  localparam logic [15:0] TIME_FINE = 16'h0014;
  localparam logic [15:0] TIME_OFFSET = 16'h0018;
  localparam logic [15:0] TAU_RATIO = 16'h001C;
  localparam logic [15:0] LANE_ENABLE = 16'h0020;
  localparam logic [15:0] LATE_COUNT = 16'h0028;
  localparam logic [15:0] SAT_COUNT = 16'h002C;
  localparam logic [15:0] MBIST_RESULT = 16'h0030;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  real clock_period = 8.695;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // inputs shared by both tops
  logic [23:0] ev_time [4] = '{default: '0};
  logic ev_valid [4] = '{default: 1'b0};
  logic out_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs of the current top and of the reference
  logic [63:0] new_out_data;
  logic new_out_valid;
  logic new_gate_out;
  logic [31:0] new_reg_rdata;
  logic new_reg_ack;
  logic new_tdo;
  logic [15:0] new_scan_out;
  logic [63:0] old_out_data;
  logic old_out_valid;
  logic old_gate_out;
  logic [31:0] old_reg_rdata;
  logic old_reg_ack;
  logic old_tdo;
  logic [15:0] old_scan_out;

  tbims new_top (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev0_time  (ev_time[0]),
    .ev0_valid (ev_valid[0]),
    .ev1_time  (ev_time[1]),
    .ev1_valid (ev_valid[1]),
    .ev2_time  (ev_time[2]),
    .ev2_valid (ev_valid[2]),
    .ev3_time  (ev_time[3]),
    .ev3_valid (ev_valid[3]),
    .out_data  (new_out_data),
    .out_valid (new_out_valid),
    .out_ready (out_ready),
    .gate_out  (new_gate_out),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (new_reg_rdata),
    .reg_ack   (new_reg_ack),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (new_tdo),
    .trst_n    (trst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (new_scan_out)
  );

  old_tbims old_top (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev0_time  (ev_time[0]),
    .ev0_valid (ev_valid[0]),
    .ev1_time  (ev_time[1]),
    .ev1_valid (ev_valid[1]),
    .ev2_time  (ev_time[2]),
    .ev2_valid (ev_valid[2]),
    .ev3_time  (ev_time[3]),
    .ev3_valid (ev_valid[3]),
    .out_data  (old_out_data),
    .out_valid (old_out_valid),
    .out_ready (out_ready),
    .gate_out  (old_gate_out),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (old_reg_rdata),
    .reg_ack   (old_reg_ack),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (old_tdo),
    .trst_n    (trst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (old_scan_out)
  );

  // The bench draws from a generator of its own, so that the random data of the memory models never
  // moves the stimulus.
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // verdict
  longint cycle = 0;
  longint cycle_limit = 200_000;
  int seed = 1;
  bit differed = 1'b0;
  int bench_errors = 0;

  function automatic void bench_error(string message);
    bench_errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // output comparison
  function automatic void compare(string port, logic [63:0] new_value, logic [63:0] old_value);
    if (new_value !== old_value && !differed) begin
      differed = 1'b1;
      $display("LOCKSTEP DIFFERENCE cycle %0d time %0.3f ns port %s new %0h old %0h", cycle, $realtime, port, new_value,
               old_value);
    end
  endfunction

  always @(negedge clk) begin
    compare("out_data", new_out_data, old_out_data);
    compare("out_valid", new_out_valid, old_out_valid);
    compare("gate_out", new_gate_out, old_gate_out);
    compare("scan_out", new_scan_out, old_scan_out);
    if (differed)
      finish_bench();
  end

  always @(negedge reg_clk) begin
    compare("reg_ack", new_reg_ack, old_reg_ack);
    compare("reg_rdata", new_reg_rdata, old_reg_rdata);
    if (differed)
      finish_bench();
  end

  // tdo changes on the falling edge of tck
  always @(posedge tck) begin
    compare("tdo", new_tdo, old_tdo);
    if (differed)
      finish_bench();
  end

  // functional SRAM accesses
  longint reads_new [12] = '{default: 0};
  longint writes_new [12] = '{default: 0};
  longint reads_old [12] = '{default: 0};
  longint writes_old [12] = '{default: 0};

  always @(posedge clk) begin
    reads_new[0] += longint'(new_top.u_lane0.u_bank0.u_macro.A_MEN === 1'b1);
    reads_new[1] += longint'(new_top.u_lane0.u_bank1.u_macro.A_MEN === 1'b1);
    reads_new[2] += longint'(new_top.u_lane1.u_bank0.u_macro.A_MEN === 1'b1);
    reads_new[3] += longint'(new_top.u_lane1.u_bank1.u_macro.A_MEN === 1'b1);
    reads_new[4] += longint'(new_top.u_lane2.u_bank0.u_macro.A_MEN === 1'b1);
    reads_new[5] += longint'(new_top.u_lane2.u_bank1.u_macro.A_MEN === 1'b1);
    reads_new[6] += longint'(new_top.u_lane3.u_bank0.u_macro.A_MEN === 1'b1);
    reads_new[7] += longint'(new_top.u_lane3.u_bank1.u_macro.A_MEN === 1'b1);
    writes_new[0] += longint'(new_top.u_lane0.u_bank0.u_macro.B_MEN === 1'b1);
    writes_new[1] += longint'(new_top.u_lane0.u_bank1.u_macro.B_MEN === 1'b1);
    writes_new[2] += longint'(new_top.u_lane1.u_bank0.u_macro.B_MEN === 1'b1);
    writes_new[3] += longint'(new_top.u_lane1.u_bank1.u_macro.B_MEN === 1'b1);
    writes_new[4] += longint'(new_top.u_lane2.u_bank0.u_macro.B_MEN === 1'b1);
    writes_new[5] += longint'(new_top.u_lane2.u_bank1.u_macro.B_MEN === 1'b1);
    writes_new[6] += longint'(new_top.u_lane3.u_bank0.u_macro.B_MEN === 1'b1);
    writes_new[7] += longint'(new_top.u_lane3.u_bank1.u_macro.B_MEN === 1'b1);
    reads_old[0] += longint'(old_top.u_lane0.u_bank0.u_macro.A_MEN === 1'b1);
    reads_old[1] += longint'(old_top.u_lane0.u_bank1.u_macro.A_MEN === 1'b1);
    reads_old[2] += longint'(old_top.u_lane1.u_bank0.u_macro.A_MEN === 1'b1);
    reads_old[3] += longint'(old_top.u_lane1.u_bank1.u_macro.A_MEN === 1'b1);
    reads_old[4] += longint'(old_top.u_lane2.u_bank0.u_macro.A_MEN === 1'b1);
    reads_old[5] += longint'(old_top.u_lane2.u_bank1.u_macro.A_MEN === 1'b1);
    reads_old[6] += longint'(old_top.u_lane3.u_bank0.u_macro.A_MEN === 1'b1);
    reads_old[7] += longint'(old_top.u_lane3.u_bank1.u_macro.A_MEN === 1'b1);
    writes_old[0] += longint'(old_top.u_lane0.u_bank0.u_macro.B_MEN === 1'b1);
    writes_old[1] += longint'(old_top.u_lane0.u_bank1.u_macro.B_MEN === 1'b1);
    writes_old[2] += longint'(old_top.u_lane1.u_bank0.u_macro.B_MEN === 1'b1);
    writes_old[3] += longint'(old_top.u_lane1.u_bank1.u_macro.B_MEN === 1'b1);
    writes_old[4] += longint'(old_top.u_lane2.u_bank0.u_macro.B_MEN === 1'b1);
    writes_old[5] += longint'(old_top.u_lane2.u_bank1.u_macro.B_MEN === 1'b1);
    writes_old[6] += longint'(old_top.u_lane3.u_bank0.u_macro.B_MEN === 1'b1);
    writes_old[7] += longint'(old_top.u_lane3.u_bank1.u_macro.B_MEN === 1'b1);
  end

  for (genvar sram = 0; sram < 4; sram++) begin : g_count
    always @(posedge clk) begin
      reads_new[8 + sram] += longint'(new_top.u_datapath.g_ws[sram].u_sram.u_macro.A_MEN === 1'b1
                                      && new_top.u_datapath.g_ws[sram].u_sram.u_macro.A_REN === 1'b1);
      writes_new[8 + sram] += longint'(new_top.u_datapath.g_ws[sram].u_sram.u_macro.A_MEN === 1'b1
                                       && new_top.u_datapath.g_ws[sram].u_sram.u_macro.A_WEN === 1'b1);
      reads_old[8 + sram] += longint'(old_top.u_datapath.g_ws[sram].u_sram.u_macro.A_MEN === 1'b1
                                      && old_top.u_datapath.g_ws[sram].u_sram.u_macro.A_REN === 1'b1);
      writes_old[8 + sram] += longint'(old_top.u_datapath.g_ws[sram].u_sram.u_macro.A_MEN === 1'b1
                                       && old_top.u_datapath.g_ws[sram].u_sram.u_macro.A_WEN === 1'b1);
    end
  end

  function automatic string macro_name(int index);
    if (index < 8)
      return $sformatf("lane%0d_bank%0d", index / 2, index % 2);
    return $sformatf("ws%0d", index - 8);
  endfunction

  // traffic reached
  longint acquisitions = 0;
  longint acquisitions_after_mbist = 0;
  longint stops = 0;
  longint mbist_runs = 0;
  longint mbist_in_acquisition = 0;
  longint mbist_ignored_starts = 0;
  longint register_reads = 0;
  longint register_writes = 0;
  longint tap_scans = 0;
  longint words_sent = 0;
  longint headers_sent = 0;
  longint stall_cycles = 0;
  longint overrun_frames = 0;
  longint long_chip_runs = 0;
  longint events_sent [4] = '{default: 0};
  longint late_sent = 0;
  longint one_bin_runs = 0;

  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle);
    for (int index = 0; index < 12; index++) begin
      $display("FIGURE reads_old_%s %0d", macro_name(index), reads_old[index]);
      $display("FIGURE reads_new_%s %0d", macro_name(index), reads_new[index]);
      $display("FIGURE writes_old_%s %0d", macro_name(index), writes_old[index]);
      $display("FIGURE writes_new_%s %0d", macro_name(index), writes_new[index]);
    end
    $display("REACHED acquisitions %0d", acquisitions);
    $display("REACHED acquisitions_after_mbist %0d", acquisitions_after_mbist);
    $display("REACHED stops %0d", stops);
    $display("REACHED mbist_runs %0d", mbist_runs);
    $display("REACHED mbist_during_acquisition %0d", mbist_in_acquisition);
    $display("REACHED mbist_starts_ignored %0d", mbist_ignored_starts);
    $display("REACHED register_reads %0d", register_reads);
    $display("REACHED register_writes %0d", register_writes);
    $display("REACHED tap_scans %0d", tap_scans);
    $display("REACHED words_sent %0d", words_sent);
    $display("REACHED frames_sent %0d", headers_sent);
    $display("REACHED stall_cycles %0d", stall_cycles);
    $display("REACHED frames_with_overrun %0d", overrun_frames);
    for (int lane = 0; lane < 4; lane++)
      $display("REACHED events_lane%0d %0d", lane, events_sent[lane]);
    $display("REACHED late_events %0d", late_sent);
    $display("REACHED one_bin_runs %0d", one_bin_runs);
    $display("REACHED acquisitions_with_chips_of_32_or_more %0d", long_chip_runs);

    if (!differed && cycle >= cycle_limit && (mbist_runs == 0 || mbist_in_acquisition == 0
        || acquisitions_after_mbist == 0 || headers_sent == 0 || stall_cycles == 0 || one_bin_runs == 0))
      bench_error("the stimulus left a kind of traffic out (a REACHED count is zero)");
    if (!differed && cycle < cycle_limit)
      bench_error($sformatf("stopped at cycle %0d of %0d", cycle, cycle_limit));

    if (differed || bench_errors != 0) begin
      $display("BENCH FAIL");
      $error("lockstep run failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // acquisition and time base
  localparam int IDLE = 0;
  localparam int STARTING = 1;
  localparam int RUNNING = 2;

  int acquisition = IDLE;
  longint core_cycle = -1;
  int setting_length = 64;
  int setting_fine = 0;
  logic [23:0] setting_offset = '0;
  int run_length = 64;
  int run_fine = 0;
  logic [23:0] run_offset = '0;

  function automatic logic [23:0] tdc_time(longint moment);
    return 24'((moment << run_fine) + longint'(run_offset) + random_below(1 << run_fine));
  endfunction

  // event sources
  localparam int EVENTS_OFF = 0;
  localparam int EVENTS_RANDOM = 1;
  localparam int EVENTS_ONE_BIN = 2;
  localparam int EVENTS_WIDE = 3;

  int event_mode [4] = '{default: EVENTS_OFF};
  int event_rate [4] = '{default: 50};
  int late_percent = 0;
  longint anchor [4] = '{default: 0};
  int run_events [4] = '{default: 0};

  function automatic void drive_events(longint moment);
    longint stamp_cycle;
    bit send;
    for (int lane = 0; lane < 4; lane++) begin
      send = 1'b0;
      stamp_cycle = moment - random_below(3);
      case (event_mode[lane])
        EVENTS_RANDOM:
          send = chance(event_rate[lane]);
        EVENTS_ONE_BIN: begin
          // one stamp for a whole chip length keeps every event of the run in one bin
          if (moment - anchor[lane] >= run_length || moment < anchor[lane]) begin
            anchor[lane] = moment;
            run_events[lane] = 0;
          end
          send = 1'b1;
          stamp_cycle = anchor[lane];
          run_events[lane]++;
          if (run_events[lane] == 32)
            one_bin_runs++;
        end
        EVENTS_WIDE: begin
          send = chance(event_rate[lane]);
          stamp_cycle = moment - random_below(run_length) + (chance(30) ? run_length : 0);
        end
        default: ;
      endcase
      if (acquisition == RUNNING && late_percent > 0 && chance(late_percent)) begin
        ev_valid[lane] <= 1'b1;
        ev_time[lane] <= tdc_time(moment - (3 + random_below(4)) * run_length);
        late_sent++;
      end else if (send) begin
        ev_valid[lane] <= 1'b1;
        ev_time[lane] <= tdc_time(stamp_cycle);
        events_sent[lane]++;
      end else begin
        ev_valid[lane] <= 1'b0;
        ev_time[lane] <= 24'(random_word());
      end
    end
  endfunction

  // back-pressure
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_left = 0;
  bit slow_receiver = 1'b0;

  function automatic void drive_ready();
    if (ready_left == 0) begin
      ready_left = 200 + random_below(4000);
      ready_percent = 10 + random_below(91);
      case (random_below(10))
        0, 1, 2: ready_mode = READY_ALWAYS;
        3: begin
          ready_mode = READY_HELD;
          ready_left = 100 + random_below(3000);
        end
        default: ready_mode = READY_RANDOM;
      endcase
    end
    ready_left--;
    if (slow_receiver)
      out_ready <= chance(5);
    else if (ready_mode == READY_RANDOM)
      out_ready <= chance(ready_percent);
    else
      out_ready <= ready_mode == READY_ALWAYS;
  endfunction

  // stream words
  int word_index = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      core_cycle = -1;
      acquisition = IDLE;
    end else begin
      core_cycle++;
      if (acquisition == STARTING && new_gate_out === 1'b1)
        acquisition = RUNNING;
      if (new_out_valid === 1'b1 && out_ready === 1'b1) begin
        words_sent++;
        if (word_index == 0 && new_out_data[63:48] == 16'hB1D5) begin
          headers_sent++;
          overrun_frames += longint'(new_out_data[15]);
        end
        word_index = (word_index + 1) % 512;
      end
      if (new_out_valid === 1'b1 && out_ready !== 1'b1)
        stall_cycles++;
    end
    drive_events(core_cycle + 1);
    drive_ready();
    scan_in <= 16'(random_word());
  end

  // asynchronous clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clock_period));
    forever #(clock_period / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_PERIOD * 0.37);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    #(TCK_PERIOD * 0.61);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // register port
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (new_reg_ack !== 1'b1 && waited < 400);
    value = new_reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (new_reg_ack !== 1'b0 && waited < 800);
    if (waited >= 400)
      bench_error($sformatf("register access to %h not completed", address));
    reg_we <= random_word() % 2;
    reg_addr <= 16'(random_word());
    reg_wdata <= random_word();
    if (write) begin
      register_writes++;
      case (address & 16'hFFFC)
        CHIP_LEN: setting_length = data[15:0] < 8 ? 8 : int'(data[15:0]);
        TIME_FINE: setting_fine = int'(data[2:0]);
        TIME_OFFSET: setting_offset = data[23:0];
        default: ;
      endcase
    end else begin
      register_reads++;
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    reg_access(1'b1, address, data, value);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  // random access to any register but CONTROL
  task automatic random_register_access();
    logic [31:0] value;
    logic [15:0] address;
    case (random_below(12))
      0, 1, 2, 3, 4: begin
        address = chance(85) ? 16'(4 * random_below(14)) : 16'(random_word());
        reg_read(address | 16'(random_below(4)), value);
      end
      5: reg_write(CHIP_LEN, chance(20) ? random_below(8) : 8 + random_below(17));
      6: reg_write(FRAME_SEQS, random_below(3));
      7: reg_write(TAU_RATIO, random_word() & 32'h003F_FFFF);
      8: reg_write(chance(50) ? LATE_COUNT : SAT_COUNT, random_word());
      9: reg_write(STATUS, chance(50) ? 32'h40 : random_word());
      10: reg_write(LANE_ENABLE, chance(50) ? 32'hF : random_word());
      default: reg_write(16'h0040 + 16'(4 * random_below(16000)), random_word());
    endcase
  endtask

  // waiting with register and TAP traffic
  task automatic busy_wait(longint length);
    longint finish;
    finish = cycle + length;
    while (cycle < finish) begin
      if (chance(40))
        random_register_access();
      else if (chance(5))
        random_tap_scan();
      else if (chance(5))
        choose_events();
      else
        wait_cycles(50 + random_below(500));
    end
  endtask

  // TAP, TMS and TDI on the falling edge
  task automatic tap_step(bit tms_value, bit tdi_value = 1'b0);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
  endtask

  task automatic tap_reset();
    repeat (6)
      tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i]);
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic tap_data(int length, logic [63:0] value, output logic [63:0] captured);
    captured = '0;
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i]);
      @(posedge tck);
      captured[i] = new_tdo;
    end
    tap_step(1'b1);
    tap_step(1'b0);
    tap_scans++;
  endtask

  task automatic random_tap_scan();
    logic [63:0] captured;
    case (random_below(4))
      0: tap_instruction(IR_IDCODE);
      1: tap_instruction(IR_MBIST_STATUS);
      2: tap_instruction(IR_BYPASS);
      default: tap_instruction(4'(2 + random_below(6)));
    endcase
    tap_data(1 + random_below(40), {random_word(), random_word()}, captured);
  endtask

  task automatic mbist_start();
    logic [63:0] captured;
    tap_instruction(IR_MBIST_START);
    tap_data(1, 64'd1, captured);
  endtask

  task automatic mbist_status(output logic [13:0] status);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(14, 64'(random_word()), captured);
    status = captured[13:0];
  endtask

  task automatic wait_lanes_ready(longint limit);
    logic [31:0] value;
    longint begun;
    begun = cycle;
    do begin
      reg_read(STATUS, value);
    end while (value[1] !== 1'b1 && cycle - begun < limit);
    if (value[1] !== 1'b1)
      bench_error($sformatf("STATUS.LANES_READY stays low for %0d cycles", limit));
  endtask

  // event sources of the lanes
  task automatic choose_events();
    for (int lane = 0; lane < 4; lane++) begin
      event_rate[lane] = 5 + random_below(96);
      case (random_below(10))
        0, 1: event_mode[lane] = EVENTS_ONE_BIN;
        2: event_mode[lane] = EVENTS_WIDE;
        3: event_mode[lane] = EVENTS_OFF;
        default: event_mode[lane] = EVENTS_RANDOM;
      endcase
    end
    late_percent = chance(30) ? 1 + random_below(3) : 0;
  endtask

  // Chips are mostly of the shortest length, so that frames come often. Where a lane is to stay on one
  // bin for 32 events or more, they are 32 cycles or longer.
  task automatic configure(bit long_chips);
    int length;
    case (random_below(10))
      0, 1, 2, 3, 4, 5, 6: length = 8 + random_below(5);
      7, 8: length = 13 + random_below(12);
      default: length = 25 + random_below(16);
    endcase
    if (long_chips)
      length = 32 + random_below(9);
    reg_write(CHIP_LEN, length);
    reg_write(FRAME_SEQS, chance(80) ? 1 : 2 + random_below(2));
    reg_write(TIME_FINE, random_below(4));
    reg_write(TIME_OFFSET, chance(50) ? 0 : random_word());
    reg_write(TAU_RATIO, random_word() & 32'h003F_FFFF);
    reg_write(LANE_ENABLE, chance(75) ? 4'hF : 4'(random_word()));
  endtask

  task automatic start_acquisition();
    longint begun;
    run_length = setting_length;
    run_fine = setting_fine;
    run_offset = setting_offset;
    long_chip_runs += longint'(run_length >= 32);
    acquisition = STARTING;
    reg_write(CONTROL, 32'd1);
    acquisitions++;
    if (mbist_runs > 0)
      acquisitions_after_mbist++;
    begun = cycle;
    while (acquisition == STARTING && cycle - begun < 5000)
      @(posedge clk);
    if (acquisition != RUNNING)
      bench_error("gate_out did not rise after RUN = 1");
  endtask

  task automatic stop_acquisition();
    reg_write(CONTROL, 32'd0);
    acquisition = IDLE;
    stops++;
  endtask

  // MBIST through the TAP
  task automatic run_mbist();
    logic [13:0] status;
    logic [31:0] value;
    longint begun;
    if (acquisition != IDLE)
      mbist_in_acquisition++;
    mbist_start();
    acquisition = IDLE;
    begun = cycle;
    busy_wait(200 + random_below(2000));
    reg_write(CONTROL, 32'd1);
    if (chance(50)) begin
      mbist_start();
      mbist_ignored_starts++;
    end
    do begin
      busy_wait(500 + random_below(1500));
      mbist_status(status);
    end while (status[12] !== 1'b1 && cycle - begun < 80000);
    if (status[12] !== 1'b1)
      bench_error($sformatf("MBIST did not finish: MBIST_STATUS %b", status));
    mbist_runs++;
    reg_read(MBIST_RESULT, value);
    reg_read(CONTROL, value);
    wait_lanes_ready(5000);
  endtask

  initial begin
    logic [31:0] value;
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    $display("lockstep top: seed %0d, %0d cycles", seed, cycle_limit);

    // a falling edge on every reset first, so that flops which only see their reset on an edge leave X
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    #(RESET_NS + clock_period * 0.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    tap_reset();
    wait_lanes_ready(3000);

    // acquisitions, MBIST in the first and now and then later
    while (cycle < cycle_limit) begin
      configure(acquisitions == 1);
      choose_events();
      if (acquisitions == 1)
        event_mode[random_below(4)] = EVENTS_ONE_BIN;
      busy_wait(random_below(300));
      start_acquisition();

      // a slow receiver for a few frames makes the frames overrun
      slow_receiver = run_length < 16 && chance(25);
      busy_wait(longint'(run_length) * 511 * (slow_receiver ? 8 : 1 + random_below(4)) + random_below(3000));
      slow_receiver = 1'b0;
      if (mbist_runs == 0 || chance(20)) begin
        if (mbist_runs > 0 && chance(50))
          stop_acquisition();
        run_mbist();
      end else begin
        stop_acquisition();
        if (chance(50))
          busy_wait(3000 + random_below(4000));
        wait_lanes_ready(20000);
      end
    end
    finish_bench();
  end

endmodule
