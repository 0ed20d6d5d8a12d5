module tbims_output_perm (
  input  logic       clk,
  input  logic       restart,
  input  logic       step,
  output logic [8:0] index,
  output logic       last
);

  import tbims_pkg::*;

  // index of spectrum word 510, the state before the seed
  localparam logic [8:0] LAST_INDEX = 9'h1FE;

  // the gate sequence stepped backwards, so it starts from the same seed
  always_ff @(posedge clk) begin
    if (restart)
      index <= LFSR_SEED;
    else if (step)
      index <= {index[0] ^ index[5], index[8:1]};
  end

  assign last = index == LAST_INDEX;

endmodule
