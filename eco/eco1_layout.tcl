# ECO 1, layout part: placement of the new cells, repair, incremental routing, fill
# Sourced by eco/eco1.tcl at global level once the edits have passed the register comparison.

# Timing: the flow SDC (scan enable free, so shift paths are repaired too), 1.0's extracted
# parasitics for the nets that kept their wires, placement estimates for the rest.
# The SDC sets the port budgets from the mean clock arrival at the registers once the tree is
# built (::clock_tree_built), so the parasitics are read before it, and again after it. Without
# the flag the budgets counted from an ideal clock, and a first run read -401 ps of hold at 8,351
# endpoints before any repair.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
proc annotate {spef} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}
annotate $::env(ECO_START_SPEF)
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
annotate $::env(ECO_START_SPEF)
est::set_parasitics_src placement

proc timing_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      dict set figures $corner $check [list \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  dict set figures setup_endpoints [sta::endpoint_violation_count max]
  dict set figures hold_endpoints [sta::endpoint_violation_count min]
  dict set figures slew_pins [sta::max_slew_violation_count]
  dict set figures capacitance_pins [sta::max_capacitance_violation_count]
  return $figures
}
proc figures_line {title figures} {
  set parts {}
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      lassign [dict get $figures $corner $check] worst total
      lappend parts [format "%s %s %.1f ps (total %.3f ns)" $corner $check $worst [expr {$total / 1000.0}]]
    }
  }
  foreach key {setup_endpoints hold_endpoints slew_pins capacitance_pins} {
    lappend parts "[string map {_ " "} $key] [dict get $figures $key]"
  }
  set line "$title: [join $parts {, }]"
  utl::report $line
  lappend ::notes $line
}

# Legalisation with every cell of a reference state locked that kept its cell type
proc legalise {title reference} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $reference [$inst getName]]} {
      set entry [dict get $reference [$inst getName]]
      if {[lindex $entry 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  set pad [env_or CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0]
  set_placement_padding -global -left $pad -right $pad
  log_cmd detailed_placement {*}[env_or DETAIL_PLACEMENT_ARGS ""]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  utl::report "$title: legalised with [llength $locked] cells locked"
}

legalise "New cells" $original
figures_line "After the edits, new nets estimated" [timing_figures]
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay min -group_path_count 12 -format end
set before_repair [timing_figures]

# Repair on the placed ECO cells, before detailed routing
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
log_cmd repair_design -slew_margin [env_or ECO_SLEW_MARGIN 10] -cap_margin [env_or ECO_CAP_MARGIN 10]
log_cmd repair_timing -setup -setup_margin [env_or ECO_SETUP_MARGIN 10] -skip_buffer_removal
log_cmd repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN 5] -max_buffer_percent 40
legalise "Repair cells" $original
figures_line "After repair, before routing" [timing_figures]
report_checks -path_delay max -group_path_count 12 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# What changed against the start, and the nets whose wires go
proc changes {{reference ""}} {
  if {$reference eq ""} {
    set reference $::original
  }
  set state [cell_state]
  set counts [dict create added 0 removed 0 resized 0 moved 0 reconnected 0]
  set nets [dict create]
  dict for {name entry} $state {
    if {![dict exists $reference $name]} {
      dict incr counts added
      foreach net_name [lindex $entry 4] {
        dict set nets $net_name 1
      }
      continue
    }
    set old [dict get $reference $name]
    if {$old eq $entry} continue
    if {[lindex $old 0] ne [lindex $entry 0]} {
      dict incr counts resized
    } elseif {[lrange $old 1 3] ne [lrange $entry 1 3]} {
      dict incr counts moved
    } else {
      dict incr counts reconnected
    }
    foreach net_name [concat [lindex $old 4] [lindex $entry 4]] {
      dict set nets $net_name 1
    }
  }
  dict for {name entry} $reference {
    if {[dict exists $state $name]} continue
    dict incr counts removed
    foreach net_name [lindex $entry 4] {
      dict set nets $net_name 1
    }
  }
  dict set counts nets [dict keys $nets]
  return $counts
}
proc unwire {net_names} {
  set count 0
  foreach net_name $net_names {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
proc wired_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Nets to route: every net whose pins changed loses its wires. A router in a fresh session routes
# every net that has guides again (runs/final-eco.rst), so every net that keeps its wires loses its
# guides as well, and the router, in a session of its own (eco/eco1_route.tcl), leaves them alone.
set changed [changes]
set unwired [unwire [dict get $changed nets]]
set wired_before [wired_nets]
log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
set wired_after [wired_nets]
set to_route 0
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    incr to_route
  } else {
    $net clearGuides
  }
}
set line "Wires removed from $unwired nets; incremental global routing took the wires of [expr {$wired_before - $wired_after}] more; $to_route nets to route"
utl::report $line
lappend notes $line
if {$wired_before - $wired_after > max(100, $unwired) || $to_route > [env_or ECO_ROUTE_LIMIT 3000]} {
  utl::error FLW 961 "Incremental global routing left $to_route nets to route ([expr {$wired_before - $wired_after}] beyond the ECO's)"
}
set line [format "Cells against the start: %d added, %d removed, %d resized, %d moved, %d reconnected" \
  [dict get $changed added] [dict get $changed removed] [dict get $changed resized] [dict get $changed moved] \
  [dict get $changed reconnected]]
utl::report $line
lappend notes $line
log_cmd write_db $::env(ECO_OUT_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT_ODB)].sdc
memory_note "Placed and globally routed database written, [format %.0f [expr {([clock seconds] - $started) / 60.0}]] min in all"

set report [open $::env(ECO_REPORT) w]
puts $report "ECO 1 on [file tail $::env(ECO_START_ODB)]: [llength $eco_cells] logic cells and [llength $new_flops] flops added, $moved_loads gate inputs moved to the identification copy, $swept buffers swept"
puts $report "Fill removed: $fill_shapes fill shapes, $fillers filler cells (placed again after routing)"
foreach line $notes {
  puts $report $line
}
close $report
