// One radix-4 digit of the restoring integer square root.
module hfm_solver_sqrt_step #(
  parameter ROOT_WIDTH = 8
) (
  input  wire [ROOT_WIDTH:0]   remainder_in,   // N - Q*Q, at most 2Q
  input  wire [ROOT_WIDTH-1:0] root_in,        // Q
  input  wire [ROOT_WIDTH+1:0] triple_in,      // 3Q + 1
  input  wire [3:0]            bits,           // next four radicand bits
  output reg  [ROOT_WIDTH+2:0] remainder_out,
  output reg  [ROOT_WIDTH+1:0] root_out,
  output reg  [ROOT_WIDTH+3:0] triple_out
);

  localparam V_WIDTH = ROOT_WIDTH + 6;

  // TRIAL SUBTRACTIONS
  // Digit q costs 8Qq + q*q, so the trials are 8Q + 1, 16Q + 4 and 24Q + 9 = 8(3Q + 1) + 1.
  wire [V_WIDTH-1:0] value = {1'b0, remainder_in, bits};
  wire [V_WIDTH-1:0] less_one = value - {3'b000, root_in, 3'b001};
  wire [V_WIDTH-1:0] less_two = value - {2'b00, root_in, 4'b0100};
  wire [V_WIDTH-1:0] less_three = value - {1'b0, triple_in, 3'b001};

  wire [ROOT_WIDTH+1:0] triple_up = triple_in + 1'b1;
  wire [ROOT_WIDTH+1:0] triple_down = triple_in - 1'b1;

  // DIGIT SELECTION
  // The next 3Q' + 1 is 4(3Q + 1) + 3q - 3.
  always @* begin
    if (!less_three[V_WIDTH-1]) begin
      remainder_out = less_three[ROOT_WIDTH+2:0];
      root_out = {root_in, 2'd3};
      triple_out = {triple_up, 2'b10};
    end else if (!less_two[V_WIDTH-1]) begin
      remainder_out = less_two[ROOT_WIDTH+2:0];
      root_out = {root_in, 2'd2};
      triple_out = {triple_in, 2'b11};
    end else if (!less_one[V_WIDTH-1]) begin
      remainder_out = less_one[ROOT_WIDTH+2:0];
      root_out = {root_in, 2'd1};
      triple_out = {triple_in, 2'b00};
    end else begin
      remainder_out = value[ROOT_WIDTH+2:0];
      root_out = {root_in, 2'd0};
      triple_out = {triple_down, 2'b01};
    end
  end

endmodule
