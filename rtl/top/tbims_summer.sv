module tbims_summer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       ro_valid,
  input  logic [8:0]       ro_bin,
  input  logic [3:0][39:0] ro_data,
  input  logic [3:0]       ro_sat,
  input  logic             frame_start,
  input  logic [15:0]      frame_number,
  input  logic [15:0]      frame_periods,
  input  logic             frame_overrun,
  input  logic             transform_busy,
  input  logic             take,
  output logic             accept,
  output logic             full,
  output logic             writing,
  output logic [1:0]       write_enable,
  output logic [7:0]       write_address,
  output logic [41:0]      write_data,
  output logic [15:0]      header_number,
  output logic [15:0]      header_periods,
  output logic             header_overrun,
  output logic [3:0]       header_saturation
);

  import tbims_pkg::*;

  logic                      summer_clk;
  logic                      clock_enable;
  logic                      filling;
  logic                      bin_valid;
  logic                      bin_last;
  logic [8:0]                index;
  logic [3:0][CORR_BITS-1:0] lane_value;

  // first adder stage
  logic                      partial_valid;
  logic                      partial_last;
  logic                      partial_bank;
  logic [7:0]                partial_address;
  logic [SUM_BITS-2:0]       west_sum;
  logic [SUM_BITS-2:0]       east_sum;

  assign bin_valid = |ro_valid;
  assign accept = !filling && !full && !transform_busy;
  assign writing = write_enable != 2'b00;
  assign clock_enable = frame_start || filling || writing;

  tbims_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (summer_clk)
  );

  tbims_input_perm u_input_perm (
    .clk     (summer_clk),
    .restart (frame_start),
    .step    (bin_valid),
    .index   (index),
    .last    (bin_last)
  );

  // pair A ownership, handed to the transform once the last write is issued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      full <= 1'b0;
    end else begin
      if (frame_start)
        filling <= 1'b1;
      else if (partial_valid && partial_last)
        filling <= 1'b0;

      if (partial_valid && partial_last)
        full <= 1'b1;
      else if (take)
        full <= 1'b0;
    end
  end

  // four-lane sum in two adder stages
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      lane_value[lane] = ro_valid[lane] ? ro_data[lane] : '0;
  end

  always_ff @(posedge summer_clk or negedge rst_n) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= bin_valid;
  end

  always_ff @(posedge summer_clk) begin
    if (bin_valid) begin
      partial_last <= bin_last;
      partial_bank <= ^index;
      partial_address <= index[8:1];
      west_sum <= lane_value[0] + lane_value[1];
      east_sum <= lane_value[2] + lane_value[3];
    end
  end

  // pair A writes
  // Index 0 is written with zero at the frame start, because no bin maps to
  // it and the pair still holds values of the previous transform.
  always_ff @(posedge summer_clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= 2'b00;
    else if (frame_start)
      write_enable <= 2'b01;
    else if (partial_valid)
      write_enable <= partial_bank ? 2'b10 : 2'b01;
    else
      write_enable <= 2'b00;
  end

  always_ff @(posedge summer_clk) begin
    if (frame_start) begin
      write_address <= '0;
      write_data <= '0;
    end else if (partial_valid) begin
      write_address <= partial_address;
      write_data <= west_sum + east_sum;
    end
  end

  // header fields
  always_ff @(posedge summer_clk) begin
    if (frame_start) begin
      header_number <= frame_number;
      header_periods <= frame_periods;
      header_overrun <= frame_overrun;
      header_saturation <= '0;
    end else begin
      header_saturation <= header_saturation | (ro_valid & ro_sat);
    end
  end

  // readout order, not checked in reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (frame_start)
        start_on_free_pair: assert (accept);
      if (bin_valid)
        bin_inside_readout: assert (filling);
      if (ro_valid[0])
        last_bin_in_order: assert ((ro_bin == 9'd510) == bin_last);
      if (take)
        take_full_pair: assert (full);
    end
  end

endmodule
