# Static IR drop and the current in single via cuts of the power grid, on the tree-stage database

set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/flow"}]
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "build/kit"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/ir_cuts"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$work/results/asap7/sundew_enc/base/4_cts.odb"}]
file mkdir $out
set_thread_count 2

proc read_text {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# Typical corner
foreach lib [lsort [glob $kit/lib/NLDM/*_{L,R,SL}VT_TT_nldm_2*]] {
  read_liberty $lib
}
read_liberty $kit/lib/fakeram_256x128.lib
read_liberty $kit/lib/fakeregfile_128x64.lib
read_db $odb
read_sdc constraints/sundew_enc_func.sdc
set_propagated_clock [all_clocks]
regexp {TC_VOLTAGE\s*=\s*([0-9.]+)} [read_text $kit/config.mk] -> supply

# Layer resistance
# The kit's RC set-up stops at M7, and analyze_power_grid stops on a layer without resistance
# (PSM-0021), so M8 and M9 take the extraction rules' value. The rules give it at 40 nm, the
# layers' LEF width, which is the width the analysis turns it into a sheet resistance with.
source $kit/setRC.tcl
set rules [read_text $kit/rcx_patterns.rules]
foreach layer {8 9} {
  regexp "Metal $layer RESOVER 0\\s+DIST count \\d+ width \\S+\\s+\\S+ \\S+ \\S+ (\\S+)" $rules -> resistance
  set_layer_rc -layer M$layer -resistance $resistance
  utl::report "M$layer resistance [format %.4f [expr {$resistance * 1e3}]] ohm/um at 40 nm"
}
estimate_parasitics -placement

# Cell power
set limits [read_text signoff/sundew_enc.limits.toml]
set macro_mw [dict create]
foreach {- master value} [regexp -all -inline {macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
  dict set macro_mw $master $value
}
regexp {ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct
# Bench workload of sign-off's power check on route-b's final netlist, macros included
set workload_mw [expr {[info exists ::env(WORKLOAD_MW)] ? $::env(WORKLOAD_MW) : 50.3}]

set_power_activity -input -activity 0.01
report_power
set scene [sta::cmd_scene]
set cells {}
set sta_mw 0.0
set macros_mw 0.0
set clock_mw 0.0
set clock_count 0
# A cell that drives a clock net switches every cycle whatever the workload, so it keeps OpenSTA's
# figure and only the other cells are scaled. Scaled with the rest, the clock leaves beside the
# SRAMs showed little of the drop that sign-off found there. SCALE_CLOCK=1 scales them too.
set scale_clock [expr {[info exists ::env(SCALE_CLOCK)] && $::env(SCALE_CLOCK)}]
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst $scene] 3]
  set master [get_property $inst ref_name]
  set db_inst [sta::sta_to_db_inst $inst]
  set clock_cell 0
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {[dict exists $macro_mw $master]} {
    psm::set_inst_power $db_inst $scene [expr {[dict get $macro_mw $master] * 1e-3 - $power}]
    set macros_mw [expr {$macros_mw + [dict get $macro_mw $master]}]
  } elseif {$clock_cell && !$scale_clock} {
    set clock_mw [expr {$clock_mw + $power * 1e3}]
    incr clock_count
  } else {
    lappend cells $db_inst $power
    set sta_mw [expr {$sta_mw + $power * 1e3}]
  }
}
utl::report [format "Clock cells kept at OpenSTA's power: %d, %.2f mW" $clock_count $clock_mw]

# Static drop is linear in the currents, so the cells are scaled to the workload. The analysis
# adds a power given by hand to the cell's own, so each cell gets the difference. Its report's
# total power then counts only the differences and the macro top-ups, and is not the load.
set scale [expr {($workload_mw - $macros_mw - $clock_mw) / $sta_mw}]
foreach {inst power} $cells {
  psm::set_inst_power $inst $scene [expr {($scale - 1.0) * $power}]
}
utl::report [format "Load: cells %.2f mW from OpenSTA, scaled by %.4f to %.2f mW, clock cells %.2f mW, macros %.2f mW, %.2f mW in all" \
  $sta_mw $scale [expr {$sta_mw * $scale}] $clock_mw $macros_mw [expr {$sta_mw * $scale + $clock_mw + $macros_mw}]]

# Bump sites
# Each site of the sign-off configuration is a square as wide as the M9 strap it sits on.
set config [read_text signoff/sundew_enc.toml]
set site 1.6
foreach {net volts} [list VDD $supply VSS 0] {
  regexp "sources\\.$net = (\[^\n\]*)" $config -> sources
  set channel [open $out/$net.vsrc w]
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $sources] {
    if {$layer ne "M9"} {
      utl::error FLW 970 "Bump site of $net on $layer, not on M9"
    }
    puts $channel "$x,$y,$site,$volts"
  }
  close $channel
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Analysis
set_debug_level PSM resistance 1
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -enable_em -em_outfile $out/$net.em.csv \
    -voltage_file $out/$net.voltage.csv
  write_pg_spice -net $net -vsrc $out/$net.vsrc $out/$net.sp
}

# Cut sizes and resistance
# The kit's RC set-up gives a via's resistance per cut in kilohms.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set rc [read_text $kit/setRC.tcl]
foreach level {1 2 3 4 5 6 7 8} {
  set via [$tech findVia VIA$level[expr {$level + 1}]]
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      dict set cut_nm V$level [list [expr {[$box getDX] * 1000 / $dbu}] [expr {[$box getDY] * 1000 / $dbu}]]
    }
  }
  regexp "\\-via V$level -resistance (\\S+)" $rc -> resistance
  dict set cut_ohm V$level [expr {$resistance * 1e3}]
}

# Macro outlines and mesh straps
# The 1.6 um M8 straps of the mesh are the only M8 shapes of that height; pdngen's own M8 straps
# lie inside them.
set macros {}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macro_names [$inst getName]
  }
}
foreach net {VDD VSS} {
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getDY] == round(1.6 * $dbu)} {
        lappend rows [list [$box yMin] [$box yMax]]
      }
    }
  }
  dict set mesh_rows $net [lsort -unique $rows]
}

# SRAM M5 straps, 0.12 um wide. The rail end stacks also step to M9 straps over the macros, so a
# cut inside a macro is an SRAM cut only where it stands on one of these.
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] == round(0.12 * $dbu)} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set sram_straps $net $straps
}

proc on_sram_strap {net x y} {
  foreach box [dict get $::sram_straps $net] {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc inside_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc on_mesh {net y} {
  foreach row [dict get $::mesh_rows $net] {
    if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} {
      return 1
    }
  }
  return 0
}

# Current per cut
# The analysis merges nearby nodes of a shape, and vias whose nodes merge become one resistor of
# several cuts. The EM file gives the resistor's current only, so the cut count comes from the
# resistor's value in the SPICE deck of the same network.
set report [open $out/ir_cuts.rpt w]
foreach net {VDD VSS} {
  set resistors [dict create]
  set load 0.0
  set channel [open $out/$net.sp]
  while {[gets $channel line] >= 0} {
    if {[string match I* $line]} {
      set load [expr {$load + [lindex $line end]}]
    }
    if {![string match R* $line]} continue
    lassign $line - node0 node1 value
    lassign [split $node0 _] - layer0 x0 y0
    lassign [split $node1 _] - layer1 x1 y1
    if {$layer0 eq $layer1} continue
    dict set resistors "$layer0 $x0 $y0 $layer1 $x1 $y1" [string range $value 2 end]
  }
  close $channel
  set line [format "%s load in the SPICE deck %.2f mA, %.2f mW at %.2f V" $net [expr {$load * 1e3}] \
    [expr {$load * $supply * 1e3}] $supply]
  utl::report $line
  puts $report $line

  set worst [dict create]
  set count [dict create]
  set total [dict create]
  set channel [open $out/$net.em.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {$layer0 eq $layer1} continue
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set key "$layer0 $x0 $y0 $layer1 [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]"
    set cut V[string range $layer0 1 end]
    set cuts [expr {round([dict get $cut_ohm $cut] / [dict get $resistors $key])}]
    if {$cut eq "V8"} {
      set group [expr {[on_mesh $net $y0] ? "mesh" : "rail"}]
    } elseif {$cut in {V5 V6 V7} && [inside_macro $x0 $y0]} {
      set group [expr {[on_sram_strap $net $x0 $y0] ? "sram" : "rail"}]
    } elseif {[inside_macro $x0 $y0]} {
      set group other
    } else {
      set group [expr {$cut eq "V1" ? "other" : "rail"}]
    }
    set per_cut [expr {abs($current) / $cuts}]
    if {![dict exists $count "$group $cut"]} {
      dict set count "$group $cut" 0
      dict set total "$group $cut" 0.0
    }
    dict incr count "$group $cut" $cuts
    dict set total "$group $cut" [expr {[dict get $total "$group $cut"] + abs($current)}]
    if {![dict exists $worst "$group $cut"] || $per_cut > [lindex [dict get $worst "$group $cut"] 0]} {
      dict set worst "$group $cut" [list $per_cut $cuts [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    }
  }
  close $channel

  foreach key [lsort [dict keys $worst]] {
    lassign $key group cut
    lassign [dict get $worst $key] per_cut cuts x y
    lassign [dict get $cut_nm $cut] width length
    set density [expr {$per_cut / ($width * $length * 1e-14) / 1e6}]
    set mean [expr {[dict get $total $key] / [dict get $count $key] * 1e6}]
    set line [format "%s %-5s %s %6d cuts, mean %6.2f uA, largest %7.2f uA a cut (%d in its resistor) at (%.3f, %.3f), %5.2f MA/cm2 in %dx%d nm" \
      $net $group $cut [dict get $count $key] $mean [expr {$per_cut * 1e6}] $cuts $x $y $density $width $length]
    utl::report $line
    puts $report $line
  }

  # Worst pins, cells and macros
  set channel [open $out/$net.voltage.csv]
  gets $channel
  set worst_pin [dict create cell {0 - - -} macro {0 - - -}]
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set kind [expr {$inst in $macro_names ? "macro" : "cell"}]
    if {$drop > [lindex [dict get $worst_pin $kind] 0]} {
      dict set worst_pin $kind [list $drop $inst $x $y]
    }
  }
  close $channel
  foreach kind {cell macro} {
    lassign [dict get $worst_pin $kind] drop inst x y
    set line [format "%s worst %s pin drop %.2f mV (%.2f%% of %.2f V, limit %s%%) at %s (%s, %s)" \
      $net $kind [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $supply $limit_pct $inst $x $y]
    utl::report $line
    puts $report $line
  }
}
close $report
