// Fill port register and the bank writes one cycle after acceptance.
module hfm_fill_writer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        port_open,
  input  wire        scan_en,
  input  wire        fill_valid,
  output wire        fill_ready,
  input  wire [12:0] fill_addr,
  input  wire [63:0] fill_data,
  output wire [15:0] corner_write,
  output wire [7:0]  corner_row,
  output wire [3:0]  mip_write,
  output wire [27:0] mip_row,
  output wire [63:0] write_data
);

  reg        ready;
  reg        valid;
  reg [12:0] addr;
  reg [63:0] data;

  // PORT
  assign fill_ready = ready & port_open;

  wire accept = fill_valid & fill_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      valid <= 1'b0;
    end else begin
      ready <= 1'b1;
      valid <= accept;
    end
  end

  wire word_clk;

  hfm_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    addr <= fill_addr;
    data <= fill_data;
  end

  assign write_data = data;

  // CORNER WORD
  // Address {slot, y, x}: bank {y[1:0], x[1:0]}, row {slot, y[4:2], x[4:2]}.
  wire       corner_word = valid & ~addr[12];
  wire [3:0] corner_bank = {addr[6:5], addr[1:0]};

  assign corner_row = {addr[11:10], addr[9:7], addr[4:2]};

  genvar b;

  generate
    for (b = 0; b < 16; b = b + 1) begin : gen_corner_write
      assign corner_write[b] = corner_word & (corner_bank == b);
    end
  endgenerate

  // MIP WORD
  wire       mip_word = valid & addr[12];
  wire [1:0] slot = addr[8:7];
  wire [6:0] index = addr[6:0];
  wire       level_one = ~index[6];
  wire       level_two = (index[6:4] == 3'b100);
  wire       level_coarse = (index[6:3] == 4'b1010) & (~index[2] | (index[1:0] == 2'b00));

  // Level 1 group (gx, gy) = (index[2:0], index[5:3]), level 2 group = (index[1:0], index[3:2]), coarse word k = index[2:0].
  wire [1:0] bank_one = {index[3], index[0]};
  wire [6:0] row_one = {1'b0, slot, index[5:4], index[2:1]};
  wire [1:0] bank_copy_a = {index[2], index[0]};
  wire [1:0] bank_copy_b = ~bank_copy_a;
  wire [6:0] row_copy_a = {3'b100, slot, index[3], index[1]};
  wire [6:0] row_copy_b = {3'b101, slot, index[3], index[1]};
  wire [1:0] bank_coarse = index[1:0];
  wire [6:0] row_coarse = {4'b1100, slot, index[2]};
  wire [6:0] row_single = level_one ? row_one : row_coarse;

  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_mip_write
      wire single = (level_one & (bank_one == b)) | (level_coarse & (bank_coarse == b));
      wire copy_a = level_two & (bank_copy_a == b);
      wire copy_b = level_two & (bank_copy_b == b);

      assign mip_write[b] = mip_word & (single | copy_a | copy_b);
      assign mip_row[7*b +: 7] = level_two ? (copy_a ? row_copy_a : row_copy_b) : row_single;
    end
  endgenerate

endmodule
