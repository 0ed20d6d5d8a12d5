module tbims_framer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [15:0]      frame_number,
  input  logic [15:0]      frame_periods,
  input  logic             frame_overrun,
  input  logic [3:0]       frame_saturation,
  input  logic [2:0]       queued,
  output logic             reading,
  output logic             busy,
  output logic             read_valid,
  output logic             read_bank,
  output logic [7:0]       read_address,
  input  logic [1:0][52:0] read_data,
  output logic             word_valid,
  output logic [63:0]      word_data,
  output logic             word_last
);

  import tbims_pkg::*;

  // words that the output register and its buffer can hold
  localparam logic [3:0] CAPACITY = 4'd5;

  logic        framer_clk;
  logic        clock_enable;
  logic        header_pending;
  logic        issue;
  logic [3:0]  occupied;
  logic [8:0]  index;
  logic        index_last;

  // tokens in the read, SRAM and data stages
  logic [2:0]  valid;
  logic [2:0]  header;
  logic [2:0]  last;
  logic [2:0]  bank;

  logic [15:0] number;
  logic [15:0] periods;
  logic        overrun;
  logic [3:0]  saturation;
  logic [63:0] header_word;
  logic [52:0] value;
  logic [52:0] negated;

  assign busy = reading || valid != 3'b000;
  assign clock_enable = start || busy;

  tbims_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (framer_clk)
  );

  tbims_output_perm u_output_perm (
    .clk     (framer_clk),
    .restart (start),
    .step    (issue && !header_pending),
    .index   (index),
    .last    (index_last)
  );

  // A word is issued only when the output stage can hold it and every word
  // ahead of it with out_ready held low.
  assign occupied = 4'(queued) + 4'(valid[0]) + 4'(valid[1]) + 4'(valid[2]);
  assign issue = reading && occupied < CAPACITY;

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      header_pending <= 1'b0;
      valid <= '0;
      read_valid <= 1'b0;
    end else begin
      if (start)
        reading <= 1'b1;
      else if (issue && !header_pending && index_last)
        reading <= 1'b0;

      if (start)
        header_pending <= 1'b1;
      else if (issue)
        header_pending <= 1'b0;

      valid <= {valid[1:0], issue};
      read_valid <= issue && !header_pending;
    end
  end

  always_ff @(posedge framer_clk) begin
    header <= {header[1:0], header_pending};
    last <= {last[1:0], !header_pending && index_last};
    bank <= {bank[1:0], ^index};
    if (issue)
      read_address <= index[8:1];
  end

  assign read_bank = bank[0];

  // header fields of the frame
  always_ff @(posedge framer_clk) begin
    if (start) begin
      number <= frame_number;
      periods <= frame_periods;
      overrun <= frame_overrun;
      saturation <= frame_saturation;
    end
  end

  // spectrum words are the negated transform, sign-extended
  assign header_word = {FRAME_SYNC, number, periods, overrun, saturation, 11'd0};
  assign value = bank[2] ? read_data[1] : read_data[0];
  assign negated = -value;
  assign word_valid = valid[2];
  assign word_last = last[2];
  assign word_data = header[2] ? header_word : {{11{negated[52]}}, negated};

  // not checked in reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (start) begin
      framer_idle_at_start: assert (!busy);
    end
  end

endmodule
