// Credit source whose count of owed credits is not cleared in reset, so it starts from x.
module hfm_credit_source #(
  parameter SLOTS = 4,
  parameter WIDTH = 3
) (
  input  wire clk,
  input  wire rst_n,
  input  wire release_slot,
  output reg  credit
);

  reg [WIDTH-1:0] owed;

  wire owing = (owed != {WIDTH{1'b0}});

  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      owed <= owed - {{(WIDTH-1){1'b0}}, owing & ~release_slot};
      credit <= owing | release_slot;
    end
  end

endmodule
