module tbims_k_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] tau_ratio,
  input  logic [15:0] periods,
  output logic        busy,
  output logic [23:0] k_mant,
  output logic [4:0]  k_shift
);

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    NORMALIZE
  } state_t;

  state_t      state;
  logic [5:0]  step;
  logic [15:0] divisor;
  logic [15:0] remainder;
  logic [39:0] quotient;
  logic [4:0]  shift;
  logic [16:0] partial;
  logic [15:0] difference;
  logic        fits;

  // restoring division, one quotient bit a cycle, numerator tau_ratio * 2^16
  assign partial = {remainder, quotient[39]};
  assign fits = partial >= {1'b0, divisor};
  assign difference = 16'(partial - {1'b0, divisor});

  assign busy = state != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
      shift <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
            step <= 6'd39;
            divisor <= periods;
            remainder <= '0;
            quotient <= {tau_ratio, 16'd0};
          end
        end
        DIVIDE: begin
          remainder <= fits ? difference : partial[15:0];
          quotient <= {quotient[38:0], fits};
          step <= step - 6'd1;
          if (step == 6'd0) begin
            state <= NORMALIZE;
            shift <= '0;
          end
        end
        default: begin
          // leading zeros up to 16, so K_SHIFT = 40 - e for e > 24 and 16 otherwise
          if (quotient[39] || shift == 5'd16) begin
            state <= IDLE;
          end else begin
            quotient <= {quotient[38:0], 1'b0};
            shift <= shift + 5'd1;
          end
        end
      endcase
    end
  end

  // result held until the next division ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_mant <= '0;
      k_shift <= 5'd16;
    end else if (state == NORMALIZE && (quotient[39] || shift == 5'd16)) begin
      k_mant <= quotient[39:16];
      k_shift <= shift;
    end
  end

  // periods are counted from one
  assert property (@(posedge clk) disable iff (!rst_n) !(start) || (periods != 16'd0));

endmodule
