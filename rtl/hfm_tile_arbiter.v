// Round-robin choice of one requester, starting after the last one taken.
module hfm_tile_arbiter #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] request,
  input  wire             accept,       // the grant is used this cycle
  output reg              grant_valid,
  output reg  [3:0]       grant_index
);

  reg [3:0] last;

  // SEARCH
  // Requesters above the last one taken win over those at or below it.
  reg       found_above;
  reg [3:0] first_above;
  reg [3:0] first_any;
  integer   i;

  always @(*) begin
    found_above = 1'b0;
    first_above = 4'd0;
    first_any = 4'd0;
    grant_valid = |request;
    for (i = WIDTH - 1; i >= 0; i = i - 1) begin
      if (request[i]) begin
        first_any = i[3:0];
      end
      if (request[i] && i > last) begin
        found_above = 1'b1;
        first_above = i[3:0];
      end
    end
    grant_index = found_above ? first_above : first_any;
  end

  // POINTER
  always @(posedge clk) begin
    if (!rst_n) begin
      last <= WIDTH - 1;
    end else if (accept && grant_valid) begin
      last <= grant_index;
    end
  end

endmodule
