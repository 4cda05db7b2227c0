// Level 3 and level 4 mip words of every slot, held in the tile.
module hfm_coarse_table (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        write_valid,
  input  wire [1:0]  write_slot,
  input  wire [2:0]  write_word,   // 0..3 level 3 groups, 4 level 4
  input  wire [63:0] write_data,

  input  wire [1:0]  read_slot,
  input  wire        read_level_4,
  input  wire [4:0]  read_cell_x,
  input  wire [4:0]  read_cell_y,
  output wire [15:0] read_max
);

  // Word gates are held open in reset, with the data cleared once here.
  wire [63:0]      write_data_in = rst_n ? write_data : 64'd0;
  wire [20*64-1:0] words;

  genvar w;
  generate
    for (w = 0; w < 20; w = w + 1) begin : g_word
      wire write_this = write_valid && write_slot == w / 5 && write_word == w % 5;
      wire word_clock;

      hfm_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_this | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      reg [63:0] data;

      always @(posedge word_clock) begin
        data <= write_data_in;
      end

      assign words[w*64 +: 64] = data;
    end
  endgenerate

  // LANE SELECT
  // Level 3 takes word {y4, x4} and lane {y3, x3}, level 4 word 4 and lane {y4, x4}.
  wire [2:0]   word_index = read_level_4 ? 3'd4 : {1'b0, read_cell_y[4], read_cell_x[4]};
  wire [1:0]   lane_index = read_level_4 ? {read_cell_y[4], read_cell_x[4]} : {read_cell_y[3], read_cell_x[3]};
  wire [319:0] slot_words = words[read_slot*320 +: 320];
  wire [63:0]  word = slot_words[word_index*64 +: 64];

  assign read_max = word[lane_index*16 +: 16];

endmodule
