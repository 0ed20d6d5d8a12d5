module tbims_readout
  import tbims_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic                start_bank,
  input  logic                clear,
  input  logic                corrector_busy,

  output logic                idle,
  output logic                clearing,
  output logic                busy,
  output logic                bank,

  output logic                read_enable,
  output logic [BIN_BITS-1:0] read_address,
  output logic [1:0]          write_enable,
  output logic [BIN_BITS-1:0] write_address
);

  logic                reading;
  logic                zero_pending;
  logic [BIN_BITS-1:0] address;
  logic [BIN_BITS-1:0] zero_address;
  logic                read_slot;

  // one bin a cycle with two multipliers, one every second cycle with one
  if (CORR_MULTS == 2) begin : every_cycle
    assign read_slot = 1'b1;
  end else begin : every_second_cycle
    logic phase;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= reading & ~phase;
      end
    end

    assign read_slot = ~phase;
  end

  assign idle = ~clearing & ~reading & ~zero_pending & ~corrector_busy;
  assign busy = reading | zero_pending;
  assign read_enable = reading & read_slot;
  assign read_address = address;

  // the clear writes both banks, the readout zeroes each bin a cycle after its read
  assign write_enable = clearing ? 2'b11 : {zero_pending & bank, zero_pending & ~bank};
  assign write_address = clearing ? address : zero_address;

  // both banks are cleared after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      reading <= 1'b0;
      zero_pending <= 1'b0;
      address <= '0;
      bank <= 1'b0;
    end else if (clear) begin
      clearing <= 1'b1;
      reading <= 1'b0;
      zero_pending <= 1'b0;
      address <= '0;
    end else if (clearing) begin
      clearing <= ~(&address);
      address <= address + 1'b1;
    end else begin
      zero_pending <= read_enable;
      if (start & idle) begin
        reading <= 1'b1;
        address <= '0;
        bank <= start_bank;
      end else if (read_enable) begin
        reading <= address != BIN_BITS'(BINS - 1);
        address <= address + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    zero_address <= address;
  end

endmodule
