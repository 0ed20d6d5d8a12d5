module tbims_out_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  output logic [2:0]  queued,
  output logic        frame_sent,
  output logic [63:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  logic             out_last;
  logic             load;
  logic             next_valid;
  logic             buffer_empty;
  logic             pop;
  logic             push;
  logic [2:0]       count;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [3:0][63:0] buffer_data;
  logic [3:0]       buffer_last;

  // out_ready drives the load enable through this one gate. A registered
  // ready cannot follow a transfer at full rate, so the framer keeps the
  // buffer from overflowing by counting words instead.
  assign load = out_ready || !out_valid;

  assign buffer_empty = count == 3'd0;
  assign next_valid = word_valid || !buffer_empty;
  assign pop = load && !buffer_empty;
  assign push = word_valid && !(load && buffer_empty);
  assign queued = 3'(out_valid) + count;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_last <= 1'b0;
    end else if (load) begin
      out_valid <= next_valid;
      if (next_valid) begin
        out_data <= buffer_empty ? word_data : buffer_data[read_pointer];
        out_last <= buffer_empty ? word_last : buffer_last[read_pointer];
      end
    end
  end

  // four entries cover the five cycles from a framer read to a freed slot,
  // so words leave at full rate; a word that goes straight to the output
  // register is written to the free entry and not counted
  always_ff @(posedge clk) begin
    if (word_valid) begin
      buffer_data[write_pointer] <= word_data;
      buffer_last[write_pointer] <= word_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      frame_sent <= 1'b0;
    end else begin
      count <= count + 3'(push) - 3'(pop);
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push)
        write_pointer <= write_pointer + 1'b1;
      frame_sent <= out_valid && out_ready && out_last;
    end
  end

  // not checked in reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (word_valid) begin
      buffer_never_overflows: assert (count != 3'd4 || load);
    end
  end

endmodule
