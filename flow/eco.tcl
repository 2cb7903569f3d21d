# ECO on the routed database, timed on extracted wires
# Sourced at global level by flow/post_detail_route.tcl, in the route stage's own session after the
# router's last pass. The router keeps its picture of the block between calls, so its second call
# here routes only what the ECO changed. A fresh session reading a routed database has no such
# picture: in run route-e the ECO's router, started that way, went over every net of the block
# again on top of the old wires and held 1,846,750 violations and 44.7 GB at half of its first
# pass, and was stopped. That session had extracted the database before routing, which rewrites
# every wire (see below), so the fresh session's figure might have come from that. In run rel9 a
# fresh session that read the router's written database, unextracted, and ran this script went the
# same way in memory: its router call held 34 GB at a fifth of its first pass, against 19 GB in the
# route stage's first call at that point, and was stopped before the machine's 47 GB ran out.

set_wire_rc -clock -layer M5
set block [ord::get_db_block]

proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Resident and peak memory of the session, for the route stage's record
proc memory_note {step} {
  set file [open /proc/self/status]
  set status [read $file]
  close $file
  regexp {VmRSS:\s+(\d+)} $status -> resident
  regexp {VmHWM:\s+(\d+)} $status -> peak
  utl::report [format "Memory %s: %.1f GB resident, %.1f GB peak" $step [expr {$resident / 1048576.0}] [expr {$peak / 1048576.0}]]
}
memory_note "after the router's last pass"

# Extracted parasitics
# extract_parasitics re-encodes the wire of every routed net (odb's orderWires) and drops the
# router's patches on the way: in run route-f the second router call read, and the route stage wrote,
# wires without the M2 patches over V1 cuts (V1.M2.EN.2, corner spacing, M2 pieces lost in the
# GDS). So extraction never runs in this session: flow/extract.tcl extracts a written copy of the
# database in a session of its own, and this session reads back only the SPEF.
# The timer sees the SPEF once it is read, once for each corner. The SDC comes between two reads:
# its port budgets count from the clock arrival on these wires, and a port load set after a SPEF is
# not timed until it is read again.
proc annotate {spef} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}
proc extract {spef odb} {
  set log $::env(LOG_DIR)/[file rootname [file tail $spef]]_extract.log
  utl::report "Extracting $odb into $spef in a session of its own (log $log)"
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl >& $log} message]} {
    error "Extraction of $odb failed ($message); see $log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "Extraction of $odb wrote no SPEF; see $log"
  }
  annotate $spef
}
# The router's own result, written by flow/post_detail_route.tcl just before this script
extract $::env(RESULTS_DIR)/5_2_eco_before.spef $::env(RESULTS_DIR)/5_2_route_router.odb
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
annotate $::env(RESULTS_DIR)/5_2_eco_before.spef

# Figures for the summary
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

proc clock_gap {} {
  expr {[mean_clock_arrival clk_axi slow] - [mean_clock_arrival clk slow]}
}

# Cell type, place and connections of every instance, to find what the ECO changed
proc cell_state {} {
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

memory_note "after extraction and the SPEF reads"
set before [timing_figures]
set gap_before [clock_gap]
set original [cell_state]
utl::report [format "Before the ECO: clk_axi %+.1f ps from clk at the slow corner" $gap_before]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(FASTROUTE_TCL)
source $::env(ECO_PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -start_incremental

# clk_axi balance
# The post-tree balance set the chain of BUFx2 at the clk_axi root on wires estimated from
# placement. On the routed wires it is shortened or lengthened here, a buffer at a time, until the
# register means of the two clocks are within ECO_CLOCK_GAP at the slow corner.
proc axi_chain {} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm clk_axi] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clk_axi_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

proc lengthen_axi_chain {} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clk_axi_delay_$index] ne "NULL" || [$block findNet clk_axi_delay_$index] ne "NULL"} {
    incr index
  }
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk_axi]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu - 4.0}]
  insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name clk_axi_delay_$index -net_name clk_axi_delay_$index
}

# remove_buffers stops on the routed clock net (GRT-0703) while global routing is incremental, so
# the buffer nearest the port is taken out by hand.
proc shorten_axi_chain {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# New chain nets are estimated from placement and the rest keep their extracted wires
est::set_parasitics_src placement
set gap_limit [env_or ECO_CLOCK_GAP 10]
set chain_before [llength [axi_chain]]
set gap $gap_before
for {set round 0} {$round < 20 && abs($gap) > $gap_limit} {incr round} {
  if {$gap > 0} {
    set chain [axi_chain]
    if {![llength $chain]} {
      utl::error FLW 981 [format "clk_axi is %.1f ps late and its root chain is empty" $gap]
    }
    shorten_axi_chain [lindex $chain 0]
  } else {
    lengthen_axi_chain
  }
  set gap [clock_gap]
  utl::report [format "clk_axi chain of %d buffers: %+.1f ps from clk" [llength [axi_chain]] $gap]
}
set chain_after [llength [axi_chain]]
if {abs($gap) > $gap_limit} {
  utl::warn FLW 982 [format "clk_axi stays %+.1f ps from clk" $gap]
}

# Port buffers
# Sign-off wants a buffer at every port that switches. The scan chains are stitched after the
# ports are buffered, so a chain can end on its scan_out port straight from a flop.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} continue
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {![llength $cells] || [lsearch -regexp $cells {^TIE}] >= 0} continue
  if {[llength $cells] == 1 && [llength [$net getBTerms]] == 1 && [regexp {^(BUF|HB)} [lindex $cells 0]]} continue
  set sharing [llength $cells]

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -load_pins [get_ports $name] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  } else {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  }
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend cells [[$iterm getInst] getName]
  }
  if {[llength $cells] != 1 || ![string match port_buffer_* [lindex $cells 0]]} {
    utl::error FLW 983 "$name is on [join $cells {, }] after its buffer went in"
  }
  utl::report "Port buffer on $name, which shared its net with $sharing cells"
  incr port_buffers
}

# Slew, capacitance and timing repair
# The HB delay cells are allowed for hold, as after the tree. The margins come on top of the
# SDC's own uncertainty.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# New and changed nets keep placement estimates, as in the clock balance above. Without a source
# the resizer times the new nets with no wire at all (EST-0027).
log_cmd repair_design -slew_margin [env_or ECO_SLEW_MARGIN 10] -cap_margin [env_or ECO_CAP_MARGIN 10] -verbose

# Output ports that repair_design leaves over the slew limit. In run route-f it found the one at
# mac_data[511] (a BUFx2 84 um from its port, which sits beside the header cache's macros: 334 ps
# against 320 ps at the slow corner, 22 fF of wire) and changed nothing. The buffer that drives such
# a port goes up one size at a time until the port's slew is within the slew margin of its limit.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc port_slew {port} {
  set port [get_ports $port]
  expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}
}
proc slew_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -violators -max_count 100000}
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set found $pin $limit
    } elseif {[string match *VIOLATED* $line]} {
      error "unread line of the slew report: $line"
    }
  }
  return $found
}
# In a procedure, so that its names stay local: at global level its "before" overwrote the ECO's
# timing figures of the same name, and the route stage of run route-g stopped at the summary.
proc repair_port_slew {buffer_sizes} {
  set block [ord::get_db_block]
  set resized 0
  dict for {port limit} [slew_violators] {
    if {[string first / $port] >= 0 || [get_ports -quiet $port] eq ""} continue
    set target [expr {$limit * (1 - [env_or ECO_SLEW_MARGIN 10] / 100.0)}]
    set bterm [$block findBTerm $port]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUFx\d+f?)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> size flavour]} {
      utl::warn FLW 987 "Output port $port is over its slew limit and not driven by a buffer"
      continue
    }
    set slew_before [port_slew $port]
    foreach larger [lrange $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}] end] {
      if {[port_slew $port] <= $target} break
      set master ${larger}_ASAP7_75t_$flavour
      if {[get_lib_cells -quiet */$master] eq ""} continue
      log_cmd replace_cell [$driver getName] $master
      incr resized
    }
    utl::report [format "Port %s: %s now %s, slew %.1f ps before, %.1f ps after, limit %.1f ps" $port \
      [$driver getName] [[$driver getMaster] getName] $slew_before [port_slew $port] $limit]
  }
  return $resized
}
repair_port_slew $buffer_sizes
log_cmd repair_timing -setup -setup_margin [env_or ECO_SETUP_MARGIN 15] -verbose
log_cmd repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN 5] -max_buffer_percent 40 -verbose

# Legalisation of what changed
# Every cell that the ECO left alone is locked, so the placer moves only new and resized cells.
set moved {}
set state [cell_state]
dict for {name entry} $state {
  if {![dict exists $original $name] || [lrange [dict get $original $name] 0 3] ne [lrange $entry 0 3]} {
    dict set moved $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moved [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $::env(ECO_CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(ECO_CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement {*}$::env(ECO_DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Counts of changed cells, and the nets to route again
set state [cell_state]
set added 0
set resized 0
set swapped 0
set displaced 0
set reconnected 0
set nets [dict create]
dict for {name entry} $state {
  if {[dict exists $original $name]} {
    set old [dict get $original $name]
    if {$old eq $entry} continue
    if {[lindex $old 0] ne [lindex $entry 0]} {
      incr resized
      # A threshold-voltage swap in place keeps every pin shape, so its nets keep their wires
      set same_footprint [expr {[regsub {_ASAP7_75t_(L|R|SL)$} [lindex $old 0] {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $entry 0] {}]}]
      if {$same_footprint && [lrange $old 1 end] eq [lrange $entry 1 end]} {
        incr swapped
        continue
      }
    } elseif {[lrange $old 1 3] ne [lrange $entry 1 3]} {
      incr displaced
    } else {
      incr reconnected
    }
    foreach net_name [lindex $old 4] {
      dict set nets $net_name 1
    }
  } else {
    incr added
  }
  foreach net_name [lindex $entry 4] {
    dict set nets $net_name 1
  }
}
set removed 0
dict for {name entry} $original {
  if {[dict exists $state $name]} continue
  incr removed
  foreach net_name [lindex $entry 4] {
    dict set nets $net_name 1
  }
}
set unwired 0
foreach net_name [dict keys $nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::report "Wires removed from $unwired nets"

# Incremental global routing
# Without -allow_congestion the global router also takes every net that crosses an overflowed
# gcell and removes its detailed wires, so an ECO on a block with a few overflowed gcells can send
# most of its nets back to the detailed router. The routed nets are counted on both sides.
proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired_before [wired_nets]
log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_2_eco_congestion.rpt
set wired_after [wired_nets]
utl::report "Nets with detailed wires: $wired_before before incremental global routing, $wired_after after"
# A few nets rerouted around the changes are normal (3 on route-e's database); many are not.
if {$wired_before - $wired_after > max(100, $unwired)} {
  utl::error FLW 993 "Incremental global routing removed the wires of [expr {$wired_before - $wired_after}] nets that the ECO did not change"
}

proc summary {title after gap_after} {
  upvar before before gap_before gap_before
  set lines [list $title]
  lappend lines [format "  clk_axi from clk at the slow corner: %+.1f ps before, %+.1f ps after, chain of %d buffers now %d" \
    $gap_before $gap_after $::chain_before $::chain_after]
  lappend lines [format "  cells: %d added, %d removed, %d resized (%d of them threshold-voltage swaps in place), %d moved, %d reconnected; %d port buffers; %d nets routed again, %d more by the global router" \
    $::added $::removed $::resized $::swapped $::displaced $::reconnected $::port_buffers $::unwired [expr {$::wired_before - $::wired_after}]]
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} {
      lassign [dict get $before $corner $check] worst_before total_before
      lassign [dict get $after $corner $check] worst_after total_after
      lappend lines [format "  %s %s: worst %.1f ps, total %.2f ns before; worst %.1f ps, total %.2f ns after" \
        $corner $check $worst_before [expr {$total_before / 1000.0}] $worst_after [expr {$total_after / 1000.0}]]
    }
  }
  foreach key {setup_endpoints hold_endpoints slew_pins capacitance_pins} {
    lappend lines [format "  %s failing: %d before, %d after" [string map {_ " "} $key] [dict get $before $key] [dict get $after $key]]
  }
  set report [open $::env(REPORTS_DIR)/5_2_eco.rpt w]
  foreach line $lines {
    utl::report $line
    puts $report $line
  }
  close $report
  report_check_types -max_slew -max_capacitance -violators -max_count 20
}

# Stop after global routing
# ECO_SKIP_DETAILED_ROUTE = 1 writes the globally routed ECO and stops, for a look at the changes
# before the router's run.
if {[env_or ECO_SKIP_DETAILED_ROUTE 0]} {
  summary "ECO up to global routing (untouched nets extracted, changed nets estimated from placement)" [timing_figures] [clock_gap]
  log_cmd write_db $::env(RESULTS_DIR)/5_2_eco_grt.odb
  log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_2_eco_grt.sdc
  utl::error FLW 985 "ECO stopped after global routing (ECO_SKIP_DETAILED_ROUTE), no 5_2_route.odb written"
}

# Detailed routing, on the route's own thread count
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt

# With nothing changed there is nothing to route
if {$added + $removed + $resized - $swapped + $displaced + $reconnected + $unwired == 0} {
  summary "ECO changed nothing; the router's database stands" [timing_figures] [clock_gap]
  return
}

memory_note "before the ECO's detailed routing"

# A pin that the ECO's new neighbours leave without an access point stops the router (DRT-1231),
# also on nets that were not touched. Their wires are removed and the router runs again.
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  set failed [catch {tee -variable route_log [list detailed_route {*}$route_args]} message]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || ![string match *DRT-1231* $message] || ![llength $pins]} {
    error $message
  }
  foreach {line pin_name} $pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
    odb::dbWire_destroy [[$iterm getNet] getWire]
    utl::report "Wire removed from [[$iterm getNet] getName] for $pin_name"
  }
}

memory_note "after the ECO's detailed routing"

if {![design_is_routed]} {
  error "Design has unrouted nets after the ECO's detailed routing"
}

global_connect

# Router violations left, from the router's last count
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
  error "The ECO's detailed routing reported no violation count"
}
set violations [lindex $counts end]
if {$violations} {
  utl::warn FLW 986 "$violations router violations remain after the ECO's detailed routing"
}

log_cmd write_db $::env(RESULTS_DIR)/5_2_eco_routed.odb
extract $::env(RESULTS_DIR)/5_2_eco_after.spef $::env(RESULTS_DIR)/5_2_eco_routed.odb
file delete $::env(RESULTS_DIR)/5_2_eco_routed.odb
set gap [clock_gap]
summary "ECO after detailed routing (extracted), $violations router violations" [timing_figures] $gap
if {abs($gap) > $gap_limit} {
  utl::warn FLW 984 [format "clk_axi ends %+.1f ps from clk on the routed wires" $gap]
}
# The route stage writes 5_2_route.odb after this hook; the fill stage follows.
