module tbims_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start_request,
  output logic       start_ack,
  input  logic       drained,
  input  logic       dp_idle,
  output logic       busy,
  output logic       done,
  output logic       clear_request,
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic       bist_port,
  output logic [8:0] bist_addr,
  output logic       bist_wdata,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    GAP,
    LEAVE,
    SETTLE
  } phase_t;

  phase_t     phase;
  logic       request_sync;
  logic       start_go;
  logic       gated_clk;
  logic       clock_enable;
  logic [4:0] wait_count;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;
  logic       two_ops;
  logic       down;
  logic       read_op;
  logic       last_address;
  logic       last_element;
  logic       element_down_next;

  // start handshake from the TAP, on the free-running clock
  tbims_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_ack <= 1'b0;
    else
      start_ack <= request_sync;
  end

  // a request that arrives while a run is in progress is acknowledged and ignored
  assign start_go = request_sync && !start_ack && phase == IDLE;

  assign clock_enable = phase != IDLE || start_go;

  tbims_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign read_op = element != 3'd0 && !second_op;
  assign last_address = down ? address == 9'd0 : address == 9'd511;
  assign last_element = element == 3'd5;
  assign element_down_next = element == 3'd2 || element == 3'd3;

  assign clear_request = phase == SETTLE && wait_count == 5'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      bist_port <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start_go) begin
            phase <= DRAIN;
            busy <= 1'b1;
            done <= 1'b0;
            wait_count <= 5'd7;
          end
        end
        DRAIN: begin
          // frame control stops acquisition and needs a few cycles to report it
          if (wait_count != 5'd0)
            wait_count <= wait_count - 5'd1;
          else if (drained && dp_idle)
            phase <= ENTER;
        end
        ENTER: begin
          phase <= MARCH;
          element <= '0;
          address <= '0;
          second_op <= 1'b0;
          bist_port <= 1'b0;
        end
        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 9'd1 : address + 9'd1;
            end else if (!last_element) begin
              element <= element + 3'd1;
              address <= element_down_next ? 9'd511 : 9'd0;
            end else begin
              element <= '0;
              address <= '0;
              phase <= bist_port ? LEAVE : GAP;
            end
          end
        end
        GAP: begin
          phase <= MARCH;
          bist_port <= 1'b1;
        end
        LEAVE: begin
          phase <= SETTLE;
          wait_count <= 5'd23;
        end
        default: begin
          // compares in the collars finish and the fail bits reach the top
          if (wait_count != 5'd0) begin
            wait_count <= wait_count - 5'd1;
          end else begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // command, one cycle behind the phase; memory enables are low in the
  // cycles before and after every change of bist_en
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= phase == ENTER || phase == MARCH || phase == GAP || phase == LEAVE;
      bist_men <= phase == MARCH;
      bist_wen <= phase == MARCH && !read_op;
      bist_ren <= phase == MARCH && read_op;
      bist_addr <= address;
      bist_wdata <= element == 3'd1 || element == 3'd3;
      bist_check <= phase == MARCH && read_op;
      bist_expect <= element == 3'd2 || element == 3'd4;
      bist_clear <= phase == ENTER;
    end
  end

endmodule
