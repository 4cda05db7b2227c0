// Dispatch bus stage on the spine towards the east tiles, with their entry credits coming back.
module hfm_dispatch_stage (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [5:0]   valid_in,
  input  wire [159:0] packet_in,
  output reg  [5:0]   valid_out,
  output reg  [159:0] packet_out,
  input  wire [5:0]   credit_in,
  output reg  [5:0]   credit_out
);

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 6'd0;
      credit_out <= 6'd0;
    end else begin
      valid_out <= valid_in;
      credit_out <= credit_in;
    end
  end

  wire packet_clk;

  hfm_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      ((|valid_in) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always @(posedge packet_clk) begin
    packet_out <= packet_in;
  end

endmodule
