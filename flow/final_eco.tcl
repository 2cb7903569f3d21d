# Routing-free timing ECO of the final stage, on the filled and routed database, timed on extracted wires
# Sourced at global level by flow/pre_final.tcl, before the final stage writes 6_final.odb, so the
# final netlist, GDS and every view carry it.
#
# Only threshold-voltage swaps in place. In the kit's three cell LEFs (LVT, RVT, SLVT) each of the
# 212 cells has the same size, pins and obstructions, and the three differ only in their implant
# layers, so a swap leaves every wire where it is and needs no router. A fresh router session on a
# routed database routes every net again from its guides (tried on the flow's small example design),
# so a repair that moves or adds a cell belongs to the route stage's ECO (flow/eco.tcl), not here.
#   Setup: a cell on a failing setup path goes one threshold faster (RVT to LVT, LVT to SLVT) where
#   the hold slack through it keeps FINAL_ECO_HOLD_MARGIN, to FINAL_ECO_SETUP_MARGIN (ps). SLVT stays
#   under FINAL_ECO_SLVT_LIMIT percent of the cells (the leakage allows 25).
#   Hold: a cell on a failing hold path goes one threshold slower (SLVT to LVT, LVT to RVT) where
#   the setup slack through it keeps FINAL_ECO_SETUP_MARGIN, to FINAL_ECO_HOLD_MARGIN (ps).
# The resizer's own vt_swap move (repair_timing -sequence vt_swap) swapped nothing on the flow's
# small example design with all three thresholds loaded, so the swaps are made here.
# Any change other than a swap in place stops the stage. FINAL_ECO=0 skips the step and says so.

proc final_eco_env {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

if {![final_eco_env FINAL_ECO 1]} {
  utl::warn FLW 970 "Final ECO skipped (FINAL_ECO=0)"
  return
}

set final_eco_setup_margin [final_eco_env FINAL_ECO_SETUP_MARGIN 5]
set final_eco_hold_margin [final_eco_env FINAL_ECO_HOLD_MARGIN 2]
set final_eco_corners [final_eco_env CORNERS ""]
if {$final_eco_corners eq ""} {
  utl::error FLW 971 "Final ECO needs CORNERS"
}

# Extraction of the stage's input in a session of its own (flow/extract.tcl: extraction re-encodes
# the wires of the database it reads, so it never runs in a session that writes one)
proc final_eco_extract {odb spef} {
  set log $::env(LOG_DIR)/6_final_eco_extract.log
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl >& $log} message]} {
    utl::error FLW 972 "Extraction of $odb failed ($message); see $log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 973 "Extraction of $odb wrote no SPEF; see $log"
  }
}
proc final_eco_annotate {spef} {
  foreach corner $::final_eco_corners {
    log_cmd read_spef -corner $corner $spef
  }
}

proc final_eco_figures {} {
  set figures {}
  foreach corner $::final_eco_corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      dict set figures $corner $check [list \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  dict set figures setup_endpoints [sta::endpoint_violation_count max]
  dict set figures hold_endpoints [sta::endpoint_violation_count min]
  return $figures
}

proc final_eco_worst {side} {
  sta::time_sta_ui [sta::worst_slack_cmd $side]
}
# Worst slack over the corners in a set of figures
proc final_eco_worst_of {figures side} {
  set worst 1e30
  foreach corner $::final_eco_corners {
    set worst [expr {min($worst, [lindex [dict get $figures $corner [expr {$side eq "max" ? "setup" : "hold"}]] 0])}]
  }
  return $worst
}

# Master, place, orientation and connections of every instance
proc final_eco_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# Number of swaps in place between two states; anything else is an error
proc final_eco_swaps {original state} {
  set swaps 0
  if {[dict size $original] != [dict size $state]} {
    utl::error FLW 974 "Final ECO changed the number of instances ([dict size $original] to [dict size $state])"
  }
  dict for {name entry} $state {
    if {![dict exists $original $name]} {
      utl::error FLW 975 "Final ECO added instance $name"
    }
    set old [dict get $original $name]
    if {$old eq $entry} continue
    set same_cell [expr {[regsub {_ASAP7_75t_(L|R|SL)$} [lindex $old 0] {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $entry 0] {}]}]
    if {!$same_cell || [lrange $old 1 end] ne [lrange $entry 1 end]} {
      utl::error FLW 976 "Final ECO changed $name from {$old} to {$entry}, which is not a threshold swap in place"
    }
    incr swaps
  }
  return $swaps
}

proc final_eco_report {title figures} {
  set lines [list $title]
  foreach corner $::final_eco_corners {
    foreach check {setup hold} {
      lassign [dict get $figures $corner $check] worst total
      lappend lines [format "  %s %s: worst %.1f ps, total %.2f ns" $corner $check $worst [expr {$total / 1000.0}]]
    }
  }
  lappend lines [format "  setup endpoints failing %d, hold endpoints failing %d" \
    [dict get $figures setup_endpoints] [dict get $figures hold_endpoints]]
  foreach line $lines {
    utl::report $line
    puts $::final_eco_file $line
  }
}

set final_eco_file [open $::env(REPORTS_DIR)/6_final_eco.rpt w]
# FINAL_ECO_PARASITICS=global_route times a trial on an earlier stage's database on the global
# router's estimate instead of extracted wires; the final stage always extracts.
set final_eco_estimate [expr {[final_eco_env FINAL_ECO_PARASITICS spef] eq "global_route"}]
set final_eco_spef $::env(RESULTS_DIR)/6_final_eco.spef
if {$final_eco_estimate} {
  proc final_eco_annotate {spef} {
    log_cmd estimate_parasitics -global_routing
  }
  utl::warn FLW 977 "Final ECO timed on the global router's estimate (FINAL_ECO_PARASITICS=global_route)"
} else {
  final_eco_extract $::env(RESULTS_DIR)/6_1_fill.odb $final_eco_spef
}
set ::clock_tree_built 1
final_eco_annotate $final_eco_spef
# The port budgets of the SDC count from the clock arrival on these wires
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
final_eco_annotate $final_eco_spef

set final_eco_original [final_eco_state]
set final_eco_before [final_eco_figures]
final_eco_report "Final ECO, before ([expr {$final_eco_estimate ? {global routing estimate} : {extracted wires}}]; margins: setup $final_eco_setup_margin ps, hold $final_eco_hold_margin ps)" $final_eco_before

# Threshold neighbours of a cell: one step faster or one step slower, "" at the end of the range
proc final_eco_neighbour {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set neighbour ${base}_ASAP7_75t_[lindex $order $index]
  if {[get_lib_cells -quiet */$neighbour] eq "" || [[ord::get_db] findMaster $neighbour] eq "NULL"} {
    return ""
  }
  return $neighbour
}

# Worst slack of the paths through a pin, or of the paths to an endpoint
proc final_eco_slack {option object side} {
  set worst 1e30
  foreach path [find_timing_paths $option $object -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Share of SLVT among the standard cells
proc final_eco_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  expr {$cells ? 100.0 * $slvt / $cells : 0.0}
}

# One repair pass. side max: failing setup paths, cells one threshold faster while hold through them
# keeps its margin; side min: failing hold paths, cells one threshold slower while setup through them
# keeps its margin. A swap stays only if its endpoint's slack improves. Registers, clock gates and
# cells on clock nets are left alone, so the clock tree keeps its balance.
# replace_cell keeps the instance's pins, so the extracted parasitics of its nets stay in place.
proc final_eco_pass {side} {
  global final_eco_setup_margin final_eco_hold_margin final_eco_tried
  if {$side eq "max"} {
    set margin $final_eco_setup_margin
    set other min
    set other_margin $final_eco_hold_margin
    set direction faster
  } else {
    set margin $final_eco_hold_margin
    set other max
    set other_margin $final_eco_setup_margin
    set direction slower
  }
  # Path objects do not outlive a change of the netlist, so each path is read into names first
  set paths {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend paths [list [get_full_name [get_property $path endpoint]] $pins]
  }
  set swaps 0
  foreach entry $paths {
    lassign $entry endpoint_name pins
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
      set endpoint [get_ports $endpoint_name]
    }
    set slack [final_eco_slack -to $endpoint $side]
    foreach pin_name $pins {
      if {$slack >= $margin || [dict size $final_eco_tried] >= $::final_eco_limit || [clock seconds] > $::final_eco_deadline} break
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} continue
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} continue
      set name [get_full_name $inst]
      set db_inst [[ord::get_db_block] findInst $name]
      if {$db_inst eq "NULL"} continue
      set master [[$db_inst getMaster] getName]
      # Each cell is tried once on each threshold, so a cell can move two steps over two rounds
      if {[dict exists $final_eco_tried $side,$name,$master]} continue
      dict set final_eco_tried $side,$name,$master 1
      if {[regexp {^(DFF|DHL|DLL|ICG|SDF|ASYNC)} $master]} continue
      set on_clock 0
      foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {$on_clock} continue
      set neighbour [final_eco_neighbour $master $direction]
      if {$neighbour eq ""} continue
      if {[string match *_SL $neighbour] && [final_eco_slvt_share] >= $::final_eco_slvt_limit} continue
      set other_before [final_eco_slack -through $pin $other]
      replace_cell $name $neighbour
      set new_slack [final_eco_slack -to $endpoint $side]
      set other_after [final_eco_slack -through $pin $other]
      if {$new_slack <= $slack || ($other_after < $other_margin && $other_after < $other_before)} {
        replace_cell $name $master
        continue
      }
      set slack $new_slack
      incr swaps
    }
  }
  return [list [llength $paths] $swaps]
}

set final_eco_limit [final_eco_env FINAL_ECO_TRIALS 2000]
set final_eco_deadline [expr {[clock seconds] + 60 * [final_eco_env FINAL_ECO_MINUTES 45]}]
set final_eco_slvt_limit [final_eco_env FINAL_ECO_SLVT_LIMIT 20]
set final_eco_tried [dict create]
set final_eco_counts [dict create max 0 min 0]
foreach side {max min max} {
  for {set round 1} {$round <= 5} {incr round} {
    lassign [final_eco_pass $side] paths swaps
    dict incr final_eco_counts $side $swaps
    utl::report [format "Final ECO %s round %d: %d paths under the margin, %d cells swapped %s; worst setup %.1f ps, hold %.1f ps" \
      [expr {$side eq "max" ? "setup" : "hold"}] $round $paths $swaps [expr {$side eq "max" ? "faster" : "slower"}] \
      [final_eco_worst max] [final_eco_worst min]]
    if {!$swaps} break
  }
}
if {[dict size $final_eco_tried] >= $final_eco_limit} {
  utl::warn FLW 978 "Final ECO stopped at its limit of $final_eco_limit trials"
}
if {[clock seconds] > $final_eco_deadline} {
  utl::warn FLW 979 "Final ECO stopped at its time limit"
}
# The figures after the swaps, on the parasitics read again. If the worst setup or the worst hold
# slack ends worse than before, every swap is taken back.
final_eco_annotate $final_eco_spef
set final_eco_worse 0
foreach side {max min} {
  set before_worst [final_eco_worst_of $final_eco_before $side]
  set after_worst [final_eco_worst $side]
  if {$after_worst < $before_worst - 0.1} {
    utl::warn FLW 980 [format "Final ECO: worst %s slack %.1f ps after the swaps against %.1f ps before; every swap is taken back" \
      [expr {$side eq "max" ? "setup" : "hold"}] $after_worst $before_worst]
    set final_eco_worse 1
  }
}
if {$final_eco_worse} {
  dict for {name entry} $final_eco_original {
    set master [lindex $entry 0]
    if {[[[[ord::get_db_block] findInst $name] getMaster] getName] ne $master} {
      replace_cell $name $master
    }
  }
  final_eco_annotate $final_eco_spef
  dict set final_eco_counts max 0
  dict set final_eco_counts min 0
}

set final_eco_swaps [final_eco_swaps $final_eco_original [final_eco_state]]
set final_eco_after [final_eco_figures]
final_eco_report [format "Final ECO, after: %d cells on another threshold (%d swaps faster for setup, %d slower for hold); SLVT %.1f%% of the cells" \
  $final_eco_swaps [dict get $final_eco_counts max] [dict get $final_eco_counts min] [final_eco_slvt_share]] $final_eco_after
close $final_eco_file
