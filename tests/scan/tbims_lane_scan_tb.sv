module tbims_lane_scan_tb;

  logic       clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_check #(.CHAINS(4)) u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  tbims_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ev_time     ('0),
    .ev_valid    (1'b0),
    .seq_valid   (1'b0),
    .seq_chip    ('0),
    .seq_start   ('0),
    .seq_length  ('0),
    .seq_banks   ('0),
    .ro_start    (1'b0),
    .ro_bank     (1'b0),
    .clear_start (1'b0),
    .ro_valid    (),
    .ro_bin      (),
    .ro_data     (),
    .ro_sat      (),
    .lane_ready  (),
    .cfg_enable  (1'b0),
    .cfg_k_mant  ('0),
    .cfg_k_shift ('0),
    .stat_late   (),
    .stat_sat    (),
    .bist_en     (1'b0),
    .bist_men    (1'b0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_port   (1'b0),
    .bist_addr   ('0),
    .bist_wdata  (1'b0),
    .bist_check  (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b0),
    .bist_fail   (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
