# After the clock tree: SRAM clock leaves, port register groups, clk_axi balance, then the port budgets
# again against the built tree, timing repair and legalisation (SKIP_CTS_REPAIR_TIMING)

global macro_clock_pins
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a net, up through buffers, inverters and clock gates
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_port [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [clock_port [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# Net one level above a register's leaf driver, moved up above every clock gate on the way to
# the port, so that a clock pin hung on it is never gated
proc ungated_parent {net} {
  set parent $net
  set level 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $parent
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      set parent $net
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
      if {$level == 0} {
        set parent $net
      }
    } else {
      return $parent
    }
    incr level
  }
}

# Registers that take a macro's read data, through at most eight levels of logic
proc capture_registers {macro} {
  set found {}
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $frontier] && ![llength $found]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          if {![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
          }
          continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# SRAM clock leaves
# Each SRAM clock pin gets a buffer of its own, sized for its 25 fF, on the same ungated net as
# the leaf buffer of the nearest register that captures its read data (through at most eight
# levels of logic), or of the nearest register of its clock where none is found, so the SRAM
# is clocked with the registers that take its data.
set leaf_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  lappend registers [list {*}[$inst getLocation] $clock_pin]
}
set index 0
set header_leaves {}
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set macro [$block findInst $inst_name]
  set pin [$macro findITerm $pin_name]
  set clock [clock_port [$block findNet $net_name]]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set best 0
  set captures [capture_registers $macro]
  set candidates $registers
  if {[llength $captures]} {
    set candidates {}
    foreach inst $captures {
      lappend candidates [list {*}[$inst getLocation] [$inst findITerm CLK]]
    }
  }
  foreach register $candidates {
    lassign $register x y clock_pin
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest ne "" && $distance >= $best} continue
    if {[clock_port [$clock_pin getNet]] ne $clock} continue
    set nearest $clock_pin
    set best $distance
  }
  if {$nearest eq ""} {
    utl::error FLW 972 "No register on $clock near $inst_name/$pin_name"
  }
  set parent [ungated_parent [$nearest getNet]]

  # Into the channel, beside the pin
  set macro_box [$macro getBBox]
  set step [expr {round(1.5 * $dbu)}]
  set x [expr {$pin_x == [$macro_box xMin] ? $pin_x - $step - [$leaf_buffer getWidth] : $pin_x + $step}]
  set buffer [odb::dbInst_create $block $leaf_buffer "sram_clock_leaf_$index"]
  set leaf [odb::dbNet_create $block "sram_clock_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation $x [expr {$pin_y - $pin_y % round(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  utl::report "SRAM clock $inst_name/$pin_name on [$parent getName] ([format %.1f [expr {double($best) / $dbu}]] um to [[$nearest getInst] getName])"
  if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
    lappend header_leaves [list [$buffer getName] $x [expr {$pin_y - $pin_y % round(0.27 * $dbu)}]]
  }
  incr index
}

# Scan chains by clock leaf
source flow/scan_leaf_order.tcl

# The clocks are propagated before the estimate, which leaves out the nets of ideal clocks.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Header-cache clock lead
# A header-cache macro on the ungated net comes out about 100 ps ahead of its read registers at SS,
# which the read side does not need: on rel8's global routing its address pins missed setup by up
# to 69 ps while its read paths kept 141 ps or more. HEADER_SRAM_CLOCK_DELAY buffers ahead of each
# header-cache leaf buffer give part of that lead back to the address side. The macros' input
# hold, 50 ps, still has the rest of the lead and the drivers' clock-to-output.
set header_delay [expr {[info exists ::env(HEADER_SRAM_CLOCK_DELAY)] ? $::env(HEADER_SRAM_CLOCK_DELAY) : 0}]
foreach leaf $header_leaves {
  lassign $leaf name x y
  for {set stage 0} {$stage < $header_delay} {incr stage} {
    insert_buffer -load_pins [get_pins $name/A] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_delay_$stage -net_name ${name}_delay_$stage
  }
}
utl::report "Header-cache SRAM clocks: $header_delay buffers ahead of each leaf buffer"
estimate_parasitics -placement

# Port register groups
# Sign-off holds every register behind a data port to 5% of the period (50 ps) from the block's mean
# clock arrival. A gated subtree can come out of the tree builder well ahead of the rest, as the
# input register's did (about 51 ps early at the slow corner in route-f), so every early group of
# port registers gets a chain of buffers at its root, below its clock gate, until its mean is within
# 10 ps of the block's. A late group can't be mended here and is only reported.
proc port_group_root {net} {
  set leaf $net
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $leaf
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $net
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return $leaf
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Clock arrival of each clk register at the slow corner, from the figures of the SDC's block mean
proc slow_arrivals {} {
  set arrivals [dict create]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all clk] {
    dict set arrivals [get_full_name [$pin instance]] [expr {1e12 * [dict get $corners slow]}]
  }
  return $arrivals
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc group_offsets {groups} {
  set arrivals [slow_arrivals]
  set mean [mean_of [dict values $arrivals]]
  set offsets [dict create]
  dict for {root members} $groups {
    dict set offsets $root [expr {[mean_of [lmap name $members {dict get $arrivals $name}]] - $mean}]
  }
  return $offsets
}

proc delay_group {root count} {
  global port_chain
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $root]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -net $root -buffer_cell BUFx2_ASAP7_75t_L -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_clock_delay_$port_chain -net_name port_clock_delay_$port_chain
    incr port_chain
  }
}

# Registers behind an output port, back through at most eight levels of logic
# get_fanin crashes in a session with two corners, so the netlist is walked instead.
proc driving_registers {port} {
  set found {}
  set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[$master isSequential]} {
          lappend found $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# scan_en and test_mode are constant in the functional mode
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[get_full_name $port] in {clk clk_axi scan_en test_mode}} continue
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set arrivals [slow_arrivals]
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[dict exists $arrivals [get_full_name [$pin instance]]]} {
    lappend registers [sta::sta_to_db_inst [$pin instance]]
  }
}
foreach port $outputs {
  lappend registers {*}[driving_registers [get_full_name $port]]
}

# Registers by the net below their clock gate, or by their leaf where none is gated
# The database escapes the brackets of flattened names and the timer does not.
set groups [dict create]
set seen [dict create]
foreach inst $registers {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $arrivals $name] || [dict exists $seen $name]} continue
  dict set seen $name 1
  set root [port_group_root [[$inst findITerm CLK] getNet]]
  dict lappend groups [$root getName] $name
}
utl::report "Port registers of clk: [dict size $seen] in [dict size $groups] groups"

# A group is mended when its earliest register is over 30 ps ahead, 20 ps inside the bound, because
# extraction moved the gated input registers about 11 ps further ahead than this estimate in route-g.
set mean [mean_of [dict values $arrivals]]
# Groups are chosen again in every round, since a delayed group moves the block mean.
proc early_groups {groups early} {
  set arrivals [slow_arrivals]
  set mean [mean_of [dict values $arrivals]]
  dict for {root members} $groups {
    if {$root ni $early && [tcl::mathfunc::min {*}[lmap name $members {dict get $arrivals $name}]] - $mean < -30} {
      lappend early $root
    }
  }
  return $early
}
set early {}
global port_chain
set port_chain 0
set offsets [group_offsets $groups]
set counts [dict create]
set steps [dict create]
for {set round 0} {$round < 8} {incr round} {
  set added [dict create]
  set early [early_groups $groups $early]
  foreach root $early {
    set offset [dict get $offsets $root]
    if {$offset > -10} continue
    set step [expr {[dict exists $steps $root] ? [dict get $steps $root] : 15.0}]
    set count [expr {max(1, int(0.7 * (-$offset - 5) / $step))}]
    delay_group $root $count
    dict set added $root $count
  }
  if {![dict size $added]} break
  estimate_parasitics -placement
  set left [group_offsets $groups]
  dict for {root count} $added {
    dict incr counts $root $count
    dict set steps $root [expr {max(2.0, ([dict get $left $root] - [dict get $offsets $root]) / $count)}]
  }
  set offsets $left
}
foreach root $early {
  utl::report [format "Port registers on %s: %d, mean %+.1f ps from the block's at the slow corner, %d buffers at the root" \
    $root [llength [dict get $groups $root]] [dict get $offsets $root] [expr {[dict exists $counts $root] ? [dict get $counts $root] : 0}]]
}

set arrivals [slow_arrivals]
set mean [mean_of [dict values $arrivals]]
set worst 0.0
dict for {root members} $groups {
  set register_offsets [lmap name $members {expr {[dict get $arrivals $name] - $mean}}]
  set earliest [tcl::mathfunc::min {*}$register_offsets]
  set latest [tcl::mathfunc::max {*}$register_offsets]
  if {$earliest < -30 || $latest > 30} {
    utl::report [format "Port registers on %s: %d, %+.1f to %+.1f ps from the mean at the slow corner" \
      $root [llength $members] $earliest $latest]
  }
  foreach name $members offset $register_offsets {
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
}
utl::report [format "Port registers of clk at the slow corner: worst %+.1f ps from the mean (%s)" $worst $worst_name]
if {abs($worst) > 30} {
  utl::warn FLW 974 [format "Port register %s is %+.1f ps from the mean clock arrival" $worst_name $worst]
}

# clk_axi balance
# clk_axi has a small tree of its own, about 290 ps earlier than clk's at the slow corner, so a
# chain of buffers at its root makes up the difference to within 10 ps, inside the 20 ps that the
# crossings allow. Each round adds 70% of the buffers that the last round's delay per buffer
# asks for, so the chain approaches the gap from below.
proc clock_gap {} {
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_axi slow]}]
}
proc delay_axi_root {count} {
  global axi_chain
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk_axi]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu - 4.0}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
      -buffer_name clk_axi_delay_$axi_chain -net_name clk_axi_delay_$axi_chain
    incr axi_chain
  }
  estimate_parasitics -placement
}
global axi_chain
set axi_chain 0
set gap [clock_gap]
set step 15.0
for {set round 0} {$round < 8 && $gap > 10} {incr round} {
  set count [expr {max(1, int(0.7 * ($gap - 5) / $step))}]
  delay_axi_root $count
  set left [clock_gap]
  set step [expr {max(2.0, ($gap - $left) / $count)}]
  set gap $left
}
set gap [clock_gap]
utl::report [format "Clock arrival at the slow corner: clk_axi %.1f ps after clk, %d buffers at its root" \
  [expr {-$gap}] $axi_chain]
if {abs($gap) > 20} {
  utl::warn FLW 973 [format "clk and clk_axi arrive %.1f ps apart" $gap]
}

# Port budgets against the built tree
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Clock report before repair
report_clock_skew -setup
report_clock_skew -hold
set worst_slew 0.0
foreach clock_pin [sta::all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $clock_pin slew_max])}]
}
utl::report [format "Worst register clock-pin slew at the slow corner: %.1f ps" $worst_slew]

# Overloaded register clock nets
source flow/clock_split.tcl

# Timing repair, with the SRAM channels open to hold buffers
# SDFH's QN wired straight to the next SI is faster than the hold uncertainty plus the hold time
# at the fast corner, so nearly every scan link needs a delay. The kit's HB delay cells, barred
# with every *xp* cell by the platform, are allowed for it, and the buffer cap goes from 20% of
# the instances, which the first repair reached, to 40%.
source flow/open_channels.tcl
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect
