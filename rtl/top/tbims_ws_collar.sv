module tbims_ws_collar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic             bist_wdata,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic             bist_clear,
  input  logic [3:0]       access,
  input  logic [3:0][63:0] read_data,
  output logic             macro_en,
  output logic             macro_men,
  output logic             macro_wen,
  output logic             macro_ren,
  output logic [8:0]       macro_addr,
  output logic [63:0]      macro_din,
  output logic             bist_read,
  output logic [3:0]       bist_fail
);

  logic       write_bit;
  logic       clear;
  logic [2:0] check;
  logic [2:0] expected;
  logic [3:0] mismatch;

  // command registers, shared by the four macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_en <= 1'b0;
      macro_men <= 1'b0;
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
      clear <= 1'b0;
      check <= '0;
    end else begin
      macro_en <= bist_en;
      macro_men <= bist_men;
      macro_wen <= bist_wen;
      macro_ren <= bist_ren;
      clear <= bist_clear;
      check <= {check[1:0], bist_check};
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= bist_addr;
    write_bit <= bist_wdata;
    expected <= {expected[1:0], bist_expect};
  end

  assign macro_din = {64{write_bit}};
  assign bist_read = macro_en && macro_men && macro_ren;

  // the read data registers hold a checked read two cycles after it reaches the pins
  for (genvar sram = 0; sram < 4; sram++) begin : g_compare
    assign mismatch[sram] = read_data[sram] != {64{expected[2]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_fail <= '0;
    else if (clear)
      bist_fail <= '0;
    else if (check[2])
      bist_fail <= bist_fail | mismatch;
  end

  // no access in the cycle before and the cycle after a BIST enable change,
  // not checked in reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (bist_en != macro_en)
        quiet_around_enable_change: assert (!macro_men && !bist_men && access == 4'b0000);
      if (macro_en)
        no_functional_access: assert (access == 4'b0000);
    end
  end

endmodule
