module tbims_corrector
  import tbims_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_rst_n,

  input  logic                          read_enable,
  input  logic                          read_bank,
  input  logic [1:0][COUNT_BITS-1:0]    read_data,
  input  logic [K_MANT_BITS-1:0]        k_mant,
  input  logic [K_SHIFT_BITS-1:0]       k_shift,

  output logic                          busy,
  output logic                          result_valid,
  output logic [BIN_BITS-1:0]           result_bin,
  output logic [CORR_BITS-1:0]          result_data,
  output logic                          result_saturated
);

  localparam int MULT_STAGES = 3;
  localparam int RECIP_BITS = 24;
  localparam int PRODUCT_BITS = COUNT_BITS + RECIP_BITS;
  localparam int INDEX_SHIFT = 13;
  localparam int FRACTION_SHIFT = 15;
  // the count waits for the first product, the index and the table
  localparam int COUNT_DELAY = MULT_STAGES + 2;

  logic                                    taken;
  logic                                    fetched;
  logic                                    count_valid;
  logic [COUNT_BITS-1:0]                   count;
  logic [COUNT_DELAY-1:0][COUNT_BITS-1:0]  count_delay;
  logic [MULT_STAGES-1:0]                  scale_valid;
  logic [PRODUCT_BITS-1:0]                 scale_product;
  logic [PRODUCT_BITS-1:0]                 scaled;
  logic                                    index_valid;
  logic [8:0]                              index;
  logic                                    index_over;
  logic [RECIP_BITS-1:0]                   table_value;
  logic                                    recip_valid;
  logic [RECIP_BITS-1:0]                   recip;
  logic                                    recip_over;
  logic [COUNT_BITS-1:0]                   recip_count;
  logic [MULT_STAGES-1:0]                  correct_valid;
  logic [MULT_STAGES-1:0]                  correct_over;
  logic [MULT_STAGES-1:0]                  correct_full;
  logic [PRODUCT_BITS-1:0]                 correct_product;
  logic [PRODUCT_BITS-1:0]                 corrected;
  logic                                    overflow;
  logic [BIN_BITS-1:0]                     bin_count;

  // stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      fetched <= 1'b0;
      count_valid <= 1'b0;
      scale_valid <= '0;
      index_valid <= 1'b0;
      recip_valid <= 1'b0;
      correct_valid <= '0;
    end else begin
      taken <= read_enable;
      fetched <= taken;
      count_valid <= fetched;
      scale_valid <= {scale_valid[MULT_STAGES-2:0], count_valid};
      index_valid <= scale_valid[MULT_STAGES-1];
      recip_valid <= index_valid;
      correct_valid <= {correct_valid[MULT_STAGES-2:0], recip_valid};
    end
  end

  assign busy = taken | fetched | count_valid | (|scale_valid) | index_valid | recip_valid | (|correct_valid);

  // count of the bank under readout
  always_ff @(posedge clk) begin
    count <= read_data[read_bank];
    count_delay <= {count_delay[COUNT_DELAY-2:0], count};
  end

  // table index i = (n * K_MANT + 2^(13 + K_SHIFT)) >> (14 + K_SHIFT)
  // taken as q[9:1] + q[0] with q = (n * K_MANT) >> (13 + K_SHIFT), which
  // leaves the range when q reaches 1023
  assign scaled = scale_product >> (INDEX_SHIFT + int'(k_shift));

  always_ff @(posedge clk) begin
    index <= scaled[9:1] + 9'(scaled[0]);
    index_over <= (|scaled[PRODUCT_BITS-1:10]) | (&scaled[9:0]);
  end

  tbims_recip_table u_table (
    .index (index),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    recip <= table_value;
    recip_over <= index_over;
  end

  assign recip_count = count_delay[COUNT_DELAY-1];

  always_ff @(posedge clk) begin
    correct_over <= {correct_over[MULT_STAGES-2:0], recip_over};
    correct_full <= {correct_full[MULT_STAGES-2:0], &recip_count};
  end

  // multipliers
  if (CORR_MULTS == 2) begin : two_multipliers
    tbims_multiplier #(
      .A_WIDTH (COUNT_BITS),
      .B_WIDTH (RECIP_BITS),
      .STAGES  (MULT_STAGES)
    ) u_scale (
      .clk     (clk),
      .a       (count),
      .b       (k_mant),
      .product (scale_product)
    );

    tbims_multiplier #(
      .A_WIDTH (COUNT_BITS),
      .B_WIDTH (RECIP_BITS),
      .STAGES  (MULT_STAGES)
    ) u_correct (
      .clk     (clk),
      .a       (recip_count),
      .b       (recip),
      .product (correct_product)
    );
  end else begin : one_multiplier
    logic [COUNT_BITS-1:0]   operand_count;
    logic [RECIP_BITS-1:0]   operand_factor;
    logic [PRODUCT_BITS-1:0] product;

    // bins are read every second cycle, and the distance from the first
    // multiply to the second is odd, so the two never want the same cycle
    assign operand_count = recip_valid ? recip_count : count;
    assign operand_factor = recip_valid ? recip : k_mant;

    tbims_multiplier #(
      .A_WIDTH (COUNT_BITS),
      .B_WIDTH (RECIP_BITS),
      .STAGES  (MULT_STAGES)
    ) u_shared (
      .clk     (clk),
      .a       (operand_count),
      .b       (operand_factor),
      .product (product)
    );

    assign scale_product = product;
    assign correct_product = product;

    assert property (@(posedge clk) disable iff (!check_rst_n) !(count_valid && recip_valid));
  end

  // y = (n * R[i]) >> 15, saturating at 2^40 - 1
  assign corrected = correct_product >> FRACTION_SHIFT;
  assign overflow = correct_over[MULT_STAGES-1] | (|corrected[PRODUCT_BITS-1:CORR_BITS]);
  assign result_valid = correct_valid[MULT_STAGES-1];
  assign result_data = overflow ? '1 : corrected[CORR_BITS-1:0];
  assign result_saturated = overflow | correct_full[MULT_STAGES-1];
  assign result_bin = bin_count;

  // bins leave in order, and the count restarts whenever the pipeline is empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= '0;
    end else if (!busy) begin
      bin_count <= '0;
    end else if (result_valid) begin
      bin_count <= bin_count + 1'b1;
    end
  end

endmodule
