module tbims_accumulator
  import tbims_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             check_rst_n,

  input  logic                             event_valid,
  input  logic [BIN_BITS-1:0]              event_bin,
  input  logic                             event_bank,

  input  logic                             flush,
  input  logic                             sequencer_read,
  input  logic                             sequencer_bank,
  input  logic [BIN_BITS-1:0]              sequencer_read_address,
  input  logic [1:0]                       sequencer_write,
  input  logic [BIN_BITS-1:0]              sequencer_write_address,
  input  logic                             bist_hold,

  output logic [1:0]                       read_enable,
  output logic [1:0][BIN_BITS-1:0]         read_address,
  input  logic [1:0][COUNT_BITS-1:0]       read_port_data,
  output logic [1:0][COUNT_BITS-1:0]       read_data,
  output logic [1:0]                       write_enable,
  output logic [1:0][BIN_BITS-1:0]         write_address,
  output logic [1:0][COUNT_BITS-1:0]       write_data,

  output logic                             saturated
);

  function automatic logic [COUNT_BITS-1:0] saturating_increment(logic [COUNT_BITS-1:0] count);
    return (&count) ? count : count + 1'b1;
  endfunction

  logic                  taken_valid;
  logic [BIN_BITS-1:0]   taken_bin;
  logic                  taken_bank;
  logic                  fetched_valid;
  logic [BIN_BITS-1:0]   fetched_bin;
  logic                  fetched_bank;

  logic                  last_valid;
  logic [BIN_BITS-1:0]   last_bin;
  logic                  last_bank;
  logic [COUNT_BITS-1:0] last_count;
  logic                  prior_valid;
  logic [BIN_BITS-1:0]   prior_bin;
  logic                  prior_bank;
  logic [COUNT_BITS-1:0] prior_count;

  logic                  write_valid;
  logic                  forward_last;
  logic                  forward_prior;
  logic [COUNT_BITS-1:0] current_count;
  logic [COUNT_BITS-1:0] next_count;
  logic [1:0]            sequencer_reads;
  logic [1:0]            event_reads;
  logic [1:0]            event_writes;
  logic                  forward_ahead;

  // event pipeline behind the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      fetched_valid <= 1'b0;
      last_valid <= 1'b0;
      prior_valid <= 1'b0;
    end else begin
      taken_valid <= event_valid & ~flush;
      fetched_valid <= taken_valid & ~flush;
      last_valid <= write_valid;
      prior_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    taken_bin <= event_bin;
    taken_bank <= event_bank;
    fetched_bin <= taken_bin;
    fetched_bank <= taken_bank;
    last_bin <= fetched_bin;
    last_bank <= fetched_bank;
    last_count <= next_count;
    prior_bin <= last_bin;
    prior_bank <= last_bank;
    prior_count <= last_count;
  end

  // read data straight into flops at the macro pins
  always_ff @(posedge clk) begin
    read_data <= read_port_data;
  end

  // same-bin forwarding
  // a read misses the writes taken on its own edge and on the next one, so
  // the two newest writes are compared with the bin, the newer one first
  assign write_valid = fetched_valid & ~flush;
  assign forward_last = last_valid & (last_bin == fetched_bin) & (last_bank == fetched_bank);
  assign forward_prior = prior_valid & (prior_bin == fetched_bin) & (prior_bank == fetched_bank);

  always_comb begin
    if (forward_last) begin
      current_count = last_count;
    end else if (forward_prior) begin
      current_count = prior_count;
    end else begin
      current_count = read_data[fetched_bank];
    end
  end

  assign next_count = saturating_increment(current_count);
  assign saturated = write_valid & (&current_count);

  // an event read is not made when one of the two events ahead has its word,
  // because forward_last or forward_prior will supply the count; an event
  // that a flush drops later needs no count either
  assign forward_ahead = (taken_valid & (taken_bin == event_bin) & (taken_bank == event_bank))
                       | (fetched_valid & (fetched_bin == event_bin) & (fetched_bank == event_bank));

  // bank ports, the sequencer first
  for (genvar bank = 0; bank < 2; bank++) begin : ports
    assign sequencer_reads[bank] = sequencer_read & (sequencer_bank == bank);
    assign event_reads[bank] = event_valid & ~flush & ~forward_ahead & (event_bank == bank);
    assign event_writes[bank] = write_valid & (fetched_bank == bank);
    assign read_enable[bank] = (sequencer_reads[bank] | event_reads[bank]) & ~bist_hold;
    assign read_address[bank] = sequencer_reads[bank] ? sequencer_read_address : event_bin;
    assign write_enable[bank] = (sequencer_write[bank] | event_writes[bank]) & ~bist_hold;
    assign write_address[bank] = sequencer_write[bank] ? sequencer_write_address : fetched_bin;
    assign write_data[bank] = sequencer_write[bank] ? '0 : next_count;

    // a read that met a write of the same word would return random data
    assert property (@(posedge clk) disable iff (!check_rst_n)
      !(read_enable[bank] && write_enable[bank] && read_address[bank] == write_address[bank]));

    // readout and clear never meet an event on a port
    assert property (@(posedge clk) disable iff (!check_rst_n)
      !(sequencer_reads[bank] && event_reads[bank]));
    assert property (@(posedge clk) disable iff (!check_rst_n)
      !(sequencer_write[bank] && event_writes[bank]));
  end

  // a count that is not forwarded comes from a read made two cycles earlier;
  // a BIST hold that masks an event's read breaks this, so the lane must be
  // idle when bist_en changes
  assert property (@(posedge clk) disable iff (!check_rst_n)
    !write_valid || forward_last || forward_prior
    || $past({event_bank, |(event_reads & ~{2{bist_hold}})}, 2) == {fetched_bank, 1'b1});

  // each count is the previous count of its word plus one
  assert property (@(posedge clk) disable iff (!check_rst_n)
    !(write_valid && $past(write_valid) && $past({fetched_bank, fetched_bin}) == {fetched_bank, fetched_bin})
    || next_count == saturating_increment($past(next_count)));

  assert property (@(posedge clk) disable iff (!check_rst_n)
    !(write_valid && $past(write_valid, 2) && $past({fetched_bank, fetched_bin}, 2) == {fetched_bank, fetched_bin}
      && !($past(write_valid) && $past({fetched_bank, fetched_bin}) == {fetched_bank, fetched_bin}))
    || next_count == saturating_increment($past(next_count, 2)));

  assert property (@(posedge clk) disable iff (!check_rst_n)
    !(write_valid && $past(write_valid, 3) && $past({fetched_bank, fetched_bin}, 3) == {fetched_bank, fetched_bin}
      && !($past(write_valid, 2) && $past({fetched_bank, fetched_bin}, 2) == {fetched_bank, fetched_bin})
      && !($past(write_valid) && $past({fetched_bank, fetched_bin}) == {fetched_bank, fetched_bin}))
    || next_count == saturating_increment($past(next_count, 3)));

  assert property (@(posedge clk) disable iff (!check_rst_n)
    !(write_valid && $past(write_valid, 4) && $past({fetched_bank, fetched_bin}, 4) == {fetched_bank, fetched_bin}
      && !($past(write_valid, 3) && $past({fetched_bank, fetched_bin}, 3) == {fetched_bank, fetched_bin})
      && !($past(write_valid, 2) && $past({fetched_bank, fetched_bin}, 2) == {fetched_bank, fetched_bin})
      && !($past(write_valid) && $past({fetched_bank, fetched_bin}) == {fetched_bank, fetched_bin}))
    || next_count == saturating_increment($past(next_count, 4)));

endmodule
