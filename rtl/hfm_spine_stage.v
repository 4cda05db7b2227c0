// Spine registers of one tile's requests, queue credits and returns, placed at the tile.
module hfm_spine_stage #(
  parameter SOUTH = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // TILE SIDE
  input  wire        tile_req_valid,
  input  wire [4:0]  tile_req_bank,
  input  wire [7:0]  tile_req_row,
  input  wire [3:0]  tile_req_ray,
  output reg         tile_credit_corner,
  output reg         tile_credit_mip,
  output reg         tile_ret_valid,
  output reg  [3:0]  tile_ret_ray,
  output reg  [63:0] tile_ret_data,

  // CENTRE SIDE
  output reg         req_valid,
  output reg  [4:0]  req_bank,
  output reg  [7:0]  req_row,
  output reg  [3:0]  req_ray,
  input  wire        credit_corner,
  input  wire        credit_mip,
  input  wire        ret_valid,
  input  wire [3:0]  ret_ray,
  input  wire [63:0] ret_data
);

  // LEVEL 2 COPY
  // Tiles ask for copy A. A south-row tile reads copy B, in the bank with both index bits inverted and 16 rows further on.
  wire level_two = tile_req_bank[4] & (tile_req_row[7:4] == 4'b0100);
  wire copy_b = (SOUTH != 0) & level_two;
  wire [4:0] bank = copy_b ? {3'b100, ~tile_req_bank[1:0]} : tile_req_bank;
  wire [7:0] row = copy_b ? {4'b0101, tile_req_row[3:0]} : tile_req_row;

  // REQUEST AND CREDITS
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      tile_credit_corner <= 1'b0;
      tile_credit_mip <= 1'b0;
      tile_ret_valid <= 1'b0;
    end else begin
      req_valid <= tile_req_valid;
      tile_credit_corner <= credit_corner;
      tile_credit_mip <= credit_mip;
      tile_ret_valid <= ret_valid;
    end
  end

  always @(posedge clk) begin
    if (tile_req_valid) begin
      req_bank <= bank;
      req_row <= row;
      req_ray <= tile_req_ray;
    end
  end

  // RETURN
  wire return_clk;

  hfm_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (ret_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always @(posedge return_clk) begin
    tile_ret_ray <= ret_ray;
    tile_ret_data <= ret_data;
  end

endmodule
