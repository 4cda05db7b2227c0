# Run as: gatesyn tools/synth.tcl, with the settings in the environment (tools/tools.mk sets them).
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# LIBRARIES
# SS corner only; the first library sets the time unit (ps), macros come last.
set libs {}
foreach vt $::env(SYNTH_VT) {
  set tag [string index $vt 0]
  if {$vt eq "SLVT"} { set tag SL }
  foreach group {SIMPLE INVBUF AO OA} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz \
                          $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_220122.lib.gz]
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib [concat $libs $::env(SYNTH_MACRO_LIBS)] { read_liberty $lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef

# CELLS
# DFFHQx4 has no scan twin and SDFH* are swapped in after the floorplan, so only DFFHQN* may hold registers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
foreach module $::env(SYNTH_KEEP) { set_keep_hierarchy $module }
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 4 > $out/synth_paths.txt
write_netlist $out/synth.v
