// Signed product plus two addends, one stage of logic.
module hfm_multiplier #(
  parameter X_WIDTH = 16,
  parameter Y_WIDTH = 16,
  parameter Z_WIDTH = 16,
  parameter W_WIDTH = 16,
  parameter P_WIDTH = 32
) (
  input  wire signed [X_WIDTH-1:0] x,
  input  wire signed [Y_WIDTH-1:0] y,
  input  wire signed [Z_WIDTH-1:0] z,
  input  wire signed [W_WIDTH-1:0] w,
  output wire signed [P_WIDTH-1:0] p
);

  // Written as one sum so that the addends join the partial products ahead of the carry chain.
  assign p = x * y + z + w;

endmodule
