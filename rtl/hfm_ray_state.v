// Ray-state register file: one entry of flip-flops per ray, three read ports and two writers on every bit.
module hfm_ray_state #(
  parameter ENTRIES = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // DISPATCH WRITE
  input  wire        dispatch_write,
  input  wire [3:0]  dispatch_entry,
  input  wire [15:0] dispatch_org_x,
  input  wire [15:0] dispatch_org_y,
  input  wire [15:0] dispatch_org_z,
  input  wire [15:0] dispatch_dir_x,
  input  wire [15:0] dispatch_dir_y,
  input  wire [15:0] dispatch_dir_z,
  input  wire [15:0] dispatch_rec_x,
  input  wire [15:0] dispatch_rec_y,
  input  wire [19:0] dispatch_step_x,
  input  wire [19:0] dispatch_step_y,
  input  wire [15:0] dispatch_scale,
  input  wire [15:0] dispatch_t_limit,
  input  wire [1:0]  dispatch_slot,
  input  wire [9:0]  dispatch_steps,

  // STEPPER WRITE
  input  wire        stepper_write,
  input  wire [3:0]  stepper_entry,
  input  wire [27:0] stepper_bound_x,
  input  wire [27:0] stepper_bound_y,
  input  wire [15:0] stepper_t_cur,
  input  wire [15:0] stepper_t_test,
  input  wire [4:0]  stepper_cell_x,
  input  wire [4:0]  stepper_cell_y,
  input  wire [2:0]  stepper_level,
  input  wire [9:0]  stepper_steps,

  // SOLVER WRITE
  input  wire        solver_write_slab,   // z origin and direction, times, bounds, cell, level 5
  input  wire        solver_write_time,   // t_cur only
  input  wire        solver_write_point,  // bounds and t_end carry the hit point
  input  wire [3:0]  solver_entry,
  input  wire [15:0] solver_org_z,
  input  wire [15:0] solver_dir_z,
  input  wire [15:0] solver_t_cur,
  input  wire [15:0] solver_t_end,
  input  wire [27:0] solver_bound_x,
  input  wire [27:0] solver_bound_y,
  input  wire [4:0]  solver_cell_x,
  input  wire [4:0]  solver_cell_y,

  // STEPPER READ
  input  wire [3:0]  read_step_entry,
  output reg  [27:0] read_step_bound_x,
  output reg  [27:0] read_step_bound_y,
  output reg  [15:0] read_step_t_cur,
  output reg  [15:0] read_step_t_end,
  output reg  [15:0] read_step_t_test,
  output reg  [2:0]  read_step_level,
  output reg  [4:0]  read_step_cell_x,
  output reg  [4:0]  read_step_cell_y,
  output reg  [9:0]  read_step_steps,
  output reg  [15:0] read_step_org_z,
  output reg  [15:0] read_step_dir_z,
  output reg  [19:0] read_step_step_x,
  output reg  [19:0] read_step_step_y,
  output reg  [5:0]  read_step_code_x,    // reciprocal sign and exponent
  output reg  [5:0]  read_step_code_y,
  output reg  [1:0]  read_step_slot,

  // SOLVER READ
  input  wire [3:0]  read_solve_entry,
  output reg  [15:0] read_solve_org_x,
  output reg  [15:0] read_solve_org_y,
  output reg  [15:0] read_solve_org_z,
  output reg  [15:0] read_solve_dir_x,
  output reg  [15:0] read_solve_dir_y,
  output reg  [15:0] read_solve_dir_z,
  output reg  [15:0] read_solve_rec_x,
  output reg  [15:0] read_solve_rec_y,
  output reg  [15:0] read_solve_scale,
  output reg  [15:0] read_solve_t_cur,
  output reg  [15:0] read_solve_t_end,
  output reg  [27:0] read_solve_bound_x,
  output reg  [27:0] read_solve_bound_y,
  output reg  [4:0]  read_solve_cell_x,
  output reg  [4:0]  read_solve_cell_y,

  // HIT READ
  input  wire [3:0]  read_hit_entry,
  output reg  [15:0] read_hit_t,
  output reg  [15:0] read_hit_x,
  output reg  [15:0] read_hit_y,
  output reg  [15:0] read_hit_z
);

  // ENTRIES
  wire [ENTRIES*16-1:0] org_x_all;
  wire [ENTRIES*16-1:0] org_y_all;
  wire [ENTRIES*16-1:0] org_z_all;
  wire [ENTRIES*16-1:0] dir_x_all;
  wire [ENTRIES*16-1:0] dir_y_all;
  wire [ENTRIES*16-1:0] dir_z_all;
  wire [ENTRIES*16-1:0] rec_x_all;
  wire [ENTRIES*16-1:0] rec_y_all;
  wire [ENTRIES*20-1:0] step_x_all;
  wire [ENTRIES*20-1:0] step_y_all;
  wire [ENTRIES*16-1:0] scale_all;
  wire [ENTRIES*2-1:0]  slot_all;
  wire [ENTRIES*16-1:0] t_end_all;
  wire [ENTRIES*10-1:0] steps_all;
  wire [ENTRIES*16-1:0] t_cur_all;
  wire [ENTRIES*16-1:0] t_test_all;
  wire [ENTRIES*28-1:0] bound_x_all;
  wire [ENTRIES*28-1:0] bound_y_all;
  wire [ENTRIES*5-1:0]  cell_x_all;
  wire [ENTRIES*5-1:0]  cell_y_all;
  wire [ENTRIES*3-1:0]  level_all;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      wire write_dispatch = dispatch_write && dispatch_entry == e;
      wire write_stepper = stepper_write && stepper_entry == e;
      wire write_slab = solver_write_slab && solver_entry == e;
      wire write_time = solver_write_time && solver_entry == e;
      wire write_point = solver_write_point && solver_entry == e;
      wire entry_clock;

      // The gate is held open in reset so that every bit takes its reset value.
      hfm_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_dispatch | write_stepper | write_slab | write_time | write_point | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      reg [15:0] org_x;
      reg [15:0] org_y;
      reg [15:0] org_z;
      reg [15:0] dir_x;
      reg [15:0] dir_y;
      reg [15:0] dir_z;
      reg [15:0] rec_x;
      reg [15:0] rec_y;
      reg [19:0] step_x;
      reg [19:0] step_y;
      reg [15:0] scale;
      reg [1:0]  slot;
      reg [15:0] t_end;
      reg [9:0]  steps;
      reg [15:0] t_cur;
      reg [15:0] t_test;
      reg [27:0] bound_x;
      reg [27:0] bound_y;
      reg [4:0]  cell_x;
      reg [4:0]  cell_y;
      reg [2:0]  level;

      always @(posedge entry_clock) begin
        if (!rst_n) begin
          org_x <= 16'd0;
          org_y <= 16'd0;
          org_z <= 16'd0;
          dir_x <= 16'd0;
          dir_y <= 16'd0;
          dir_z <= 16'd0;
          rec_x <= 16'd0;
          rec_y <= 16'd0;
          step_x <= 20'd0;
          step_y <= 20'd0;
          scale <= 16'd0;
          slot <= 2'd0;
          t_end <= 16'd0;
          steps <= 10'd0;
          t_cur <= 16'd0;
          t_test <= 16'd0;
          bound_x <= 28'd0;
          bound_y <= 28'd0;
          cell_x <= 5'd0;
          cell_y <= 5'd0;
          level <= 3'd0;
        end else begin
          // entry fields
          if (write_dispatch) begin
            org_x <= dispatch_org_x;
            org_y <= dispatch_org_y;
            dir_x <= dispatch_dir_x;
            dir_y <= dispatch_dir_y;
            rec_x <= dispatch_rec_x;
            rec_y <= dispatch_rec_y;
            step_x <= dispatch_step_x;
            step_y <= dispatch_step_y;
            scale <= dispatch_scale;
            slot <= dispatch_slot;
          end

          if (write_dispatch) begin
            org_z <= dispatch_org_z;
            dir_z <= dispatch_dir_z;
          end else if (write_slab) begin
            org_z <= solver_org_z;
            dir_z <= solver_dir_z;
          end

          if (write_dispatch) begin
            t_end <= dispatch_t_limit;
          end else if (write_slab || write_point) begin
            t_end <= solver_t_end;
          end

          if (write_dispatch) begin
            steps <= dispatch_steps;
          end else if (write_stepper) begin
            steps <= stepper_steps;
          end

          // march state
          if (write_stepper) begin
            t_cur <= stepper_t_cur;
          end else if (write_slab || write_time) begin
            t_cur <= solver_t_cur;
          end

          if (write_stepper) begin
            t_test <= stepper_t_test;
          end

          if (write_stepper) begin
            bound_x <= stepper_bound_x;
            bound_y <= stepper_bound_y;
          end else if (write_slab || write_point) begin
            bound_x <= solver_bound_x;
            bound_y <= solver_bound_y;
          end

          if (write_stepper) begin
            cell_x <= stepper_cell_x;
            cell_y <= stepper_cell_y;
            level <= stepper_level;
          end else if (write_slab) begin
            cell_x <= solver_cell_x;
            cell_y <= solver_cell_y;
            level <= 3'd5;
          end
        end
      end

      assign org_x_all[e*16 +: 16] = org_x;
      assign org_y_all[e*16 +: 16] = org_y;
      assign org_z_all[e*16 +: 16] = org_z;
      assign dir_x_all[e*16 +: 16] = dir_x;
      assign dir_y_all[e*16 +: 16] = dir_y;
      assign dir_z_all[e*16 +: 16] = dir_z;
      assign rec_x_all[e*16 +: 16] = rec_x;
      assign rec_y_all[e*16 +: 16] = rec_y;
      assign step_x_all[e*20 +: 20] = step_x;
      assign step_y_all[e*20 +: 20] = step_y;
      assign scale_all[e*16 +: 16] = scale;
      assign slot_all[e*2 +: 2] = slot;
      assign t_end_all[e*16 +: 16] = t_end;
      assign steps_all[e*10 +: 10] = steps;
      assign t_cur_all[e*16 +: 16] = t_cur;
      assign t_test_all[e*16 +: 16] = t_test;
      assign bound_x_all[e*28 +: 28] = bound_x;
      assign bound_y_all[e*28 +: 28] = bound_y;
      assign cell_x_all[e*5 +: 5] = cell_x;
      assign cell_y_all[e*5 +: 5] = cell_y;
      assign level_all[e*3 +: 3] = level;
    end
  endgenerate

  // BYPASS SELECTS
  // A read of the entry being written returns the written value.
  wire step_from_dispatch = dispatch_write && dispatch_entry == read_step_entry;
  wire step_from_stepper = stepper_write && stepper_entry == read_step_entry;
  wire step_from_slab = solver_write_slab && solver_entry == read_step_entry;
  wire step_from_time = solver_write_time && solver_entry == read_step_entry;
  wire step_from_point = solver_write_point && solver_entry == read_step_entry;

  wire solve_from_dispatch = dispatch_write && dispatch_entry == read_solve_entry;
  wire solve_from_stepper = stepper_write && stepper_entry == read_solve_entry;
  wire solve_from_slab = solver_write_slab && solver_entry == read_solve_entry;
  wire solve_from_time = solver_write_time && solver_entry == read_solve_entry;
  wire solve_from_point = solver_write_point && solver_entry == read_solve_entry;

  wire hit_from_stepper = stepper_write && stepper_entry == read_hit_entry;
  wire hit_from_slab = solver_write_slab && solver_entry == read_hit_entry;
  wire hit_from_time = solver_write_time && solver_entry == read_hit_entry;
  wire hit_from_point = solver_write_point && solver_entry == read_hit_entry;
  wire hit_from_dispatch = dispatch_write && dispatch_entry == read_hit_entry;

  // STEPPER PORT
  integer i;

  always @(*) begin
    read_step_bound_x = 28'd0;
    read_step_bound_y = 28'd0;
    read_step_t_cur = 16'd0;
    read_step_t_end = 16'd0;
    read_step_t_test = 16'd0;
    read_step_level = 3'd0;
    read_step_cell_x = 5'd0;
    read_step_cell_y = 5'd0;
    read_step_steps = 10'd0;
    read_step_org_z = 16'd0;
    read_step_dir_z = 16'd0;
    read_step_step_x = 20'd0;
    read_step_step_y = 20'd0;
    read_step_code_x = 6'd0;
    read_step_code_y = 6'd0;
    read_step_slot = 2'd0;

    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (read_step_entry == i) begin
        read_step_bound_x = bound_x_all[i*28 +: 28];
        read_step_bound_y = bound_y_all[i*28 +: 28];
        read_step_t_cur = t_cur_all[i*16 +: 16];
        read_step_t_end = t_end_all[i*16 +: 16];
        read_step_t_test = t_test_all[i*16 +: 16];
        read_step_level = level_all[i*3 +: 3];
        read_step_cell_x = cell_x_all[i*5 +: 5];
        read_step_cell_y = cell_y_all[i*5 +: 5];
        read_step_steps = steps_all[i*10 +: 10];
        read_step_org_z = org_z_all[i*16 +: 16];
        read_step_dir_z = dir_z_all[i*16 +: 16];
        read_step_step_x = step_x_all[i*20 +: 20];
        read_step_step_y = step_y_all[i*20 +: 20];
        read_step_code_x = rec_x_all[i*16+10 +: 6];
        read_step_code_y = rec_y_all[i*16+10 +: 6];
        read_step_slot = slot_all[i*2 +: 2];
      end
    end

    if (step_from_dispatch) begin
      read_step_t_end = dispatch_t_limit;
      read_step_steps = dispatch_steps;
      read_step_org_z = dispatch_org_z;
      read_step_dir_z = dispatch_dir_z;
      read_step_step_x = dispatch_step_x;
      read_step_step_y = dispatch_step_y;
      read_step_code_x = dispatch_rec_x[15:10];
      read_step_code_y = dispatch_rec_y[15:10];
      read_step_slot = dispatch_slot;
    end

    if (step_from_stepper) begin
      read_step_bound_x = stepper_bound_x;
      read_step_bound_y = stepper_bound_y;
      read_step_t_cur = stepper_t_cur;
      read_step_t_test = stepper_t_test;
      read_step_level = stepper_level;
      read_step_cell_x = stepper_cell_x;
      read_step_cell_y = stepper_cell_y;
      read_step_steps = stepper_steps;
    end

    if (step_from_slab) begin
      read_step_org_z = solver_org_z;
      read_step_dir_z = solver_dir_z;
      read_step_level = 3'd5;
      read_step_cell_x = solver_cell_x;
      read_step_cell_y = solver_cell_y;
    end

    if (step_from_slab || step_from_time) begin
      read_step_t_cur = solver_t_cur;
    end

    if (step_from_slab || step_from_point) begin
      read_step_t_end = solver_t_end;
      read_step_bound_x = solver_bound_x;
      read_step_bound_y = solver_bound_y;
    end
  end

  // SOLVER PORT
  always @(*) begin
    read_solve_org_x = 16'd0;
    read_solve_org_y = 16'd0;
    read_solve_org_z = 16'd0;
    read_solve_dir_x = 16'd0;
    read_solve_dir_y = 16'd0;
    read_solve_dir_z = 16'd0;
    read_solve_rec_x = 16'd0;
    read_solve_rec_y = 16'd0;
    read_solve_scale = 16'd0;
    read_solve_t_cur = 16'd0;
    read_solve_t_end = 16'd0;
    read_solve_bound_x = 28'd0;
    read_solve_bound_y = 28'd0;
    read_solve_cell_x = 5'd0;
    read_solve_cell_y = 5'd0;

    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (read_solve_entry == i) begin
        read_solve_org_x = org_x_all[i*16 +: 16];
        read_solve_org_y = org_y_all[i*16 +: 16];
        read_solve_org_z = org_z_all[i*16 +: 16];
        read_solve_dir_x = dir_x_all[i*16 +: 16];
        read_solve_dir_y = dir_y_all[i*16 +: 16];
        read_solve_dir_z = dir_z_all[i*16 +: 16];
        read_solve_rec_x = rec_x_all[i*16 +: 16];
        read_solve_rec_y = rec_y_all[i*16 +: 16];
        read_solve_scale = scale_all[i*16 +: 16];
        read_solve_t_cur = t_cur_all[i*16 +: 16];
        read_solve_t_end = t_end_all[i*16 +: 16];
        read_solve_bound_x = bound_x_all[i*28 +: 28];
        read_solve_bound_y = bound_y_all[i*28 +: 28];
        read_solve_cell_x = cell_x_all[i*5 +: 5];
        read_solve_cell_y = cell_y_all[i*5 +: 5];
      end
    end

    if (solve_from_dispatch) begin
      read_solve_org_x = dispatch_org_x;
      read_solve_org_y = dispatch_org_y;
      read_solve_org_z = dispatch_org_z;
      read_solve_dir_x = dispatch_dir_x;
      read_solve_dir_y = dispatch_dir_y;
      read_solve_dir_z = dispatch_dir_z;
      read_solve_rec_x = dispatch_rec_x;
      read_solve_rec_y = dispatch_rec_y;
      read_solve_scale = dispatch_scale;
      read_solve_t_end = dispatch_t_limit;
    end

    if (solve_from_stepper) begin
      read_solve_t_cur = stepper_t_cur;
      read_solve_bound_x = stepper_bound_x;
      read_solve_bound_y = stepper_bound_y;
      read_solve_cell_x = stepper_cell_x;
      read_solve_cell_y = stepper_cell_y;
    end

    if (solve_from_slab) begin
      read_solve_org_z = solver_org_z;
      read_solve_dir_z = solver_dir_z;
      read_solve_cell_x = solver_cell_x;
      read_solve_cell_y = solver_cell_y;
    end

    if (solve_from_slab || solve_from_time) begin
      read_solve_t_cur = solver_t_cur;
    end

    if (solve_from_slab || solve_from_point) begin
      read_solve_t_end = solver_t_end;
      read_solve_bound_x = solver_bound_x;
      read_solve_bound_y = solver_bound_y;
    end
  end

  // HIT PORT
  always @(*) begin
    read_hit_t = 16'd0;
    read_hit_x = 16'd0;
    read_hit_y = 16'd0;
    read_hit_z = 16'd0;

    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (read_hit_entry == i) begin
        read_hit_t = t_cur_all[i*16 +: 16];
        read_hit_x = bound_x_all[i*28 +: 16];
        read_hit_y = bound_y_all[i*28 +: 16];
        read_hit_z = t_end_all[i*16 +: 16];
      end
    end

    if (hit_from_dispatch) begin
      read_hit_z = dispatch_t_limit;
    end

    if (hit_from_stepper) begin
      read_hit_t = stepper_t_cur;
      read_hit_x = stepper_bound_x[15:0];
      read_hit_y = stepper_bound_y[15:0];
    end

    if (hit_from_slab || hit_from_time) begin
      read_hit_t = solver_t_cur;
    end

    if (hit_from_slab || hit_from_point) begin
      read_hit_x = solver_bound_x[15:0];
      read_hit_y = solver_bound_y[15:0];
      read_hit_z = solver_t_end;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(dispatch_write && stepper_write && dispatch_entry == stepper_entry))
        else $error("ray state: dispatch and stepper write entry %0d in one cycle", dispatch_entry);
      assert (!(dispatch_write && (solver_write_slab || solver_write_time || solver_write_point) && dispatch_entry == solver_entry))
        else $error("ray state: dispatch and solver write entry %0d in one cycle", dispatch_entry);
      assert (!(stepper_write && (solver_write_slab || solver_write_time || solver_write_point) && stepper_entry == solver_entry))
        else $error("ray state: stepper and solver write entry %0d in one cycle", stepper_entry);
      assert (!(step_from_stepper && (read_step_bound_x != stepper_bound_x || read_step_t_cur != stepper_t_cur
                                      || read_step_level != stepper_level || read_step_steps != stepper_steps)))
        else $error("ray state: stepper read of entry %0d missed the write of the same cycle", read_step_entry);
      assert (!(solve_from_slab && (read_solve_t_cur != solver_t_cur || read_solve_bound_x != solver_bound_x
                                    || read_solve_org_z != solver_org_z)))
        else $error("ray state: solver read of entry %0d missed the write of the same cycle", read_solve_entry);
      assert (!(solve_from_dispatch && (read_solve_org_x != dispatch_org_x || read_solve_t_end != dispatch_t_limit)))
        else $error("ray state: solver read of entry %0d missed the dispatch of the same cycle", read_solve_entry);
      assert (!(hit_from_point && read_hit_z != solver_t_end))
        else $error("ray state: hit read of entry %0d missed the write of the same cycle", read_hit_entry);
    end
  end

endmodule
