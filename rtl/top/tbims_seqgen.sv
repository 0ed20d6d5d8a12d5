module tbims_seqgen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] chip_len,
  input  logic [2:0]  time_fine,
  input  logic [23:0] time_offset,
  input  logic        start,
  input  logic        stop,
  input  logic [1:0]  next_period,
  output logic        running,
  output logic        chip_end,
  output logic [8:0]  chip_index,
  output logic [15:0] run_chip_len,
  output logic        seq_valid,
  output logic [8:0]  seq_chip,
  output logic [23:0] seq_start,
  output logic [23:0] seq_length,
  output logic [5:0]  seq_banks,
  output logic        gate_out
);

  logic [23:0] cycle_count;
  logic [15:0] chip_timer;
  logic [8:0]  lfsr;
  logic [23:0] chip_time;
  logic [23:0] chip_length;
  logic [1:0]  period_current;
  logic [1:0]  period_previous;
  logic        last_chip;
  logic [23:0] first_cycle;
  logic [1:0]  banks_next;
  logic [1:0]  banks_previous;

  // time base; the core leaves reset after edge E0 + 1, so the count starts
  // at 1 to read n in cycle n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycle_count <= 24'd1;
    else
      cycle_count <= cycle_count + 24'd1;
  end

  assign chip_end = running && chip_timer == 16'd0;
  assign last_chip = chip_index == 9'd510;

  // chip 0 is loaded at the end of this cycle and reaches the pins one cycle later
  assign first_cycle = cycle_count + 24'd2;

  // The sequence state runs one cycle ahead of the pins. The broadcast
  // registers and gate_out are loaded from it, so both show the chip of the
  // current cycle, and a chip that starts in cycle n has seq_start = T(n).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      chip_timer <= '0;
      chip_index <= '0;
      lfsr <= tbims_pkg::LFSR_SEED;
      chip_time <= '0;
      chip_length <= '0;
      run_chip_len <= 16'd64;
      period_current <= '0;
      period_previous <= '0;
    end else if (start) begin
      running <= 1'b1;
      chip_timer <= chip_len - 16'd1;
      chip_index <= '0;
      lfsr <= tbims_pkg::LFSR_SEED;
      chip_time <= (first_cycle << time_fine) + time_offset;
      chip_length <= {8'd0, chip_len} << time_fine;
      run_chip_len <= chip_len;
      period_current <= 2'b00;
      period_previous <= 2'b00;
    end else if (stop) begin
      running <= 1'b0;
    end else if (chip_end) begin
      chip_timer <= run_chip_len - 16'd1;
      chip_index <= last_chip ? 9'd0 : chip_index + 9'd1;
      lfsr <= {lfsr[7:0], lfsr[8] ^ lfsr[4]};
      chip_time <= chip_time + chip_length;
      if (last_chip) begin
        period_current <= next_period;
        period_previous <= period_current;
      end
    end else if (running) begin
      chip_timer <= chip_timer - 16'd1;
    end
  end

  // {use, bank} of the chips around the current one
  assign banks_next = last_chip ? next_period : period_current;
  assign banks_previous = chip_index == 9'd0 ? period_previous : period_current;

  // broadcast and gate pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_chip <= '0;
      seq_start <= '0;
      seq_length <= '0;
      seq_banks <= '0;
      gate_out <= 1'b0;
    end else begin
      seq_valid <= running;
      seq_chip <= chip_index;
      seq_start <= chip_time;
      seq_length <= chip_length;
      seq_banks <= {banks_next, period_current, banks_previous};
      gate_out <= running && lfsr[8];
    end
  end

  // chip 510 holds the state that steps back to the seed
  assert property (@(posedge clk) disable iff (!rst_n) !(running && last_chip) || (lfsr == 9'h0FF));

endmodule
