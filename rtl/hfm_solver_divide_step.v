// One radix-4 digit of the restoring division.
module hfm_solver_divide_step #(
  parameter WIDTH = 25
) (
  input  wire [WIDTH-1:0] remainder_in,     // below the divisor
  input  wire [1:0]       bits,             // next two dividend bits
  input  wire [WIDTH-1:0] divisor,
  input  wire [WIDTH+1:0] divisor_triple,
  output reg  [WIDTH-1:0] remainder_out,
  output reg  [1:0]       digit
);

  localparam V_WIDTH = WIDTH + 3;

  // TRIAL SUBTRACTIONS
  wire [V_WIDTH-1:0] value = {1'b0, remainder_in, bits};
  wire [V_WIDTH-1:0] less_one = value - {3'b000, divisor};
  wire [V_WIDTH-1:0] less_two = value - {2'b00, divisor, 1'b0};
  wire [V_WIDTH-1:0] less_three = value - {1'b0, divisor_triple};

  // DIGIT SELECTION
  always @* begin
    if (!less_three[V_WIDTH-1]) begin
      remainder_out = less_three[WIDTH-1:0];
      digit = 2'd3;
    end else if (!less_two[V_WIDTH-1]) begin
      remainder_out = less_two[WIDTH-1:0];
      digit = 2'd2;
    end else if (!less_one[V_WIDTH-1]) begin
      remainder_out = less_one[WIDTH-1:0];
      digit = 2'd1;
    end else begin
      remainder_out = value[WIDTH-1:0];
      digit = 2'd0;
    end
  end

endmodule
