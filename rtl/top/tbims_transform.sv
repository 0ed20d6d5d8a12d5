module tbims_transform (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pair_a_full,
  input  logic             pair_b_reading,
  output logic             take,
  output logic             busy,
  output logic             finish,
  output logic [15:0]      deconv_cycles,
  output logic             read_valid,
  output logic             read_pair,
  output logic [1:0][7:0]  read_address,
  input  logic [3:0][52:0] read_data,
  output logic             write_valid,
  output logic             write_pair,
  output logic [1:0][7:0]  write_address,
  output logic [1:0][52:0] write_data
);

  localparam logic [3:0] LAST_STAGE = 4'd8;
  localparam logic [7:0] LAST_BUTTERFLY = 8'hFF;

  logic             transform_clk;
  logic             clock_enable;
  logic             issuing;
  logic             waiting;
  logic [3:0]       stage;
  logic [7:0]       butterfly;
  logic [1:0]       gap;
  logic             stage_done;
  logic [15:0]      cycles;

  logic [8:0]       below_stage;
  logic [8:0]       spread;
  logic [8:0]       lower;
  logic [8:0]       upper;
  logic             lower_bank;
  logic             upper_bank;

  logic             read_swap;
  logic             read_last;
  logic [2:1]       valid;
  logic [2:1]       pair;
  logic [2:1]       swap;
  logic [2:1]       last;
  logic [2:1][1:0][7:0] address;
  logic             write_last;

  logic [52:0]      operand0;
  logic [52:0]      operand1;
  logic [52:0]      sum;
  logic [52:0]      difference;

  assign take = pair_a_full && !pair_b_reading && !busy;
  assign finish = write_valid && write_last;
  assign clock_enable = take || busy;
  assign stage_done = issuing && butterfly == LAST_BUTTERFLY;

  tbims_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (transform_clk)
  );

  // stage and butterfly sequence
  always_ff @(posedge transform_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      waiting <= 1'b0;
      stage <= '0;
      butterfly <= '0;
      gap <= '0;
    end else if (take) begin
      busy <= 1'b1;
      issuing <= 1'b1;
      stage <= '0;
      butterfly <= '0;
    end else begin
      if (finish)
        busy <= 1'b0;

      if (issuing)
        butterfly <= butterfly + 8'd1;

      // A stage reads the pair that the stage before it writes, and that
      // stage's last write is taken three cycles after its last read, so the
      // reads pause for three cycles between stages.
      if (stage_done) begin
        issuing <= 1'b0;
        waiting <= stage != LAST_STAGE;
        gap <= 2'd2;
      end else if (waiting && gap == '0) begin
        issuing <= 1'b1;
        waiting <= 1'b0;
        stage <= stage + 4'd1;
      end else if (waiting) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // operand indices: the butterfly number with a zero inserted at the stage's bit
  assign below_stage = (9'd1 << stage) - 9'd1;
  assign spread = {1'b0, butterfly};
  assign lower = (spread & below_stage) | ((spread & ~below_stage) << 1);
  assign upper = lower | (9'd1 << stage);
  assign lower_bank = ^lower;
  assign upper_bank = ^upper;

  // pipeline valids
  always_ff @(posedge transform_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      valid <= '0;
      last <= '0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end else begin
      read_valid <= issuing;
      read_last <= stage_done && stage == LAST_STAGE;
      valid <= {valid[1], read_valid};
      last <= {last[1], read_last};
      write_valid <= valid[2];
      write_last <= last[2];
    end
  end

  // reads, one operand from each SRAM of the pair
  always_ff @(posedge transform_clk) begin
    if (issuing) begin
      read_pair <= stage[0];
      read_swap <= lower_bank;
      read_address[0] <= lower_bank ? upper[8:1] : lower[8:1];
      read_address[1] <= lower_bank ? lower[8:1] : upper[8:1];
    end
  end

  // read data arrives in the working set's registers two cycles after the read
  always_ff @(posedge transform_clk) begin
    pair <= {pair[1], read_pair};
    swap <= {swap[1], read_swap};
    address[1] <= read_address;
    address[2] <= address[1];
  end

  // butterfly: the sum goes to the lower index, the difference to the upper
  assign operand0 = pair[2] ? read_data[2] : read_data[0];
  assign operand1 = pair[2] ? read_data[3] : read_data[1];
  assign sum = operand0 + operand1;
  assign difference = swap[2] ? operand1 - operand0 : operand0 - operand1;

  always_ff @(posedge transform_clk) begin
    if (valid[2]) begin
      write_pair <= !pair[2];
      write_address <= address[2];
      write_data[0] <= swap[2] ? difference : sum;
      write_data[1] <= swap[2] ? sum : difference;
    end
  end

  // cycles from the first read to the last write
  always_ff @(posedge transform_clk) begin
    if (take)
      cycles <= '0;
    else
      cycles <= cycles + 16'd1;
  end

  always_ff @(posedge transform_clk or negedge rst_n) begin
    if (!rst_n)
      deconv_cycles <= '0;
    else if (finish)
      deconv_cycles <= cycles;
  end

  // not checked in reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (issuing) begin
      operands_in_both_srams: assert (lower_bank != upper_bank);
    end
  end

endmodule
