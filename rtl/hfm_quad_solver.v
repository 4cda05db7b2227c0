// Quadratic solver of the marcher tile, one slab test or cell solve every two cycles.
module hfm_quad_solver (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        issue_valid,
  input  wire        issue_solve,
  input  wire [3:0]  issue_entry,
  input  wire [15:0] org_x,
  input  wire [15:0] org_y,
  input  wire [15:0] org_z,
  input  wire [15:0] dir_x,
  input  wire [15:0] dir_y,
  input  wire [15:0] dir_z,
  input  wire [15:0] rec_x,
  input  wire [15:0] rec_y,
  input  wire [15:0] scale,
  input  wire [15:0] t_limit,
  input  wire [15:0] t_cur,
  input  wire [15:0] t_end,
  input  wire [27:0] bound_x,
  input  wire [27:0] bound_y,
  input  wire [4:0]  cell_x,
  input  wire [4:0]  cell_y,
  input  wire [63:0] corner,

  output wire        done_valid,
  output wire        done_solve,
  output wire [3:0]  done_entry,
  output wire        slab_miss,
  output wire [15:0] slab_t_in,
  output wire [15:0] slab_t_end,
  output wire [27:0] slab_bound_x,
  output wire [27:0] slab_bound_y,
  output wire [4:0]  slab_cell_x,
  output wire [4:0]  slab_cell_y,
  output wire [15:0] slab_oz_h,
  output wire [15:0] slab_dz_h,
  output wire        solve_hit,
  output wire [15:0] solve_t_hit
);

  localparam LATENCY = 18;

  // Fields carried from cycle 5 to the outputs
  localparam LATE_WIDTH = 131;

  // NARROWING HELPERS

  // RHE(v, 20) of v + 2^19, a tie rounded to even by clearing the low bit.
  // There is no 24-bit saturation, because |a| <= 2^21, |b| < 2^22.1 and |c| < 2^21.1 for any operands.
  function automatic [23:0] narrow;
    input [43:0] half_added;
    begin
      narrow = {half_added[43:21], half_added[20] & (half_added[19:0] != 20'd0)};
    end
  endfunction

  // sat16(origin + RHE(product, 10) - 1024 * cell)
  function automatic [15:0] position;
    input [31:0] product;
    input [15:0] origin;
    input [4:0]  cell_index;
    reg          round_up;
    reg   [23:0] sum;
    begin
      round_up = product[9] & (product[10] | (product[8:0] != 9'd0));
      sum = {{8{origin[15]}}, origin} + {{2{product[31]}}, product[31:10]} + {23'd0, round_up} - {9'd0, cell_index, 10'd0};
      if (sum[23:15] == 9'h000 || sum[23:15] == 9'h1ff) begin
        position = sum[15:0];
      end else begin
        position = sum[23] ? 16'h8000 : 16'h7fff;
      end
    end
  endfunction

  // Corner in height units, nearest(h * 1024 / 65535)
  // A UNORM16 code h stands for h / 65535. Scaled to 2^-10 it never falls on a half, and rounds to h / 64 plus h[5].
  function automatic [10:0] height;
    input [15:0] word;
    begin
      height = {1'b0, word[15:6]} + {10'd0, word[5]};
    end
  endfunction

  // Shell-scaled z, sat16(RHE(product, 12))
  function automatic [15:0] scaled;
    input [31:0] product;
    reg          round_up;
    reg   [20:0] sum;
    begin
      round_up = product[11] & (product[12] | (product[10:0] != 11'd0));
      sum = {product[31], product[31:12]} + {20'd0, round_up};
      if (sum[20:15] == 6'h00 || sum[20:15] == 6'h3f) begin
        scaled = sum[15:0];
      end else begin
        scaled = sum[20] ? 16'h8000 : 16'h7fff;
      end
    end
  endfunction

  // ISSUE TRACKING
  // Bit k is set while an operation is k cycles past its issue.
  reg [LATENCY:1] stage_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= {LATENCY{1'b0}};
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], issue_valid};
    end
  end

  // OPERAND REGISTERS
  // Loaded on issue and held for the operation's two cycles.
  reg        solve_q;
  reg [3:0]  entry_q;
  reg [15:0] org_x_q;
  reg [15:0] org_y_q;
  reg [15:0] org_z_q;
  reg [15:0] dir_x_q;
  reg [15:0] dir_y_q;
  reg [15:0] dir_z_q;
  reg [15:0] rec_x_q;
  reg [15:0] rec_y_q;
  reg [15:0] scale_q;
  reg [15:0] limit_q;
  reg [15:0] t_cur_q;
  reg [15:0] t_end_q;
  reg [27:0] bound_x_q;
  reg [27:0] bound_y_q;
  reg [4:0]  cell_x_q;
  reg [4:0]  cell_y_q;
  reg [63:0] corner_q;

  wire clock_issue;

  hfm_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clock_issue)
  );

  always @(posedge clock_issue) begin
    if (!rst_n) begin
      solve_q <= 1'b0;
      entry_q <= 4'd0;
      org_x_q <= 16'd0;
      org_y_q <= 16'd0;
      org_z_q <= 16'd0;
      dir_x_q <= 16'd0;
      dir_y_q <= 16'd0;
      dir_z_q <= 16'd0;
      rec_x_q <= 16'd0;
      rec_y_q <= 16'd0;
      scale_q <= 16'd0;
      limit_q <= 16'd0;
      t_cur_q <= 16'd0;
      t_end_q <= 16'd0;
      bound_x_q <= 28'd0;
      bound_y_q <= 28'd0;
      cell_x_q <= 5'd0;
      cell_y_q <= 5'd0;
      corner_q <= 64'd0;
    end else begin
      solve_q <= issue_solve;
      entry_q <= issue_entry;
      org_x_q <= org_x;
      org_y_q <= org_y;
      org_z_q <= org_z;
      dir_x_q <= dir_x;
      dir_y_q <= dir_y;
      dir_z_q <= dir_z;
      rec_x_q <= rec_x;
      rec_y_q <= rec_y;
      scale_q <= scale;
      limit_q <= t_limit;
      t_cur_q <= t_cur;
      t_end_q <= t_end;
      bound_x_q <= bound_x;
      bound_y_q <= bound_y;
      cell_x_q <= cell_x;
      cell_y_q <= cell_y;
      corner_q <= corner;
    end
  end

  // CORNER HEIGHTS
  // A = H10 - H00, B = H01 - H00 and C = H00 - H10 - H01 + H11
  wire [10:0] height_00 = height(corner_q[15:0]);
  wire [10:0] height_10 = height(corner_q[31:16]);
  wire [10:0] height_01 = height(corner_q[47:32]);
  wire [10:0] height_11 = height(corner_q[63:48]);

  wire [11:0] slope_x = {1'b0, height_10} - {1'b0, height_00};
  wire [11:0] slope_y = {1'b0, height_01} - {1'b0, height_00};
  wire [12:0] twist = {2'b00, height_00} - {2'b00, height_10} - {2'b00, height_01} + {2'b00, height_11};

  // The operand registers hold the corners through cycle 2, so these stay for cycles 2 and 3.
  // The base height carries the 1024 of -(z0 << 10) = (~z0 << 10) + 1024.
  reg [11:0] slope_x_q;
  reg [11:0] slope_y_q;
  reg [12:0] twist_q;
  reg [11:0] base_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      slope_x_q <= 12'd0;
      slope_y_q <= 12'd0;
      twist_q <= 13'd0;
      base_q <= 12'd0;
    end else begin
      slope_x_q <= slope_x;
      slope_y_q <= slope_y;
      twist_q <= twist;
      base_q <= {1'b0, height_00} + 12'd1;
    end
  end

  // CELL SPAN
  // s1 = min(bound_x, bound_y, t_end) - t0, clamped to -1..32767. The clamp changes no root test.
  wire signed [28:0] span_x = $signed({bound_x_q[27], bound_x_q}) - $signed({{13{t_cur_q[15]}}, t_cur_q});
  wire signed [28:0] span_y = $signed({bound_y_q[27], bound_y_q}) - $signed({{13{t_cur_q[15]}}, t_cur_q});
  wire signed [28:0] span_e = $signed({{13{t_end_q[15]}}, t_end_q}) - $signed({{13{t_cur_q[15]}}, t_cur_q});
  wire               x_below_y = $signed(bound_x_q) < $signed(bound_y_q);
  wire               x_below_e = $signed(bound_x_q) < $signed({{12{t_end_q[15]}}, t_end_q});
  wire               y_below_e = $signed(bound_y_q) < $signed({{12{t_end_q[15]}}, t_end_q});

  reg signed [28:0] span_full;

  always @* begin
    if (x_below_y && x_below_e) begin
      span_full = span_x;
    end else if (!x_below_y && y_below_e) begin
      span_full = span_y;
    end else begin
      span_full = span_e;
    end
  end

  wire [15:0] span_clamped = span_full[28] ? 16'hffff : (span_full[27:15] != 13'd0) ? 16'h7fff : span_full[15:0];

  // SLAB OPERANDS
  // The product for D = X + 1 is X * m + m. X is ~o for 0 - o and {0, o[15], ~o[14:0]} for 32768 - o.
  wire [11:0] significand_x = {2'b01, rec_x_q[9:0]};
  wire [11:0] significand_y = {2'b01, rec_y_q[9:0]};

  wire [16:0] low_x = {~org_x_q[15], ~org_x_q};
  wire [16:0] high_x = {1'b0, org_x_q[15], ~org_x_q[14:0]};
  wire [16:0] low_y = {~org_y_q[15], ~org_y_q};
  wire [16:0] high_y = {1'b0, org_y_q[15], ~org_y_q[14:0]};

  // A negative reciprocal enters the slab from the upper boundary.
  wire [16:0] x_entry = rec_x_q[15] ? high_x : low_x;
  wire [16:0] x_exit = rec_x_q[15] ? low_x : high_x;
  wire [16:0] y_entry = rec_y_q[15] ? high_y : low_y;
  wire [16:0] y_exit = rec_y_q[15] ? low_y : high_y;

  // FIRST MULTIPLIERS
  // First cycle dx * t0, dy * t0, dz * t0 (slab x entry, x exit, y entry)
  // Second cycle A * dx, B * dy (slab y exit, oz * k, dz * k)
  // A product leaves as two halves, split at bit 9 of the y operand, and its user joins them.
  // The one-hot operand selects are set at issue, one copy per operand, to keep their fan-out short.
  reg [2:0] x_first_slab_q;
  reg [2:0] x_first_other_q;
  reg [2:0] x_second_slab_q;
  reg [1:0] x_second_other_q;
  reg [2:0] y_first_slab_q;
  reg [2:0] y_first_other_q;
  reg [2:0] y_second_slab_q;
  reg [1:0] y_second_other_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      x_first_slab_q <= 3'd0;
      x_first_other_q <= 3'd0;
      x_second_slab_q <= 3'd0;
      x_second_other_q <= 2'd0;
      y_first_slab_q <= 3'd0;
      y_first_other_q <= 3'd0;
      y_second_slab_q <= 3'd0;
      y_second_other_q <= 2'd0;
    end else begin
      x_first_slab_q <= {3{issue_valid && !issue_solve}};
      x_first_other_q <= {3{issue_valid && issue_solve}};
      x_second_slab_q <= x_first_slab_q;
      x_second_other_q <= x_first_other_q[1:0];
      y_first_slab_q <= {3{issue_valid && !issue_solve}};
      y_first_other_q <= {3{issue_valid && issue_solve}};
      y_second_slab_q <= y_first_slab_q;
      y_second_other_q <= y_first_other_q[1:0];
    end
  end

  wire [16:0] scale_operand = {1'b0, scale_q};
  wire [16:0] t_operand = {t_cur_q[15], t_cur_q};
  wire [16:0] a_operand = {{5{slope_x_q[11]}}, slope_x_q};
  wire [16:0] b_operand = {{5{slope_y_q[11]}}, slope_y_q};
  wire [16:0] dir_x_operand = {dir_x_q[15], dir_x_q};
  wire [16:0] dir_y_operand = {dir_y_q[15], dir_y_q};
  wire [16:0] dir_z_operand = {dir_z_q[15], dir_z_q};
  wire [16:0] significand_x_operand = {5'd0, significand_x};
  wire [16:0] significand_y_operand = {5'd0, significand_y};

  wire [16:0] first_x [0:2];
  wire [16:0] first_y [0:2];
  wire [11:0] first_z [0:2];

  assign first_x[0] = ({17{x_first_slab_q[0]}} & x_entry) | ({17{x_first_other_q[0]}} & dir_x_operand) | ({17{x_second_slab_q[0]}} & y_exit) | ({17{x_second_other_q[0]}} & a_operand);
  assign first_y[0] = ({17{y_first_slab_q[0]}} & significand_x_operand) | ({17{y_first_other_q[0]}} & t_operand) | ({17{y_second_slab_q[0]}} & significand_y_operand) | ({17{y_second_other_q[0]}} & dir_x_operand);
  assign first_z[0] = ({12{y_first_slab_q[0]}} & significand_x) | ({12{y_second_slab_q[0]}} & significand_y);
  assign first_x[1] = ({17{x_first_slab_q[1]}} & x_exit) | ({17{x_first_other_q[1]}} & dir_y_operand) | ({17{x_second_slab_q[1]}} & {org_z_q[15], org_z_q}) | ({17{x_second_other_q[1]}} & b_operand);
  assign first_y[1] = ({17{y_first_slab_q[1]}} & significand_x_operand) | ({17{y_first_other_q[1]}} & t_operand) | ({17{y_second_slab_q[1]}} & scale_operand) | ({17{y_second_other_q[1]}} & dir_y_operand);
  assign first_z[1] = {12{y_first_slab_q[1]}} & significand_x;
  assign first_x[2] = ({17{x_first_slab_q[2]}} & y_entry) | ({17{x_first_other_q[2]}} & dir_z_operand) | ({17{x_second_slab_q[2]}} & dir_z_operand);
  assign first_y[2] = ({17{y_first_slab_q[2]}} & significand_y_operand) | ({17{y_first_other_q[2]}} & t_operand) | ({17{y_second_slab_q[2]}} & scale_operand);
  assign first_z[2] = {12{y_first_slab_q[2]}} & significand_y;

  wire [27:0] first_low [0:2];
  wire [24:0] first_high [0:2];
  reg  [27:0] first_low_q [0:2];
  reg  [24:0] first_high_q [0:2];
  wire [31:0] first_product [0:2];

  genvar unit;
  generate
    for (unit = 0; unit < 3; unit = unit + 1) begin : g_first
      hfm_multiplier #(
        .X_WIDTH (17),
        .Y_WIDTH (10),
        .Z_WIDTH (13),
        .W_WIDTH (1),
        .P_WIDTH (28)
      ) u_low (
        .x (first_x[unit]),
        .y ({1'b0, first_y[unit][8:0]}),
        .z ({1'b0, first_z[unit]}),
        .w (1'b0),
        .p (first_low[unit])
      );

      hfm_multiplier #(
        .X_WIDTH (17),
        .Y_WIDTH (8),
        .Z_WIDTH (1),
        .W_WIDTH (1),
        .P_WIDTH (25)
      ) u_high (
        .x (first_x[unit]),
        .y (first_y[unit][16:9]),
        .z (1'b0),
        .w (1'b0),
        .p (first_high[unit])
      );

      always @(posedge clk) begin
        if (!rst_n) begin
          first_low_q[unit] <= 28'd0;
          first_high_q[unit] <= 25'd0;
        end else begin
          first_low_q[unit] <= first_low[unit];
          first_high_q[unit] <= first_high[unit];
        end
      end

      assign first_product[unit] = {{4{first_low_q[unit][27]}}, first_low_q[unit]} + {first_high_q[unit][22:0], 9'd0};
    end
  endgenerate

  // POSITIONS
  // Cell-local u0, v0, z0 of a solve
  wire [15:0] position_x = position(first_product[0], org_x_q, cell_x_q);
  wire [15:0] position_y = position(first_product[1], org_y_q, cell_y_q);
  wire [15:0] position_z = position(first_product[2], org_z_q, 5'd0);

  // SLAB TIMES
  // The x entry unit rounds the y exit product in the next cycle.
  reg  [15:0] slab3_rec_y_q;
  reg         slab3_inside_y_q;

  wire        exit_y_cycle = stage_valid[3];
  wire [27:0] slab_time [0:2];

  hfm_solver_slab_time u_time_first (
    .product       (first_product[0][27:0]),
    .reciprocal    (exit_y_cycle ? slab3_rec_y_q : rec_x_q),
    .origin_inside (exit_y_cycle ? slab3_inside_y_q : ~org_x_q[15]),
    .upper         (exit_y_cycle),
    .slab_time     (slab_time[0])
  );

  hfm_solver_slab_time u_time_exit_x (
    .product       (first_product[1][27:0]),
    .reciprocal    (rec_x_q),
    .origin_inside (~org_x_q[15]),
    .upper         (1'b1),
    .slab_time     (slab_time[1])
  );

  hfm_solver_slab_time u_time_entry_y (
    .product       (first_product[2][27:0]),
    .reciprocal    (rec_y_q),
    .origin_inside (~org_y_q[15]),
    .upper         (1'b0),
    .slab_time     (slab_time[2])
  );

  // A zero axis with its origin inside starts in the origin's cell.
  wire [4:0] start_x = (&rec_x_q[14:10] && !org_x_q[15]) ? org_x_q[14:10] : 5'd0;
  wire [4:0] start_y = (&rec_y_q[14:10] && !org_y_q[15]) ? org_y_q[14:10] : 5'd0;

  // STAGE 3 REGISTERS
  // Held for cycles 3 and 4. The values are u0, v0, z0 or the x entry, x exit and y entry times.
  reg        stage3_solve_q;
  reg [3:0]  stage3_entry_q;
  reg [27:0] stage3_value_q [0:2];
  reg [15:0] stage3_t0_q;
  reg [15:0] stage3_span_q;
  reg [15:0] stage3_dir_y_q;
  reg [15:0] stage3_dir_z_q;
  reg [15:0] slab3_limit_q;
  reg [4:0]  slab3_cell_x_q;
  reg [4:0]  slab3_cell_y_q;

  wire clock_stage3;

  hfm_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage_valid[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clock_stage3)
  );

  always @(posedge clock_stage3) begin
    if (!rst_n) begin
      stage3_solve_q <= 1'b0;
      stage3_entry_q <= 4'd0;
      stage3_value_q[0] <= 28'd0;
      stage3_value_q[1] <= 28'd0;
      stage3_value_q[2] <= 28'd0;
      stage3_t0_q <= 16'd0;
      stage3_span_q <= 16'd0;
      stage3_dir_y_q <= 16'd0;
      stage3_dir_z_q <= 16'd0;
      slab3_limit_q <= 16'd0;
      slab3_rec_y_q <= 16'd0;
      slab3_inside_y_q <= 1'b0;
      slab3_cell_x_q <= 5'd0;
      slab3_cell_y_q <= 5'd0;
    end else begin
      stage3_solve_q <= solve_q;
      stage3_entry_q <= entry_q;
      stage3_value_q[0] <= solve_q ? {{12{position_x[15]}}, position_x} : slab_time[0];
      stage3_value_q[1] <= solve_q ? {{12{position_y[15]}}, position_y} : slab_time[1];
      stage3_value_q[2] <= solve_q ? {{12{position_z[15]}}, position_z} : slab_time[2];
      stage3_t0_q <= t_cur_q;
      stage3_span_q <= span_clamped;
      stage3_dir_y_q <= dir_y_q;
      stage3_dir_z_q <= dir_z_q;
      slab3_limit_q <= limit_q;
      slab3_rec_y_q <= rec_y_q;
      slab3_inside_y_q <= ~org_y_q[15];
      slab3_cell_x_q <= start_x;
      slab3_cell_y_q <= start_y;
    end
  end

  wire [15:0] u0 = stage3_value_q[0][15:0];
  wire [15:0] z0 = stage3_value_q[2][15:0];

  // SLOPE MULTIPLIERS
  // Cycle 2 C * dx and C * dy
  // Cycle 3 M = B * v0 + ((H00 - z0) << 10) and K = C * v0 + (A << 10)
  // The operands that change between the two cycles have their own registers, loaded a cycle ahead.
  reg  [1:0]  slope_late_q;
  reg  [12:0] slope_x_operand_q;          // C, then B
  reg  [15:0] slope_y_operand_q [0:1];    // dx and dy, then v0

  always @(posedge clk) begin
    if (!rst_n) begin
      slope_late_q <= 2'd0;
      slope_x_operand_q <= 13'd0;
      slope_y_operand_q[0] <= 16'd0;
      slope_y_operand_q[1] <= 16'd0;
    end else begin
      slope_late_q <= {2{stage_valid[2]}};
      slope_x_operand_q <= stage_valid[2] ? {slope_y[11], slope_y} : twist;
      slope_y_operand_q[0] <= stage_valid[2] ? position_y : dir_x_q;
      slope_y_operand_q[1] <= stage_valid[2] ? position_y : dir_y_q;
    end
  end

  wire [12:0] slope_x_operand [0:1];
  wire [21:0] slope_z_operand [0:1];
  wire [25:0] slope_w_operand [0:1];

  assign slope_x_operand[0] = slope_x_operand_q;
  assign slope_z_operand[0] = slope_late_q[0] ? {base_q, 10'd0} : 22'd0;
  assign slope_w_operand[0] = slope_late_q[0] ? {~z0, 10'd0} : 26'd0;
  assign slope_x_operand[1] = twist_q;
  assign slope_z_operand[1] = slope_late_q[1] ? {slope_x_q, 10'd0} : 22'd0;
  assign slope_w_operand[1] = 26'd0;

  wire [27:0] slope_product [0:1];
  reg  [27:0] slope_product_q [0:1];

  generate
    for (unit = 0; unit < 2; unit = unit + 1) begin : g_slope
      hfm_multiplier #(
        .X_WIDTH (13),
        .Y_WIDTH (16),
        .Z_WIDTH (22),
        .W_WIDTH (26),
        .P_WIDTH (28)
      ) u_multiplier (
        .x (slope_x_operand[unit]),
        .y (slope_y_operand_q[unit]),
        .z (slope_z_operand[unit]),
        .w (slope_w_operand[unit]),
        .p (slope_product[unit])
      );

      always @(posedge clk) begin
        if (!rst_n) begin
          slope_product_q[unit] <= 28'd0;
        end else begin
          slope_product_q[unit] <= slope_product[unit];
        end
      end
    end
  endgenerate

  // SLAB, CYCLE 3
  // Entry time max(lo_x, lo_y, 0), x exit against the limit, y exit and scaled z
  wire [27:0] entry_x = stage3_value_q[0];
  wire [27:0] exit_x = stage3_value_q[1];
  wire [27:0] entry_y = stage3_value_q[2];
  wire [27:0] entry_later = ($signed(entry_x) > $signed(entry_y)) ? entry_x : entry_y;
  wire [27:0] limit_wide = {{12{slab3_limit_q[15]}}, slab3_limit_q};

  reg  [26:0] slab4_t_in_q;
  reg  [27:0] slab4_exit_x_q;
  reg  [15:0] slab4_oz_h_q;
  reg  [15:0] slab4_dz_h_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      slab4_t_in_q <= 27'd0;
      slab4_exit_x_q <= 28'd0;
      slab4_oz_h_q <= 16'd0;
      slab4_dz_h_q <= 16'd0;
    end else begin
      slab4_t_in_q <= entry_later[27] ? 27'd0 : entry_later[26:0];
      slab4_exit_x_q <= ($signed(exit_x) < $signed(limit_wide)) ? exit_x : limit_wide;
      slab4_oz_h_q <= scaled(first_product[1]);
      slab4_dz_h_q <= scaled(first_product[2]);
    end
  end

  // C * dx for cycle 4, or the y exit time of a slab
  reg [27:0] stage4_first_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage4_first_q <= 28'd0;
    end else begin
      stage4_first_q <= stage3_solve_q ? slope_product_q[0] : slab_time[0];
    end
  end

  // SLAB, CYCLE 4
  wire [27:0] exit_y = stage4_first_q;
  wire [27:0] slab_t_end_full = ($signed(slab4_exit_x_q) < $signed(exit_y)) ? slab4_exit_x_q : exit_y;
  wire        slab_misses = ($signed({1'b0, slab4_t_in_q}) >= $signed(slab4_exit_x_q)) || ($signed({1'b0, slab4_t_in_q}) >= $signed(exit_y));

  // CROSS MULTIPLIERS
  // Cycle 3 u0 * (C dy) + (A dx << 10) and v0 * (C dx) + (B dy << 10), the parts of b
  // Cycle 4 u0 * K + (M << 10) and (C dx) * dy, which are -c and -a before narrowing
  // Split at bit 8 of the 16-bit operand. A dx and B dy enter as the halves of the first units.
  reg [1:0]  cross_late_q;
  reg [15:0] cross_operand_q;

  // The second unit's 16-bit operand, v0 in cycle 3 and dy in cycle 4, has its own register.
  always @(posedge clk) begin
    if (!rst_n) begin
      cross_late_q <= 2'd0;
      cross_operand_q <= 16'd0;
    end else begin
      cross_late_q <= {2{stage_valid[3]}};
      cross_operand_q <= stage_valid[3] ? stage3_dir_y_q : position_y;
    end
  end

  wire [27:0] cross_x_operand [0:1];
  wire [15:0] cross_y_operand [0:1];
  wire [37:0] cross_low_addend [0:1];
  wire [35:0] cross_high_addend [0:1];

  assign cross_x_operand[0] = slope_product_q[1];
  assign cross_y_operand[0] = u0;
  assign cross_low_addend[0] = cross_late_q[0] ? {slope_product_q[0], 10'd0} : {first_low_q[0], 10'd0};
  assign cross_high_addend[0] = cross_late_q[0] ? 36'd0 : {first_high_q[0], 11'd0};
  assign cross_x_operand[1] = cross_late_q[1] ? stage4_first_q : slope_product_q[0];
  assign cross_y_operand[1] = cross_operand_q;
  assign cross_low_addend[1] = cross_late_q[1] ? 38'd0 : {first_low_q[1], 10'd0};
  assign cross_high_addend[1] = cross_late_q[1] ? 36'd0 : {first_high_q[1], 11'd0};

  wire [38:0] cross_low [0:1];
  wire [36:0] cross_high [0:1];
  reg  [38:0] cross_low_q [0:1];
  reg  [36:0] cross_high_q [0:1];
  wire [43:0] cross_product [0:1];

  generate
    for (unit = 0; unit < 2; unit = unit + 1) begin : g_cross
      hfm_multiplier #(
        .X_WIDTH (28),
        .Y_WIDTH (9),
        .Z_WIDTH (38),
        .W_WIDTH (1),
        .P_WIDTH (39)
      ) u_low (
        .x (cross_x_operand[unit]),
        .y ({1'b0, cross_y_operand[unit][7:0]}),
        .z (cross_low_addend[unit]),
        .w (1'b0),
        .p (cross_low[unit])
      );

      hfm_multiplier #(
        .X_WIDTH (28),
        .Y_WIDTH (8),
        .Z_WIDTH (36),
        .W_WIDTH (1),
        .P_WIDTH (37)
      ) u_high (
        .x (cross_x_operand[unit]),
        .y (cross_y_operand[unit][15:8]),
        .z (cross_high_addend[unit]),
        .w (1'b0),
        .p (cross_high[unit])
      );

      always @(posedge clk) begin
        if (!rst_n) begin
          cross_low_q[unit] <= 39'd0;
          cross_high_q[unit] <= 37'd0;
        end else begin
          cross_low_q[unit] <= cross_low[unit];
          cross_high_q[unit] <= cross_high[unit];
        end
      end

      assign cross_product[unit] = {{5{cross_low_q[unit][38]}}, cross_low_q[unit]} + {cross_high_q[unit][35:0], 8'd0};
    end
  endgenerate

  // B COEFFICIENT, CYCLE 4
  wire [43:0] b_half_added = {{8{stage3_dir_z_q[15]}}, stage3_dir_z_q, 20'd0} - cross_product[0] - cross_product[1] + 44'd524288;
  wire [23:0] b_coefficient = narrow(b_half_added);

  // LATE CONTEXT
  // Bits 31:0 hold t0 and the clamped span of a solve or the scaled z of a slab,
  // and keep their place to the outputs. A slab result fills all 131 bits.
  // One register set a stage, not an array, since each stage has its own clock gate.
  reg                  late_stage2_solve_q;
  reg [3:0]            late_stage2_entry_q;
  reg [LATE_WIDTH-1:0] late_stage2_q;
  reg                  late_stage3_solve_q;
  reg [3:0]            late_stage3_entry_q;
  reg [LATE_WIDTH-1:0] late_stage3_q;
  reg                  late_stage4_solve_q;
  reg [3:0]            late_stage4_entry_q;
  reg [LATE_WIDTH-1:0] late_stage4_q;
  reg                  late_stage5_solve_q;
  reg [3:0]            late_stage5_entry_q;
  reg [LATE_WIDTH-1:0] late_stage5_q;
  reg                  late_stage6_solve_q;
  reg [3:0]            late_stage6_entry_q;
  reg [LATE_WIDTH-1:0] late_stage6_q;
  reg                  late_stage7_solve_q;
  reg [3:0]            late_stage7_entry_q;
  reg [LATE_WIDTH-1:0] late_stage7_q;
  reg                  late_stage8_solve_q;
  reg [3:0]            late_stage8_entry_q;
  reg [LATE_WIDTH-1:0] late_stage8_q;

  wire [LATE_WIDTH-1:0] late2_solve = {75'd0, b_coefficient, stage3_span_q, stage3_t0_q};
  wire [LATE_WIDTH-1:0] late2_slab = {slab_misses, slab3_cell_y_q, slab3_cell_x_q, exit_y, exit_x, slab_t_end_full[15:0], slab4_t_in_q[15:0], slab4_dz_h_q, slab4_oz_h_q};

  wire clock_late2;

  hfm_clock_gate u_gate_late2 (
    .clk         (clk),
    .enable      (stage_valid[4] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clock_late2)
  );

  always @(posedge clock_late2) begin
    if (!rst_n) begin
      late_stage2_solve_q <= 1'b0;
      late_stage2_entry_q <= 4'd0;
      late_stage2_q <= {LATE_WIDTH{1'b0}};
    end else begin
      late_stage2_solve_q <= stage3_solve_q;
      late_stage2_entry_q <= stage3_entry_q;
      late_stage2_q <= stage3_solve_q ? late2_solve : late2_slab;
    end
  end

  // A AND C COEFFICIENTS, CYCLE 5
  // Rounding half to even is symmetric, so -a is narrowed straight from (C dx) * dy.
  wire [43:0] c_half_added = 44'd524288 - cross_product[0];
  wire [43:0] a_negated_half_added = cross_product[1] + 44'd524288;
  wire [23:0] c_coefficient = narrow(c_half_added);
  wire [23:0] a_negated = narrow(a_negated_half_added);

  // DISCRIMINANT
  // Cycle 5 squares b, and cycle 6 adds -a * 4c. Only a positive c matters, and then c < 2^22.
  reg [23:0] square_x_q;
  reg [24:0] square_y_q;
  reg        c_not_positive_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      square_x_q <= 24'd0;
      square_y_q <= 25'd0;
      c_not_positive_q <= 1'b0;
    end else begin
      if (stage_valid[5]) begin
        square_x_q <= a_negated;
        square_y_q <= {1'b0, c_coefficient[21:0], 2'b00};
      end else begin
        square_x_q <= b_coefficient;
        square_y_q <= {b_coefficient[23], b_coefficient};
      end
      c_not_positive_q <= c_coefficient[23] || (c_coefficient == 24'd0);
    end
  end

  // The product is split at bit 13 of the second operand, so that the two halves are joined in cycle 7.
  wire [13:0] square_low_operand = {1'b0, square_y_q[12:0]};
  wire [11:0] square_high_operand = square_y_q[24:13];
  wire [37:0] square_low;
  wire [36:0] square_high;
  reg  [37:0] square_low_q;
  reg  [36:0] square_high_q;
  wire [37:0] square_low_addend = stage_valid[6] ? square_low_q : 38'd0;
  wire [36:0] square_high_addend = stage_valid[6] ? square_high_q : 37'd0;

  hfm_multiplier #(
    .X_WIDTH (24),
    .Y_WIDTH (14),
    .Z_WIDTH (38),
    .W_WIDTH (1),
    .P_WIDTH (38)
  ) u_square_low (
    .x (square_x_q),
    .y (square_low_operand),
    .z (square_low_addend),
    .w (1'b0),
    .p (square_low)
  );

  hfm_multiplier #(
    .X_WIDTH (24),
    .Y_WIDTH (12),
    .Z_WIDTH (37),
    .W_WIDTH (1),
    .P_WIDTH (37)
  ) u_square_high (
    .x (square_x_q),
    .y (square_high_operand),
    .z (square_high_addend),
    .w (1'b0),
    .p (square_high)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      square_low_q <= 38'd0;
      square_high_q <= 37'd0;
    end else begin
      square_low_q <= square_low;
      square_high_q <= square_high;
    end
  end

  // LATE CONTEXT, CYCLE 6
  // -a and 4c sit in the squaring operands during cycle 6.
  wire [LATE_WIDTH-1:0] late2 = late_stage2_q;
  wire [23:0]           late2_b = late2[55:32];
  wire [23:0]           b_magnitude = late2_b[23] ? (24'd0 - late2_b) : late2_b;
  wire [23:0]           a_magnitude = square_x_q[23] ? (24'd0 - square_x_q) : square_x_q;
  wire [LATE_WIDTH-1:0] late3_solve = {late2[130:102], !square_x_q[23], a_magnitude[21:0], c_not_positive_q, square_y_q[23:2], late2_b[23], b_magnitude[22:0], late2[31:0]};

  wire clock_late3;

  hfm_clock_gate u_gate_late3 (
    .clk         (clk),
    .enable      (stage_valid[6] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clock_late3)
  );

  always @(posedge clock_late3) begin
    if (!rst_n) begin
      late_stage3_solve_q <= 1'b0;
      late_stage3_entry_q <= 4'd0;
      late_stage3_q <= {LATE_WIDTH{1'b0}};
    end else begin
      late_stage3_solve_q <= late_stage2_solve_q;
      late_stage3_entry_q <= late_stage2_entry_q;
      late_stage3_q <= late_stage2_solve_q ? late3_solve : late2;
    end
  end

  // SQUARE ROOT, CYCLE 7
  // r = floor(sqrt(D)) by radix-4 digits. D < 2^46 when it is not negative, so the radicand is D padded to 48 bits.
  wire [46:0] discriminant = {{9{square_low_q[37]}}, square_low_q} + {square_high_q[33:0], 13'd0};
  wire [47:0] radicand = {2'b00, discriminant[45:0]};

  wire [2:0]  root_1;
  wire [3:0]  remainder_1;
  wire [4:0]  triple_1;
  wire [4:0]  root_2;
  wire [5:0]  remainder_2;
  wire [6:0]  triple_2;

  hfm_solver_sqrt_step #(.ROOT_WIDTH (1)) u_root_1 (
    .remainder_in  (2'd0),
    .root_in       (1'd0),
    .triple_in     (3'd1),
    .bits          (radicand[47:44]),
    .remainder_out (remainder_1),
    .root_out      (root_1),
    .triple_out    (triple_1)
  );

  hfm_solver_sqrt_step #(.ROOT_WIDTH (3)) u_root_2 (
    .remainder_in  (remainder_1),
    .root_in       (root_1),
    .triple_in     (triple_1),
    .bits          (radicand[43:40]),
    .remainder_out (remainder_2),
    .root_out      (root_2),
    .triple_out    (triple_2)
  );

  reg [5:0]  root8_remainder_q;
  reg [4:0]  root8_root_q;
  reg [6:0]  root8_triple_q;
  reg [39:0] root8_radicand_q;
  reg        root8_negative_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      root8_remainder_q <= 6'd0;
      root8_root_q <= 5'd0;
      root8_triple_q <= 7'd0;
      root8_radicand_q <= 40'd0;
      root8_negative_q <= 1'b0;
    end else begin
      root8_remainder_q <= remainder_2;
      root8_root_q <= root_2;
      root8_triple_q <= triple_2;
      root8_radicand_q <= radicand[39:0];
      root8_negative_q <= discriminant[46];
    end
  end

  // SQUARE ROOT, CYCLE 8
  wire [6:0]  root_3;
  wire [7:0]  remainder_3;
  wire [8:0]  triple_3;
  wire [8:0]  root_4;
  wire [9:0]  remainder_4;
  wire [10:0] triple_4;

  hfm_solver_sqrt_step #(.ROOT_WIDTH (5)) u_root_3 (
    .remainder_in  (root8_remainder_q),
    .root_in       (root8_root_q),
    .triple_in     (root8_triple_q),
    .bits          (root8_radicand_q[39:36]),
    .remainder_out (remainder_3),
    .root_out      (root_3),
    .triple_out    (triple_3)
  );

  hfm_solver_sqrt_step #(.ROOT_WIDTH (7)) u_root_4 (
    .remainder_in  (remainder_3),
    .root_in       (root_3),
    .triple_in     (triple_3),
    .bits          (root8_radicand_q[35:32]),
    .remainder_out (remainder_4),
    .root_out      (root_4),
    .triple_out    (triple_4)
  );

  // LATE CONTEXT, CYCLE 8
  wire [LATE_WIDTH-1:0] late3 = late_stage3_q;
  wire [LATE_WIDTH-1:0] late4_solve = {late3[130:103], root8_negative_q, late3[101:0]};

  wire clock_late4;

  hfm_clock_gate u_gate_late4 (
    .clk         (clk),
    .enable      (stage_valid[8] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clock_late4)
  );

  always @(posedge clock_late4) begin
    if (!rst_n) begin
      late_stage4_solve_q <= 1'b0;
      late_stage4_entry_q <= 4'd0;
      late_stage4_q <= {LATE_WIDTH{1'b0}};
    end else begin
      late_stage4_solve_q <= late_stage3_solve_q;
      late_stage4_entry_q <= late_stage3_entry_q;
      late_stage4_q <= late_stage3_solve_q ? late4_solve : late3;
    end
  end

  // SQUARE ROOT, CYCLES 9 AND 10
  // One pair of digit units serves digits 5, 6 in cycle 9 and digits 7, 8 in cycle 10.
  reg  [13:0] root9_remainder_q;
  reg  [12:0] root9_root_q;
  reg  [14:0] root9_triple_q;
  reg  [31:0] root9_radicand_q;

  wire [14:0] root_9a;
  wire [15:0] remainder_9a;
  wire [16:0] triple_9a;
  wire [16:0] root_9b;
  wire [17:0] remainder_9b;
  wire [18:0] triple_9b;

  hfm_solver_sqrt_step #(.ROOT_WIDTH (13)) u_root_9a (
    .remainder_in  (root9_remainder_q),
    .root_in       (root9_root_q),
    .triple_in     (root9_triple_q),
    .bits          (root9_radicand_q[31:28]),
    .remainder_out (remainder_9a),
    .root_out      (root_9a),
    .triple_out    (triple_9a)
  );

  hfm_solver_sqrt_step #(.ROOT_WIDTH (15)) u_root_9b (
    .remainder_in  (remainder_9a),
    .root_in       (root_9a),
    .triple_in     (triple_9a),
    .bits          (root9_radicand_q[27:24]),
    .remainder_out (remainder_9b),
    .root_out      (root_9b),
    .triple_out    (triple_9b)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      root9_remainder_q <= 14'd0;
      root9_root_q <= 13'd0;
      root9_triple_q <= 15'd0;
      root9_radicand_q <= 32'd0;
    end else begin
      if (stage_valid[9]) begin
        root9_remainder_q <= remainder_9b[13:0];
        root9_root_q <= root_9b[12:0];
        root9_triple_q <= triple_9b[14:0];
        root9_radicand_q <= {root9_radicand_q[23:0], 8'd0};
      end else begin
        root9_remainder_q <= {4'd0, remainder_4};
        root9_root_q <= {4'd0, root_4};
        root9_triple_q <= {4'd0, triple_4};
        root9_radicand_q <= root8_radicand_q[31:0];
      end
    end
  end

  // SQUARE ROOT, CYCLES 11 AND 12
  // Digits 9, 10 in cycle 11 and 11, 12 in cycle 12.
  reg  [21:0] root11_remainder_q;
  reg  [20:0] root11_root_q;
  reg  [22:0] root11_triple_q;
  reg  [15:0] root11_radicand_q;

  wire [22:0] root_11a;
  wire [23:0] remainder_11a;
  wire [24:0] triple_11a;
  wire [24:0] root_11b;
  wire [25:0] remainder_11b;
  wire [26:0] triple_11b;

  hfm_solver_sqrt_step #(.ROOT_WIDTH (21)) u_root_11a (
    .remainder_in  (root11_remainder_q),
    .root_in       (root11_root_q),
    .triple_in     (root11_triple_q),
    .bits          (root11_radicand_q[15:12]),
    .remainder_out (remainder_11a),
    .root_out      (root_11a),
    .triple_out    (triple_11a)
  );

  hfm_solver_sqrt_step #(.ROOT_WIDTH (23)) u_root_11b (
    .remainder_in  (remainder_11a),
    .root_in       (root_11a),
    .triple_in     (triple_11a),
    .bits          (root11_radicand_q[11:8]),
    .remainder_out (remainder_11b),
    .root_out      (root_11b),
    .triple_out    (triple_11b)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      root11_remainder_q <= 22'd0;
      root11_root_q <= 21'd0;
      root11_triple_q <= 23'd0;
      root11_radicand_q <= 16'd0;
    end else begin
      if (stage_valid[11]) begin
        root11_remainder_q <= remainder_11b[21:0];
        root11_root_q <= root_11b[20:0];
        root11_triple_q <= triple_11b[22:0];
        root11_radicand_q <= {root11_radicand_q[7:0], 8'd0};
      end else begin
        root11_remainder_q <= {4'd0, remainder_9b};
        root11_root_q <= {4'd0, root_9b};
        root11_triple_q <= {4'd0, triple_9b};
        root11_radicand_q <= root9_radicand_q[23:8];
      end
    end
  end

  // r < 2^23 since D < 2^46.
  reg [22:0] root_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      root_q <= 23'd0;
    end else begin
      root_q <= root_11b[22:0];
    end
  end

  // LATE CONTEXT, CYCLES 10 TO 16
  wire clock_late5;

  hfm_clock_gate u_gate_late5 (
    .clk         (clk),
    .enable      (stage_valid[10] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clock_late5)
  );

  always @(posedge clock_late5) begin
    if (!rst_n) begin
      late_stage5_solve_q <= 1'b0;
      late_stage5_entry_q <= 4'd0;
      late_stage5_q <= {LATE_WIDTH{1'b0}};
    end else begin
      late_stage5_solve_q <= late_stage4_solve_q;
      late_stage5_entry_q <= late_stage4_entry_q;
      late_stage5_q <= late_stage4_q;
    end
  end

  wire clock_late6;

  hfm_clock_gate u_gate_late6 (
    .clk         (clk),
    .enable      (stage_valid[12] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clock_late6)
  );

  always @(posedge clock_late6) begin
    if (!rst_n) begin
      late_stage6_solve_q <= 1'b0;
      late_stage6_entry_q <= 4'd0;
      late_stage6_q <= {LATE_WIDTH{1'b0}};
    end else begin
      late_stage6_solve_q <= late_stage5_solve_q;
      late_stage6_entry_q <= late_stage5_entry_q;
      late_stage6_q <= late_stage5_q;
    end
  end

  wire clock_late7;

  hfm_clock_gate u_gate_late7 (
    .clk         (clk),
    .enable      (stage_valid[14] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clock_late7)
  );

  always @(posedge clock_late7) begin
    if (!rst_n) begin
      late_stage7_solve_q <= 1'b0;
      late_stage7_entry_q <= 4'd0;
      late_stage7_q <= {LATE_WIDTH{1'b0}};
    end else begin
      late_stage7_solve_q <= late_stage6_solve_q;
      late_stage7_entry_q <= late_stage6_entry_q;
      late_stage7_q <= late_stage6_q;
    end
  end

  wire clock_late8;

  hfm_clock_gate u_gate_late8 (
    .clk         (clk),
    .enable      (stage_valid[16] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clock_late8)
  );

  always @(posedge clock_late8) begin
    if (!rst_n) begin
      late_stage8_solve_q <= 1'b0;
      late_stage8_entry_q <= 4'd0;
      late_stage8_q <= {LATE_WIDTH{1'b0}};
    end else begin
      late_stage8_solve_q <= late_stage7_solve_q;
      late_stage8_entry_q <= late_stage7_entry_q;
      late_stage8_q <= late_stage7_q;
    end
  end

  // ROOT SETUP, CYCLE 13
  // |Q2| = |b| + r, and Q2 has the sign of -b.
  // One quotient is enough. For b < 0 the root is s_a = 2c * 1024 / |Q2|, because s_b is at least s_a when a > 0
  // (4ac <= Q2 * Q2) and can only be 0 when a < 0. For b >= 0, s_a can only be 0, and s_b = |Q2| * 1024 / 2|a|
  // is the root when a < 0. A root of 0 is found by comparison.
  wire [LATE_WIDTH-1:0] late6 = late_stage6_q;
  wire [15:0]           late6_span = late6[31:16];
  wire [22:0]           late6_b = late6[54:32];
  wire                  late6_b_negative = late6[55];
  wire [21:0]           late6_c = late6[77:56];
  wire                  late6_c_not_positive = late6[78];
  wire [21:0]           late6_a = late6[100:79];
  wire                  late6_a_not_positive = late6[101];
  wire                  late6_discriminant_negative = late6[102];

  wire [23:0] q2_magnitude = {1'b0, late6_b} + {1'b0, root_q};
  wire [25:0] q2_triple = {2'b00, late6_b, 1'b0} + {3'b000, late6_b} + {2'b00, root_q, 1'b0} + {3'b000, root_q};

  // Dropped roots, 2c >= 32 |Q2| for s_a and |Q2| >= 64 |a| for s_b
  wire [28:0] near_room = {7'd0, late6_c} - {2'b00, late6_b, 4'd0} - {2'b00, root_q, 4'd0};
  wire [28:0] far_room = {6'd0, late6_b} + {6'd0, root_q} - {1'b0, late6_a, 6'd0};

  // s_a is 0 (or -0 for b >= 0) when 2048c < |Q2|. A zero s_b needs no test of its own, because it comes with this
  // for b >= 0 (4ac <= Q2 * Q2) and with qa = 0 for b < 0 (|Q2| >= 2 sqrt(|a|c) when a < 0).
  wire [34:0] near_zero_room = {2'b00, late6_c, 11'd0} - {12'd0, late6_b} - {12'd0, root_q};
  wire        zero_hit = late6_c_not_positive || (!late6_discriminant_negative && near_zero_room[34] && !late6_span[15]);
  wire        quotient_used = !late6_discriminant_negative && (late6_b_negative ? near_room[28] : (late6_a_not_positive && far_room[28]));

  // First quotient bit, the dividend over 2^4 against the divisor
  wire [22:0] near_head = {4'd0, late6_c[21:3]};
  wire [24:0] near_first = {2'b00, near_head} - {2'b00, late6_b} - {2'b00, root_q};
  wire [19:0] far_head = q2_magnitude[23:4];
  wire [23:0] far_first = {4'd0, far_head} - {1'b0, late6_a, 1'b0};

  wire [23:0] divisor = late6_b_negative ? q2_magnitude : {1'b0, late6_a, 1'b0};
  wire [25:0] divisor_triple = late6_b_negative ? q2_triple : ({2'b00, late6_a, 2'b00} + {3'b000, late6_a, 1'b0});
  wire        first_bit = late6_b_negative ? !near_first[24] : !far_first[23];
  wire [23:0] first_remainder = late6_b_negative ? (first_bit ? near_first[23:0] : {1'b0, near_head}) : (first_bit ? far_first : {4'd0, far_head});
  wire [3:0]  dividend_tail = late6_b_negative ? {late6_c[2:0], 1'b0} : q2_magnitude[3:0];

  // ROOT QUOTIENT, CYCLES 14 AND 15
  // Two radix-4 digits a cycle. The dividend's four low bits enter in cycle 14.
  reg [23:0] quotient14_remainder_q;
  reg [4:0]  quotient14_digits_q;
  reg [3:0]  quotient14_tail_q;
  reg [23:0] quotient14_divisor_q;
  reg [25:0] quotient14_triple_q;
  reg        quotient14_zero_hit_q;
  reg        quotient14_used_q;

  wire [23:0] remainder_14a;
  wire [1:0]  digit_14a;
  wire [23:0] remainder_14b;
  wire [1:0]  digit_14b;

  hfm_solver_divide_step #(.WIDTH (24)) u_quotient_14a (
    .remainder_in   (quotient14_remainder_q),
    .bits           (quotient14_tail_q[3:2]),
    .divisor        (quotient14_divisor_q),
    .divisor_triple (quotient14_triple_q),
    .remainder_out  (remainder_14a),
    .digit          (digit_14a)
  );

  hfm_solver_divide_step #(.WIDTH (24)) u_quotient_14b (
    .remainder_in   (remainder_14a),
    .bits           (quotient14_tail_q[1:0]),
    .divisor        (quotient14_divisor_q),
    .divisor_triple (quotient14_triple_q),
    .remainder_out  (remainder_14b),
    .digit          (digit_14b)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      quotient14_remainder_q <= 24'd0;
      quotient14_digits_q <= 5'd0;
      quotient14_tail_q <= 4'd0;
    end else begin
      if (stage_valid[14]) begin
        quotient14_remainder_q <= remainder_14b;
        quotient14_digits_q <= {quotient14_digits_q[0], digit_14a, digit_14b};
        quotient14_tail_q <= 4'd0;
      end else begin
        quotient14_remainder_q <= first_remainder;
        quotient14_digits_q <= {4'd0, first_bit};
        quotient14_tail_q <= dividend_tail;
      end
    end
  end

  // The divisor and its flags hold through cycle 14.
  wire clock_divisor14;

  hfm_clock_gate u_gate_divisor14 (
    .clk         (clk),
    .enable      (~stage_valid[14] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clock_divisor14)
  );

  always @(posedge clock_divisor14) begin
    if (!rst_n) begin
      quotient14_divisor_q <= 24'd0;
      quotient14_triple_q <= 26'd0;
      quotient14_zero_hit_q <= 1'b0;
      quotient14_used_q <= 1'b0;
    end else begin
      quotient14_divisor_q <= divisor;
      quotient14_triple_q <= divisor_triple;
      quotient14_zero_hit_q <= zero_hit;
      quotient14_used_q <= quotient_used;
    end
  end

  // ROOT QUOTIENT, CYCLES 16 AND 17
  // Two digits in cycle 16, then the last digit and the root selection in cycle 17
  reg [23:0] quotient16_remainder_q;
  reg [12:0] quotient16_digits_q;
  reg [23:0] quotient16_divisor_q;
  reg [25:0] quotient16_triple_q;
  reg        quotient16_zero_hit_q;
  reg        quotient16_used_q;

  wire [23:0] remainder_16a;
  wire [1:0]  digit_16a;
  wire [23:0] remainder_16b;
  wire [1:0]  digit_16b;

  hfm_solver_divide_step #(.WIDTH (24)) u_quotient_16a (
    .remainder_in   (quotient16_remainder_q),
    .bits           (2'd0),
    .divisor        (quotient16_divisor_q),
    .divisor_triple (quotient16_triple_q),
    .remainder_out  (remainder_16a),
    .digit          (digit_16a)
  );

  hfm_solver_divide_step #(.WIDTH (24)) u_quotient_16b (
    .remainder_in   (remainder_16a),
    .bits           (2'd0),
    .divisor        (quotient16_divisor_q),
    .divisor_triple (quotient16_triple_q),
    .remainder_out  (remainder_16b),
    .digit          (digit_16b)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      quotient16_remainder_q <= 24'd0;
      quotient16_digits_q <= 13'd0;
    end else begin
      if (stage_valid[16]) begin
        quotient16_remainder_q <= remainder_16b;
        quotient16_digits_q <= {quotient16_digits_q[8:0], digit_16a, digit_16b};
      end else begin
        quotient16_remainder_q <= remainder_14b;
        quotient16_digits_q <= {4'd0, quotient14_digits_q, digit_14a, digit_14b};
      end
    end
  end

  wire clock_divisor16;

  hfm_clock_gate u_gate_divisor16 (
    .clk         (clk),
    .enable      (~stage_valid[16] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clock_divisor16)
  );

  always @(posedge clock_divisor16) begin
    if (!rst_n) begin
      quotient16_divisor_q <= 24'd0;
      quotient16_triple_q <= 26'd0;
      quotient16_zero_hit_q <= 1'b0;
      quotient16_used_q <= 1'b0;
    end else begin
      quotient16_divisor_q <= quotient14_divisor_q;
      quotient16_triple_q <= quotient14_triple_q;
      quotient16_zero_hit_q <= quotient14_zero_hit_q;
      quotient16_used_q <= quotient14_used_q;
    end
  end

  // ROOT SELECTION, CYCLE 17
  // The span test and t0 + s are prepared from the first 13 quotient bits while the last digit settles.
  wire [LATE_WIDTH-1:0] late8 = late_stage8_q;
  wire [15:0]           late8_t0 = late8[15:0];
  wire [15:0]           late8_span = late8[31:16];
  wire [12:0]           head = quotient16_digits_q;
  wire [1:0]            last = digit_16a;

  wire        head_below = head < late8_span[14:2];
  wire        head_equal = head == late8_span[14:2];
  wire        quotient_fits = !late8_span[15] && (head_below || (head_equal && (last <= late8_span[1:0])));

  wire [15:0] head_sum = late8_t0 + {1'b0, head, 2'b00};
  wire [13:0] head_sum_up = head_sum[15:2] + 14'd1;
  wire [2:0]  tail_sum = {1'b0, head_sum[1:0]} + {1'b0, last};
  wire [15:0] quotient_sum = {tail_sum[2] ? head_sum_up : head_sum[15:2], tail_sum[1:0]};

  reg        hit_q;
  reg [15:0] t_hit_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
      t_hit_q <= 16'd0;
    end else begin
      hit_q <= quotient16_zero_hit_q || (quotient16_used_q && quotient_fits);
      t_hit_q <= quotient16_zero_hit_q ? late8_t0 : quotient_sum;
    end
  end

  // OUTPUTS
  // Slab results leave from the last late context register, loaded a cycle ahead of done_valid.
  assign done_valid = stage_valid[LATENCY];
  assign done_solve = late_stage8_solve_q;
  assign done_entry = late_stage8_entry_q;
  assign slab_oz_h = late8[15:0];
  assign slab_dz_h = late8[31:16];
  assign slab_t_in = late8[47:32];
  assign slab_t_end = late8[63:48];
  assign slab_bound_x = late8[91:64];
  assign slab_bound_y = late8[119:92];
  assign slab_cell_x = late8[124:120];
  assign slab_cell_y = late8[129:125];
  assign slab_miss = late8[130];
  assign solve_hit = hit_q;
  assign solve_t_hit = t_hit_q;

endmodule
