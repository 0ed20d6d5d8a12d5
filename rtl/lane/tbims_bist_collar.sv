module tbims_bist_collar
  import tbims_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       check_rst_n,
  input  logic                       scan_en,

  input  logic                       bist_en,
  input  logic                       bist_men,
  input  logic                       bist_wen,
  input  logic                       bist_ren,
  input  logic                       bist_port,
  input  logic [BIN_BITS-1:0]        bist_addr,
  input  logic                       bist_wdata,
  input  logic                       bist_check,
  input  logic                       bist_expect,
  input  logic                       bist_clear,
  output logic [1:0]                 bist_fail,

  output logic                       functional_hold,

  output logic                       pin_en,
  output logic                       pin_a_men,
  output logic                       pin_b_men,
  output logic                       pin_wen,
  output logic                       pin_ren,
  output logic [BIN_BITS-1:0]        pin_addr,
  output logic [COUNT_BITS-1:0]      pin_data,

  input  logic [1:0][COUNT_BITS-1:0] a_read_data,
  input  logic [1:0][COUNT_BITS-1:0] b_port_data
);

  logic                         command_en;
  logic                         command_men;
  logic                         command_wen;
  logic                         command_ren;
  logic                         command_port;
  logic [BIN_BITS-1:0]          command_addr;
  logic                         command_wdata;
  logic                         command_check;
  logic                         command_expect;
  logic                         command_clear;

  logic                         pin_wdata;
  logic                         pin_en_last;
  logic [2:0]                   check_delay;
  logic [2:0]                   port_delay;
  logic [2:0]                   expect_delay;
  logic [1:0][COUNT_BITS-1:0]   b_read_data;
  logic                         b_read_clk;
  logic [1:0]                   mismatch;

  // command registers at the lane input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_en <= 1'b0;
      command_men <= 1'b0;
      command_wen <= 1'b0;
      command_ren <= 1'b0;
      command_port <= 1'b0;
      command_addr <= '0;
      command_wdata <= 1'b0;
      command_check <= 1'b0;
      command_expect <= 1'b0;
      command_clear <= 1'b0;
    end else begin
      command_en <= bist_en;
      command_men <= bist_men;
      command_wen <= bist_wen;
      command_ren <= bist_ren;
      command_port <= bist_port;
      command_addr <= bist_addr;
      command_wdata <= bist_wdata;
      command_check <= bist_check;
      command_expect <= bist_expect;
      command_clear <= bist_clear;
    end
  end

  // macro pins of the selected port, shared by both banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_en <= 1'b0;
      pin_en_last <= 1'b0;
      pin_a_men <= 1'b0;
      pin_b_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
      pin_addr <= '0;
      pin_wdata <= 1'b0;
    end else begin
      pin_en <= command_en;
      pin_en_last <= pin_en;
      pin_a_men <= command_en & command_men & ~command_port;
      pin_b_men <= command_en & command_men & command_port;
      pin_wen <= command_wen;
      pin_ren <= command_ren;
      pin_addr <= command_addr;
      pin_wdata <= command_wdata;
    end
  end

  assign pin_data = {COUNT_BITS{pin_wdata}};

  // functional enables stay low from a cycle before the BIST enable rises at
  // the macro to a cycle after it falls, as the macro requires
  assign functional_hold = command_en | pin_en | pin_en_last;

  // compare three cycles after the command register, when the read data
  // has reached the flops at the macro outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delay <= '0;
      port_delay <= '0;
      expect_delay <= '0;
    end else begin
      check_delay <= {check_delay[1:0], command_check};
      port_delay <= {port_delay[1:0], command_port};
      expect_delay <= {expect_delay[1:0], command_expect};
    end
  end

  // port B read data is taken only for a compare, so its flops stay
  // unclocked in functional use
  tbims_clock_gate u_b_read_gate (
    .clk         (clk),
    .enable      (check_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (b_read_clk)
  );

  always_ff @(posedge b_read_clk) begin
    b_read_data <= b_port_data;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : compare
    assign mismatch[bank] = (port_delay[2] ? b_read_data[bank] : a_read_data[bank]) != {COUNT_BITS{expect_delay[2]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (command_clear) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | ({2{check_delay[2]}} & mismatch);
    end
  end

  // command protocol of the controller
  assert property (@(posedge clk) disable iff (!check_rst_n)
    !command_check || (command_en && command_men && command_ren && !command_wen));
  assert property (@(posedge clk) disable iff (!check_rst_n)
    !(pin_en != command_en || pin_en != pin_en_last) || !(pin_a_men || pin_b_men));

endmodule
