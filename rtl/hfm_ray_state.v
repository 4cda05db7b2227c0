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
  // The hit time goes into t_end, which the march no longer needs and the stepper never writes. The march of a ray
  // goes on while its solve is in flight.
  input  wire        solver_write_slab,   // scaled z, t_end, t_cur and the march fields
  input  wire        solver_write_time,   // the hit time in t_end
  input  wire [3:0]  solver_entry,
  input  wire [15:0] solver_org_z,
  input  wire [15:0] solver_dir_z,
  input  wire [15:0] solver_t_end,
  input  wire [15:0] solver_t_cur,
  input  wire [27:0] solver_bound_x,
  input  wire [27:0] solver_bound_y,
  input  wire [4:0]  solver_cell_x,
  input  wire [4:0]  solver_cell_y,

  // STEPPER READ
  input  wire [3:0]  read_step_entry,
  input  wire [ENTRIES-1:0] read_step_select,   // the same entry, one-hot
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
  input  wire [ENTRIES-1:0] read_solve_select,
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
  input  wire [ENTRIES-1:0] read_hit_select,
  output reg  [15:0] read_hit_t,
  output reg  [15:0] read_hit_org_x,
  output reg  [15:0] read_hit_org_y,
  output reg  [15:0] read_hit_org_z,
  output reg  [15:0] read_hit_dir_x,
  output reg  [15:0] read_hit_dir_y,
  output reg  [15:0] read_hit_dir_z
);

  // WRITE DATA
  // Every field group has its own clock gate per entry, held open in reset, so the flops load the write data
  // without a hold mux. The data are cleared once here, which resets every entry.
  wire [15:0] dispatch_org_x_in = rst_n ? dispatch_org_x : 16'd0;
  wire [15:0] dispatch_org_y_in = rst_n ? dispatch_org_y : 16'd0;
  wire [15:0] dispatch_org_z_in = rst_n ? dispatch_org_z : 16'd0;
  wire [15:0] dispatch_dir_x_in = rst_n ? dispatch_dir_x : 16'd0;
  wire [15:0] dispatch_dir_y_in = rst_n ? dispatch_dir_y : 16'd0;
  wire [15:0] dispatch_dir_z_in = rst_n ? dispatch_dir_z : 16'd0;
  wire [15:0] dispatch_rec_x_in = rst_n ? dispatch_rec_x : 16'd0;
  wire [15:0] dispatch_rec_y_in = rst_n ? dispatch_rec_y : 16'd0;
  wire [19:0] dispatch_step_x_in = rst_n ? dispatch_step_x : 20'd0;
  wire [19:0] dispatch_step_y_in = rst_n ? dispatch_step_y : 20'd0;
  wire [15:0] dispatch_scale_in = rst_n ? dispatch_scale : 16'd0;
  wire [15:0] dispatch_t_limit_in = rst_n ? dispatch_t_limit : 16'd0;
  wire [1:0]  dispatch_slot_in = rst_n ? dispatch_slot : 2'd0;
  wire [9:0]  dispatch_steps_in = rst_n ? dispatch_steps : 10'd0;

  wire [27:0] stepper_bound_x_in = rst_n ? stepper_bound_x : 28'd0;
  wire [27:0] stepper_bound_y_in = rst_n ? stepper_bound_y : 28'd0;
  wire [15:0] stepper_t_cur_in = rst_n ? stepper_t_cur : 16'd0;
  wire [15:0] stepper_t_test_in = rst_n ? stepper_t_test : 16'd0;
  wire [4:0]  stepper_cell_x_in = rst_n ? stepper_cell_x : 5'd0;
  wire [4:0]  stepper_cell_y_in = rst_n ? stepper_cell_y : 5'd0;
  wire [2:0]  stepper_level_in = rst_n ? stepper_level : 3'd0;
  wire [9:0]  stepper_steps_in = rst_n ? stepper_steps : 10'd0;

  wire [15:0] solver_org_z_in = rst_n ? solver_org_z : 16'd0;
  wire [15:0] solver_dir_z_in = rst_n ? solver_dir_z : 16'd0;
  wire [15:0] solver_t_end_in = rst_n ? solver_t_end : 16'd0;
  wire [15:0] solver_t_cur_in = rst_n ? solver_t_cur : 16'd0;
  wire [27:0] solver_bound_x_in = rst_n ? solver_bound_x : 28'd0;
  wire [27:0] solver_bound_y_in = rst_n ? solver_bound_y : 28'd0;
  wire [4:0]  solver_cell_x_in = rst_n ? solver_cell_x : 5'd0;
  wire [4:0]  solver_cell_y_in = rst_n ? solver_cell_y : 5'd0;
  wire [2:0]  solver_level_in = rst_n ? 3'd5 : 3'd0;

  wire solver_write = solver_write_slab || solver_write_time;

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

      wire clock_fields;
      wire clock_scaled;
      wire clock_end;
      wire clock_steps;
      wire clock_time;
      wire clock_test;
      wire clock_march;

      hfm_clock_gate u_gate_fields (
        .clk         (clk),
        .enable      (write_dispatch | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clock_fields)
      );

      hfm_clock_gate u_gate_scaled (
        .clk         (clk),
        .enable      (write_dispatch | write_slab | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clock_scaled)
      );

      hfm_clock_gate u_gate_end (
        .clk         (clk),
        .enable      (write_dispatch | write_slab | write_time | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clock_end)
      );

      hfm_clock_gate u_gate_steps (
        .clk         (clk),
        .enable      (write_dispatch | write_stepper | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clock_steps)
      );

      hfm_clock_gate u_gate_time (
        .clk         (clk),
        .enable      (write_stepper | write_slab | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clock_time)
      );

      hfm_clock_gate u_gate_test (
        .clk         (clk),
        .enable      (write_stepper | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clock_test)
      );

      hfm_clock_gate u_gate_march (
        .clk         (clk),
        .enable      (write_stepper | write_slab | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clock_march)
      );

      // entry fields, from dispatch alone
      reg [15:0] org_x;
      reg [15:0] org_y;
      reg [15:0] dir_x;
      reg [15:0] dir_y;
      reg [15:0] rec_x;
      reg [15:0] rec_y;
      reg [19:0] step_x;
      reg [19:0] step_y;
      reg [15:0] scale;
      reg [1:0]  slot;

      always @(posedge clock_fields) begin
        org_x <= dispatch_org_x_in;
        org_y <= dispatch_org_y_in;
        dir_x <= dispatch_dir_x_in;
        dir_y <= dispatch_dir_y_in;
        rec_x <= dispatch_rec_x_in;
        rec_y <= dispatch_rec_y_in;
        step_x <= dispatch_step_x_in;
        step_y <= dispatch_step_y_in;
        scale <= dispatch_scale_in;
        slot <= dispatch_slot_in;
      end

      // z origin and direction scaled by the slab pass
      reg [15:0] org_z;
      reg [15:0] dir_z;

      always @(posedge clock_scaled) begin
        org_z <= write_dispatch ? dispatch_org_z_in : solver_org_z_in;
        dir_z <= write_dispatch ? dispatch_dir_z_in : solver_dir_z_in;
      end

      // t limit, then t_end from the slab pass, then the hit time
      reg [15:0] t_end;

      always @(posedge clock_end) begin
        t_end <= write_dispatch ? dispatch_t_limit_in : solver_t_end_in;
      end

      // step counter
      reg [9:0] steps;

      always @(posedge clock_steps) begin
        steps <= write_dispatch ? dispatch_steps_in : stepper_steps_in;
      end

      // march time
      reg [15:0] t_cur;

      always @(posedge clock_time) begin
        t_cur <= write_stepper ? stepper_t_cur_in : solver_t_cur_in;
      end

      // time of the next mip test
      reg [15:0] t_test;

      always @(posedge clock_test) begin
        t_test <= stepper_t_test_in;
      end

      // march state
      reg [27:0] bound_x;
      reg [27:0] bound_y;
      reg [4:0]  cell_x;
      reg [4:0]  cell_y;
      reg [2:0]  level;

      always @(posedge clock_march) begin
        bound_x <= write_stepper ? stepper_bound_x_in : solver_bound_x_in;
        bound_y <= write_stepper ? stepper_bound_y_in : solver_bound_y_in;
        cell_x <= write_stepper ? stepper_cell_x_in : solver_cell_x_in;
        cell_y <= write_stepper ? stepper_cell_y_in : solver_cell_y_in;
        level <= write_stepper ? stepper_level_in : solver_level_in;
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
  // A read of the entry being written returns the written value. The stored entry is chosen by a one-hot select,
  // registered beside the index, so that no decoder stands in the read path.
  wire step_from_dispatch = dispatch_write && dispatch_entry == read_step_entry;
  wire step_from_stepper = stepper_write && stepper_entry == read_step_entry;
  wire step_from_slab = solver_write_slab && solver_entry == read_step_entry;
  wire step_from_end = solver_write && solver_entry == read_step_entry;

  wire solve_from_dispatch = dispatch_write && dispatch_entry == read_solve_entry;
  wire solve_from_stepper = stepper_write && stepper_entry == read_solve_entry;
  wire solve_from_slab = solver_write_slab && solver_entry == read_solve_entry;
  wire solve_from_end = solver_write && solver_entry == read_solve_entry;


  // STEPPER PORT
  // The port reads zeros in reset, which clears the stepper's operand registers.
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
      if (rst_n && read_step_select[i]) begin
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
      read_step_t_end = dispatch_t_limit_in;
      read_step_steps = dispatch_steps_in;
      read_step_org_z = dispatch_org_z_in;
      read_step_dir_z = dispatch_dir_z_in;
      read_step_step_x = dispatch_step_x_in;
      read_step_step_y = dispatch_step_y_in;
      read_step_code_x = dispatch_rec_x_in[15:10];
      read_step_code_y = dispatch_rec_y_in[15:10];
      read_step_slot = dispatch_slot_in;
    end

    if (step_from_end) begin
      read_step_t_end = solver_t_end_in;
    end

    if (step_from_slab) begin
      read_step_org_z = solver_org_z_in;
      read_step_dir_z = solver_dir_z_in;
      read_step_t_cur = solver_t_cur_in;
      read_step_bound_x = solver_bound_x_in;
      read_step_bound_y = solver_bound_y_in;
      read_step_cell_x = solver_cell_x_in;
      read_step_cell_y = solver_cell_y_in;
      read_step_level = solver_level_in;
    end

    if (step_from_stepper) begin
      read_step_bound_x = stepper_bound_x_in;
      read_step_bound_y = stepper_bound_y_in;
      read_step_t_cur = stepper_t_cur_in;
      read_step_t_test = stepper_t_test_in;
      read_step_level = stepper_level_in;
      read_step_cell_x = stepper_cell_x_in;
      read_step_cell_y = stepper_cell_y_in;
      read_step_steps = stepper_steps_in;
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
      if (read_solve_select[i]) begin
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
      read_solve_org_x = dispatch_org_x_in;
      read_solve_org_y = dispatch_org_y_in;
      read_solve_org_z = dispatch_org_z_in;
      read_solve_dir_x = dispatch_dir_x_in;
      read_solve_dir_y = dispatch_dir_y_in;
      read_solve_dir_z = dispatch_dir_z_in;
      read_solve_rec_x = dispatch_rec_x_in;
      read_solve_rec_y = dispatch_rec_y_in;
      read_solve_scale = dispatch_scale_in;
      read_solve_t_end = dispatch_t_limit_in;
    end

    if (solve_from_end) begin
      read_solve_t_end = solver_t_end_in;
    end

    if (solve_from_slab) begin
      read_solve_org_z = solver_org_z_in;
      read_solve_dir_z = solver_dir_z_in;
      read_solve_t_cur = solver_t_cur_in;
      read_solve_bound_x = solver_bound_x_in;
      read_solve_bound_y = solver_bound_y_in;
      read_solve_cell_x = solver_cell_x_in;
      read_solve_cell_y = solver_cell_y_in;
    end

    if (solve_from_stepper) begin
      read_solve_t_cur = stepper_t_cur_in;
      read_solve_bound_x = stepper_bound_x_in;
      read_solve_bound_y = stepper_bound_y_in;
      read_solve_cell_x = stepper_cell_x_in;
      read_solve_cell_y = stepper_cell_y_in;
    end
  end

  // HIT PORT
  // A retiring entry has no write in flight, so this port needs no bypass.
  always @(*) begin
    read_hit_t = 16'd0;
    read_hit_org_x = 16'd0;
    read_hit_org_y = 16'd0;
    read_hit_org_z = 16'd0;
    read_hit_dir_x = 16'd0;
    read_hit_dir_y = 16'd0;
    read_hit_dir_z = 16'd0;

    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (read_hit_select[i]) begin
        read_hit_t = t_end_all[i*16 +: 16];
        read_hit_org_x = org_x_all[i*16 +: 16];
        read_hit_org_y = org_y_all[i*16 +: 16];
        read_hit_org_z = org_z_all[i*16 +: 16];
        read_hit_dir_x = dir_x_all[i*16 +: 16];
        read_hit_dir_y = dir_y_all[i*16 +: 16];
        read_hit_dir_z = dir_z_all[i*16 +: 16];
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(dispatch_write && stepper_write && dispatch_entry == stepper_entry))
        else $error("ray state: dispatch and stepper write entry %0d in one cycle", dispatch_entry);
      assert (!(dispatch_write && solver_write && dispatch_entry == solver_entry))
        else $error("ray state: dispatch and solver write entry %0d in one cycle", dispatch_entry);
      assert (!(stepper_write && solver_write_slab && stepper_entry == solver_entry))
        else $error("ray state: stepper and solver write entry %0d in one cycle", stepper_entry);
      assert (!(step_from_stepper && (read_step_bound_x != stepper_bound_x || read_step_t_cur != stepper_t_cur
                                      || read_step_level != stepper_level || read_step_steps != stepper_steps)))
        else $error("ray state: stepper read of entry %0d missed the write of the same cycle", read_step_entry);
      assert (!(solve_from_slab && (read_solve_t_cur != solver_t_cur || read_solve_bound_x != solver_bound_x
                                    || read_solve_org_z != solver_org_z)))
        else $error("ray state: solver read of entry %0d missed the write of the same cycle", read_solve_entry);
      assert (!(solve_from_dispatch && (read_solve_org_x != dispatch_org_x || read_solve_t_end != dispatch_t_limit)))
        else $error("ray state: solver read of entry %0d missed the dispatch of the same cycle", read_solve_entry);
    end
  end

endmodule
