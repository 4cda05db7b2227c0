// Read data of one tile, selected from the bank read registers at the centre edge.
module hfm_return_select (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          grant,
  input  wire [4:0]    grant_bank,
  input  wire [3:0]    grant_ray,
  input  wire [1279:0] bank_data,
  output reg           ret_valid,
  output reg  [3:0]    ret_ray,
  output reg  [63:0]   ret_data
);

  reg        access_valid;   // the macro latched the address
  reg [4:0]  access_bank;
  reg [3:0]  access_ray;
  reg        read_valid;     // aligned with the bank read registers
  reg [19:0] read_select;
  reg [3:0]  read_ray;
  reg [63:0] west_half;
  reg [63:0] east_half;
  integer    b;

  // GRANT PIPELINE
  always @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
      ret_valid <= 1'b0;
    end else begin
      access_valid <= grant;
      read_valid <= access_valid;
      ret_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    if (grant) begin
      access_bank <= grant_bank;
      access_ray <= grant_ray;
    end
  end

  always @(posedge clk) begin
    if (access_valid) begin
      read_ray <= access_ray;
      for (b = 0; b < 20; b = b + 1) begin
        read_select[b] <= (access_bank == b[4:0]);
      end
    end
  end

  // SELECT
  // Banks 0..7 and 16, 17 sit west of the centre, banks 8..15 and 18, 19 east of it. Each half is reduced on its own side and only
  // the two 64-bit results meet at the edge.
  always @* begin
    west_half = 64'd0;
    east_half = 64'd0;
    for (b = 0; b < 20; b = b + 1) begin
      if (b < 8 || b == 16 || b == 17) begin
        west_half = west_half | ({64{read_select[b]}} & bank_data[64*b +: 64]);
      end else begin
        east_half = east_half | ({64{read_select[b]}} & bank_data[64*b +: 64]);
      end
    end
  end

  // RETURN REGISTER
  wire return_clk;

  hfm_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (read_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always @(posedge return_clk) begin
    ret_ray <= read_ray;
    ret_data <= west_half | east_half;
  end

endmodule
