module tbims_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_request,
  input  logic        mbist_ack,
  input  logic [11:0] mbist_fail,
  input  logic        mbist_done,
  input  logic        mbist_busy
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  state_t      state;
  state_t      state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr;
  logic        ack_sync;
  logic [13:0] status_sync;
  logic [13:0] status_last;
  logic [13:0] status;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register, shifted on the rising edge and updated on the falling edge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= '0;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      ir <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // MBIST status from the clk domain; every bit is static once DONE is seen
  tbims_sync #(
    .WIDTH (14)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_busy, mbist_done, mbist_fail}),
    .q     (status_sync)
  );

  // A core reset clears the status bits at slightly different times, so one
  // sample can mix old and cleared bits. Only a value seen twice is kept.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_last <= '0;
      status <= '0;
    end else begin
      status_last <= status_sync;
      if (status_sync == status_last)
        status <= status_sync;
    end
  end

  // data registers share one shift register, cut to the selected length
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr <= tbims_pkg::TAP_IDCODE;
        IR_MBIST_STATUS: dr <= {18'd0, status};
        default:         dr <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr <= {tdi, dr[31:1]};
        IR_MBIST_STATUS: dr[13:0] <= {tdi, dr[13:1]};
        default:         dr[0] <= tdi;
      endcase
    end
  end

  // MBIST start handshake, request held until the controller acknowledges
  tbims_sync u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_ack),
    .q     (ack_sync)
  );

  // set on the falling edge in Update-DR, where 1149.1 updates a data register
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_request <= 1'b0;
    else if (ack_sync)
      mbist_request <= 1'b0;
    else if (state == UPDATE_DR && ir == IR_MBIST_START && dr[0])
      mbist_request <= 1'b1;
  end

  // tdo changes on the falling edge of tck
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_DR)
      tdo <= dr[0];
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
