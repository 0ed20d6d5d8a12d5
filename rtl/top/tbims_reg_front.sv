module tbims_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [23:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        request,
  output logic        write,
  output logic [13:0] address,
  output logic [23:0] wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   req_pin;
  logic   ack_sync;
  logic   start;

  tbims_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n)
      req_pin <= 1'b0;
    else
      req_pin <= reg_req;
  end

  assign start = state == IDLE && req_pin && !ack_sync;

  // The fields load with the request and have no reset, since the core may be
  // taking them when reg_rst_n falls and a reset would clear their bits at
  // slightly different times.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      write <= reg_we;
      address <= reg_addr;
      wdata <= reg_wdata;
    end
  end

  // four-phase handshake on both sides
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            state <= DONE;
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
          end
        end
        default: begin
          // an acknowledged access stays acknowledged through a later core
          // reset, so the master never sees a second acknowledge for it
          if (!req_pin) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
