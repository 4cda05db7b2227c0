set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set_thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]

# Technology, cells and macros of one corner, or of several named corners; a level's setup names its threshold
# flavours and macros.
proc read_platform {flavours macros {corners ""}} {
  global platform corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef [dict get $macro lef]
  }

  if {$corners eq ""} { set corners [list $corner] }
  set scope {}
  if {[llength $corners] > 1} { define_corners {*}$corners }
  foreach lib_corner $corners {
    if {[llength $corners] > 1} { set scope [list -corner $lib_corner] }
    foreach flavour $flavours {
      set vt [dict get {L LVT R RVT SL SLVT} $flavour]
      foreach group {SIMPLE INVBUF AO OA SEQ} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_2\[12\]*.lib*] {
          read_liberty {*}$scope $lib
        }
      }
    }
    foreach macro $macros {
      read_liberty {*}$scope [dict get $macro lib $lib_corner]
    }
  }
}

# Cells that repair may not choose: the weak xp/x1p sizes, which crowd the pins, and what the scan flow excludes.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*}
}

# RC of the platform, with M8 and M9 given the extraction rules' resistance for the top's mesh.
proc set_platform_rc {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Slew and load repair with the scan enable free: both modes hold it by case analysis, which hides the slew of its
# tree from repair_design, though the scan flip-flops' limits still bind.
proc repair_limits {enable} {
  unset_case_analysis [get_ports $enable]
  repair_design -case_ports
  set_case_analysis 0 [get_ports $enable]
}

# Hold repair and its worst slack with the scan enable free as well: the shift mode times it as data to every SE and
# test enable pin, with a hold budget of 0 ps from the mean clock arrival.
proc repair_hold {enable margin} {
  unset_case_analysis [get_ports $enable]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports $enable]
}

proc worst_hold {enable} {
  unset_case_analysis [get_ports $enable]
  set slack [sta::worst_slack_cmd min]
  set_case_analysis 0 [get_ports $enable]
  return $slack
}

proc print_slack {label} {
  puts [format "%s: WNS %.1f ps, TNS %.1f ps" $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

proc print_hold {label} {
  puts [format "%s: hold WNS %.1f ps, TNS %.1f ps" $label [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}
