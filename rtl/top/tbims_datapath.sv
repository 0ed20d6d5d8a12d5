module tbims_datapath (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [3:0]        ro_valid,
  input  logic [8:0]        ro_bin,
  input  logic [3:0][39:0]  ro_data,
  input  logic [3:0]        ro_sat,
  input  logic              frame_start,
  input  logic [15:0]       frame_number,
  input  logic [15:0]       frame_periods,
  input  logic              frame_overrun,
  output logic              dp_accept,
  output logic              dp_idle,
  output logic              frame_sent,
  output logic [15:0]       deconv_cycles,
  output logic [63:0]       out_data,
  output logic              out_valid,
  input  logic              out_ready,
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic              bist_port,
  input  logic [8:0]        bist_addr,
  input  logic              bist_wdata,
  input  logic              bist_check,
  input  logic              bist_expect,
  input  logic              bist_clear,
  output logic [3:0]        bist_fail
);

  // summer
  logic             pair_a_full;
  logic             summer_writing;
  logic [1:0]       summer_write;
  logic [7:0]       summer_address;
  logic [41:0]      summer_data;
  logic [15:0]      header_number;
  logic [15:0]      header_periods;
  logic             header_overrun;
  logic [3:0]       header_saturation;

  // transform
  logic             take;
  logic             transform_busy;
  logic             transform_finish;
  logic             transform_read;
  logic             transform_read_pair;
  logic [1:0][7:0]  transform_read_address;
  logic             transform_write;
  logic             transform_write_pair;
  logic [1:0][7:0]  transform_write_address;
  logic [1:0][52:0] transform_write_data;

  // framer and output
  logic             pair_b_reading;
  logic             framer_busy;
  logic             framer_read;
  logic             framer_bank;
  logic [7:0]       framer_address;
  logic             word_valid;
  logic [63:0]      word_data;
  logic             word_last;
  logic [2:0]       queued;

  // working set
  logic [3:0]       men;
  logic [3:0]       wen;
  logic [3:0]       ren;
  logic [3:0][8:0]  addr;
  logic [3:0][63:0] din;
  logic [3:0][63:0] dout;
  logic [3:0][63:0] read_data;
  logic [3:0][52:0] read_values;
  logic             bist_read;
  logic             macro_en;
  logic             macro_men;
  logic             macro_wen;
  logic             macro_ren;
  logic [8:0]       macro_addr;
  logic [63:0]      macro_din;

  assign dp_idle = dp_accept && !summer_writing && !framer_busy && queued == 3'd0;

  tbims_summer u_summer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ro_valid          (ro_valid),
    .ro_bin            (ro_bin),
    .ro_data           (ro_data),
    .ro_sat            (ro_sat),
    .frame_start       (frame_start),
    .frame_number      (frame_number),
    .frame_periods     (frame_periods),
    .frame_overrun     (frame_overrun),
    .transform_busy    (transform_busy),
    .take              (take),
    .accept            (dp_accept),
    .full              (pair_a_full),
    .writing           (summer_writing),
    .write_enable      (summer_write),
    .write_address     (summer_address),
    .write_data        (summer_data),
    .header_number     (header_number),
    .header_periods    (header_periods),
    .header_overrun    (header_overrun),
    .header_saturation (header_saturation)
  );

  tbims_transform u_transform (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pair_a_full    (pair_a_full),
    .pair_b_reading (pair_b_reading),
    .take           (take),
    .busy           (transform_busy),
    .finish         (transform_finish),
    .deconv_cycles  (deconv_cycles),
    .read_valid     (transform_read),
    .read_pair      (transform_read_pair),
    .read_address   (transform_read_address),
    .read_data      (read_values),
    .write_valid    (transform_write),
    .write_pair     (transform_write_pair),
    .write_address  (transform_write_address),
    .write_data     (transform_write_data)
  );

  tbims_framer u_framer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (transform_finish),
    .frame_number     (header_number),
    .frame_periods    (header_periods),
    .frame_overrun    (header_overrun),
    .frame_saturation (header_saturation),
    .queued           (queued),
    .reading          (pair_b_reading),
    .busy             (framer_busy),
    .read_valid       (framer_read),
    .read_bank        (framer_bank),
    .read_address     (framer_address),
    .read_data        (read_values[3:2]),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last)
  );

  tbims_out_stage u_out_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .queued     (queued),
    .frame_sent (frame_sent),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready)
  );

  tbims_ws_arbiter u_ws_arbiter (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .summer_write            (summer_write),
    .summer_address          (summer_address),
    .summer_data             (summer_data),
    .transform_read          (transform_read),
    .transform_read_pair     (transform_read_pair),
    .transform_read_address  (transform_read_address),
    .transform_write         (transform_write),
    .transform_write_pair    (transform_write_pair),
    .transform_write_address (transform_write_address),
    .transform_write_data    (transform_write_data),
    .framer_read             (framer_read),
    .framer_bank             (framer_bank),
    .framer_address          (framer_address),
    .bist_read               (bist_read),
    .men                     (men),
    .wen                     (wen),
    .ren                     (ren),
    .addr                    (addr),
    .din                     (din),
    .dout                    (dout),
    .read_data               (read_data)
  );

  // a single-port macro, so bist_port is not used
  tbims_ws_collar u_ws_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .access      (men),
    .read_data   (read_data),
    .macro_en    (macro_en),
    .macro_men   (macro_men),
    .macro_wen   (macro_wen),
    .macro_ren   (macro_ren),
    .macro_addr  (macro_addr),
    .macro_din   (macro_din),
    .bist_read   (bist_read),
    .bist_fail   (bist_fail)
  );

  for (genvar sram = 0; sram < 4; sram++) begin : g_ws
    assign read_values[sram] = read_data[sram][52:0];

    tbims_ws_sram u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .men       (men[sram]),
      .wen       (wen[sram]),
      .ren       (ren[sram]),
      .addr      (addr[sram]),
      .din       (din[sram]),
      .dout      (dout[sram]),
      .bist_en   (macro_en),
      .bist_men  (macro_men),
      .bist_wen  (macro_wen),
      .bist_ren  (macro_ren),
      .bist_addr (macro_addr),
      .bist_din  (macro_din)
    );
  end

endmodule
