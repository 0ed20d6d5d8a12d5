module tbims_event_stage
  import tbims_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [TIME_BITS-1:0] event_time,
  input  logic                 event_present,
  input  logic                 sequence_valid,
  input  logic [BIN_BITS-1:0]  chip,
  input  logic [TIME_BITS-1:0] chip_start,
  input  logic [TIME_BITS-1:0] chip_length,
  input  logic [5:0]           chip_banks,
  input  logic                 lane_enable,

  input  logic                 clearing,
  input  logic                 readout_busy,
  input  logic                 readout_bank,

  output logic                 count_valid,
  output logic [BIN_BITS-1:0]  count_bin,
  output logic                 count_bank,
  output logic                 late
);

  logic                 before_current;
  logic                 before_previous;
  logic                 before_next;
  logic                 before_last;
  logic                 in_previous;
  logic                 in_current;
  logic                 in_next;
  logic                 in_window;
  logic [BIN_BITS-1:0]  previous_bin;
  logic [BIN_BITS-1:0]  next_bin;
  logic                 selected_use;
  logic                 selected_bank;
  logic [BIN_BITS-1:0]  selected_bin;
  logic                 accepted;
  logic                 blocked;

  // window of the previous, current and next chip
  // each sign comes from its own three-input sum modulo 2^24 to keep the path
  // short; the chip length is below 2^22, so no sum overflows where it is used
  assign before_current = $signed(event_time - chip_start) < 0;
  assign before_previous = $signed(event_time - chip_start + chip_length) < 0;
  assign before_next = $signed(event_time - chip_start - chip_length) < 0;
  assign before_last = $signed(event_time - chip_start - {chip_length[TIME_BITS-2:0], 1'b0}) < 0;
  assign in_previous = before_current & ~before_previous;
  assign in_current = ~before_current & before_next;
  assign in_next = ~before_current & ~before_next & before_last;
  assign in_window = in_previous | in_current | in_next;

  assign previous_bin = (chip == '0) ? BIN_BITS'(BINS - 1) : chip - 1'b1;
  assign next_bin = (chip == BIN_BITS'(BINS - 1)) ? '0 : chip + 1'b1;

  // chip_banks holds {use, bank} of the next, current and previous chip
  always_comb begin
    if (in_previous) begin
      selected_use = chip_banks[1];
      selected_bank = chip_banks[0];
      selected_bin = previous_bin;
    end else if (in_next) begin
      selected_use = chip_banks[5];
      selected_bank = chip_banks[4];
      selected_bin = next_bin;
    end else begin
      selected_use = chip_banks[3];
      selected_bank = chip_banks[2];
      selected_bin = chip;
    end
  end

  // an event for the bank under readout has missed its frame
  assign accepted = event_present & sequence_valid & lane_enable & ~clearing;
  assign blocked = readout_busy & (selected_bank == readout_bank);
  assign late = accepted & (~in_window | (selected_use & blocked));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= accepted & in_window & selected_use & ~blocked;
    end
  end

  always_ff @(posedge clk) begin
    count_bin <= selected_bin;
    count_bank <= selected_bank;
  end

endmodule
