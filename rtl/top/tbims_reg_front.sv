module tbims_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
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
  logic   core_ready;

  // core-ready flag, cleared at once by the core reset and raised two reg_clk edges after it
  tbims_sync u_core_ready (
    .clk   (reg_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_ready)
  );

  tbims_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // pin registers; the fields load only between requests, so they stay
  // stable while the request crosses into the core
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n)
      req_pin <= 1'b0;
    else
      req_pin <= reg_req;
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      write <= 1'b0;
      address <= '0;
      wdata <= '0;
    end else if (state == IDLE) begin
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
          if (req_pin && !ack_sync) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (ack_sync && core_ready) begin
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
