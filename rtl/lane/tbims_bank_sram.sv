module tbims_bank_sram (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] b_read_data,

  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm
);

  // port A reads and port B writes in functional use
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (32'h0000_0000),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'h0000_0000),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

  // Test-mode observation of the macro's functional inputs. The BIST pins are the same nets in both banks
  // and are left out, so that the lane keeps its outline.
  localparam int OBSERVED = 52;
  localparam int OBSERVE_FLOPS = 4;

  logic [OBSERVED-1:0]      observed;
  logic [OBSERVE_FLOPS-1:0] parity;
  (* keep *) logic [OBSERVE_FLOPS-1:0] observe;

  assign observed = {read_enable, read_address, write_enable, write_address, write_data};

  always_comb begin
    parity = '0;
    for (int index = 0; index < OBSERVED; index++)
      parity[index % OBSERVE_FLOPS] ^= observed[index];
  end

  // Held outside test mode, so the functional modes see only the extra load on the macro's input nets.
  // Only the scan chains read these flops, so synthesis must be told to keep them.
  always_ff @(posedge clk) begin
    if (test_mode)
      observe <= parity;
  end

endmodule
