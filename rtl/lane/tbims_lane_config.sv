module tbims_lane_config
  import tbims_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    cfg_enable,
  input  logic [K_MANT_BITS-1:0]  cfg_k_mant,
  input  logic [K_SHIFT_BITS-1:0] cfg_k_shift,

  output logic                    lane_enable,
  output logic [K_MANT_BITS-1:0]  k_mant,
  output logic [K_SHIFT_BITS-1:0] k_shift
);

  // the top holds K steady from ro_start to the last bin, so the port
  // registers serve for the whole readout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 1'b0;
      k_mant <= '0;
      k_shift <= '0;
    end else begin
      lane_enable <= cfg_enable;
      k_mant <= cfg_k_mant;
      k_shift <= cfg_k_shift;
    end
  end

endmodule
