module tbims_ws_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  // whole words are written in both modes, so every mask bit is set
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Test-mode observation of the inputs that the macro alone would see. The BIST data bit is taken once
  // because the collar repeats it over the word.
  localparam int OBSERVED = 90;
  localparam int OBSERVE_FLOPS = 12;

  logic [OBSERVED-1:0]      observed;
  logic [OBSERVE_FLOPS-1:0] parity;
  (* keep *) logic [OBSERVE_FLOPS-1:0] observe;

  assign observed = {men, wen, ren, addr, din, bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_din[0]};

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
