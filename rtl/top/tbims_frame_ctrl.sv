module tbims_frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [7:0]  frame_seqs,
  input  logic [3:0]  lane_enable,
  input  logic [23:0] tau_ratio,
  input  logic        lanes_ready,
  input  logic        dp_accept,
  input  logic        mbist_busy,
  input  logic        mbist_clear,
  input  logic        running,
  input  logic        chip_end,
  input  logic [8:0]  chip_index,
  input  logic [15:0] run_chip_len,
  output logic        sequence_start,
  output logic        sequence_stop,
  output logic [1:0]  next_period,
  output logic        ro_start,
  output logic        ro_bank,
  output logic        clear_start,
  output logic [3:0]  cfg_enable,
  output logic [23:0] k_mant,
  output logic [4:0]  k_shift,
  output logic        frame_start,
  output logic [15:0] frame_number,
  output logic [15:0] frame_periods,
  output logic        frame_overrun,
  output logic        priming,
  output logic        lanes_idle,
  output logic        drained,
  output logic        overrun_seen
);

  logic        frame_bank;
  logic [15:0] frame_count;
  logic [15:0] periods_done;
  logic [7:0]  frame_seqs_run;
  logic        end_at_boundary;
  logic [1:0]  bank_clean;
  logic        pending;
  logic [16:0] settle_count;
  logic        lanes_work;
  logic        lanes_seen_busy;
  logic        work_is_readout;
  logic        clear_needed;
  logic        divider_busy;
  logic        decide;
  logic        period_end;
  logic        frame_end;
  logic [16:0] periods_next;
  logic [15:0] periods_total;
  logic        may_end;
  logic        readout_go;
  logic        clear_go;
  logic        work_done;

  // period bookkeeping
  assign sequence_stop = running && !run;
  assign decide = chip_end && !sequence_stop && chip_index == 9'd509;
  assign period_end = chip_end && !sequence_stop && chip_index == 9'd510;
  assign frame_end = period_end && !priming && end_at_boundary;

  assign periods_next = {1'b0, periods_done} + 17'd1;
  assign periods_total = periods_next[16] ? 16'hFFFF : periods_next[15:0];
  assign may_end = periods_next >= {9'd0, frame_seqs_run};

  assign next_period = {1'b1, frame_bank ^ end_at_boundary};

  // start, readout and clear conditions
  assign lanes_idle = lanes_ready && !lanes_work && !clear_needed && !pending;
  assign drained = lanes_idle && !running;
  assign sequence_start = run && drained && !mbist_busy;
  assign readout_go = pending && settle_count == 17'd0 && !divider_busy && dp_accept;
  assign clear_go = clear_needed && !running && !pending && !lanes_work && settle_count == 17'd0;
  assign work_done = lanes_work && lanes_seen_busy && lanes_ready;

  // the datapath takes the frame fields as the lanes are told to read out
  assign frame_start = ro_start;

  // acquisition and frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priming <= 1'b0;
      frame_bank <= 1'b0;
      frame_count <= '0;
      periods_done <= '0;
      frame_seqs_run <= 8'd1;
      cfg_enable <= 4'hF;
      end_at_boundary <= 1'b0;
    end else if (sequence_start) begin
      priming <= 1'b1;
      frame_bank <= 1'b0;
      frame_count <= '0;
      periods_done <= '0;
      frame_seqs_run <= frame_seqs;
      cfg_enable <= lane_enable;
      end_at_boundary <= 1'b0;
    end else if (sequence_stop) begin
      priming <= 1'b0;
      end_at_boundary <= 1'b0;
    end else if (decide) begin
      end_at_boundary <= !priming && may_end && bank_clean[!frame_bank];
    end else if (period_end) begin
      priming <= 1'b0;
      end_at_boundary <= 1'b0;
      if (frame_end) begin
        frame_bank <= !frame_bank;
        frame_count <= frame_count + 16'd1;
        periods_done <= '0;
      end else if (!priming) begin
        periods_done <= periods_total;
      end
    end
  end

  // finished frame waiting for readout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ro_bank <= 1'b0;
      frame_number <= '0;
      frame_periods <= '0;
      frame_overrun <= 1'b0;
      overrun_seen <= 1'b0;
    end else begin
      overrun_seen <= frame_end && periods_total > {8'd0, frame_seqs_run};
      if (frame_end) begin
        pending <= 1'b1;
        ro_bank <= frame_bank;
        frame_number <= frame_count;
        frame_periods <= periods_total;
        frame_overrun <= periods_total > {8'd0, frame_seqs_run};
      end else if (readout_go) begin
        pending <= 1'b0;
      end
    end
  end

  // Events of the last chip can still be classified into the finished bank
  // until the lanes see the next chip, so the readout waits one chip plus 16
  // cycles. A stop waits at least 16 cycles before the clear for the same reason.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle_count <= '0;
    else if (frame_end)
      settle_count <= {1'b0, run_chip_len} + 17'd17;
    else if (sequence_stop && settle_count < 17'd17)
      settle_count <= 17'd17;
    else if (settle_count != 17'd0)
      settle_count <= settle_count - 17'd1;
  end

  // readout and clear of the lanes' banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_start <= 1'b0;
      clear_start <= 1'b0;
      lanes_work <= 1'b0;
      lanes_seen_busy <= 1'b0;
      work_is_readout <= 1'b0;
      clear_needed <= 1'b0;
      bank_clean <= 2'b11;
    end else begin
      ro_start <= readout_go;
      clear_start <= clear_go;

      if (sequence_stop || mbist_clear)
        clear_needed <= 1'b1;
      else if (clear_go)
        clear_needed <= 1'b0;

      // a request counts as done once the lanes have been seen busy and ready again
      if (readout_go || clear_go) begin
        lanes_work <= 1'b1;
        lanes_seen_busy <= 1'b0;
        work_is_readout <= readout_go;
      end else if (work_done) begin
        lanes_work <= 1'b0;
      end else if (lanes_work && !lanes_ready) begin
        lanes_seen_busy <= 1'b1;
      end

      if (frame_end)
        bank_clean[frame_bank] <= 1'b0;
      else if (work_done && work_is_readout)
        bank_clean[ro_bank] <= 1'b1;
      else if (work_done)
        bank_clean <= 2'b11;
    end
  end

  // K for the finished frame, from TAU_RATIO as it stands at the frame end
  tbims_k_divider u_k_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (frame_end),
    .tau_ratio (tau_ratio),
    .periods   (periods_total),
    .busy      (divider_busy),
    .k_mant    (k_mant),
    .k_shift   (k_shift)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !(frame_end) || (!pending && !lanes_work && !divider_busy));
  assert property (@(posedge clk) disable iff (!rst_n) !(readout_go) || (lanes_ready && !lanes_work));
  assert property (@(posedge clk) disable iff (!rst_n) !(sequence_start) || (bank_clean == 2'b11));

endmodule
