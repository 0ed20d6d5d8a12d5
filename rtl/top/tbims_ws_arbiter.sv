module tbims_ws_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       summer_write,
  input  logic [7:0]       summer_address,
  input  logic [41:0]      summer_data,
  input  logic             transform_read,
  input  logic             transform_read_pair,
  input  logic [1:0][7:0]  transform_read_address,
  input  logic             transform_write,
  input  logic             transform_write_pair,
  input  logic [1:0][7:0]  transform_write_address,
  input  logic [1:0][52:0] transform_write_data,
  input  logic             framer_read,
  input  logic             framer_bank,
  input  logic [7:0]       framer_address,
  input  logic             bist_read,
  output logic [3:0]       men,
  output logic [3:0]       wen,
  output logic [3:0]       ren,
  output logic [3:0][8:0]  addr,
  output logic [3:0][63:0] din,
  input  logic [3:0][63:0] dout,
  output logic [3:0][63:0] read_data
);

  logic [3:0] summer_hit;
  logic [3:0] transform_read_hit;
  logic [3:0] transform_write_hit;
  logic [3:0] framer_hit;

  // The summer writes pair A (SRAMs 0 and 1), the framer reads pair B (SRAMs
  // 2 and 3) and the transform reads one pair and writes the other. The units'
  // own sequencing keeps every SRAM to one access a cycle.
  assign summer_hit = {2'b00, summer_write};
  assign framer_hit = {framer_read && framer_bank, framer_read && !framer_bank, 2'b00};
  assign transform_read_hit = !transform_read ? 4'b0000 : transform_read_pair ? 4'b1100 : 4'b0011;
  assign transform_write_hit = !transform_write ? 4'b0000 : transform_write_pair ? 4'b1100 : 4'b0011;

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    localparam int BANK = sram % 2;

    logic [7:0]  word_address;
    logic        read_last;
    logic        data_clk;
    logic [63:0] data;

    assign wen[sram] = summer_hit[sram] || transform_write_hit[sram];
    assign ren[sram] = transform_read_hit[sram] || framer_hit[sram];
    assign men[sram] = wen[sram] || ren[sram];

    always_comb begin
      if (transform_read_hit[sram])
        word_address = transform_read_address[BANK];
      else if (transform_write_hit[sram])
        word_address = transform_write_address[BANK];
      else if (framer_hit[sram])
        word_address = framer_address;
      else
        word_address = summer_address;
    end

    assign addr[sram] = {1'b0, word_address};
    assign din[sram] = transform_write_hit[sram] ? {{11{transform_write_data[BANK][52]}}, transform_write_data[BANK]} : {22'd0, summer_data};

    // read data registers, clocked only in the cycle after a read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        read_last <= 1'b0;
      else
        read_last <= (men[sram] && ren[sram]) || bist_read;
    end

    tbims_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (read_last),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= dout[sram];
    end

    assign read_data[sram] = data;

    // not checked in reset
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
      end else if (men[sram]) begin
        one_access_a_cycle: assert (3'(summer_hit[sram]) + 3'(transform_read_hit[sram]) + 3'(transform_write_hit[sram]) + 3'(framer_hit[sram]) == 3'd1);
      end
    end
  end

endmodule
