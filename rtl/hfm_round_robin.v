// Round-robin pick of one request, priority starting past the last winner.
module hfm_round_robin #(
  parameter WIDTH = 12
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] request,
  output reg  [WIDTH-1:0] grant
);

  reg [WIDTH-1:0] above_last;   // requests after the last winner
  reg [WIDTH-1:0] first_above;
  reg [WIDTH-1:0] first_any;
  reg [WIDTH-1:0] above_next;
  reg             seen_above;
  reg             seen_any;
  reg             seen_grant;
  integer         i;

  wire [WIDTH-1:0] request_above = request & above_last;

  // PICK
  always @* begin
    seen_above = 1'b0;
    seen_any = 1'b0;
    for (i = 0; i < WIDTH; i = i + 1) begin
      first_above[i] = request_above[i] & ~seen_above;
      seen_above = seen_above | request_above[i];
      first_any[i] = request[i] & ~seen_any;
      seen_any = seen_any | request[i];
    end
    grant = seen_above ? first_above : first_any;
  end

  // POINTER
  always @* begin
    seen_grant = 1'b0;
    for (i = 0; i < WIDTH; i = i + 1) begin
      above_next[i] = seen_grant;
      seen_grant = seen_grant | grant[i];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      above_last <= {WIDTH{1'b0}};
    end else if (|request) begin
      above_last <= above_next;
    end
  end

endmodule
