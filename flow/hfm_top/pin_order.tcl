# Top pins of each edge, in order along the edge (west and east edges from south to north).
set pin_order {
  ray   {ray_valid ray_ready ray_data[*]}
  hit   {hit_valid hit_ready hit_data[*]}
  fill  {fill_valid fill_ready fill_addr[*] fill_data[*]}
  clock {clk rst_n scan_en scan_in[*] scan_out[*]}
}
