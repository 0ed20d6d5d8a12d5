module tbims_scan_tb;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_shift_check #(.CHAINS(16)) u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // reg_clk shares the tester's shift clock, and the TAP, which holds no chain, is kept in reset
  tbims dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev0_time  ('0),
    .ev0_valid (1'b0),
    .ev1_time  ('0),
    .ev1_valid (1'b0),
    .ev2_time  ('0),
    .ev2_valid (1'b0),
    .ev3_time  ('0),
    .ev3_valid (1'b0),
    .out_data  (),
    .out_valid (),
    .out_ready (1'b0),
    .gate_out  (),
    .reg_clk   (clk),
    .reg_rst_n (rst_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_rdata (),
    .reg_ack   (),
    .tck       (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (),
    .trst_n    (1'b0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
