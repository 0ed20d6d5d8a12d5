module tbims_input_perm (
  input  logic       clk,
  input  logic       restart,
  input  logic       step,
  output logic [8:0] index,
  output logic       last
);

  import tbims_pkg::*;

  // index of bin 510, the state before the seed
  localparam logic [8:0] LAST_INDEX = 9'h021;

  always_ff @(posedge clk) begin
    if (restart)
      index <= INPUT_PERM_SEED;
    else if (step)
      index <= (index >> 1) ^ (index[0] ? 9'h110 : 9'h000);
  end

  assign last = index == LAST_INDEX;

endmodule
