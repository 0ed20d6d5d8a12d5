module tbims_multiplier #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 24,
  parameter int STAGES = 3
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  // b is cut into 2^(STAGES-1) slices, multiplied in the first stage, and
  // the slice products are added pairwise in the stages after it
  localparam int PRODUCT_BITS = A_WIDTH + B_WIDTH;
  localparam int SLICES = 2 ** (STAGES - 1);
  localparam int SLICE_BITS = (B_WIDTH + SLICES - 1) / SLICES;

  logic [SLICES*SLICE_BITS-1:0] b_slices;

  assign b_slices = (SLICES * SLICE_BITS)'(b);

  for (genvar level = 0; level < STAGES; level++) begin : tree
    localparam int TERMS = SLICES >> level;
    localparam int SPAN = SLICE_BITS << level;
    localparam int WIDTH = (A_WIDTH + SPAN < PRODUCT_BITS) ? A_WIDTH + SPAN : PRODUCT_BITS;

    logic [TERMS-1:0][WIDTH-1:0] sum;

    if (level == 0) begin : slice_products
      always_ff @(posedge clk) begin
        for (int term = 0; term < TERMS; term++) begin
          sum[term] <= WIDTH'(a) * WIDTH'(b_slices[term*SLICE_BITS +: SLICE_BITS]);
        end
      end
    end else begin : pair_sums
      always_ff @(posedge clk) begin
        for (int term = 0; term < TERMS; term++) begin
          sum[term] <= WIDTH'(tree[level-1].sum[2*term]) + (WIDTH'(tree[level-1].sum[2*term+1]) << (SPAN / 2));
        end
      end
    end
  end

  assign product = tree[STAGES-1].sum[0];

endmodule
