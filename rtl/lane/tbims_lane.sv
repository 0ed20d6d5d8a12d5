module tbims_lane
  import tbims_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [TIME_BITS-1:0]    ev_time,
  input  logic                    ev_valid,

  input  logic                    seq_valid,
  input  logic [BIN_BITS-1:0]     seq_chip,
  input  logic [TIME_BITS-1:0]    seq_start,
  input  logic [TIME_BITS-1:0]    seq_length,
  input  logic [5:0]              seq_banks,

  input  logic                    ro_start,
  input  logic                    ro_bank,
  input  logic                    clear_start,
  output logic                    ro_valid,
  output logic [BIN_BITS-1:0]     ro_bin,
  output logic [CORR_BITS-1:0]    ro_data,
  output logic                    ro_sat,
  output logic                    lane_ready,

  input  logic                    cfg_enable,
  input  logic [K_MANT_BITS-1:0]  cfg_k_mant,
  input  logic [K_SHIFT_BITS-1:0] cfg_k_shift,
  output logic                    stat_late,
  output logic                    stat_sat,

  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic                    bist_port,
  input  logic [BIN_BITS-1:0]     bist_addr,
  input  logic                    bist_wdata,
  input  logic                    bist_check,
  input  logic                    bist_expect,
  input  logic                    bist_clear,
  output logic [1:0]              bist_fail,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  logic                          lane_rst_n;
  logic                          corrector_clk;
  logic                          gate_enable;

  logic [TIME_BITS-1:0]          ev_time_q;
  logic                          ev_valid_q;
  logic                          seq_valid_q;
  logic [BIN_BITS-1:0]           seq_chip_q;
  logic [TIME_BITS-1:0]          seq_start_q;
  logic [TIME_BITS-1:0]          seq_length_q;
  logic [5:0]                    seq_banks_q;
  logic                          ro_start_q;
  logic                          ro_bank_q;
  logic                          clear_start_q;

  logic                          lane_enable;
  logic [K_MANT_BITS-1:0]        k_mant;
  logic [K_SHIFT_BITS-1:0]       k_shift;

  logic                          count_valid;
  logic [BIN_BITS-1:0]           count_bin;
  logic                          count_bank;
  logic                          late;

  logic                          idle;
  logic                          clearing;
  logic                          readout_busy;
  logic                          readout_bank;
  logic                          sequencer_read;
  logic [BIN_BITS-1:0]           sequencer_read_address;
  logic [1:0]                    sequencer_write;
  logic [BIN_BITS-1:0]           sequencer_write_address;

  logic [1:0]                    read_enable;
  logic [1:0][BIN_BITS-1:0]      read_address;
  logic [1:0][COUNT_BITS-1:0]    read_port_data;
  logic [1:0][COUNT_BITS-1:0]    read_data;
  logic [1:0]                    write_enable;
  logic [1:0][BIN_BITS-1:0]      write_address;
  logic [1:0][COUNT_BITS-1:0]    write_data;
  logic [1:0][COUNT_BITS-1:0]    b_port_data;
  logic                          saturated;

  logic                          corrector_busy;
  logic                          result_valid;
  logic [BIN_BITS-1:0]           result_bin;
  logic [CORR_BITS-1:0]          result_data;
  logic                          result_saturated;

  logic                          bist_hold;
  logic                          bist_pin_en;
  logic                          bist_pin_a_men;
  logic                          bist_pin_b_men;
  logic                          bist_pin_wen;
  logic                          bist_pin_ren;
  logic [BIN_BITS-1:0]           bist_pin_addr;
  logic [COUNT_BITS-1:0]         bist_pin_data;

  // reset
  // The assertions are off while either reset is low. From a random start
  // the synchronizer can read released at the first clock edge although the
  // pin is low, because the simulator clears it only on an edge of the pin.
  logic check_rst_n;

  assign check_rst_n = rst_n & lane_rst_n;

  tbims_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n)
  );

  // input registers
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      ev_time_q <= '0;
      ev_valid_q <= 1'b0;
      seq_valid_q <= 1'b0;
      seq_chip_q <= '0;
      seq_start_q <= '0;
      seq_length_q <= '0;
      seq_banks_q <= '0;
      ro_start_q <= 1'b0;
      ro_bank_q <= 1'b0;
      clear_start_q <= 1'b0;
    end else begin
      ev_time_q <= ev_time;
      ev_valid_q <= ev_valid;
      seq_valid_q <= seq_valid;
      seq_chip_q <= seq_chip;
      seq_start_q <= seq_start;
      seq_length_q <= seq_length;
      seq_banks_q <= seq_banks;
      ro_start_q <= ro_start;
      ro_bank_q <= ro_bank;
      clear_start_q <= clear_start;
    end
  end

  tbims_lane_config u_config (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .cfg_enable  (cfg_enable),
    .cfg_k_mant  (cfg_k_mant),
    .cfg_k_shift (cfg_k_shift),
    .lane_enable (lane_enable),
    .k_mant      (k_mant),
    .k_shift     (k_shift)
  );

  // event stage and accumulator
  tbims_event_stage u_event_stage (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .event_time     (ev_time_q),
    .event_present  (ev_valid_q),
    .sequence_valid (seq_valid_q),
    .chip           (seq_chip_q),
    .chip_start     (seq_start_q),
    .chip_length    (seq_length_q),
    .chip_banks     (seq_banks_q),
    .lane_enable    (lane_enable),
    .clearing       (clearing),
    .readout_busy   (readout_busy),
    .readout_bank   (readout_bank),
    .count_valid    (count_valid),
    .count_bin      (count_bin),
    .count_bank     (count_bank),
    .late           (late)
  );

  tbims_accumulator u_accumulator (
    .clk                     (clk),
    .rst_n                   (lane_rst_n),
    .check_rst_n             (check_rst_n),
    .event_valid             (count_valid),
    .event_bin               (count_bin),
    .event_bank              (count_bank),
    .flush                   (clearing),
    .sequencer_read          (sequencer_read),
    .sequencer_bank          (readout_bank),
    .sequencer_read_address  (sequencer_read_address),
    .sequencer_write         (sequencer_write),
    .sequencer_write_address (sequencer_write_address),
    .bist_hold               (bist_hold),
    .read_enable             (read_enable),
    .read_address            (read_address),
    .read_port_data          (read_port_data),
    .read_data               (read_data),
    .write_enable            (write_enable),
    .write_address           (write_address),
    .write_data              (write_data),
    .saturated               (saturated)
  );

  // readout and clear sequencer
  tbims_readout u_readout (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .start          (ro_start_q),
    .start_bank     (ro_bank_q),
    .clear          (clear_start_q),
    .corrector_busy (corrector_busy),
    .idle           (idle),
    .clearing       (clearing),
    .busy           (readout_busy),
    .bank           (readout_bank),
    .read_enable    (sequencer_read),
    .read_address   (sequencer_read_address),
    .write_enable   (sequencer_write),
    .write_address  (sequencer_write_address)
  );

  // corrector, clocked only while a readout runs or bins are in flight
  // the sequencer stays on the free-running clock, so that its clear after
  // reset never depends on a gate that its own state opens
  assign gate_enable = readout_busy | corrector_busy;

  tbims_clock_gate u_corrector_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (corrector_clk)
  );

  tbims_corrector u_corrector (
    .clk              (corrector_clk),
    .rst_n            (lane_rst_n),
    .check_rst_n      (check_rst_n),
    .read_enable      (sequencer_read),
    .read_bank        (readout_bank),
    .read_data        (read_data),
    .k_mant           (k_mant),
    .k_shift          (k_shift),
    .busy             (corrector_busy),
    .result_valid     (result_valid),
    .result_bin       (result_bin),
    .result_data      (result_data),
    .result_saturated (result_saturated)
  );

  // banks
  tbims_bist_collar u_bist_collar (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .check_rst_n     (check_rst_n),
    .scan_en         (scan_en),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_port       (bist_port),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .functional_hold (bist_hold),
    .pin_en          (bist_pin_en),
    .pin_a_men       (bist_pin_a_men),
    .pin_b_men       (bist_pin_b_men),
    .pin_wen         (bist_pin_wen),
    .pin_ren         (bist_pin_ren),
    .pin_addr        (bist_pin_addr),
    .pin_data        (bist_pin_data),
    .a_read_data     (read_data),
    .b_port_data     (b_port_data)
  );

  tbims_bank_sram u_bank0 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_port_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .b_read_data   (b_port_data[0]),
    .a_bist_en     (bist_pin_en),
    .a_bist_men    (bist_pin_a_men),
    .a_bist_wen    (bist_pin_wen),
    .a_bist_ren    (bist_pin_ren),
    .a_bist_addr   (bist_pin_addr),
    .a_bist_din    (bist_pin_data),
    .a_bist_bm     ('1),
    .b_bist_en     (bist_pin_en),
    .b_bist_men    (bist_pin_b_men),
    .b_bist_wen    (bist_pin_wen),
    .b_bist_ren    (bist_pin_ren),
    .b_bist_addr   (bist_pin_addr),
    .b_bist_din    (bist_pin_data),
    .b_bist_bm     ('1)
  );

  tbims_bank_sram u_bank1 (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_port_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .b_read_data   (b_port_data[1]),
    .a_bist_en     (bist_pin_en),
    .a_bist_men    (bist_pin_a_men),
    .a_bist_wen    (bist_pin_wen),
    .a_bist_ren    (bist_pin_ren),
    .a_bist_addr   (bist_pin_addr),
    .a_bist_din    (bist_pin_data),
    .a_bist_bm     ('1),
    .b_bist_en     (bist_pin_en),
    .b_bist_men    (bist_pin_b_men),
    .b_bist_wen    (bist_pin_wen),
    .b_bist_ren    (bist_pin_ren),
    .b_bist_addr   (bist_pin_addr),
    .b_bist_din    (bist_pin_data),
    .b_bist_bm     ('1)
  );

  // output registers
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      ro_valid <= 1'b0;
      ro_bin <= '0;
      ro_data <= '0;
      ro_sat <= 1'b0;
      lane_ready <= 1'b0;
      stat_late <= 1'b0;
      stat_sat <= 1'b0;
    end else begin
      ro_valid <= result_valid;
      if (result_valid) begin
        ro_bin <= result_bin;
        ro_data <= result_data;
        ro_sat <= result_saturated;
      end
      lane_ready <= idle & ~ro_start_q & ~clear_start_q;
      stat_late <= late;
      stat_sat <= saturated;
    end
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // the top starts a readout only while the lane is ready
  assert property (@(posedge clk) disable iff (!check_rst_n) !ro_start_q || idle);

endmodule
