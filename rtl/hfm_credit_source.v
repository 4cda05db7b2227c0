// Credit pulses to a sender, one per free slot after reset and one per slot released.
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

  // A release and an owed credit in one cycle send one pulse and keep the other owed.
  always @(posedge clk) begin
    if (!rst_n) begin
      owed <= SLOTS[WIDTH-1:0];
      credit <= 1'b0;
    end else begin
      owed <= owed - {{(WIDTH-1){1'b0}}, owing & ~release_slot};
      credit <= owing | release_slot;
    end
  end

endmodule
