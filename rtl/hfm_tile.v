// Marcher tile: ray-state file, scheduler, grid stepper, quadratic solver, bank requests and hit output.
module hfm_tile #(
  parameter RAY_ENTRIES = 12
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  input  wire         disp_valid,
  input  wire [159:0] disp_packet,
  output wire         disp_credit,

  output wire         req_valid,
  output wire [4:0]   req_bank,
  output wire [7:0]   req_row,
  output wire [3:0]   req_ray,
  input  wire         req_credit_corner,
  input  wire         req_credit_mip,

  input  wire         ret_valid,
  input  wire [3:0]   ret_ray,
  input  wire [63:0]  ret_data,

  output wire         hit_valid,
  output wire [79:0]  hit_data,
  input  wire         hit_credit
);

  localparam ACTION_TEST = 3'd0;
  localparam ACTION_MIP = 3'd1;
  localparam ACTION_CORNER = 3'd2;

  // The flow stitches the scan chains.
  assign scan_out = 4'd0;

  // RESET
  // Stage C of the reset pipeline. Each unit has its own copy to keep the fan-out small, and no copy is reset.
  reg reset_dispatch;
  reg reset_sched;
  reg reset_state;
  reg reset_words;
  reg reset_stepper;
  reg reset_solver;
  reg reset_fetch;
  reg reset_hit;

  always @(posedge clk) begin
    reset_dispatch <= rst_n;
    reset_sched <= rst_n;
    reset_state <= rst_n;
    reset_words <= rst_n;
    reset_stepper <= rst_n;
    reset_solver <= rst_n;
    reset_fetch <= rst_n;
    reset_hit <= rst_n;
  end

  // DISPATCH
  wire         free_valid;
  wire [3:0]   free_entry;
  wire         ray_valid;
  wire [3:0]   ray_entry;
  wire         ray_slot_valid;
  wire [1:0]   ray_slot;
  wire [12:0]  ray_tag;
  wire [15:0]  ray_t_limit;
  wire [15:0]  ray_rec_x;
  wire [15:0]  ray_rec_y;
  wire [15:0]  ray_dir_x;
  wire [15:0]  ray_dir_y;
  wire [15:0]  ray_dir_z;
  wire [15:0]  ray_org_x;
  wire [15:0]  ray_org_y;
  wire [15:0]  ray_org_z;
  wire [19:0]  ray_step_x;
  wire [19:0]  ray_step_y;
  wire [15:0]  ray_scale;
  wire [9:0]   ray_steps;
  wire [3:0]   load_slots;

  hfm_tile_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (reset_dispatch),
    .scan_en        (scan_en),
    .disp_valid     (disp_valid),
    .disp_packet    (disp_packet),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .ray_valid      (ray_valid),
    .ray_entry      (ray_entry),
    .ray_slot_valid (ray_slot_valid),
    .ray_slot       (ray_slot),
    .ray_tag        (ray_tag),
    .ray_t_limit    (ray_t_limit),
    .ray_rec_x      (ray_rec_x),
    .ray_rec_y      (ray_rec_y),
    .ray_dir_x      (ray_dir_x),
    .ray_dir_y      (ray_dir_y),
    .ray_dir_z      (ray_dir_z),
    .ray_org_x      (ray_org_x),
    .ray_org_y      (ray_org_y),
    .ray_org_z      (ray_org_z),
    .ray_step_x     (ray_step_x),
    .ray_step_y     (ray_step_y),
    .ray_scale      (ray_scale),
    .ray_steps      (ray_steps),
    .load_slots     (load_slots)
  );

  // SCHEDULER
  wire [3:0]  slot_loaded;
  wire        issue_valid;
  wire        issue_solve;
  wire [3:0]  issue_entry;
  wire [RAY_ENTRIES-1:0] issue_select;
  wire [RAY_ENTRIES-1:0] step_select;
  wire [RAY_ENTRIES-1:0] retire_select;
  wire        done_valid;
  wire        done_solve;
  wire [3:0]  done_entry;
  wire        slab_miss;
  wire        solve_hit;
  wire        step_valid;
  wire [3:0]  step_entry;
  wire [1:0]  step_kind;
  wire        step_stop;
  wire        continue_valid;
  wire [3:0]  continue_entry;
  wire        stepper_write;
  wire [3:0]  stepper_entry;
  wire [2:0]  stepper_action;
  wire        return_valid;
  wire [3:0]  return_entry;
  wire        return_corner;
  wire        retire_open;
  wire        retire_take;
  wire        retire_valid;
  wire [3:0]  retire_entry;
  wire [1:0]  retire_status;

  hfm_tile_sched #(.ENTRIES(RAY_ENTRIES)) u_sched (
    .clk                 (clk),
    .rst_n               (reset_sched),
    .dispatch_valid      (ray_valid),
    .dispatch_entry      (ray_entry),
    .dispatch_slot       (ray_slot),
    .dispatch_slot_valid (ray_slot_valid),
    .free_valid          (free_valid),
    .free_entry          (free_entry),
    .slot_loaded         (slot_loaded),
    .issue_valid         (issue_valid),
    .issue_solve         (issue_solve),
    .issue_entry         (issue_entry),
    .issue_select        (issue_select),
    .done_valid          (done_valid),
    .done_solve          (done_solve),
    .done_entry          (done_entry),
    .done_miss           (slab_miss),
    .done_hit            (solve_hit),
    .step_valid          (step_valid),
    .step_entry          (step_entry),
    .step_select         (step_select),
    .step_kind           (step_kind),
    .step_stop           (step_stop),
    .continue_valid      (continue_valid),
    .continue_entry      (continue_entry),
    .stepper_done_valid  (stepper_write && stepper_action != ACTION_TEST),
    .stepper_done_entry  (stepper_entry),
    .stepper_done_action (stepper_action),
    .return_valid        (return_valid),
    .return_entry        (return_entry),
    .return_corner       (return_corner),
    .retire_open         (retire_open),
    .retire_take         (retire_take),
    .retire_valid        (retire_valid),
    .retire_entry        (retire_entry),
    .retire_select       (retire_select),
    .retire_status       (retire_status)
  );

  // SOLVER RESULTS INTO THE FILE
  wire [15:0] slab_t_in;
  wire [15:0] slab_t_end;
  wire [27:0] slab_bound_x;
  wire [27:0] slab_bound_y;
  wire [4:0]  slab_cell_x;
  wire [4:0]  slab_cell_y;
  wire [15:0] slab_oz_h;
  wire [15:0] slab_dz_h;
  wire [15:0] solve_t_hit;

  wire        solver_write_slab = done_valid && !done_solve && !slab_miss;
  wire        solver_write_time = done_valid && done_solve && solve_hit;
  wire [15:0] solver_t_end = done_solve ? solve_t_hit : slab_t_end;

  // RAY STATE
  wire [27:0] stepper_bound_x;
  wire [27:0] stepper_bound_y;
  wire [15:0] stepper_t_cur;
  wire [15:0] stepper_t_test;
  wire [4:0]  stepper_cell_x;
  wire [4:0]  stepper_cell_y;
  wire [2:0]  stepper_level;
  wire [9:0]  stepper_steps;
  wire [1:0]  stepper_slot;

  wire [27:0] step_bound_x;
  wire [27:0] step_bound_y;
  wire [15:0] step_t_cur;
  wire [15:0] step_t_end;
  wire [15:0] step_t_test;
  wire [2:0]  step_level;
  wire [4:0]  step_cell_x;
  wire [4:0]  step_cell_y;
  wire [9:0]  step_steps;
  wire [15:0] step_org_z;
  wire [15:0] step_dir_z;
  wire [19:0] step_step_x;
  wire [19:0] step_step_y;
  wire [5:0]  step_code_x;
  wire [5:0]  step_code_y;
  wire [1:0]  step_slot;

  wire [15:0] solve_org_x;
  wire [15:0] solve_org_y;
  wire [15:0] solve_org_z;
  wire [15:0] solve_dir_x;
  wire [15:0] solve_dir_y;
  wire [15:0] solve_dir_z;
  wire [15:0] solve_rec_x;
  wire [15:0] solve_rec_y;
  wire [15:0] solve_scale;
  wire [15:0] solve_t_cur;
  wire [15:0] solve_t_end;
  wire [27:0] solve_bound_x;
  wire [27:0] solve_bound_y;
  wire [4:0]  solve_cell_x;
  wire [4:0]  solve_cell_y;

  wire [15:0] hit_t;
  wire [15:0] hit_org_x;
  wire [15:0] hit_org_y;
  wire [15:0] hit_org_z;
  wire [15:0] hit_dir_x;
  wire [15:0] hit_dir_y;
  wire [15:0] hit_dir_z;

  hfm_ray_state #(.ENTRIES(RAY_ENTRIES)) u_ray_state (
    .clk                 (clk),
    .rst_n               (reset_state),
    .scan_en             (scan_en),
    .dispatch_write      (ray_valid),
    .dispatch_entry      (ray_entry),
    .dispatch_org_x      (ray_org_x),
    .dispatch_org_y      (ray_org_y),
    .dispatch_org_z      (ray_org_z),
    .dispatch_dir_x      (ray_dir_x),
    .dispatch_dir_y      (ray_dir_y),
    .dispatch_dir_z      (ray_dir_z),
    .dispatch_rec_x      (ray_rec_x),
    .dispatch_rec_y      (ray_rec_y),
    .dispatch_step_x     (ray_step_x),
    .dispatch_step_y     (ray_step_y),
    .dispatch_scale      (ray_scale),
    .dispatch_t_limit    (ray_t_limit),
    .dispatch_slot       (ray_slot),
    .dispatch_steps      (ray_steps),
    .stepper_write       (stepper_write),
    .stepper_entry       (stepper_entry),
    .stepper_bound_x     (stepper_bound_x),
    .stepper_bound_y     (stepper_bound_y),
    .stepper_t_cur       (stepper_t_cur),
    .stepper_t_test      (stepper_t_test),
    .stepper_cell_x      (stepper_cell_x),
    .stepper_cell_y      (stepper_cell_y),
    .stepper_level       (stepper_level),
    .stepper_steps       (stepper_steps),
    .solver_write_slab   (solver_write_slab),
    .solver_write_time   (solver_write_time),
    .solver_entry        (done_entry),
    .solver_org_z        (slab_oz_h),
    .solver_dir_z        (slab_dz_h),
    .solver_t_end        (solver_t_end),
    .solver_t_cur        (slab_t_in),
    .solver_bound_x      (slab_bound_x),
    .solver_bound_y      (slab_bound_y),
    .solver_cell_x       (slab_cell_x),
    .solver_cell_y       (slab_cell_y),
    .read_step_entry     (step_entry),
    .read_step_select    (step_select),
    .read_step_bound_x   (step_bound_x),
    .read_step_bound_y   (step_bound_y),
    .read_step_t_cur     (step_t_cur),
    .read_step_t_end     (step_t_end),
    .read_step_t_test    (step_t_test),
    .read_step_level     (step_level),
    .read_step_cell_x    (step_cell_x),
    .read_step_cell_y    (step_cell_y),
    .read_step_steps     (step_steps),
    .read_step_org_z     (step_org_z),
    .read_step_dir_z     (step_dir_z),
    .read_step_step_x    (step_step_x),
    .read_step_step_y    (step_step_y),
    .read_step_code_x    (step_code_x),
    .read_step_code_y    (step_code_y),
    .read_step_slot      (step_slot),
    .read_solve_entry    (issue_entry),
    .read_solve_select   (issue_select),
    .read_solve_org_x    (solve_org_x),
    .read_solve_org_y    (solve_org_y),
    .read_solve_org_z    (solve_org_z),
    .read_solve_dir_x    (solve_dir_x),
    .read_solve_dir_y    (solve_dir_y),
    .read_solve_dir_z    (solve_dir_z),
    .read_solve_rec_x    (solve_rec_x),
    .read_solve_rec_y    (solve_rec_y),
    .read_solve_scale    (solve_scale),
    .read_solve_t_cur    (solve_t_cur),
    .read_solve_t_end    (solve_t_end),
    .read_solve_bound_x  (solve_bound_x),
    .read_solve_bound_y  (solve_bound_y),
    .read_solve_cell_x   (solve_cell_x),
    .read_solve_cell_y   (solve_cell_y),
    .read_hit_select     (retire_select),
    .read_hit_t          (hit_t),
    .read_hit_org_x      (hit_org_x),
    .read_hit_org_y      (hit_org_y),
    .read_hit_org_z      (hit_org_z),
    .read_hit_dir_x      (hit_dir_x),
    .read_hit_dir_y      (hit_dir_y),
    .read_hit_dir_z      (hit_dir_z)
  );

  // WORD BUFFERS
  wire [63:0] step_word_1;
  wire [63:0] step_word_2;
  wire        step_group_1_valid;
  wire [5:0]  step_group_1;
  wire        step_group_2_valid;
  wire [3:0]  step_group_2;
  wire [63:0] solve_corner;
  wire        return_level_2;
  wire [5:0]  return_group;
  wire [1:0]  return_slot;
  wire [1:0]  solve_slot;
  wire [63:0] return_data;

  hfm_tile_words #(.ENTRIES(RAY_ENTRIES)) u_words (
    .clk                (clk),
    .rst_n              (reset_words),
    .scan_en            (scan_en),
    .clear_valid        (ray_valid),
    .clear_entry        (ray_entry),
    .write_valid        (return_valid),
    .write_entry        (return_entry),
    .write_corner       (return_corner),
    .write_slot         (return_slot),
    .write_level_2      (return_level_2),
    .write_group        (return_group),
    .write_data         (return_data),
    .step_select        (step_select),
    .step_word_1        (step_word_1),
    .step_word_2        (step_word_2),
    .step_group_1_valid (step_group_1_valid),
    .step_group_1       (step_group_1),
    .step_group_2_valid (step_group_2_valid),
    .step_group_2       (step_group_2),
    .solve_slot         (solve_slot),
    .solve_corner       (solve_corner)
  );

  // GRID STEPPER
  wire        coarse_write;
  wire [1:0]  coarse_slot;
  wire [2:0]  coarse_word;
  wire [63:0] coarse_data;
  wire        early_valid;
  wire [3:0]  early_entry;
  wire        early_corner;
  wire [2:0]  early_level;
  wire [1:0]  early_slot;
  wire [4:0]  early_cell_x;
  wire [4:0]  early_cell_y;

  hfm_grid_stepper u_stepper (
    .clk                (clk),
    .rst_n              (reset_stepper),
    .scan_en            (scan_en),
    .pick_valid         (step_valid),
    .pick_entry         (step_entry),
    .pick_kind          (step_kind),
    .pick_stop          (step_stop),
    .read_bound_x       (step_bound_x),
    .read_bound_y       (step_bound_y),
    .read_t_cur         (step_t_cur),
    .read_t_end         (step_t_end),
    .read_t_test        (step_t_test),
    .read_level         (step_level),
    .read_cell_x        (step_cell_x),
    .read_cell_y        (step_cell_y),
    .read_steps         (step_steps),
    .read_org_z         (step_org_z),
    .read_dir_z         (step_dir_z),
    .read_step_x        (step_step_x),
    .read_step_y        (step_step_y),
    .read_code_x        (step_code_x),
    .read_code_y        (step_code_y),
    .read_slot          (step_slot),
    .read_word_1        (step_word_1),
    .read_word_2        (step_word_2),
    .read_group_1_valid (step_group_1_valid),
    .read_group_1       (step_group_1),
    .read_group_2_valid (step_group_2_valid),
    .read_group_2       (step_group_2),
    .coarse_write       (coarse_write),
    .coarse_slot        (coarse_slot),
    .coarse_word        (coarse_word),
    .coarse_data        (coarse_data),
    .continue_valid     (continue_valid),
    .continue_entry     (continue_entry),
    .fetch_valid        (early_valid),
    .fetch_entry        (early_entry),
    .fetch_corner       (early_corner),
    .fetch_level        (early_level),
    .fetch_slot         (early_slot),
    .fetch_cell_x       (early_cell_x),
    .fetch_cell_y       (early_cell_y),
    .write_valid        (stepper_write),
    .write_entry        (stepper_entry),
    .write_action       (stepper_action),
    .write_bound_x      (stepper_bound_x),
    .write_bound_y      (stepper_bound_y),
    .write_t_cur        (stepper_t_cur),
    .write_t_test       (stepper_t_test),
    .write_cell_x       (stepper_cell_x),
    .write_cell_y       (stepper_cell_y),
    .write_level        (stepper_level),
    .write_steps        (stepper_steps),
    .write_slot         (stepper_slot)
  );

  // QUADRATIC SOLVER
  hfm_quad_solver u_solver (
    .clk          (clk),
    .rst_n        (reset_solver),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_solve  (issue_solve),
    .issue_entry  (issue_entry),
    .org_x        (solve_org_x),
    .org_y        (solve_org_y),
    .org_z        (solve_org_z),
    .dir_x        (solve_dir_x),
    .dir_y        (solve_dir_y),
    .dir_z        (solve_dir_z),
    .rec_x        (solve_rec_x),
    .rec_y        (solve_rec_y),
    .scale        (solve_scale),
    .t_limit      (solve_t_end),
    .t_cur        (solve_t_cur),
    .t_end        (solve_t_end),
    .bound_x      (solve_bound_x),
    .bound_y      (solve_bound_y),
    .cell_x       (solve_cell_x),
    .cell_y       (solve_cell_y),
    .corner       (solve_corner),
    .done_valid   (done_valid),
    .done_solve   (done_solve),
    .done_entry   (done_entry),
    .slab_miss    (slab_miss),
    .slab_t_in    (slab_t_in),
    .slab_t_end   (slab_t_end),
    .slab_bound_x (slab_bound_x),
    .slab_bound_y (slab_bound_y),
    .slab_cell_x  (slab_cell_x),
    .slab_cell_y  (slab_cell_y),
    .slab_oz_h    (slab_oz_h),
    .slab_dz_h    (slab_dz_h),
    .solve_hit    (solve_hit),
    .solve_t_hit  (solve_t_hit)
  );

  // BANK REQUESTS
  wire stepper_fetch = stepper_write && (stepper_action == ACTION_MIP || stepper_action == ACTION_CORNER);

  hfm_tile_fetch #(.ENTRIES(RAY_ENTRIES)) u_fetch (
    .clk               (clk),
    .rst_n             (reset_fetch),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_bank          (req_bank),
    .req_row           (req_row),
    .req_ray           (req_ray),
    .req_credit_corner (req_credit_corner),
    .req_credit_mip    (req_credit_mip),
    .ret_valid         (ret_valid),
    .ret_ray           (ret_ray),
    .ret_data          (ret_data),
    .early_valid       (early_valid),
    .early_entry       (early_entry),
    .early_corner      (early_corner),
    .early_level       (early_level),
    .early_slot        (early_slot),
    .early_cell_x      (early_cell_x),
    .early_cell_y      (early_cell_y),
    .new_valid         (stepper_fetch),
    .new_entry         (stepper_entry),
    .new_corner        (stepper_action == ACTION_CORNER),
    .new_level         (stepper_level),
    .new_slot          (stepper_slot),
    .new_cell_x        (stepper_cell_x),
    .new_cell_y        (stepper_cell_y),
    .load_slots        (load_slots),
    .slot_loaded       (slot_loaded),
    .coarse_write      (coarse_write),
    .coarse_slot       (coarse_slot),
    .coarse_word       (coarse_word),
    .coarse_data       (coarse_data),
    .return_valid      (return_valid),
    .return_entry      (return_entry),
    .return_corner     (return_corner),
    .return_level_2    (return_level_2),
    .return_group      (return_group),
    .return_slot       (return_slot),
    .return_data       (return_data),
    .solve_issue       (issue_valid && issue_solve),
    .solve_entry       (issue_entry),
    .solve_slot        (solve_slot),
    .solve_hit_valid   (solver_write_time),
    .solve_hit_entry   (done_entry),
    .clear_valid       (ray_valid),
    .clear_entry       (ray_entry)
  );

  // HIT OUTPUT
  hfm_tile_hit #(.ENTRIES(RAY_ENTRIES)) u_hit (
    .clk              (clk),
    .rst_n            (reset_hit),
    .scan_en          (scan_en),
    .hit_valid        (hit_valid),
    .hit_data         (hit_data),
    .hit_credit       (hit_credit),
    .disp_credit      (disp_credit),
    .tag_write        (ray_valid),
    .tag_entry        (ray_entry),
    .tag_value        (ray_tag),
    .retire_valid     (retire_valid),
    .retire_entry     (retire_entry),
    .retire_status    (retire_status),
    .retire_take      (retire_take),
    .retire_open      (retire_open),
    .read_t           (hit_t),
    .read_org_x       (hit_org_x),
    .read_org_y       (hit_org_y),
    .read_org_z       (hit_org_z),
    .read_dir_x       (hit_dir_x),
    .read_dir_y       (hit_dir_y),
    .read_dir_z       (hit_dir_z)
  );

endmodule
