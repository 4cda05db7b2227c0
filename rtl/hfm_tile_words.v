// Per-ray level 1 and level 2 mip word buffers, and a small pool of fetched corner words.
module hfm_tile_words #(
  parameter ENTRIES = 8,
  parameter CORNER_SLOTS = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // a new ray starts with empty buffers
  input  wire        clear_valid,
  input  wire [3:0]  clear_entry,

  // returned word
  input  wire        write_valid,
  input  wire [3:0]  write_entry,
  input  wire        write_corner,
  input  wire [1:0]  write_slot,      // corner pool slot
  input  wire        write_level_2,
  input  wire [5:0]  write_group,
  input  wire [63:0] write_data,

  // stepper read
  input  wire [ENTRIES-1:0] step_select,   // one-hot
  output reg  [63:0] step_word_1,
  output reg  [63:0] step_word_2,
  output reg         step_group_1_valid,
  output reg  [5:0]  step_group_1,
  output reg         step_group_2_valid,
  output reg  [3:0]  step_group_2,

  // solver read
  input  wire [1:0]  solve_slot,
  output reg  [63:0] solve_corner
);

  // The word gates are held open in reset and the data cleared once here, so every word is reset
  // and no flop needs a hold mux.
  wire [63:0] write_data_in = rst_n ? write_data : 64'd0;

  // MIP WORD BUFFERS
  wire [ENTRIES*64-1:0] word_1_all;
  wire [ENTRIES*64-1:0] word_2_all;
  wire [ENTRIES*6-1:0]  group_1_all;
  wire [ENTRIES*4-1:0]  group_2_all;
  wire [ENTRIES-1:0]    group_1_valid_all;
  wire [ENTRIES-1:0]    group_2_valid_all;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      wire write_this = write_valid && write_entry == e;
      wire write_word_1 = write_this && !write_corner && !write_level_2;
      wire write_word_2 = write_this && !write_corner && write_level_2;
      wire clear_this = clear_valid && clear_entry == e;
      wire clock_1;
      wire clock_2;

      hfm_clock_gate u_gate_1 (
        .clk         (clk),
        .enable      (write_word_1 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clock_1)
      );

      hfm_clock_gate u_gate_2 (
        .clk         (clk),
        .enable      (write_word_2 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clock_2)
      );

      reg [63:0] word_1;
      reg [63:0] word_2;

      always @(posedge clock_1) begin
        word_1 <= write_data_in;
      end

      always @(posedge clock_2) begin
        word_2 <= write_data_in;
      end

      // group tags
      reg [5:0] group_1;
      reg [3:0] group_2;
      reg       group_1_valid;
      reg       group_2_valid;

      always @(posedge clk) begin
        if (!rst_n) begin
          group_1 <= 6'd0;
          group_2 <= 4'd0;
          group_1_valid <= 1'b0;
          group_2_valid <= 1'b0;
        end else begin
          if (clear_this) begin
            group_1_valid <= 1'b0;
            group_2_valid <= 1'b0;
          end

          if (write_word_1) begin
            group_1 <= write_group;
            group_1_valid <= 1'b1;
          end

          if (write_word_2) begin
            group_2 <= write_group[3:0];
            group_2_valid <= 1'b1;
          end
        end
      end

      assign word_1_all[e*64 +: 64] = word_1;
      assign word_2_all[e*64 +: 64] = word_2;
      assign group_1_all[e*6 +: 6] = group_1;
      assign group_2_all[e*4 +: 4] = group_2;
      assign group_1_valid_all[e] = group_1_valid;
      assign group_2_valid_all[e] = group_2_valid;
    end
  endgenerate

  // CORNER POOL
  // A corner word waits here from its return to its solve. Its slot is taken when the request is sent.
  wire [CORNER_SLOTS*64-1:0] corner_all;

  genvar c;
  generate
    for (c = 0; c < CORNER_SLOTS; c = c + 1) begin : g_corner
      wire write_this = write_valid && write_corner && write_slot == c;
      wire corner_clock;

      hfm_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_this | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (corner_clock)
      );

      reg [63:0] corner;

      always @(posedge corner_clock) begin
        corner <= write_data_in;
      end

      assign corner_all[c*64 +: 64] = corner;
    end
  endgenerate

  // READ PORTS
  // The stepper's port reads zeros in reset, which clears its operand registers.
  integer i;

  always @(*) begin
    step_word_1 = 64'd0;
    step_word_2 = 64'd0;
    step_group_1 = 6'd0;
    step_group_2 = 4'd0;
    step_group_1_valid = 1'b0;
    step_group_2_valid = 1'b0;
    solve_corner = 64'd0;

    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (rst_n && step_select[i]) begin
        step_word_1 = word_1_all[i*64 +: 64];
        step_word_2 = word_2_all[i*64 +: 64];
        step_group_1 = group_1_all[i*6 +: 6];
        step_group_2 = group_2_all[i*4 +: 4];
        step_group_1_valid = group_1_valid_all[i];
        step_group_2_valid = group_2_valid_all[i];
      end
    end

    for (i = 0; i < CORNER_SLOTS; i = i + 1) begin
      if (solve_slot == i) begin
        solve_corner = corner_all[i*64 +: 64];
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(clear_valid && write_valid && clear_entry == write_entry))
        else $error("word buffers: entry %0d cleared and written in one cycle", clear_entry);
    end
  end

endmodule
