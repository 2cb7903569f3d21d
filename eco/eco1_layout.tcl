# ECO 1, layout part: placement of the new cells, repair, incremental routing, fill
# Sourced by eco/eco1.tcl at global level once the edits have passed the register comparison.

# Timing: the flow SDC (scan enable free, so shift paths are repaired too), 1.0's extracted
# parasitics for the nets that kept their wires, placement estimates for the rest
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_START_SPEF)
}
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
set before_repair [timing_figures]

# Repair on the placed ECO cells, before detailed routing
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
log_cmd repair_design -slew_margin [env_or ECO_SLEW_MARGIN 10] -cap_margin [env_or ECO_CAP_MARGIN 10]
log_cmd repair_timing -setup -setup_margin [env_or ECO_SETUP_MARGIN 10]
log_cmd repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN 5] -max_buffer_percent 40
legalise "Repair cells" $original
figures_line "After repair, before routing" [timing_figures]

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

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -verbose 1

# One incremental route of the nets whose pins changed since the last one
set route_round 0
proc route_changes {net_names} {
  incr ::route_round
  set unwired [unwire $net_names]
  set wired_before [wired_nets]
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion_$::route_round.rpt
  set wired_after [wired_nets]
  # A router in a fresh session routes every net that has guides again (runs/final-eco.rst), so
  # every net that keeps its wires loses its guides; the router then leaves those wires alone.
  set to_route 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
      incr to_route
    } else {
      $net clearGuides
    }
  }
  set line "Route round $::route_round: wires removed from $unwired nets; incremental global routing took the wires of [expr {$wired_before - $wired_after}] more; $to_route nets to route"
  utl::report $line
  lappend ::notes $line
  if {$wired_before - $wired_after > max(100, $unwired) || $to_route > [env_or ECO_ROUTE_LIMIT 3000]} {
    utl::error FLW 961 "Incremental global routing left $to_route nets to route ([expr {$wired_before - $wired_after}] beyond the ECO's)"
  }
  memory_note "Route round $::route_round, before detailed routing"
  set started [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    set route_log ""
    set failed [catch {tee -variable route_log [list detailed_route {*}$::route_args \
      -output_drc $::env(REPORTS_DIR)/eco1_drc_$::route_round.rpt]} message]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$attempt == 3 || ![string match *DRT-1231* $message] || ![llength $pins]} {
      error $message
    }
    foreach {line pin_name} $pins {
      set iterm [$::block findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
      odb::dbWire_destroy [[$iterm getNet] getWire]
      utl::report "Wire removed from [[$iterm getNet] getName] for $pin_name"
    }
  }
  set minutes [expr {([clock seconds] - $started) / 60.0}]
  memory_note [format "Route round %d, detailed routing done in %.1f min" $::route_round $minutes]
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {![llength $counts]} {
    error "The detailed router reported no violation count"
  }
  set violations [lindex $counts end]
  lappend ::notes "Route round $::route_round: [llength $net_names] nets to route, $violations router violations left"
  if {![design_is_routed]} {
    error "Unrouted nets after route round $::route_round"
  }
  return $violations
}

# Extraction in a session of its own (flow/extract.tcl), since extract_parasitics rewrites every
# wire of the database that it reads
proc extract_and_time {tag} {
  set odb $::env(RESULTS_DIR)/eco1_$tag.odb
  set spef $::env(RESULTS_DIR)/eco1_$tag.spef
  log_cmd write_db $odb
  set log $::env(LOG_DIR)/eco1_${tag}_extract.log
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl >& $log} message]} {
    error "Extraction of $odb failed ($message); see $log"
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
  file delete $odb
}

set changed [changes]
set first_nets [dict get $changed nets]
set violations [route_changes $first_nets]
extract_and_time routed
set after_route [timing_figures]
figures_line "After routing, extracted" $after_route

# A further repair, when the extracted wires need one, is routed incrementally before fill.
# Every cell placed before it stays where it is, and the nets to route are taken after legalisation.
set before_second [cell_state]
log_cmd global_route -start_incremental
log_cmd repair_timing -setup -setup_margin [env_or ECO_FINAL_SETUP_MARGIN 2]
log_cmd repair_timing -hold -hold_margin [env_or ECO_FINAL_HOLD_MARGIN 2] -max_buffer_percent 10
legalise "Second repair" $before_second
set second [changes $before_second]
set second_nets [dict get $second nets]
if {[llength $second_nets]} {
  set violations [route_changes $second_nets]
  extract_and_time rerouted
  figures_line "After the second repair and routing, extracted" [timing_figures]
} else {
  log_cmd global_route -end_incremental -allow_congestion
  lappend notes "No second repair was needed"
}

# Counts of what changed, then fill cells back, supplies, database
set changed [changes]
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set line [format "Cells: %d added, %d removed, %d resized, %d moved, %d reconnected; nets with new wires: %d" \
  [dict get $changed added] [dict get $changed removed] [dict get $changed resized] [dict get $changed moved] \
  [dict get $changed reconnected] [llength [dict get $changed nets]]]
utl::report $line
lappend notes $line
log_cmd write_db $::env(ECO_OUT_ODB)
memory_note "Database written, [format %.0f [expr {([clock seconds] - $started) / 60.0}]] min in all"

set report [open $::env(ECO_REPORT) w]
puts $report "ECO 1 on [file tail $::env(ECO_START_ODB)]: [llength $eco_cells] logic cells and [llength $new_flops] flops added, $moved_loads gate inputs moved to the identification copy, $swept buffers swept"
puts $report "Fill removed: $fill_shapes fill shapes, $fillers filler cells (placed again at the end)"
foreach line $notes {
  puts $report $line
}
close $report
