// Spine stage of a hit stream, with its credits running back.
module hfm_hit_stage (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        valid_in,
  input  wire [79:0] data_in,
  output reg         valid_out,
  output reg  [79:0] data_out,
  input  wire        credit_in,
  output reg         credit_out
);

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      credit_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
      credit_out <= credit_in;
    end
  end

  wire data_clk;

  hfm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid_in | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    data_out <= data_in;
  end

endmodule
