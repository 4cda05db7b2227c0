// SCHEDULER STATES
localparam STATE_FREE = 4'd0;
localparam STATE_SLAB = 4'd1;
localparam STATE_SOLVER = 4'd2;
localparam STATE_STEPPER = 4'd4;
localparam STATE_FETCH = 4'd5;
integer entry;

// NEIGHBOURS
// The scheduler's own checks of its inputs, taken as given while rst_n is high, as the checks are. An event for an
// entry number of ENTRIES or above stays free, since neither copy has such an entry.
always @(*) begin
  if (reset_done && rst_n) begin
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      if (dispatch_valid && dispatch_entry == entry) begin
        assume (u_base.state[entry] == STATE_FREE);
      end
      if (done_valid && done_entry == entry) begin
        assume (done_solve ? u_base.solving[entry] : u_base.state[entry] == STATE_SOLVER);
      end
      if (stepper_done_valid && stepper_done_entry == entry) begin
        assume (u_base.state[entry] == STATE_STEPPER);
      end
      if (continue_valid && continue_entry == entry) begin
        assume (u_base.state[entry] == STATE_STEPPER);
      end
      if (return_valid && return_entry == entry) begin
        assume (u_base.state[entry] == STATE_FETCH);
      end
    end
  end
end

// HIT FLAG
// No solve is in flight for a free entry or one before or in its slab pass, and the hit flag of the latter is clear.
// An entry taken for retirement has no solve in flight.
always @(*) begin
  if (reset_done) begin
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      if (u_base.state[entry] == STATE_FREE || u_base.state[entry] == STATE_SLAB
          || u_base.state[entry] == STATE_SOLVER) begin
        assert (!u_base.solving[entry]);
      end
      if (u_base.state[entry] == STATE_SLAB || u_base.state[entry] == STATE_SOLVER) begin
        assert (!u_base.hit_found[entry]);
      end
      if (u_base.retire_valid && u_base.retire_entry == entry) begin
        assert (!u_base.solving[entry]);
      end
    end
  end
end

// REGISTERS
always @(*) begin
  if (reset_done) begin
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
      assert (u_base.state[entry] == u_new.state[entry]);
      assert (u_base.kind[entry] == u_new.kind[entry]);
      assert (u_base.status[entry] == u_new.status[entry]);
      assert (u_base.slot[entry] == u_new.slot[entry]);
    end
    assert (u_base.solving == u_new.solving);
    assert (u_base.hit_found == u_new.hit_found);
    assert (u_base.u_step_arbiter.last == u_new.u_step_arbiter.last);
    assert (u_base.u_solver_arbiter.last == u_new.u_solver_arbiter.last);
    assert (u_base.u_retire_arbiter.last == u_new.u_retire_arbiter.last);
  end
end

// OUTPUTS
// Every output agrees on every cycle but retire_take, the one output that is not a register, which agrees while rst_n
// is high. During reset the checks of the inputs are off, and the hit unit, its only reader, is in reset too.
always @(*) begin
  if (reset_done) begin
    assert (u_base.free_valid == u_new.free_valid);
    assert (u_base.free_entry == u_new.free_entry);
    assert (u_base.issue_valid == u_new.issue_valid);
    assert (u_base.issue_solve == u_new.issue_solve);
    assert (u_base.issue_entry == u_new.issue_entry);
    assert (u_base.issue_select == u_new.issue_select);
    assert (u_base.step_valid == u_new.step_valid);
    assert (u_base.step_entry == u_new.step_entry);
    assert (u_base.step_select == u_new.step_select);
    assert (u_base.step_kind == u_new.step_kind);
    assert (u_base.step_stop == u_new.step_stop);
    assert (u_base.retire_valid == u_new.retire_valid);
    assert (u_base.retire_entry == u_new.retire_entry);
    assert (u_base.retire_select == u_new.retire_select);
    assert (u_base.retire_status == u_new.retire_status);
    if (rst_n) begin
      assert (u_base.retire_take == u_new.retire_take);
    end
  end
end
