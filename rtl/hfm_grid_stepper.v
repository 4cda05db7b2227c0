// Grid stepper: descents, mip tests, advances and ascents of the hierarchical march, one operation per cycle.
module hfm_grid_stepper (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // operation picked in the cycle before
  input  wire        pick_valid,
  input  wire [3:0]  pick_entry,
  input  wire [1:0]  pick_kind,
  input  wire        pick_stop,     // end the march here, with no fetch

  // ray state of the picked entry, read with bypass
  input  wire [27:0] read_bound_x,
  input  wire [27:0] read_bound_y,
  input  wire [15:0] read_t_cur,
  input  wire [15:0] read_t_end,
  input  wire [15:0] read_t_test,
  input  wire [2:0]  read_level,
  input  wire [4:0]  read_cell_x,
  input  wire [4:0]  read_cell_y,
  input  wire [9:0]  read_steps,
  input  wire [15:0] read_org_z,
  input  wire [15:0] read_dir_z,
  input  wire [19:0] read_step_x,
  input  wire [19:0] read_step_y,
  input  wire [5:0]  read_code_x,
  input  wire [5:0]  read_code_y,
  input  wire [1:0]  read_slot,

  // word buffers of the picked entry
  input  wire [63:0] read_word_1,
  input  wire [63:0] read_word_2,
  input  wire        read_group_1_valid,
  input  wire [5:0]  read_group_1,
  input  wire        read_group_2_valid,
  input  wire [3:0]  read_group_2,

  // coarse table loads
  input  wire        coarse_write,
  input  wire [1:0]  coarse_slot,
  input  wire [2:0]  coarse_word,
  input  wire [63:0] coarse_data,

  // the same ray tests again, decided in the second stage
  output wire        continue_valid,
  output wire [3:0]  continue_entry,

  // bank request decided in the second stage, sent at once if the fetch unit can take it
  output wire        fetch_valid,
  output wire [3:0]  fetch_entry,
  output wire        fetch_corner,
  output wire [2:0]  fetch_level,
  output wire [1:0]  fetch_slot,
  output wire [4:0]  fetch_cell_x,
  output wire [4:0]  fetch_cell_y,

  // write stage
  output reg         write_valid,
  output reg  [3:0]  write_entry,
  output reg  [2:0]  write_action,
  output reg  [27:0] write_bound_x,
  output reg  [27:0] write_bound_y,
  output reg  [15:0] write_t_cur,
  output reg  [15:0] write_t_test,
  output reg  [4:0]  write_cell_x,
  output reg  [4:0]  write_cell_y,
  output reg  [2:0]  write_level,
  output reg  [9:0]  write_steps,
  output reg  [1:0]  write_slot
);

  localparam KIND_TEST = 2'd0;
  localparam KIND_DESCEND = 2'd1;
  localparam KIND_ADVANCE = 2'd2;

  localparam ACTION_TEST = 3'd0;
  localparam ACTION_MIP = 3'd1;
  localparam ACTION_CORNER = 3'd2;
  localparam ACTION_MISS = 3'd3;
  localparam ACTION_LIMIT = 3'd4;

  // READ STAGE
  // The lane of the buffered word is taken here, so only 16 bits go on.
  wire [63:0] buffer_word = (read_level == 3'd1) ? read_word_1 : read_word_2;
  wire [1:0]  buffer_lane = (read_level == 3'd1) ? {read_cell_y[1], read_cell_x[1]} : {read_cell_y[2], read_cell_x[2]};
  wire [15:0] buffer_max = buffer_word[buffer_lane*16 +: 16];

  reg        op_valid;
  reg [3:0]  op_entry;
  reg [1:0]  op_kind;
  reg        op_stop;
  reg [27:0] op_bound_x;
  reg [27:0] op_bound_y;
  reg [15:0] op_t_cur;
  reg [15:0] op_t_end;
  reg [15:0] op_t_test;
  reg [2:0]  op_level;
  reg [4:0]  op_cell_x;
  reg [4:0]  op_cell_y;
  reg [9:0]  op_steps;
  reg [15:0] op_org_z;
  reg [15:0] op_dir_z;
  reg [24:0] op_step_x;      // cell step at this level, step0 << level
  reg [24:0] op_step_y;
  reg        op_negative_x;
  reg        op_negative_y;
  reg        op_zero_x;
  reg        op_zero_y;
  reg [1:0]  op_slot;
  reg [15:0] op_buffer_max;
  reg        op_group_1_valid;
  reg [5:0]  op_group_1;
  reg        op_group_2_valid;
  reg [3:0]  op_group_2;

  // Each stage loads only behind a valid operation and holds otherwise, so between operations the write port and the
  // fetch request carry stale fields. Every reader qualifies them with write_valid, fetch_valid or continue_valid.
  wire operand_clock;

  hfm_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (pick_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= pick_valid;
    end
  end

  always @(posedge operand_clock) begin
    if (!rst_n) begin
      op_entry <= 4'd0;
      op_kind <= 2'd0;
      op_stop <= 1'b0;
    end else begin
      op_entry <= pick_entry;
      op_kind <= pick_kind;
      op_stop <= pick_stop;
    end
  end

  // The file and the word buffers read zeros in reset, so these registers clear with them.
  always @(posedge operand_clock) begin
    op_bound_x <= read_bound_x;
    op_bound_y <= read_bound_y;
    op_t_cur <= read_t_cur;
    op_t_end <= read_t_end;
    op_t_test <= read_t_test;
    op_level <= read_level;
    op_cell_x <= read_cell_x;
    op_cell_y <= read_cell_y;
    op_steps <= read_steps;
    op_org_z <= read_org_z;
    op_dir_z <= read_dir_z;
    op_step_x <= {5'd0, read_step_x} << read_level;
    op_step_y <= {5'd0, read_step_y} << read_level;
    op_negative_x <= read_code_x[5];
    op_negative_y <= read_code_y[5];
    op_zero_x <= &read_code_x[4:0];
    op_zero_y <= &read_code_y[4:0];
    op_slot <= read_slot;
    op_buffer_max <= buffer_max;
    op_group_1_valid <= read_group_1_valid;
    op_group_1 <= read_group_1;
    op_group_2_valid <= read_group_2_valid;
    op_group_2 <= read_group_2;
  end

  // FIRST STAGE

  // partial products of dz_h * t_test, four bits of t_test each (t_test is below 2^15)
  wire signed [20:0] product_0 = $signed(op_dir_z) * $signed({1'b0, op_t_test[3:0]});
  wire signed [20:0] product_1 = $signed(op_dir_z) * $signed({1'b0, op_t_test[7:4]});
  wire signed [20:0] product_2 = $signed(op_dir_z) * $signed({1'b0, op_t_test[11:8]});
  wire signed [20:0] product_3 = $signed(op_dir_z) * $signed({1'b0, op_t_test[15:12]});

  // block maximum and the height it is compared with
  wire [15:0] coarse_max;

  hfm_coarse_table u_coarse (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (coarse_write),
    .write_slot   (coarse_slot),
    .write_word   (coarse_word),
    .write_data   (coarse_data),
    .read_slot    (op_slot),
    .read_level_4 (op_level == 3'd4),
    .read_cell_x  (op_cell_x),
    .read_cell_y  (op_cell_y),
    .read_max     (coarse_max)
  );

  wire [15:0]        block_max = (op_level >= 3'd3) ? coarse_max : op_buffer_max;

  // The UNORM16 maximum M stands for M / 65535, which is M * 2^20 / 65535 in 2^-20 units. Below 65535 the comparison
  // with an integer z is the same against 16 M + (M >> 12), that is M followed by its own top four bits, and 65535 is 2^20.
  wire [20:0]        block_top = (block_max == 16'hFFFF) ? 21'h100000 : {1'b0, block_max, block_max[15:12]};
  wire signed [26:0] threshold = $signed({6'd0, block_top}) - $signed({op_org_z[15], op_org_z, 10'd0});

  // cell steps at this level and one level down
  wire [24:0] step_x_level = op_step_x;
  wire [24:0] step_y_level = op_step_y;
  wire [24:0] step_x_below = {1'b0, op_step_x[24:1]};
  wire [24:0] step_y_below = {1'b0, op_step_y[24:1]};

  wire signed [27:0] t_cur_wide = {12'd0, op_t_cur};
  wire signed [27:0] t_end_wide = {{12{op_t_end[15]}}, op_t_end};

  // advance to the nearer boundary
  wire x_first = $signed(op_bound_x) < $signed(op_bound_y);
  wire y_first = $signed(op_bound_y) < $signed(op_bound_x);
  wire stepped_x = !y_first;
  wire stepped_y = !x_first;
  wire [27:0] t_min = x_first ? op_bound_x : op_bound_y;
  wire beyond_end = !($signed(op_bound_x) < t_end_wide) && !($signed(op_bound_y) < t_end_wide);

  wire [4:0] level_unit = 5'd1 << op_level;
  wire [4:0] low_mask = level_unit - 5'd1;
  wire [5:0] base_x = {1'b0, op_cell_x & ~low_mask};
  wire [5:0] base_y = {1'b0, op_cell_y & ~low_mask};
  wire [5:0] moved_x = op_negative_x ? base_x - {1'b0, level_unit} : base_x + {1'b0, level_unit};
  wire [5:0] moved_y = op_negative_y ? base_y - {1'b0, level_unit} : base_y + {1'b0, level_unit};
  wire [4:0] advance_cell_x = stepped_x ? moved_x[4:0] : op_cell_x;
  wire [4:0] advance_cell_y = stepped_y ? moved_y[4:0] : op_cell_y;
  wire       advance_miss = beyond_end || (stepped_x && moved_x[5]) || (stepped_y && moved_y[5]);

  // one ascent when a stepped axis enters the near half of its parent
  wire [4:0] advance_shift_x = advance_cell_x >> op_level;
  wire [4:0] advance_shift_y = advance_cell_y >> op_level;
  wire near_x = advance_shift_x[0] == op_negative_x;
  wire near_y = advance_shift_y[0] == op_negative_y;
  wire ascend = op_level < 3'd4 && ((stepped_x && near_x) || (stepped_y && near_y));
  wire lift_x = ascend && !op_zero_x && near_x;
  wire lift_y = ascend && !op_zero_y && near_y;

  wire [27:0] bound_x_once = op_bound_x + {3'd0, step_x_level};
  wire [27:0] bound_y_once = op_bound_y + {3'd0, step_y_level};
  wire [27:0] bound_x_twice = op_bound_x + {2'd0, step_x_level, 1'b0};
  wire [27:0] bound_y_twice = op_bound_y + {2'd0, step_y_level, 1'b0};
  wire [27:0] advance_bound_x = stepped_x ? (lift_x ? bound_x_twice : bound_x_once) : (lift_x ? bound_x_once : op_bound_x);
  wire [27:0] advance_bound_y = stepped_y ? (lift_y ? bound_y_twice : bound_y_once) : (lift_y ? bound_y_once : op_bound_y);
  wire [2:0]  advance_level = op_level + {2'd0, ascend};

  // descent into the near half when its boundary lies after t_cur
  wire [27:0] candidate_x = op_bound_x - {3'd0, step_x_below};
  wire [27:0] candidate_y = op_bound_y - {3'd0, step_y_below};
  wire take_x = !op_zero_x && $signed(candidate_x) > t_cur_wide;
  wire take_y = !op_zero_y && $signed(candidate_y) > t_cur_wide;
  wire [2:0] descend_level = op_level - 3'd1;
  wire [4:0] half_bit = 5'd1 << descend_level;
  wire [4:0] half_x = (take_x ? op_negative_x : !op_negative_x) ? half_bit : 5'd0;
  wire [4:0] half_y = (take_y ? op_negative_y : !op_negative_y) ? half_bit : 5'd0;
  wire [4:0] descend_cell_x = op_zero_x ? op_cell_x : ((op_cell_x & ~half_bit) | half_x);
  wire [4:0] descend_cell_y = op_zero_y ? op_cell_y : ((op_cell_y & ~half_bit) | half_y);
  wire [27:0] descend_bound_x = take_x ? candidate_x : op_bound_x;
  wire [27:0] descend_bound_y = take_y ? candidate_y : op_bound_y;

  // buffered words, where a descent stays in the group of its parent block
  wire group_1_held_advance = op_group_1_valid && op_group_1 == {advance_cell_y[4:2], advance_cell_x[4:2]};
  wire group_2_held_advance = op_group_2_valid && op_group_2 == {advance_cell_y[4:3], advance_cell_x[4:3]};
  wire group_1_held_descend = op_group_1_valid && op_group_1 == {op_cell_y[4:2], op_cell_x[4:2]};
  wire group_2_held_descend = op_group_2_valid && op_group_2 == {op_cell_y[4:3], op_cell_x[4:3]};
  wire advance_fetch = (advance_level == 3'd1 && !group_1_held_advance) || (advance_level == 3'd2 && !group_2_held_advance);
  wire descend_fetch = (descend_level == 3'd1 && !group_1_held_descend) || (descend_level == 3'd2 && !group_2_held_descend);

  reg               s1_valid;
  reg [3:0]         s1_entry;
  reg [1:0]         s1_kind;
  reg signed [20:0] s1_product_0;
  reg signed [20:0] s1_product_1;
  reg signed [20:0] s1_product_2;
  reg signed [20:0] s1_product_3;
  reg signed [26:0] s1_threshold;
  reg [27:0]        s1_advance_bound_x;
  reg [27:0]        s1_advance_bound_y;
  reg [4:0]         s1_advance_cell_x;
  reg [4:0]         s1_advance_cell_y;
  reg [2:0]         s1_advance_level;
  reg [15:0]        s1_advance_t_cur;
  reg               s1_advance_miss;
  reg               s1_advance_fetch;
  reg [27:0]        s1_descend_bound_x;
  reg [27:0]        s1_descend_bound_y;
  reg [4:0]         s1_descend_cell_x;
  reg [4:0]         s1_descend_cell_y;
  reg [2:0]         s1_descend_level;
  reg               s1_descend_fetch;
  reg [15:0]        s1_t_cur;
  reg [15:0]        s1_t_end;
  reg               s1_test_at_exit;
  reg               s1_steps_out;
  reg               s1_stop;
  reg [9:0]         s1_steps_next;
  reg [1:0]         s1_slot;

  wire first_clock;

  hfm_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (op_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
    end
  end

  always @(posedge first_clock) begin
    if (!rst_n) begin
      s1_entry <= 4'd0;
      s1_kind <= 2'd0;
      s1_product_0 <= 21'd0;
      s1_product_1 <= 21'd0;
      s1_product_2 <= 21'd0;
      s1_product_3 <= 21'd0;
      s1_threshold <= 27'd0;
      s1_advance_bound_x <= 28'd0;
      s1_advance_bound_y <= 28'd0;
      s1_advance_cell_x <= 5'd0;
      s1_advance_cell_y <= 5'd0;
      s1_advance_level <= 3'd0;
      s1_advance_t_cur <= 16'd0;
      s1_advance_miss <= 1'b0;
      s1_advance_fetch <= 1'b0;
      s1_descend_bound_x <= 28'd0;
      s1_descend_bound_y <= 28'd0;
      s1_descend_cell_x <= 5'd0;
      s1_descend_cell_y <= 5'd0;
      s1_descend_level <= 3'd0;
      s1_descend_fetch <= 1'b0;
      s1_t_cur <= 16'd0;
      s1_t_end <= 16'd0;
      s1_test_at_exit <= 1'b0;
      s1_steps_out <= 1'b0;
      s1_stop <= 1'b0;
      s1_steps_next <= 10'd0;
      s1_slot <= 2'd0;
    end else begin
      s1_entry <= op_entry;
      s1_kind <= op_kind;
      s1_product_0 <= product_0;
      s1_product_1 <= product_1;
      s1_product_2 <= product_2;
      s1_product_3 <= product_3;
      s1_threshold <= threshold;
      s1_advance_bound_x <= advance_bound_x;
      s1_advance_bound_y <= advance_bound_y;
      s1_advance_cell_x <= advance_cell_x;
      s1_advance_cell_y <= advance_cell_y;
      s1_advance_level <= advance_level;
      s1_advance_t_cur <= t_min[15:0];
      s1_advance_miss <= advance_miss;
      s1_advance_fetch <= advance_fetch;
      s1_descend_bound_x <= descend_bound_x;
      s1_descend_bound_y <= descend_bound_y;
      s1_descend_cell_x <= descend_cell_x;
      s1_descend_cell_y <= descend_cell_y;
      s1_descend_level <= descend_level;
      s1_descend_fetch <= descend_fetch;
      s1_t_cur <= op_t_cur;
      s1_t_end <= op_t_end;
      s1_test_at_exit <= op_dir_z[15];
      s1_steps_out <= op_steps == 10'd0;
      s1_stop <= op_stop;
      s1_steps_next <= op_steps - 10'd1;
      s1_slot <= op_slot;
    end
  end

  // SECOND STAGE

  // mip test of the ray's lowest z over the block against the block maximum
  wire signed [35:0] z_margin = $signed(s1_product_0) + ($signed(s1_product_1) <<< 4) + ($signed(s1_product_2) <<< 8)
                                + ($signed(s1_product_3) <<< 12) - $signed(s1_threshold);
  wire above_block = z_margin > 36'sd0;
  wire advance = s1_kind == KIND_ADVANCE || (s1_kind == KIND_TEST && above_block);

  // exit time of each outcome, min(bound_x, bound_y, t_end)
  wire signed [27:0] exit_limit = {{12{s1_t_end[15]}}, s1_t_end};
  wire advance_x_first = $signed(s1_advance_bound_x) < $signed(s1_advance_bound_y);
  wire advance_x_early = $signed(s1_advance_bound_x) < exit_limit;
  wire advance_y_early = $signed(s1_advance_bound_y) < exit_limit;
  wire [15:0] advance_exit = advance_x_first ? (advance_x_early ? s1_advance_bound_x[15:0] : s1_t_end)
                                             : (advance_y_early ? s1_advance_bound_y[15:0] : s1_t_end);

  wire descend_x_first = $signed(s1_descend_bound_x) < $signed(s1_descend_bound_y);
  wire descend_x_early = $signed(s1_descend_bound_x) < exit_limit;
  wire descend_y_early = $signed(s1_descend_bound_y) < exit_limit;
  wire [15:0] descend_exit = descend_x_first ? (descend_x_early ? s1_descend_bound_x[15:0] : s1_t_end)
                                             : (descend_y_early ? s1_descend_bound_y[15:0] : s1_t_end);

  // A falling ray is lowest where it leaves the block, a rising one where it enters.
  wire [15:0] advance_t_test = s1_test_at_exit ? advance_exit : s1_advance_t_cur;
  wire [15:0] descend_t_test = s1_test_at_exit ? descend_exit : s1_t_cur;

  // next action of each outcome
  // A stopped ray reports a miss, whose status the scheduler does not take.
  reg [2:0] advance_action;
  reg [2:0] descend_action;

  always @(*) begin
    if (s1_advance_miss || s1_stop) begin
      advance_action = ACTION_MISS;
    end else if (s1_steps_out) begin
      advance_action = ACTION_LIMIT;
    end else if (s1_advance_level == 3'd0) begin
      advance_action = ACTION_CORNER;
    end else if (s1_advance_fetch) begin
      advance_action = ACTION_MIP;
    end else begin
      advance_action = ACTION_TEST;
    end

    if (s1_stop) begin
      descend_action = ACTION_MISS;
    end else if (s1_steps_out) begin
      descend_action = ACTION_LIMIT;
    end else if (s1_descend_level == 3'd0) begin
      descend_action = ACTION_CORNER;
    end else if (s1_descend_fetch) begin
      descend_action = ACTION_MIP;
    end else begin
      descend_action = ACTION_TEST;
    end
  end

  wire [2:0] next_action = advance ? advance_action : descend_action;

  assign continue_valid = s1_valid && next_action == ACTION_TEST;
  assign continue_entry = s1_entry;

  assign fetch_valid = s1_valid && (next_action == ACTION_MIP || next_action == ACTION_CORNER);
  assign fetch_entry = s1_entry;
  assign fetch_corner = next_action == ACTION_CORNER;
  assign fetch_level = advance ? s1_advance_level : s1_descend_level;
  assign fetch_slot = s1_slot;
  assign fetch_cell_x = advance ? s1_advance_cell_x : s1_descend_cell_x;
  assign fetch_cell_y = advance ? s1_advance_cell_y : s1_descend_cell_y;

  // WRITE STAGE
  wire write_clock;

  hfm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (s1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= s1_valid;
    end
  end

  always @(posedge write_clock) begin
    if (!rst_n) begin
      write_entry <= 4'd0;
      write_action <= 3'd0;
      write_bound_x <= 28'd0;
      write_bound_y <= 28'd0;
      write_t_cur <= 16'd0;
      write_t_test <= 16'd0;
      write_cell_x <= 5'd0;
      write_cell_y <= 5'd0;
      write_level <= 3'd0;
      write_steps <= 10'd0;
      write_slot <= 2'd0;
    end else begin
      write_entry <= s1_entry;
      write_action <= next_action;
      write_bound_x <= advance ? s1_advance_bound_x : s1_descend_bound_x;
      write_bound_y <= advance ? s1_advance_bound_y : s1_descend_bound_y;
      write_t_cur <= advance ? s1_advance_t_cur : s1_t_cur;
      write_t_test <= advance ? advance_t_test : descend_t_test;
      write_cell_x <= advance ? s1_advance_cell_x : s1_descend_cell_x;
      write_cell_y <= advance ? s1_advance_cell_y : s1_descend_cell_y;
      write_level <= advance ? s1_advance_level : s1_descend_level;
      write_steps <= s1_steps_next;
      write_slot <= s1_slot;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(op_valid && op_kind == KIND_TEST && (op_level == 3'd0 || op_level == 3'd5)))
        else $error("stepper: mip test of entry %0d at level %0d", op_entry, op_level);
      assert (!(op_valid && op_kind == KIND_ADVANCE && op_level > 3'd4))
        else $error("stepper: advance of entry %0d at level %0d", op_entry, op_level);
    end
  end

endmodule
