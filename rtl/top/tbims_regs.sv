module tbims_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [13:0] address,
  input  logic [23:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        run,
  output logic [15:0] chip_len,
  output logic [7:0]  frame_seqs,
  output logic [2:0]  time_fine,
  output logic [23:0] time_offset,
  output logic [23:0] tau_ratio,
  output logic [3:0]  lane_enable,
  input  logic        running,
  input  logic        lanes_ready,
  input  logic        priming,
  input  logic        overrun_seen,
  input  logic        frame_sent,
  input  logic [3:0]  stat_late,
  input  logic [3:0]  stat_sat,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [11:0] mbist_fail,
  input  logic [15:0] deconv_cycles
);

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [13:0] ADDR_CHIP_LEN = 14'h0003;
  localparam logic [13:0] ADDR_FRAME_SEQS = 14'h0004;
  localparam logic [13:0] ADDR_TIME_FINE = 14'h0005;
  localparam logic [13:0] ADDR_TIME_OFFSET = 14'h0006;
  localparam logic [13:0] ADDR_TAU_RATIO = 14'h0007;
  localparam logic [13:0] ADDR_LANE_ENABLE = 14'h0008;
  localparam logic [13:0] ADDR_FRAME_COUNT = 14'h0009;
  localparam logic [13:0] ADDR_LATE_COUNT = 14'h000A;
  localparam logic [13:0] ADDR_SAT_COUNT = 14'h000B;
  localparam logic [13:0] ADDR_MBIST_RESULT = 14'h000C;
  localparam logic [13:0] ADDR_DECONV_CYCLES = 14'h000D;

  logic        request_sync;
  logic        access;
  logic        write_strobe;
  logic        overrun;
  logic [31:0] frame_count;
  logic [31:0] late_count;
  logic [31:0] sat_count;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [2:0]  late_events;
  logic [2:0]  sat_events;
  logic [32:0] late_sum;
  logic [32:0] sat_sum;

  // request from the register port, held with its fields until ack is seen
  tbims_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access = request_sync && !ack;
  assign write_strobe = access && write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ack <= 1'b0;
    else
      ack <= request_sync;
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      chip_len <= 16'd64;
      frame_seqs <= 8'd1;
      time_fine <= '0;
      time_offset <= '0;
      tau_ratio <= '0;
      lane_enable <= 4'hF;
    end else begin
      if (mbist_busy)
        run <= 1'b0;
      else if (write_strobe && address == ADDR_CONTROL)
        run <= wdata[0];
      if (write_strobe && address == ADDR_CHIP_LEN)
        chip_len <= wdata[15:0] < 16'd8 ? 16'd8 : wdata[15:0];
      if (write_strobe && address == ADDR_FRAME_SEQS)
        frame_seqs <= wdata[7:0] == 8'd0 ? 8'd1 : wdata[7:0];
      if (write_strobe && address == ADDR_TIME_FINE)
        time_fine <= wdata[2:0];
      if (write_strobe && address == ADDR_TIME_OFFSET)
        time_offset <= wdata[23:0];
      if (write_strobe && address == ADDR_TAU_RATIO)
        tau_ratio <= wdata[23:0];
      if (write_strobe && address == ADDR_LANE_ENABLE)
        lane_enable <= wdata[3:0];
    end
  end

  // counters, up to four lane events a cycle
  assign late_events = 3'(stat_late[0]) + 3'(stat_late[1]) + 3'(stat_late[2]) + 3'(stat_late[3]);
  assign sat_events = 3'(stat_sat[0]) + 3'(stat_sat[1]) + 3'(stat_sat[2]) + 3'(stat_sat[3]);
  assign late_sum = {1'b0, late_count} + {30'd0, late_events};
  assign sat_sum = {1'b0, sat_count} + {30'd0, sat_events};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      frame_count <= '0;
      late_count <= '0;
      sat_count <= '0;
    end else begin
      if (overrun_seen)
        overrun <= 1'b1;
      else if (write_strobe && address == ADDR_STATUS && wdata[6])
        overrun <= 1'b0;

      if (frame_sent)
        frame_count <= frame_count + 32'd1;

      if (write_strobe && address == ADDR_LATE_COUNT)
        late_count <= '0;
      else
        late_count <= late_sum[32] ? 32'hFFFF_FFFF : late_sum[31:0];

      if (write_strobe && address == ADDR_SAT_COUNT)
        sat_count <= '0;
      else
        sat_count <= sat_sum[32] ? 32'hFFFF_FFFF : sat_sum[31:0];
    end
  end

  // read data, held while ack is high
  assign status = {25'd0, overrun, |mbist_fail, mbist_done, mbist_busy, priming, lanes_ready, running};

  always_comb begin
    case (address)
      ADDR_ID:            read_value = tbims_pkg::BLOCK_ID;
      ADDR_CONTROL:       read_value = {31'd0, run};
      ADDR_STATUS:        read_value = status;
      ADDR_CHIP_LEN:      read_value = {16'd0, chip_len};
      ADDR_FRAME_SEQS:    read_value = {24'd0, frame_seqs};
      ADDR_TIME_FINE:     read_value = {29'd0, time_fine};
      ADDR_TIME_OFFSET:   read_value = {8'd0, time_offset};
      ADDR_TAU_RATIO:     read_value = {8'd0, tau_ratio};
      ADDR_LANE_ENABLE:   read_value = {28'd0, lane_enable};
      ADDR_FRAME_COUNT:   read_value = frame_count;
      ADDR_LATE_COUNT:    read_value = late_count;
      ADDR_SAT_COUNT:     read_value = sat_count;
      ADDR_MBIST_RESULT:  read_value = {14'd0, mbist_busy, mbist_done, 4'd0, mbist_fail};
      ADDR_DECONV_CYCLES: read_value = {16'd0, deconv_cycles};
      default:            read_value = '0;
    endcase
  end

  // no reset: the front end may be taking it when the core reset falls
  always_ff @(posedge clk) begin
    if (access)
      rdata <= read_value;
  end

endmodule
