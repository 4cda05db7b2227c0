# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is timed in its own mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hfm_common.sdc]

# SRAM VIEWS
# The SRAM macros have a typical view only, so their delays and checks get 10% on top of the common derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# PORT BUDGETS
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

# ray input, west edge
set_input_delay {*}$late -max 360 [get_ports {ray_valid ray_data[*]}]
set_input_delay {*}$early -min 0 [get_ports {ray_valid ray_data[*]}]
set_output_delay {*}$late -max 360 [get_ports ray_ready]
set_output_delay {*}$early -min 0 [get_ports ray_ready]

# hit output, east edge
set_output_delay {*}$late -max 410 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$early -min 0 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$late -max 410 [get_ports hit_ready]
set_input_delay {*}$early -min 0 [get_ports hit_ready]

# height fill, north edge
set_input_delay {*}$late -max 455 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$early -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_output_delay {*}$late -max 455 [get_ports fill_ready]
set_output_delay {*}$early -min 0 [get_ports fill_ready]

# reset and scan, south edge
set_input_delay {*}$late -max 455 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$early -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$late -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$early -min 0 [get_ports {scan_out[*]}]

# SCAN INPUTS
# Each scan input reaches only the scan input of a tile's first flip-flop, which the functional mode never selects,
# since scan_en is held low. Its setup is therefore timed in the shift mode alone; hold stays timed here.
# The tile's equivalence proof with scan_en held at 0 (make equiv-tile) shows that no functional register reads a scan input.
set_false_path -setup -from [get_ports {scan_in[*]}]
