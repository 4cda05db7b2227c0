# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is timed in its own mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hfm_common.sdc]

# PORT BUDGETS
# Every tile port is registered inside the tile and meets a spine stage register of the top right at the tile edge,
# so the period is split evenly: 455 ps outside the tile and the rest inside.
source /opt/signoff/sdc.tcl
# Sign-off loads one corner a run and references each budget to the register nearest that corner's mean arrival.
# The layout flow loads SS and FF together and names both registers, the late budgets' and the early ones'.
if {[info exists ::hfm_port_reference]} {
  set late [list -clock clk -reference_pin [get_pins [dict get $::hfm_port_reference late]]]
  set early [list -clock clk -reference_pin [get_pins [dict get $::hfm_port_reference early]]]
} else {
  set late [at_mean_arrival clk]
  set early $late
}
set budget 455

# reset and scan
set_input_delay {*}$late -max $budget [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$early -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$late -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$early -min 0 [get_ports {scan_out[*]}]

# dispatch
set_input_delay {*}$late -max $budget [get_ports {disp_valid disp_packet[*]}]
set_input_delay {*}$early -min 0 [get_ports {disp_valid disp_packet[*]}]
set_output_delay {*}$late -max $budget [get_ports disp_credit]
set_output_delay {*}$early -min 0 [get_ports disp_credit]

# request
set_output_delay {*}$late -max $budget [get_ports {req_valid req_bank[*] req_row[*] req_ray[*]}]
set_output_delay {*}$early -min 0 [get_ports {req_valid req_bank[*] req_row[*] req_ray[*]}]
set_input_delay {*}$late -max $budget [get_ports {req_credit_corner req_credit_mip}]
set_input_delay {*}$early -min 0 [get_ports {req_credit_corner req_credit_mip}]

# return
set_input_delay {*}$late -max $budget [get_ports {ret_valid ret_ray[*] ret_data[*]}]
set_input_delay {*}$early -min 0 [get_ports {ret_valid ret_ray[*] ret_data[*]}]

# hit
set_output_delay {*}$late -max $budget [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$early -min 0 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$late -max $budget [get_ports hit_credit]
set_input_delay {*}$early -min 0 [get_ports hit_credit]
