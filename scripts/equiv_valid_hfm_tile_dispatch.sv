// PORT AND SETTINGS REGISTERS
// The packet agrees wherever its valid bit is set, and the settings agree always. These make the claim below
// inductive, and they are proved with it.
always @(*) begin
  if (reset_done) begin
    assert (u_base.packet_valid == u_new.packet_valid);
    if (u_base.packet_valid) begin
      assert (u_base.packet_high == u_new.packet_high);
      assert (u_base.packet_low == u_new.packet_low);
    end
    assert (u_base.scale == u_new.scale);
    assert (u_base.slot_valid == u_new.slot_valid);
    assert (u_base.step_limit == u_new.step_limit);
  end
end

// OUTPUTS
// The valid bit, the entry, the settings and the slot loads agree every cycle, and the ray fields while ray_valid is
// set.
always @(*) begin
  if (reset_done) begin
    assert (u_base.ray_valid == u_new.ray_valid);
    assert (u_base.ray_entry == u_new.ray_entry);
    assert (u_base.ray_scale == u_new.ray_scale);
    assert (u_base.ray_steps == u_new.ray_steps);
    assert (u_base.load_slots == u_new.load_slots);
    if (u_base.ray_valid) begin
      assert (u_base.ray_slot_valid == u_new.ray_slot_valid);
      assert (u_base.ray_slot == u_new.ray_slot);
      assert (u_base.ray_tag == u_new.ray_tag);
      assert (u_base.ray_t_limit == u_new.ray_t_limit);
      assert (u_base.ray_rec_x == u_new.ray_rec_x);
      assert (u_base.ray_rec_y == u_new.ray_rec_y);
      assert (u_base.ray_dir_x == u_new.ray_dir_x);
      assert (u_base.ray_dir_y == u_new.ray_dir_y);
      assert (u_base.ray_dir_z == u_new.ray_dir_z);
      assert (u_base.ray_org_x == u_new.ray_org_x);
      assert (u_base.ray_org_y == u_new.ray_org_y);
      assert (u_base.ray_org_z == u_new.ray_org_z);
      assert (u_base.ray_step_x == u_new.ray_step_x);
      assert (u_base.ray_step_y == u_new.ray_step_y);
    end
  end
end
