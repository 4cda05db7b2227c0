// Slab time of one axis boundary from its product with the reciprocal significand.
module hfm_solver_slab_time (
  input  wire signed [27:0] product,       // boundary distance times significand
  input  wire [15:0]        reciprocal,
  input  wire               origin_inside, // origin on this axis lies in 0..32
  input  wire               upper,         // the slab's exit boundary
  output wire signed [27:0] slab_time
);

  localparam signed [27:0] INFINITY = 28'sh7ffffff;

  // RECIPROCAL FIELDS
  wire       negative = reciprocal[15];
  wire [4:0] exponent = reciprocal[14:10];
  wire       zero_axis = &exponent;
  wire [4:0] shift = (exponent > 5'd24) ? 5'd1 : 5'd25 - exponent;

  // ROUND HALF EVEN
  wire signed [27:0] quotient = product >>> shift;
  wire [27:0]        below_half = ~({28{1'b1}} << (shift - 5'd1));
  wire               half_bit = product[shift - 5'd1];
  wire               sticky = |(product & below_half);
  wire               round_up = half_bit & (sticky | quotient[0]);

  // A negative reciprocal negates the rounded quotient, with -(q + r) taken as ~q + 1 - r.
  wire signed [27:0] rounded = (quotient ^ {28{negative}}) + {27'd0, negative ^ round_up};

  // ZERO DIRECTION
  // A ray parallel to the axis is inside the slab for all time or never.
  assign slab_time = zero_axis ? ((origin_inside == upper) ? INFINITY : -INFINITY) : rounded;

endmodule
