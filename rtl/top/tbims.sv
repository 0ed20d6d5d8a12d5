module tbims (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] ev0_time,
  input  logic        ev0_valid,
  input  logic [23:0] ev1_time,
  input  logic        ev1_valid,
  input  logic [23:0] ev2_time,
  input  logic        ev2_valid,
  input  logic [23:0] ev3_time,
  input  logic        ev3_valid,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        gate_out,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_rst_n;
  logic front_rst_n;
  logic tap_rst_n;

  // event pin registers
  logic [3:0][23:0] ev_time_pin;
  logic [3:0]       ev_valid_pin;

  // sequence generator and frame control
  logic        running;
  logic        chip_end;
  logic [8:0]  chip_index;
  logic [15:0] run_chip_len;
  logic        seq_valid;
  logic [8:0]  seq_chip;
  logic [23:0] seq_start;
  logic [23:0] seq_length;
  logic [5:0]  seq_banks;
  logic        sequence_start;
  logic        sequence_stop;
  logic [1:0]  next_period;
  logic        ro_start;
  logic        ro_bank;
  logic        clear_start;
  logic [3:0]  cfg_enable;
  logic [23:0] k_mant;
  logic [4:0]  k_shift;
  logic        frame_start;
  logic [15:0] frame_number;
  logic [15:0] frame_periods;
  logic        frame_overrun;
  logic        priming;
  logic        lanes_idle;
  logic        drained;
  logic        overrun_seen;

  // broadcast, one register stage for each lane
  logic [3:0]       lane_seq_valid;
  logic [3:0][8:0]  lane_seq_chip;
  logic [3:0][23:0] lane_seq_start;
  logic [3:0][23:0] lane_seq_length;
  logic [3:0][5:0]  lane_seq_banks;
  logic [3:0]       lane_ro_start;
  logic [3:0]       lane_ro_bank;
  logic [3:0]       lane_clear_start;

  // configuration, one register stage for each lane
  logic [3:0]       lane_cfg_enable;
  logic [3:0][23:0] lane_k_mant;
  logic [3:0][4:0]  lane_k_shift;

  // lane outputs and their top registers
  logic [3:0]       lane_ro_valid;
  logic [3:0][8:0]  lane_ro_bin;
  logic [3:0][39:0] lane_ro_data;
  logic [3:0]       lane_ro_sat;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_stat_late;
  logic [3:0]       lane_stat_sat;
  logic [3:0][1:0]  lane_bist_fail;
  logic [3:0]       ro_valid_q;
  logic [8:0]       ro_bin_q;
  logic [3:0][39:0] ro_data_q;
  logic [3:0]       ro_sat_q;
  logic [3:0]       lane_ready_q;
  logic [3:0]       stat_late_q;
  logic [3:0]       stat_sat_q;
  logic [3:0][1:0]  lane_bist_fail_q;
  logic [3:0]       dp_bist_fail_q;
  logic [3:0]       dp_bist_fail;

  // datapath
  logic        dp_accept;
  logic        dp_idle;
  logic        frame_sent;
  logic [15:0] deconv_cycles;

  // register port
  logic        cross_request;
  logic        cross_write;
  logic [13:0] cross_address;
  logic [23:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        run;
  logic [15:0] chip_len;
  logic [7:0]  frame_seqs;
  logic [2:0]  time_fine;
  logic [23:0] time_offset;
  logic [23:0] tau_ratio;
  logic [3:0]  lane_enable;

  // MBIST
  logic        mbist_request;
  logic        mbist_ack;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_clear;
  logic [11:0] mbist_fail;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic        bist_port;
  logic [8:0]  bist_addr;
  logic        bist_wdata;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [3:0]       lane_bist_en;
  logic [3:0]       lane_bist_men;
  logic [3:0]       lane_bist_wen;
  logic [3:0]       lane_bist_ren;
  logic [3:0]       lane_bist_port;
  logic [3:0][8:0]  lane_bist_addr;
  logic [3:0]       lane_bist_wdata;
  logic [3:0]       lane_bist_check;
  logic [3:0]       lane_bist_expect;
  logic [3:0]       lane_bist_clear;
  logic        dp_bist_en;
  logic        dp_bist_men;
  logic        dp_bist_wen;
  logic        dp_bist_ren;
  logic        dp_bist_port;
  logic [8:0]  dp_bist_addr;
  logic        dp_bist_wdata;
  logic        dp_bist_check;
  logic        dp_bist_expect;
  logic        dp_bist_clear;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  tbims_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  tbims_reset_sync u_front_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (front_rst_n)
  );

  tbims_reset_sync u_tap_reset (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // event pins
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_valid_pin <= '0;
      ev_time_pin <= '0;
    end else begin
      ev_valid_pin <= {ev3_valid, ev2_valid, ev1_valid, ev0_valid};
      ev_time_pin <= {ev3_time, ev2_time, ev1_time, ev0_time};
    end
  end

  tbims_seqgen u_seqgen (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .chip_len     (chip_len),
    .time_fine    (time_fine),
    .time_offset  (time_offset),
    .start        (sequence_start),
    .stop         (sequence_stop),
    .next_period  (next_period),
    .running      (running),
    .chip_end     (chip_end),
    .chip_index   (chip_index),
    .run_chip_len (run_chip_len),
    .seq_valid    (seq_valid),
    .seq_chip     (seq_chip),
    .seq_start    (seq_start),
    .seq_length   (seq_length),
    .seq_banks    (seq_banks),
    .gate_out     (gate_out)
  );

  tbims_frame_ctrl u_frame_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .run            (run),
    .frame_seqs     (frame_seqs),
    .lane_enable    (lane_enable),
    .tau_ratio      (tau_ratio),
    .lanes_ready    (&lane_ready_q),
    .dp_accept      (dp_accept),
    .mbist_busy     (mbist_busy),
    .mbist_clear    (mbist_clear),
    .running        (running),
    .chip_end       (chip_end),
    .chip_index     (chip_index),
    .run_chip_len   (run_chip_len),
    .sequence_start (sequence_start),
    .sequence_stop  (sequence_stop),
    .next_period    (next_period),
    .ro_start       (ro_start),
    .ro_bank        (ro_bank),
    .clear_start    (clear_start),
    .cfg_enable     (cfg_enable),
    .k_mant         (k_mant),
    .k_shift        (k_shift),
    .frame_start    (frame_start),
    .frame_number   (frame_number),
    .frame_periods  (frame_periods),
    .frame_overrun  (frame_overrun),
    .priming        (priming),
    .lanes_idle     (lanes_idle),
    .drained        (drained),
    .overrun_seen   (overrun_seen)
  );

  // The broadcast, ro_start and clear_start pass the same registers on the
  // way to every lane, so the lanes classify events alike and deliver bin k
  // in the same cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_seq_valid <= '0;
      lane_seq_chip <= '0;
      lane_seq_start <= '0;
      lane_seq_length <= '0;
      lane_seq_banks <= '0;
      lane_ro_start <= '0;
      lane_ro_bank <= '0;
      lane_clear_start <= '0;
    end else begin
      lane_seq_valid <= {4{seq_valid}};
      lane_seq_chip <= {4{seq_chip}};
      lane_seq_start <= {4{seq_start}};
      lane_seq_length <= {4{seq_length}};
      lane_seq_banks <= {4{seq_banks}};
      lane_ro_start <= {4{ro_start}};
      lane_ro_bank <= {4{ro_bank}};
      lane_clear_start <= {4{clear_start}};
    end
  end

  // K reaches the far lanes over most of the strip, so each lane takes it
  // from a register of its own beside its configuration pins
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_cfg_enable <= '1;
      lane_k_mant <= '0;
      lane_k_shift <= '0;
    end else begin
      lane_cfg_enable <= cfg_enable;
      lane_k_mant <= {4{k_mant}};
      lane_k_shift <= {4{k_shift}};
    end
  end

  // MBIST command, one register stage for each lane and for the datapath;
  // the working set takes part in the port A pass only
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_bist_en <= '0;
      lane_bist_men <= '0;
      lane_bist_wen <= '0;
      lane_bist_ren <= '0;
      lane_bist_port <= '0;
      lane_bist_addr <= '0;
      lane_bist_wdata <= '0;
      lane_bist_check <= '0;
      lane_bist_expect <= '0;
      lane_bist_clear <= '0;
      dp_bist_en <= 1'b0;
      dp_bist_men <= 1'b0;
      dp_bist_wen <= 1'b0;
      dp_bist_ren <= 1'b0;
      dp_bist_port <= 1'b0;
      dp_bist_addr <= '0;
      dp_bist_wdata <= 1'b0;
      dp_bist_check <= 1'b0;
      dp_bist_expect <= 1'b0;
      dp_bist_clear <= 1'b0;
    end else begin
      lane_bist_en <= {4{bist_en}};
      lane_bist_men <= {4{bist_men}};
      lane_bist_wen <= {4{bist_wen}};
      lane_bist_ren <= {4{bist_ren}};
      lane_bist_port <= {4{bist_port}};
      lane_bist_addr <= {4{bist_addr}};
      lane_bist_wdata <= {4{bist_wdata}};
      lane_bist_check <= {4{bist_check}};
      lane_bist_expect <= {4{bist_expect}};
      lane_bist_clear <= {4{bist_clear}};
      dp_bist_en <= bist_en;
      dp_bist_men <= bist_men && !bist_port;
      dp_bist_wen <= bist_wen && !bist_port;
      dp_bist_ren <= bist_ren && !bist_port;
      dp_bist_port <= bist_port;
      dp_bist_addr <= bist_addr;
      dp_bist_wdata <= bist_wdata;
      dp_bist_check <= bist_check && !bist_port;
      dp_bist_expect <= bist_expect;
      dp_bist_clear <= bist_clear;
    end
  end

  // lanes
  tbims_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ev_time     (ev_time_pin[0]),
    .ev_valid    (ev_valid_pin[0]),
    .seq_valid   (lane_seq_valid[0]),
    .seq_chip    (lane_seq_chip[0]),
    .seq_start   (lane_seq_start[0]),
    .seq_length  (lane_seq_length[0]),
    .seq_banks   (lane_seq_banks[0]),
    .ro_start    (lane_ro_start[0]),
    .ro_bank     (lane_ro_bank[0]),
    .clear_start (lane_clear_start[0]),
    .ro_valid    (lane_ro_valid[0]),
    .ro_bin      (lane_ro_bin[0]),
    .ro_data     (lane_ro_data[0]),
    .ro_sat      (lane_ro_sat[0]),
    .lane_ready  (lane_ready[0]),
    .cfg_enable  (lane_cfg_enable[0]),
    .cfg_k_mant  (lane_k_mant[0]),
    .cfg_k_shift (lane_k_shift[0]),
    .stat_late   (lane_stat_late[0]),
    .stat_sat    (lane_stat_sat[0]),
    .bist_en     (lane_bist_en[0]),
    .bist_men    (lane_bist_men[0]),
    .bist_wen    (lane_bist_wen[0]),
    .bist_ren    (lane_bist_ren[0]),
    .bist_port   (lane_bist_port[0]),
    .bist_addr   (lane_bist_addr[0]),
    .bist_wdata  (lane_bist_wdata[0]),
    .bist_check  (lane_bist_check[0]),
    .bist_expect (lane_bist_expect[0]),
    .bist_clear  (lane_bist_clear[0]),
    .bist_fail   (lane_bist_fail[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  tbims_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ev_time     (ev_time_pin[1]),
    .ev_valid    (ev_valid_pin[1]),
    .seq_valid   (lane_seq_valid[1]),
    .seq_chip    (lane_seq_chip[1]),
    .seq_start   (lane_seq_start[1]),
    .seq_length  (lane_seq_length[1]),
    .seq_banks   (lane_seq_banks[1]),
    .ro_start    (lane_ro_start[1]),
    .ro_bank     (lane_ro_bank[1]),
    .clear_start (lane_clear_start[1]),
    .ro_valid    (lane_ro_valid[1]),
    .ro_bin      (lane_ro_bin[1]),
    .ro_data     (lane_ro_data[1]),
    .ro_sat      (lane_ro_sat[1]),
    .lane_ready  (lane_ready[1]),
    .cfg_enable  (lane_cfg_enable[1]),
    .cfg_k_mant  (lane_k_mant[1]),
    .cfg_k_shift (lane_k_shift[1]),
    .stat_late   (lane_stat_late[1]),
    .stat_sat    (lane_stat_sat[1]),
    .bist_en     (lane_bist_en[1]),
    .bist_men    (lane_bist_men[1]),
    .bist_wen    (lane_bist_wen[1]),
    .bist_ren    (lane_bist_ren[1]),
    .bist_port   (lane_bist_port[1]),
    .bist_addr   (lane_bist_addr[1]),
    .bist_wdata  (lane_bist_wdata[1]),
    .bist_check  (lane_bist_check[1]),
    .bist_expect (lane_bist_expect[1]),
    .bist_clear  (lane_bist_clear[1]),
    .bist_fail   (lane_bist_fail[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  tbims_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ev_time     (ev_time_pin[2]),
    .ev_valid    (ev_valid_pin[2]),
    .seq_valid   (lane_seq_valid[2]),
    .seq_chip    (lane_seq_chip[2]),
    .seq_start   (lane_seq_start[2]),
    .seq_length  (lane_seq_length[2]),
    .seq_banks   (lane_seq_banks[2]),
    .ro_start    (lane_ro_start[2]),
    .ro_bank     (lane_ro_bank[2]),
    .clear_start (lane_clear_start[2]),
    .ro_valid    (lane_ro_valid[2]),
    .ro_bin      (lane_ro_bin[2]),
    .ro_data     (lane_ro_data[2]),
    .ro_sat      (lane_ro_sat[2]),
    .lane_ready  (lane_ready[2]),
    .cfg_enable  (lane_cfg_enable[2]),
    .cfg_k_mant  (lane_k_mant[2]),
    .cfg_k_shift (lane_k_shift[2]),
    .stat_late   (lane_stat_late[2]),
    .stat_sat    (lane_stat_sat[2]),
    .bist_en     (lane_bist_en[2]),
    .bist_men    (lane_bist_men[2]),
    .bist_wen    (lane_bist_wen[2]),
    .bist_ren    (lane_bist_ren[2]),
    .bist_port   (lane_bist_port[2]),
    .bist_addr   (lane_bist_addr[2]),
    .bist_wdata  (lane_bist_wdata[2]),
    .bist_check  (lane_bist_check[2]),
    .bist_expect (lane_bist_expect[2]),
    .bist_clear  (lane_bist_clear[2]),
    .bist_fail   (lane_bist_fail[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  tbims_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ev_time     (ev_time_pin[3]),
    .ev_valid    (ev_valid_pin[3]),
    .seq_valid   (lane_seq_valid[3]),
    .seq_chip    (lane_seq_chip[3]),
    .seq_start   (lane_seq_start[3]),
    .seq_length  (lane_seq_length[3]),
    .seq_banks   (lane_seq_banks[3]),
    .ro_start    (lane_ro_start[3]),
    .ro_bank     (lane_ro_bank[3]),
    .clear_start (lane_clear_start[3]),
    .ro_valid    (lane_ro_valid[3]),
    .ro_bin      (lane_ro_bin[3]),
    .ro_data     (lane_ro_data[3]),
    .ro_sat      (lane_ro_sat[3]),
    .lane_ready  (lane_ready[3]),
    .cfg_enable  (lane_cfg_enable[3]),
    .cfg_k_mant  (lane_k_mant[3]),
    .cfg_k_shift (lane_k_shift[3]),
    .stat_late   (lane_stat_late[3]),
    .stat_sat    (lane_stat_sat[3]),
    .bist_en     (lane_bist_en[3]),
    .bist_men    (lane_bist_men[3]),
    .bist_wen    (lane_bist_wen[3]),
    .bist_ren    (lane_bist_ren[3]),
    .bist_port   (lane_bist_port[3]),
    .bist_addr   (lane_bist_addr[3]),
    .bist_wdata  (lane_bist_wdata[3]),
    .bist_check  (lane_bist_check[3]),
    .bist_expect (lane_bist_expect[3]),
    .bist_clear  (lane_bist_clear[3]),
    .bist_fail   (lane_bist_fail[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  // lane outputs registered at the top
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ro_valid_q <= '0;
      ro_bin_q <= '0;
      ro_data_q <= '0;
      ro_sat_q <= '0;
      lane_ready_q <= '0;
      stat_late_q <= '0;
      stat_sat_q <= '0;
      lane_bist_fail_q <= '0;
      dp_bist_fail_q <= '0;
    end else begin
      ro_valid_q <= lane_ro_valid;
      ro_bin_q <= lane_ro_bin[0];
      ro_data_q <= lane_ro_data;
      ro_sat_q <= lane_ro_sat;
      lane_ready_q <= lane_ready;
      stat_late_q <= lane_stat_late;
      stat_sat_q <= lane_stat_sat;
      lane_bist_fail_q <= lane_bist_fail;
      dp_bist_fail_q <= dp_bist_fail;
    end
  end

  // fail bits: 2i and 2i + 1 are the banks of lane i, 8 to 11 the working set
  assign mbist_fail = {dp_bist_fail_q, lane_bist_fail_q};

  tbims_datapath u_datapath (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .ro_valid      (ro_valid_q),
    .ro_bin        (ro_bin_q),
    .ro_data       (ro_data_q),
    .ro_sat        (ro_sat_q),
    .frame_start   (frame_start),
    .frame_number  (frame_number),
    .frame_periods (frame_periods),
    .frame_overrun (frame_overrun),
    .dp_accept     (dp_accept),
    .dp_idle       (dp_idle),
    .frame_sent    (frame_sent),
    .deconv_cycles (deconv_cycles),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .bist_en       (dp_bist_en),
    .bist_men      (dp_bist_men),
    .bist_wen      (dp_bist_wen),
    .bist_ren      (dp_bist_ren),
    .bist_port     (dp_bist_port),
    .bist_addr     (dp_bist_addr),
    .bist_wdata    (dp_bist_wdata),
    .bist_check    (dp_bist_check),
    .bist_expect   (dp_bist_expect),
    .bist_clear    (dp_bist_clear),
    .bist_fail     (dp_bist_fail)
  );

  // register port
  tbims_reg_front u_reg_front (
    .reg_clk    (reg_clk),
    .reg_rst_n  (front_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr[15:2]),
    .reg_wdata  (reg_wdata[23:0]),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .request    (cross_request),
    .write      (cross_write),
    .address    (cross_address),
    .wdata      (cross_wdata),
    .core_ack   (cross_ack),
    .core_rdata (cross_rdata)
  );

  tbims_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       (cross_request),
    .write         (cross_write),
    .address       (cross_address),
    .wdata         (cross_wdata),
    .ack           (cross_ack),
    .rdata         (cross_rdata),
    .run           (run),
    .chip_len      (chip_len),
    .frame_seqs    (frame_seqs),
    .time_fine     (time_fine),
    .time_offset   (time_offset),
    .tau_ratio     (tau_ratio),
    .lane_enable   (lane_enable),
    .running       (running),
    .lanes_ready   (lanes_idle),
    .priming       (priming),
    .overrun_seen  (overrun_seen),
    .frame_sent    (frame_sent),
    .stat_late     (stat_late_q),
    .stat_sat      (stat_sat_q),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .deconv_cycles (deconv_cycles)
  );

  // test access
  tbims_tap u_tap (
    .tck           (tck),
    .trst_n        (tap_rst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_request (mbist_request),
    .mbist_ack     (mbist_ack),
    .mbist_fail    (mbist_fail),
    .mbist_done    (mbist_done),
    .mbist_busy    (mbist_busy)
  );

  tbims_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start_request (mbist_request),
    .start_ack     (mbist_ack),
    .drained       (drained),
    .dp_idle       (dp_idle),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .clear_request (mbist_clear),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_port     (bist_port),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear)
  );

  // every lane delivers the same bin in the same cycle
  assert property (@(posedge clk) disable iff (!core_rst_n) !(|lane_ro_valid) || (lane_ro_valid == 4'hF));
  assert property (@(posedge clk) disable iff (!core_rst_n) !(lane_ro_valid[0]) || (lane_ro_bin[1] == lane_ro_bin[0] && lane_ro_bin[2] == lane_ro_bin[0] && lane_ro_bin[3] == lane_ro_bin[0]));

endmodule
