// Ray scheduler: the owner of every entry, and one pick per cycle for the stepper, the solver and retirement.
module hfm_tile_sched #(
  parameter ENTRIES = 8
) (
  input  wire       clk,
  input  wire       rst_n,

  // dispatch
  input  wire       dispatch_valid,
  input  wire [3:0] dispatch_entry,
  input  wire [1:0] dispatch_slot,
  input  wire       dispatch_slot_valid,
  output reg        free_valid,
  output reg  [3:0] free_entry,

  // coarse words of each slot are in
  input  wire [3:0] slot_loaded,

  // solver
  output reg        issue_valid,
  output reg        issue_solve,    // a cell solve, else a slab pass
  output reg  [3:0] issue_entry,
  output reg  [ENTRIES-1:0] issue_select,   // the same entry, one-hot
  input  wire       done_valid,
  input  wire       done_solve,
  input  wire [3:0] done_entry,
  input  wire       done_miss,
  input  wire       done_hit,

  // stepper
  output reg        step_valid,
  output reg  [3:0] step_entry,
  output reg  [ENTRIES-1:0] step_select,
  output reg  [1:0] step_kind,
  output reg        step_stop,      // the ray's solve hit, so this operation ends its march
  input  wire       continue_valid,
  input  wire [3:0] continue_entry,
  input  wire       stepper_done_valid,
  input  wire [3:0] stepper_done_entry,
  input  wire [2:0] stepper_done_action,

  // fetch returns
  input  wire       return_valid,
  input  wire [3:0] return_entry,
  input  wire       return_corner,

  // retirement
  input  wire       retire_open,
  output wire       retire_take,
  output reg        retire_valid,
  output reg  [3:0] retire_entry,
  output reg  [ENTRIES-1:0] retire_select,
  output reg  [1:0] retire_status
);

  localparam STATE_FREE = 4'd0;
  localparam STATE_SLAB = 4'd1;     // waits for its slab pass
  localparam STATE_SOLVER = 4'd2;   // in the slab pass
  localparam STATE_STEP = 4'd3;     // waits for a stepper operation
  localparam STATE_STEPPER = 4'd4;  // in the stepper
  localparam STATE_FETCH = 4'd5;    // waits for a word from the banks
  localparam STATE_SOLVE = 4'd6;    // corner word in, waits for its solve
  localparam STATE_DONE = 4'd7;     // result known, waits for the hit unit
  localparam STATE_RETIRE = 4'd8;   // hit packet being formed

  localparam KIND_TEST = 2'd0;
  localparam KIND_DESCEND = 2'd1;
  localparam KIND_ADVANCE = 2'd2;

  localparam ACTION_MIP = 3'd1;
  localparam ACTION_CORNER = 3'd2;
  localparam ACTION_MISS = 3'd3;
  localparam ACTION_LIMIT = 3'd4;

  localparam STATUS_HIT = 2'd0;
  localparam STATUS_MISS = 2'd1;
  localparam STATUS_LIMIT = 2'd2;
  localparam STATUS_INVALID = 2'd3;

  // A ray goes on marching while its cell solve is in flight, as if the solve missed. A hit makes that march void:
  // the ray then ends at its next step, after any word it has asked for has returned, so no return outlives it. A ray
  // in the stepper is stopped there, at its next operation.
  reg [3:0]         state [0:ENTRIES-1];
  reg [1:0]         kind [0:ENTRIES-1];
  reg [1:0]         status [0:ENTRIES-1];
  reg [1:0]         slot [0:ENTRIES-1];
  reg [ENTRIES-1:0] solving;          // a cell solve in flight
  reg [ENTRIES-1:0] hit_found;        // the solve hit, so the march goes no further

  // EVENTS
  // The state after this cycle's events, before this cycle's picks.
  reg [3:0]         event_state [0:ENTRIES-1];
  reg [1:0]         event_kind [0:ENTRIES-1];
  reg [1:0]         event_status [0:ENTRIES-1];
  reg [1:0]         event_slot [0:ENTRIES-1];
  reg [ENTRIES-1:0] event_solving;
  reg [ENTRIES-1:0] event_hit_found;
  reg [ENTRIES-1:0] free_next;
  reg [ENTRIES-1:0] step_ready;
  reg [ENTRIES-1:0] solver_ready;
  reg [ENTRIES-1:0] retire_ready;
  integer           e;

  always @(*) begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      event_state[e] = state[e];
      event_kind[e] = kind[e];
      event_status[e] = status[e];
      event_slot[e] = slot[e];
      event_solving[e] = solving[e];
      event_hit_found[e] = hit_found[e];

      if (dispatch_valid && dispatch_entry == e) begin
        event_slot[e] = dispatch_slot;
        event_status[e] = STATUS_INVALID;
        event_state[e] = dispatch_slot_valid ? STATE_SLAB : STATE_DONE;
        event_hit_found[e] = 1'b0;
      end

      // solver results
      if (done_valid && done_entry == e) begin
        if (!done_solve && done_miss) begin
          event_state[e] = STATE_DONE;
          event_status[e] = STATUS_MISS;
        end else if (!done_solve) begin
          event_state[e] = STATE_STEP;
          event_kind[e] = KIND_DESCEND;
        end else begin
          event_solving[e] = 1'b0;
          if (done_hit) begin
            event_hit_found[e] = 1'b1;
            event_status[e] = STATUS_HIT;
          end
        end
      end

      // march results
      if (stepper_done_valid && stepper_done_entry == e) begin
        if (stepper_done_action == ACTION_MIP || stepper_done_action == ACTION_CORNER) begin
          event_state[e] = STATE_FETCH;
        end else begin
          event_state[e] = STATE_DONE;
          if (!event_hit_found[e]) begin
            event_status[e] = (stepper_done_action == ACTION_LIMIT) ? STATUS_LIMIT : STATUS_MISS;
          end
        end
      end

      if (return_valid && return_entry == e) begin
        event_state[e] = return_corner ? STATE_SOLVE : STATE_STEP;
        event_kind[e] = KIND_TEST;
      end

      // a ray with a hit ends where it would take its next step
      if (event_hit_found[e] && (event_state[e] == STATE_STEP || event_state[e] == STATE_SOLVE)) begin
        event_state[e] = STATE_DONE;
      end

      if (retire_valid && retire_entry == e) begin
        event_state[e] = STATE_FREE;
      end

      free_next[e] = event_state[e] == STATE_FREE;
      step_ready[e] = event_state[e] == STATE_STEP;
      solver_ready[e] = (event_state[e] == STATE_SLAB && slot_loaded[event_slot[e]])
                        || (event_state[e] == STATE_SOLVE && !event_solving[e]);
      retire_ready[e] = event_state[e] == STATE_DONE && !event_solving[e];
    end
  end

  // PICKS
  wire       step_grant_valid;
  wire [3:0] step_grant;
  wire       solver_grant_valid;
  wire [3:0] solver_grant;
  wire       retire_grant_valid;
  wire [3:0] retire_grant;

  // A ray whose next test was decided this cycle goes ahead of the others.
  hfm_tile_arbiter #(.WIDTH(ENTRIES)) u_step_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (step_ready),
    .accept      (!continue_valid),
    .grant_valid (step_grant_valid),
    .grant_index (step_grant)
  );

  // The solver takes one issue every other cycle.
  hfm_tile_arbiter #(.WIDTH(ENTRIES)) u_solver_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (issue_valid ? {ENTRIES{1'b0}} : solver_ready),
    .accept      (1'b1),
    .grant_valid (solver_grant_valid),
    .grant_index (solver_grant)
  );

  hfm_tile_arbiter #(.WIDTH(ENTRIES)) u_retire_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (retire_open ? retire_ready : {ENTRIES{1'b0}}),
    .accept      (1'b1),
    .grant_valid (retire_grant_valid),
    .grant_index (retire_grant)
  );

  assign retire_take = retire_grant_valid;

  wire       step_pick_valid = continue_valid || step_grant_valid;
  wire [3:0] step_pick = continue_valid ? continue_entry : step_grant;

  // one-hot copies of the picks, for the read ports
  reg [ENTRIES-1:0] continue_select;
  reg [ENTRIES-1:0] step_grant_select;
  reg [ENTRIES-1:0] solver_grant_select;
  reg [ENTRIES-1:0] retire_grant_select;
  integer           h;

  always @(*) begin
    for (h = 0; h < ENTRIES; h = h + 1) begin
      continue_select[h] = continue_entry == h;
      step_grant_select[h] = step_grant == h;
      solver_grant_select[h] = solver_grant == h;
      retire_grant_select[h] = retire_grant == h;
    end
  end

  // NEXT STATE
  reg       continue_hit_found;
  reg       solver_solve;
  reg [1:0] step_grant_kind;
  reg [1:0] retire_grant_status;
  reg [3:0] free_first;
  integer   f;

  always @(*) begin
    solver_solve = 1'b0;
    step_grant_kind = KIND_TEST;
    retire_grant_status = STATUS_HIT;
    continue_hit_found = 1'b0;
    for (f = 0; f < ENTRIES; f = f + 1) begin
      if (continue_entry == f) begin
        continue_hit_found = event_hit_found[f];
      end
      if (solver_grant == f && event_state[f] == STATE_SOLVE) begin
        solver_solve = 1'b1;
      end
      if (step_grant == f) begin
        step_grant_kind = event_kind[f];
      end
      if (retire_grant == f) begin
        retire_grant_status = event_status[f];
      end
    end

    free_first = 4'd0;
    for (f = ENTRIES - 1; f >= 0; f = f - 1) begin
      if (free_next[f]) begin
        free_first = f[3:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (e = 0; e < ENTRIES; e = e + 1) begin
        state[e] <= STATE_FREE;
        kind[e] <= KIND_TEST;
        status[e] <= STATUS_HIT;
        slot[e] <= 2'd0;
      end
      solving <= {ENTRIES{1'b0}};
      hit_found <= {ENTRIES{1'b0}};
      free_valid <= 1'b0;
      free_entry <= 4'd0;
      step_valid <= 1'b0;
      step_entry <= 4'd0;
      step_select <= {ENTRIES{1'b0}};
      step_kind <= KIND_TEST;
      step_stop <= 1'b0;
      issue_valid <= 1'b0;
      issue_solve <= 1'b0;
      issue_entry <= 4'd0;
      issue_select <= {ENTRIES{1'b0}};
      retire_valid <= 1'b0;
      retire_entry <= 4'd0;
      retire_select <= {ENTRIES{1'b0}};
      retire_status <= STATUS_HIT;
    end else begin
      for (e = 0; e < ENTRIES; e = e + 1) begin
        status[e] <= event_status[e];
        slot[e] <= event_slot[e];
        hit_found[e] <= event_hit_found[e];
        solving[e] <= event_solving[e] || (solver_grant_valid && solver_grant == e && solver_solve);
        kind[e] <= (solver_grant_valid && solver_grant == e) ? KIND_ADVANCE : event_kind[e];
        if (step_pick_valid && step_pick == e) begin
          state[e] <= STATE_STEPPER;
        end else if (solver_grant_valid && solver_grant == e) begin
          state[e] <= solver_solve ? STATE_STEP : STATE_SOLVER;
        end else if (retire_grant_valid && retire_grant == e) begin
          state[e] <= STATE_RETIRE;
        end else begin
          state[e] <= event_state[e];
        end
      end

      free_valid <= |free_next;
      free_entry <= free_first;

      step_valid <= step_pick_valid;
      step_entry <= step_pick;
      step_select <= continue_valid ? continue_select : step_grant_select;
      step_kind <= continue_valid ? KIND_TEST : step_grant_kind;
      step_stop <= continue_valid && continue_hit_found;

      issue_valid <= solver_grant_valid;
      issue_solve <= solver_solve;
      issue_entry <= solver_grant;
      issue_select <= solver_grant_select;

      retire_valid <= retire_grant_valid;
      retire_entry <= retire_grant;
      retire_select <= retire_grant_select;
      retire_status <= retire_grant_status;
    end
  end

  // CHECKS
  // Every event finds its entry with the unit that sends it. A ray belongs to one unit at a time, but for its solve.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(dispatch_valid && state[dispatch_entry] != STATE_FREE))
        else $error("scheduler: dispatch into entry %0d, which is not free", dispatch_entry);
      assert (!(done_valid && (done_solve ? !solving[done_entry] : state[done_entry] != STATE_SOLVER)))
        else $error("scheduler: solver result for entry %0d, which the solver does not own", done_entry);
      assert (!(stepper_done_valid && state[stepper_done_entry] != STATE_STEPPER))
        else $error("scheduler: stepper result for entry %0d, which the stepper does not own", stepper_done_entry);
      assert (!(continue_valid && state[continue_entry] != STATE_STEPPER))
        else $error("scheduler: stepper continues entry %0d, which it does not own", continue_entry);
      assert (!(return_valid && state[return_entry] != STATE_FETCH))
        else $error("scheduler: return for entry %0d, which waits for no word", return_entry);
      assert (!(retire_valid && state[retire_entry] != STATE_RETIRE))
        else $error("scheduler: entry %0d freed without retirement", retire_entry);
      assert (!(step_pick_valid && solver_grant_valid && step_pick == solver_grant))
        else $error("scheduler: entry %0d picked by the stepper and the solver", step_pick);
      assert (!(step_pick_valid && retire_grant_valid && step_pick == retire_grant))
        else $error("scheduler: entry %0d picked by the stepper and retirement", step_pick);
      assert (!(solver_grant_valid && retire_grant_valid && solver_grant == retire_grant))
        else $error("scheduler: entry %0d picked by the solver and retirement", solver_grant);
      assert (!(issue_valid && solver_grant_valid))
        else $error("scheduler: solver issues in two consecutive cycles");
    end
  end

endmodule
