// STAGE REGISTERS
// Each stage agrees wherever its valid bit is set, and the coarse words agree always. These make the claim below
// inductive, and they are proved with it.
always @(*) begin
  if (reset_done) begin
    assert (u_base.op_valid == u_new.op_valid);
    if (u_base.op_valid) begin
      assert (u_base.op_entry == u_new.op_entry);
      assert (u_base.op_kind == u_new.op_kind);
      assert (u_base.op_stop == u_new.op_stop);
      assert (u_base.op_bound_x == u_new.op_bound_x);
      assert (u_base.op_bound_y == u_new.op_bound_y);
      assert (u_base.op_t_cur == u_new.op_t_cur);
      assert (u_base.op_t_end == u_new.op_t_end);
      assert (u_base.op_t_test == u_new.op_t_test);
      assert (u_base.op_level == u_new.op_level);
      assert (u_base.op_cell_x == u_new.op_cell_x);
      assert (u_base.op_cell_y == u_new.op_cell_y);
      assert (u_base.op_steps == u_new.op_steps);
      assert (u_base.op_org_z == u_new.op_org_z);
      assert (u_base.op_dir_z == u_new.op_dir_z);
      assert (u_base.op_step_x == u_new.op_step_x);
      assert (u_base.op_step_y == u_new.op_step_y);
      assert (u_base.op_negative_x == u_new.op_negative_x);
      assert (u_base.op_negative_y == u_new.op_negative_y);
      assert (u_base.op_zero_x == u_new.op_zero_x);
      assert (u_base.op_zero_y == u_new.op_zero_y);
      assert (u_base.op_slot == u_new.op_slot);
      assert (u_base.op_buffer_max == u_new.op_buffer_max);
      assert (u_base.op_group_1_valid == u_new.op_group_1_valid);
      assert (u_base.op_group_1 == u_new.op_group_1);
      assert (u_base.op_group_2_valid == u_new.op_group_2_valid);
      assert (u_base.op_group_2 == u_new.op_group_2);
    end
    assert (u_base.s1_valid == u_new.s1_valid);
    if (u_base.s1_valid) begin
      assert (u_base.s1_entry == u_new.s1_entry);
      assert (u_base.s1_kind == u_new.s1_kind);
      assert (u_base.s1_product_0 == u_new.s1_product_0);
      assert (u_base.s1_product_1 == u_new.s1_product_1);
      assert (u_base.s1_product_2 == u_new.s1_product_2);
      assert (u_base.s1_product_3 == u_new.s1_product_3);
      assert (u_base.s1_threshold == u_new.s1_threshold);
      assert (u_base.s1_advance_bound_x == u_new.s1_advance_bound_x);
      assert (u_base.s1_advance_bound_y == u_new.s1_advance_bound_y);
      assert (u_base.s1_advance_cell_x == u_new.s1_advance_cell_x);
      assert (u_base.s1_advance_cell_y == u_new.s1_advance_cell_y);
      assert (u_base.s1_advance_level == u_new.s1_advance_level);
      assert (u_base.s1_advance_t_cur == u_new.s1_advance_t_cur);
      assert (u_base.s1_advance_miss == u_new.s1_advance_miss);
      assert (u_base.s1_advance_fetch == u_new.s1_advance_fetch);
      assert (u_base.s1_descend_bound_x == u_new.s1_descend_bound_x);
      assert (u_base.s1_descend_bound_y == u_new.s1_descend_bound_y);
      assert (u_base.s1_descend_cell_x == u_new.s1_descend_cell_x);
      assert (u_base.s1_descend_cell_y == u_new.s1_descend_cell_y);
      assert (u_base.s1_descend_level == u_new.s1_descend_level);
      assert (u_base.s1_descend_fetch == u_new.s1_descend_fetch);
      assert (u_base.s1_t_cur == u_new.s1_t_cur);
      assert (u_base.s1_t_end == u_new.s1_t_end);
      assert (u_base.s1_test_at_exit == u_new.s1_test_at_exit);
      assert (u_base.s1_steps_out == u_new.s1_steps_out);
      assert (u_base.s1_stop == u_new.s1_stop);
      assert (u_base.s1_steps_next == u_new.s1_steps_next);
      assert (u_base.s1_slot == u_new.s1_slot);
    end
    assert (u_base.u_coarse.words == u_new.u_coarse.words);
  end
end

// OUTPUTS
// The valid bits agree every cycle, and each field agrees while the valid bit that its readers use is set.
always @(*) begin
  if (reset_done) begin
    assert (u_base.continue_valid == u_new.continue_valid);
    if (u_base.continue_valid) begin
      assert (u_base.continue_entry == u_new.continue_entry);
    end
    assert (u_base.fetch_valid == u_new.fetch_valid);
    if (u_base.fetch_valid) begin
      assert (u_base.fetch_entry == u_new.fetch_entry);
      assert (u_base.fetch_corner == u_new.fetch_corner);
      assert (u_base.fetch_level == u_new.fetch_level);
      assert (u_base.fetch_slot == u_new.fetch_slot);
      assert (u_base.fetch_cell_x == u_new.fetch_cell_x);
      assert (u_base.fetch_cell_y == u_new.fetch_cell_y);
    end
    assert (u_base.write_valid == u_new.write_valid);
    if (u_base.write_valid) begin
      assert (u_base.write_entry == u_new.write_entry);
      assert (u_base.write_action == u_new.write_action);
      assert (u_base.write_bound_x == u_new.write_bound_x);
      assert (u_base.write_bound_y == u_new.write_bound_y);
      assert (u_base.write_t_cur == u_new.write_t_cur);
      assert (u_base.write_t_test == u_new.write_t_test);
      assert (u_base.write_cell_x == u_new.write_cell_x);
      assert (u_base.write_cell_y == u_new.write_cell_y);
      assert (u_base.write_level == u_new.write_level);
      assert (u_base.write_steps == u_new.write_steps);
      assert (u_base.write_slot == u_new.write_slot);
    end
  end
end
