`timescale 1ns/1ps

module tbims_lane_lockstep_tb;

  localparam real RESET_NS = 250.0;
  localparam int QUIET_CYCLES = 24;
  localparam int GUARD_CYCLES = 4;
  localparam int PREVIOUS = 0;
  localparam int CURRENT = 1;
  localparam int NEXT = 2;
  localparam int INSIDE = 0;
  localparam int FIRST = 1;
  localparam int LAST = 2;
  localparam int LATE_BEFORE = 3;
  localparam int LATE_AFTER = 4;

  real clock_period = 8.695;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // inputs shared by both lanes
  logic [23:0] ev_time = '0;
  logic ev_valid = 1'b0;
  logic seq_valid = 1'b0;
  logic [8:0] seq_chip = '0;
  logic [23:0] seq_start = '0;
  logic [23:0] seq_length = '0;
  logic [5:0] seq_banks = '0;
  logic ro_start = 1'b0;
  logic ro_bank = 1'b0;
  logic clear_start = 1'b0;
  logic cfg_enable = 1'b1;
  logic [23:0] cfg_k_mant = '0;
  logic [4:0] cfg_k_shift = 5'd16;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic bist_port = 1'b0;
  logic [8:0] bist_addr = '0;
  logic bist_wdata = 1'b0;
  logic bist_check = 1'b0;
  logic bist_expect = 1'b0;
  logic bist_clear = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;

  // outputs of the current lane
  logic new_ro_valid;
  logic [8:0] new_ro_bin;
  logic [39:0] new_ro_data;
  logic new_ro_sat;
  logic new_lane_ready;
  logic new_stat_late;
  logic new_stat_sat;
  logic [1:0] new_bist_fail;
  logic [3:0] new_scan_out;

  // outputs of the reference lane
  logic old_ro_valid;
  logic [8:0] old_ro_bin;
  logic [39:0] old_ro_data;
  logic old_ro_sat;
  logic old_lane_ready;
  logic old_stat_late;
  logic old_stat_sat;
  logic [1:0] old_bist_fail;
  logic [3:0] old_scan_out;

  tbims_lane new_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_time     (ev_time),
    .ev_valid    (ev_valid),
    .seq_valid   (seq_valid),
    .seq_chip    (seq_chip),
    .seq_start   (seq_start),
    .seq_length  (seq_length),
    .seq_banks   (seq_banks),
    .ro_start    (ro_start),
    .ro_bank     (ro_bank),
    .clear_start (clear_start),
    .ro_valid    (new_ro_valid),
    .ro_bin      (new_ro_bin),
    .ro_data     (new_ro_data),
    .ro_sat      (new_ro_sat),
    .lane_ready  (new_lane_ready),
    .cfg_enable  (cfg_enable),
    .cfg_k_mant  (cfg_k_mant),
    .cfg_k_shift (cfg_k_shift),
    .stat_late   (new_stat_late),
    .stat_sat    (new_stat_sat),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (new_bist_fail),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (new_scan_out)
  );

  old_tbims_lane old_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_time     (ev_time),
    .ev_valid    (ev_valid),
    .seq_valid   (seq_valid),
    .seq_chip    (seq_chip),
    .seq_start   (seq_start),
    .seq_length  (seq_length),
    .seq_banks   (seq_banks),
    .ro_start    (ro_start),
    .ro_bank     (ro_bank),
    .clear_start (clear_start),
    .ro_valid    (old_ro_valid),
    .ro_bin      (old_ro_bin),
    .ro_data     (old_ro_data),
    .ro_sat      (old_ro_sat),
    .lane_ready  (old_lane_ready),
    .cfg_enable  (cfg_enable),
    .cfg_k_mant  (cfg_k_mant),
    .cfg_k_shift (cfg_k_shift),
    .stat_late   (old_stat_late),
    .stat_sat    (old_stat_sat),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (old_bist_fail),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (old_scan_out)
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
  longint cycle_limit = 1_000_000;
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
      $display("LOCKSTEP DIFFERENCE cycle %0d port %s new %0h old %0h", cycle, port, new_value, old_value);
    end
  endfunction

  always @(negedge clk) begin
    compare("ro_valid", new_ro_valid, old_ro_valid);
    compare("ro_bin", new_ro_bin, old_ro_bin);
    compare("ro_data", new_ro_data, old_ro_data);
    compare("ro_sat", new_ro_sat, old_ro_sat);
    compare("lane_ready", new_lane_ready, old_lane_ready);
    compare("stat_late", new_stat_late, old_stat_late);
    compare("stat_sat", new_stat_sat, old_stat_sat);
    compare("bist_fail", new_bist_fail, old_bist_fail);
    compare("scan_out", new_scan_out, old_scan_out);
    if (differed)
      finish_bench();
  end

  // functional SRAM accesses
  longint reads_new [2] = '{default: 0};
  longint writes_new [2] = '{default: 0};
  longint reads_old [2] = '{default: 0};
  longint writes_old [2] = '{default: 0};
  longint forwarded_old [2] = '{default: 0};

  // The events that release 1.4 counts from the forwarding path made a read whose data went unused, and
  // the new RTL must not make those reads.
  always @(posedge clk) begin
    if (old_lane.u_accumulator.write_valid === 1'b1
        && (old_lane.u_accumulator.forward_last === 1'b1 || old_lane.u_accumulator.forward_prior === 1'b1))
      forwarded_old[old_lane.u_accumulator.fetched_bank] += 1;
  end

  always @(posedge clk) begin
    reads_new[0] += longint'(new_lane.u_bank0.u_macro.A_MEN === 1'b1);
    reads_new[1] += longint'(new_lane.u_bank1.u_macro.A_MEN === 1'b1);
    writes_new[0] += longint'(new_lane.u_bank0.u_macro.B_MEN === 1'b1);
    writes_new[1] += longint'(new_lane.u_bank1.u_macro.B_MEN === 1'b1);
    reads_old[0] += longint'(old_lane.u_bank0.u_macro.A_MEN === 1'b1);
    reads_old[1] += longint'(old_lane.u_bank1.u_macro.A_MEN === 1'b1);
    writes_old[0] += longint'(old_lane.u_bank0.u_macro.B_MEN === 1'b1);
    writes_old[1] += longint'(old_lane.u_bank1.u_macro.B_MEN === 1'b1);
  end

  // traffic reached
  longint events_sent = 0;
  longint late_sent = 0;
  longint same_bin [5] = '{default: 0};
  longint long_runs = 0;
  longint bank_swaps = 0;
  longint frame_ends = 0;
  longint readouts = 0;
  longint readouts_by_k [4] = '{default: 0};
  longint readouts_in_traffic = 0;
  longint clears = 0;
  longint clears_in_traffic = 0;
  longint resets = 0;
  longint resets_in_traffic = 0;
  longint mbist_runs = 0;
  longint mbist_fail_checks = 0;
  longint enable_changes = 0;
  longint last_event [2][511];
  int run_length = 0;

  task automatic finish_bench();
    bit unreached;
    $display("FIGURE cycles %0d", cycle);
    for (int bank = 0; bank < 2; bank++) begin
      $display("FIGURE reads_old_bank%0d %0d", bank, reads_old[bank]);
      $display("FIGURE reads_new_bank%0d %0d", bank, reads_new[bank]);
      $display("FIGURE writes_old_bank%0d %0d", bank, writes_old[bank]);
      $display("FIGURE writes_new_bank%0d %0d", bank, writes_new[bank]);
      $display("FIGURE forwarded_old_bank%0d %0d", bank, forwarded_old[bank]);
      if (reads_new[bank] > reads_old[bank] - forwarded_old[bank]) begin
        $display("LOCKSTEP DIFFERENCE reads of bank %0d: new %0d, old %0d less %0d forwarded", bank, reads_new[bank],
                 reads_old[bank], forwarded_old[bank]);
        bench_error("the new RTL made reads that the forwarding path makes unnecessary");
      end
    end
    $display("REACHED events %0d", events_sent);
    $display("REACHED late_events %0d", late_sent);
    for (int distance = 1; distance <= 4; distance++)
      $display("REACHED same_bin_distance_%0d %0d", distance, same_bin[distance]);
    $display("REACHED same_bin_runs_of_64 %0d", long_runs);
    $display("REACHED frame_ends %0d", frame_ends);
    $display("REACHED bank_swaps %0d", bank_swaps);
    $display("REACHED readouts %0d", readouts);
    $display("REACHED readouts_k_zero %0d", readouts_by_k[0]);
    $display("REACHED readouts_k_normal %0d", readouts_by_k[1]);
    $display("REACHED readouts_k_random %0d", readouts_by_k[2]);
    $display("REACHED readouts_k_small %0d", readouts_by_k[3]);
    $display("REACHED readouts_in_traffic %0d", readouts_in_traffic);
    $display("REACHED clears %0d", clears);
    $display("REACHED clears_in_traffic %0d", clears_in_traffic);
    $display("REACHED resets %0d", resets);
    $display("REACHED resets_in_traffic %0d", resets_in_traffic);
    $display("REACHED mbist_runs %0d", mbist_runs);
    $display("REACHED mbist_failing_checks %0d", mbist_fail_checks);
    $display("REACHED enable_changes %0d", enable_changes);

    // every kind of traffic in a full run
    unreached = same_bin[1] == 0 || same_bin[2] == 0 || same_bin[3] == 0 || same_bin[4] == 0 || long_runs == 0
      || bank_swaps == 0 || readouts_by_k[0] == 0 || readouts_by_k[1] == 0 || readouts_by_k[2] == 0
      || readouts_by_k[3] == 0 || clears_in_traffic == 0 || resets_in_traffic == 0 || mbist_runs == 0
      || enable_changes == 0;
    if (!differed && cycle >= cycle_limit && unreached)
      bench_error("the traffic left a kind of stimulus out (a REACHED count is zero)");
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

  // sequence broadcast
  bit traffic_on = 1'b0;
  bit broadcast_on = 1'b0;
  int chip_cycles = 8;
  int time_fine = 0;
  int chip_position = 0;
  int chip_index = 0;
  logic [23:0] chip_time = '0;
  logic [1:0] chip_state [3];
  bit frame_bank = 1'b0;
  int frame_left = 0;
  int gap_left = 0;
  longint last_use [2] = '{default: -1000};

  function automatic logic [1:0] new_chip_state();
    if (gap_left > 0) begin
      gap_left--;
      return 2'b00;
    end
    if (frame_left == 0) begin
      frame_bank = ~frame_bank;
      case (random_below(10))
        0, 1: frame_left = 1 + random_below(3);
        2, 3: frame_left = 40 + random_below(600);
        default: frame_left = 4 + random_below(37);
      endcase
    end
    frame_left--;
    if (frame_left == 0 && chance(15))
      gap_left = 1 + random_below(4);
    return {1'b1, frame_bank};
  endfunction

  function automatic void start_broadcast();
    case (random_below(10))
      0, 1, 2, 3: chip_cycles = 8 + random_below(5);
      4, 5, 6: chip_cycles = 13 + random_below(52);
      7, 8: chip_cycles = 65 + random_below(236);
      default: chip_cycles = 301 + random_below(1700);
    endcase
    time_fine = random_below(4);
    chip_time = 24'(random_word());
    chip_index = random_below(511);
    chip_position = 0;
    frame_left = 0;
    gap_left = random_below(3);
    chip_state[PREVIOUS] = 2'b00;
    chip_state[CURRENT] = new_chip_state();
    chip_state[NEXT] = new_chip_state();
    broadcast_on = 1'b1;
  endfunction

  function automatic void advance_broadcast();
    chip_position++;
    if (chip_position == chip_cycles) begin
      chip_position = 0;
      chip_index = chip_index == 510 ? 0 : chip_index + 1;
      chip_time += 24'(chip_cycles << time_fine);
      if (chip_state[CURRENT][1] && chip_state[NEXT] != chip_state[CURRENT]) begin
        frame_ends++;
        if (chip_state[NEXT][1])
          bank_swaps++;
      end
      chip_state[PREVIOUS] = chip_state[CURRENT];
      chip_state[CURRENT] = chip_state[NEXT];
      chip_state[NEXT] = new_chip_state();
    end
  endfunction

  function automatic int bin_of(int slot);
    return (chip_index + slot + 510) % 511;
  endfunction

  // event patterns
  localparam int PATTERN_RANDOM = 0;
  localparam int PATTERN_SAME = 1;
  localparam int PATTERN_DISTANCE = 2;
  localparam int PATTERN_MIXED = 3;
  localparam int PATTERN_IDLE = 4;

  int pattern = PATTERN_RANDOM;
  int pattern_left = 0;
  int pattern_rate = 50;
  int pattern_slot = CURRENT;
  int pattern_distance = 1;
  int pattern_step = 0;

  function automatic int random_slot();
    case (random_below(10))
      0, 1: return PREVIOUS;
      2, 3: return NEXT;
      default: return CURRENT;
    endcase
  endfunction

  function automatic int random_position();
    case (random_below(100))
      0: return LATE_BEFORE;
      1: return LATE_AFTER;
      2, 3, 4, 5, 6: return FIRST;
      7, 8, 9, 10, 11: return LAST;
      default: return INSIDE;
    endcase
  endfunction

  function automatic void new_pattern();
    pattern_left = 16 + random_below(3000);
    pattern_step = 0;
    pattern_slot = random_slot();
    pattern_rate = 10 + random_below(91);
    pattern_distance = 1 + random_below(4);
    case (random_below(12))
      0, 1, 2: pattern = PATTERN_RANDOM;
      3, 4: pattern = PATTERN_SAME;
      5, 6, 7, 8: pattern = PATTERN_DISTANCE;
      9, 10: pattern = PATTERN_MIXED;
      default: pattern = PATTERN_IDLE;
    endcase
  endfunction

  // this cycle's event, slot -1 for none
  function automatic void choose_event(output int slot, output int position);
    slot = -1;
    position = INSIDE;
    if (pattern_left == 0)
      new_pattern();
    pattern_left--;
    case (pattern)
      PATTERN_RANDOM:
        if (chance(pattern_rate)) begin
          slot = random_slot();
          position = random_position();
        end
      PATTERN_SAME:
        slot = pattern_slot;
      PATTERN_DISTANCE: begin
        if (pattern_step % pattern_distance == 0)
          slot = pattern_slot;
        else if (!chance(35))
          slot = (pattern_slot + 1 + random_below(2)) % 3;
        pattern_step++;
      end
      PATTERN_MIXED: begin
        slot = random_slot();
        if (chance(10))
          position = chance(50) ? FIRST : LAST;
      end
      default: ;
    endcase
  endfunction

  function automatic logic [23:0] stamp_of(int slot, int position);
    logic [23:0] length;
    logic [23:0] window;
    length = 24'(chip_cycles << time_fine);
    window = chip_time + length * 24'(slot) - length;
    case (position)
      FIRST: return window;
      LAST: return window + length - 24'd1;
      LATE_BEFORE: return chip_time - length - 24'd1 - 24'(random_below(4 * int'(length)));
      LATE_AFTER: return chip_time + 2 * length + 24'(random_below(4 * int'(length)));
      default: return window + 24'(random_below(int'(length)));
    endcase
  endfunction

  // same-bin distances
  function automatic void note_event(int slot, int position);
    int bank;
    int bin;
    longint distance;
    events_sent++;
    if (position == LATE_BEFORE || position == LATE_AFTER) begin
      late_sent++;
      return;
    end
    if (!chip_state[slot][1] || !cfg_enable || rst_n !== 1'b1)
      return;
    bank = chip_state[slot][0];
    bin = bin_of(slot);
    distance = cycle - last_event[bank][bin];
    if (distance >= 1 && distance <= 4)
      same_bin[distance]++;
    run_length = distance == 1 ? run_length + 1 : 1;
    if (run_length == 64)
      long_runs++;
    last_event[bank][bin] = cycle;
  endfunction

  // readout, clear and BIST requests
  bit pulses_allowed = 1'b1;
  bit clear_request = 1'b0;
  longint last_pulse = -1000;
  int readout_countdown = -1;
  bit readout_target = 1'b0;
  int readout_kind = 0;

  typedef struct packed {
    logic en;
    logic men;
    logic wen;
    logic ren;
    logic port;
    logic [8:0] addr;
    logic wdata;
    logic check;
    logic expected;
    logic clear;
    logic clear_banks;
  } bist_step_t;

  bist_step_t bist_queue [$];

  function automatic bit bank_quiet(int bank);
    return cycle - last_use[bank] > QUIET_CYCLES;
  endfunction

  function automatic bit lane_idle();
    return new_lane_ready === 1'b1 && cycle - last_pulse > GUARD_CYCLES && rst_n === 1'b1;
  endfunction

  // K of a readout
  function automatic void choose_k(output logic [23:0] mantissa, output logic [4:0] shift);
    readout_kind = random_below(4);
    case (readout_kind)
      0: begin
        mantissa = '0;
        shift = 5'd16;
      end
      1: begin
        mantissa = 24'h80_0000 | 24'(random_word());
        shift = 5'(5 + random_below(5));
      end
      2: begin
        mantissa = 24'(random_word());
        shift = 5'(random_below(17));
      end
      default: begin
        mantissa = 24'(1 + random_below(255));
        shift = 5'd16;
      end
    endcase
  endfunction

  // stimulus for the next edge
  always @(posedge clk) begin
    int slot;
    int position;
    logic [23:0] mantissa;
    logic [4:0] shift;
    bist_step_t step;
    cycle++;

    // broadcast
    if (traffic_on && !broadcast_on)
      start_broadcast();
    else if (broadcast_on && !traffic_on)
      broadcast_on = 1'b0;
    else if (broadcast_on)
      advance_broadcast();
    if (broadcast_on) begin
      seq_valid <= 1'b1;
      seq_chip <= 9'(chip_index);
      seq_start <= chip_time;
      seq_length <= 24'(chip_cycles << time_fine);
      seq_banks <= {chip_state[NEXT], chip_state[CURRENT], chip_state[PREVIOUS]};
      for (int index = 0; index < 3; index++)
        if (chip_state[index][1])
          last_use[chip_state[index][0]] = cycle;
    end else begin
      seq_valid <= 1'b0;
      seq_chip <= 9'(random_word());
      seq_start <= 24'(random_word());
      seq_length <= 24'(random_word());
      seq_banks <= '0;
    end

    // events
    slot = -1;
    position = INSIDE;
    if (broadcast_on)
      choose_event(slot, position);
    if (slot >= 0) begin
      ev_valid <= 1'b1;
      ev_time <= stamp_of(slot, position);
      note_event(slot, position);
    end else begin
      ev_valid <= 1'b0;
      ev_time <= 24'(random_word());
    end

    // K is set two cycles ahead of ro_start and changes only while the lane is ready, so it holds
    // through the readout.
    ro_start <= 1'b0;
    clear_start <= 1'b0;
    if (readout_countdown > 0) begin
      readout_countdown--;
    end else if (readout_countdown == 0) begin
      readout_countdown = -1;
      if (pulses_allowed && lane_idle() && bank_quiet(readout_target)) begin
        ro_start <= 1'b1;
        ro_bank <= readout_target;
        last_pulse = cycle;
        readouts++;
        readouts_by_k[readout_kind]++;
        if (broadcast_on)
          readouts_in_traffic++;
      end
    end else if (pulses_allowed && lane_idle() && clear_request) begin
      clear_start <= 1'b1;
      clear_request = 1'b0;
      last_pulse = cycle;
      clears++;
      if (broadcast_on)
        clears_in_traffic++;
    end else if (pulses_allowed && lane_idle() && chance(2)) begin
      readout_target = random_below(2);
      if (!bank_quiet(readout_target))
        readout_target = ~readout_target;
      if (bank_quiet(readout_target)) begin
        choose_k(mantissa, shift);
        cfg_k_mant <= mantissa;
        cfg_k_shift <= shift;
        readout_countdown = 2;
      end
    end

    // MBIST commands
    if (bist_queue.size() > 0) begin
      step = bist_queue.pop_front();
      bist_en <= step.en;
      bist_men <= step.men;
      bist_wen <= step.wen;
      bist_ren <= step.ren;
      bist_port <= step.port;
      bist_addr <= step.addr;
      bist_wdata <= step.wdata;
      bist_check <= step.check;
      bist_expect <= step.expected;
      bist_clear <= step.clear;
      if (step.clear_banks) begin
        clear_start <= 1'b1;
        last_pulse = cycle;
        clears++;
      end
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'(random_word());
      bist_wdata <= random_word() % 2;
      bist_check <= 1'b0;
      bist_expect <= random_word() % 2;
      bist_clear <= 1'b0;
    end

    scan_in <= 4'(random_word());
  end

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", clock_period));
    forever #(clock_period / 2.0) clk = ~clk;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // lane ready, banks quiet
  task automatic wait_idle(int limit);
    int waited;
    int steady;
    waited = 0;
    steady = 0;
    while (steady < 8 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (lane_idle() && bank_quiet(0) && bank_quiet(1) && readout_countdown < 0 && !clear_request)
        steady++;
      else
        steady = 0;
    end
    if (steady < 8) begin
      bench_error($sformatf("the lane did not become idle within %0d cycles", limit));
      finish_bench();
    end
  endtask

  // minimum-length reset, both edges mid-period
  task automatic lane_reset();
    real hold_cycles;
    real phase;
    hold_cycles = RESET_NS / clock_period;
    phase = 0.5 - (hold_cycles - $floor(hold_cycles));
    if (phase < 0.2)
      phase += 1.0;
    @(posedge clk);
    #(clock_period * phase);
    rst_n = 1'b0;
    resets++;
    if (broadcast_on)
      resets_in_traffic++;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // traffic with clears and resets
  task automatic traffic(longint length);
    longint finish;
    finish = cycle + length;
    traffic_on = 1'b1;
    while (cycle < finish && cycle < cycle_limit) begin
      wait_cycles(500 + random_below(6000));
      case (random_below(10))
        0, 1: lane_reset();
        2, 3, 4: clear_request = 1'b1;
        default: ;
      endcase
    end
    traffic_on = 1'b0;
  endtask

  function automatic bist_step_t bist_step(bit en, bit men = 1'b0, bit wen = 1'b0, bit ren = 1'b0, bit port = 1'b0,
                                           int addr = 0, bit wdata = 1'b0, bit check = 1'b0, bit expected = 1'b0);
    bist_step_t step;
    step = '{en: en, men: men, wen: wen, ren: ren, port: port, addr: 9'(addr), wdata: wdata, check: check,
             expected: expected, clear: 1'b0, clear_banks: 1'b0};
    return step;
  endfunction

  // one MBIST run
  task automatic bist_run();
    bit port;
    bit data;
    bit alternate;
    bit expected;
    int elements;
    int first;
    int count;
    bist_step_t step;
    pulses_allowed = 1'b0;
    wait_idle(5000);
    mbist_runs++;
    repeat (2) bist_queue.push_back(bist_step(1'b0));
    repeat (3) bist_queue.push_back(bist_step(1'b1));
    port = random_below(2);
    elements = 1 + random_below(3);
    for (int element = 0; element < elements; element++) begin
      // solid or alternating data, and reads back to back or with gaps, so that a compare that takes
      // the data of another cycle is seen
      data = random_below(2);
      alternate = random_below(2);
      first = random_below(512);
      count = 16 + random_below(497);
      for (int index = 0; index < count; index++)
        bist_queue.push_back(bist_step(1'b1, 1'b1, 1'b1, 1'b0, port, (first + index) % 512,
                                       data ^ (alternate & index[0])));
      bist_queue.push_back(bist_step(1'b1));
      if (chance(50))
        port = ~port;
      for (int index = 0; index < count; index++) begin
        expected = chance(2) ? ~(data ^ (alternate & index[0])) : data ^ (alternate & index[0]);
        mbist_fail_checks += longint'(expected != (data ^ (alternate & index[0])));
        bist_queue.push_back(bist_step(1'b1, 1'b1, 1'b0, 1'b1, port, (first + index) % 512, 1'b0, 1'b1, expected));
        if (chance(10))
          repeat (1 + random_below(2)) bist_queue.push_back(bist_step(1'b1));
      end
      repeat (8) bist_queue.push_back(bist_step(1'b1));
      if (chance(30)) begin
        step = bist_step(1'b1);
        step.clear = 1'b1;
        bist_queue.push_back(step);
      end
    end
    repeat (2) bist_queue.push_back(bist_step(1'b1));

    // The controller's clear goes out in the cycle that bist_en falls, later or not at all, so that
    // counting also goes on from the test data.
    step = bist_step(1'b0);
    step.clear_banks = chance(25);
    bist_queue.push_back(step);
    repeat (3) bist_queue.push_back(bist_step(1'b0));
    while (bist_queue.size() > 0)
      @(posedge clk);
    wait_cycles(2);
    if (!step.clear_banks && chance(60))
      clear_request = 1'b1;
    pulses_allowed = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int bank = 0; bank < 2; bank++)
      for (int bin = 0; bin < 511; bin++)
        last_event[bank][bin] = -1000;
    $display("lockstep lane: seed %0d, %0d cycles", seed, cycle_limit);

    // a falling edge first, so that flops which only see their reset on an edge leave X
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    #(RESET_NS + clock_period * 0.3);
    @(negedge clk);
    rst_n = 1'b1;
    wait_idle(3000);

    while (cycle < cycle_limit) begin
      traffic(2000 + random_below(60000));
      wait_idle(5000);
      if (!cfg_enable || chance(40)) begin
        @(posedge clk);
        cfg_enable <= ~cfg_enable;
        enable_changes++;
        wait_cycles(4);
      end
      if ((mbist_runs == 0 || chance(50)) && cycle < cycle_limit)
        bist_run();
    end
    finish_bench();
  end

endmodule
