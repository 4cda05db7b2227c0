# Tile pins along the spine edge, west to east. The clock, reset and scan group is centred on the edge.
set pin_order {
  dispatch {disp_packet[*] disp_valid disp_credit}
  request  {req_valid req_bank[*] req_row[*] req_ray[*] req_credit_corner req_credit_mip}
  clock    {clk rst_n scan_en scan_in[*] scan_out[*]}
  return   {ret_valid ret_ray[*] ret_data[*]}
  hit      {hit_valid hit_data[*] hit_credit}
}
set pin_centre_group clock
