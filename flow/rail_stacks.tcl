# Rail-to-M9 via stacks, one cut wide
# pdngen sizes every via of an M2-to-M9 stack to the 1.6 um strap above it, so each same-net rail
# crossing blocked about 44 M3 tracks and drew M7 shapes over the layer's 640 nm width limit. Here
# each crossing gets single-cut vias instead, stepping from track to track, and every metal patch
# is on a track and at the layer's minimum area.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Nearest track of a layer to a coordinate
proc nearest_track {layer axis coord} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(double($coord - $origin) / $step)}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {$origin + $index * $step}]
}

# Patch along a layer's direction over two via centres, grown to the layer's minimum area
proc add_patch {layer_name from to extension width} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set min_length [expr {int(ceil([$layer getArea] * $dbu * $dbu / $width))}]
  set low [expr {min($from, $to) - $extension}]
  set high [expr {max($from, $to) + $extension}]
  if {$high - $low < $min_length} {
    set grow [expr {($min_length - ($high - $low) + 1) / 2}]
    set low [expr {$low - $grow}]
    set high [expr {$high + $grow}]
  }
  return [list $low $high]
}

# Grid shapes
# M8 shapes of the other net keep 0.06 um from a stack's M8 patch, and the strap vias of either
# net 0.1 um, so that the patch never meets the M8 straps or their cut arrays.
set rails {}
set straps {}
set m8_shapes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [string match via8_9* [$via getName]]} {
          lappend m8_shapes [list $net_name via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2"} {
        lappend rails [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M9"} {
        lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M8"} {
        lappend m8_shapes [list $net_name wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc m8_clear {m8_shapes net_name x_low x_high y_low y_high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach shape $m8_shapes {
    lassign $shape other kind xa ya xb yb
    if {$kind eq "via"} {
      set gap [expr {round(0.1 * $dbu)}]
    } elseif {$other ne $net_name} {
      set gap [expr {round(0.06 * $dbu)}]
    } else {
      continue
    }
    if {$x_high + $gap > $xa && $x_low - $gap < $xb && $y_high + $gap > $ya && $y_low - $gap < $yb} {
      return 0
    }
  }
  return 1
}

# Nearest track of a layer to a coordinate, within a range, or "" if the range holds none
proc track_within {layer axis coord low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set first [expr {int(ceil(double($low - $origin) / $step))}]
  set last [expr {int(floor(double($high - $origin) / $step))}]
  if {$first > $last} {
    return ""
  }
  set index [expr {max($first, min($last, round(double($coord - $origin) / $step)))}]
  return [expr {$origin + $index * $step}]
}

# One stack from the rail at height y2 up to the M9 strap above x8, which is x7 unless the strap
# stands over a band
proc add_stack {swire net_name x3 x5 x7 y2 strap_y0 strap_y1 m8_shapes {x8 ""}} {
  set tech [ord::get_db_tech]
  if {$x8 eq ""} {
    set x8 $x7
  }
  set y4 [nearest_track M4 y $y2]
  set y6 [nearest_track M6 y $y4]

  # M8 landing on a nearby track clear of the straps, with the V8 cut's M9 enclosure inside the
  # M9 strap: at the top rail it stood 27 nm past the strap's end (M9.L.1 at sign-off, run route-e)
  set y8 ""
  set base [nearest_track M8 y $y6]
  foreach offset {0 -80 80 -160 160} {
    set candidate [expr {$base + $offset}]
    if {$candidate - 20 < $strap_y0 || $candidate + 20 > $strap_y1} continue
    lassign [add_patch M8 $x7 $x8 27 40] low high
    if {[m8_clear $m8_shapes $net_name $low $high [expr {$candidate - 20}] [expr {$candidate + 20}]]} {
      set y8 $candidate
      break
    }
  }
  if {$y8 eq ""} {
    return 0
  }

  odb::dbSBox_create $swire [$tech findVia VIA23] $x3 $y2 STRIPE
  odb::dbSBox_create $swire [$tech findVia VIA34] $x3 $y4 STRIPE
  odb::dbSBox_create $swire [$tech findVia VIA45] $x5 $y4 STRIPE
  odb::dbSBox_create $swire [$tech findVia VIA56] $x5 $y6 STRIPE
  odb::dbSBox_create $swire [$tech findVia VIA67] $x7 $y6 STRIPE
  odb::dbSBox_create $swire [$tech findVia VIA78] $x7 $y8 STRIPE
  odb::dbSBox_create $swire [$tech findVia VIA89] $x8 $y8 STRIPE

  lassign [add_patch M3 $y2 $y4 17 18] low high
  odb::dbSBox_create $swire [$tech findLayer M3] [expr {$x3 - 9}] $low [expr {$x3 + 9}] $high STRIPE
  lassign [add_patch M4 $x3 $x5 23 24] low high
  odb::dbSBox_create $swire [$tech findLayer M4] $low [expr {$y4 - 12}] $high [expr {$y4 + 12}] STRIPE
  lassign [add_patch M5 $y4 $y6 27 24] low high
  odb::dbSBox_create $swire [$tech findLayer M5] [expr {$x5 - 12}] $low [expr {$x5 + 12}] $high STRIPE
  lassign [add_patch M6 $x5 $x7 27 32] low high
  odb::dbSBox_create $swire [$tech findLayer M6] $low [expr {$y6 - 16}] $high [expr {$y6 + 16}] STRIPE
  lassign [add_patch M7 $y6 $y8 27 32] low high
  odb::dbSBox_create $swire [$tech findLayer M7] [expr {$x7 - 16}] $low [expr {$x7 + 16}] $high STRIPE
  lassign [add_patch M8 $x7 $x8 27 40] low high
  odb::dbSBox_create $swire [$tech findLayer M8] $low [expr {$y8 - 20}] $high [expr {$y8 + 20}] STRIPE
  return 1
}

# SRAM M5 straps
set sram_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDX] == round(0.12 * $dbu)} {
        lappend sram_straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Reserved M7 bands, with the 0.2 um that M7 keeps from them
set die [$block getDieArea]
set band_period [expr {round($::env(M7_RESERVE_PERIOD) * $dbu)}]
set band_width [expr {round($::env(M7_RESERVE_WIDTH) * $dbu)}]
set band_start [expr {[$die xMin] + round($::env(M7_RESERVE_OFFSET) * $dbu)}]
set band_clear [expr {round(0.2 * $dbu)}]

# Stacks
set stacks 0
set skipped 0
set end_stacks 0
set ends_left 0
set reach [expr {round(1.0 * $dbu)}]
set strap_margin [expr {round(0.06 * $dbu)}]
set sram_clear [expr {round(0.15 * $dbu)}]
foreach strap $straps {
  lassign $strap net_name strap_x0 strap_y0 strap_x1 strap_y1
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set centre [expr {($strap_x0 + $strap_x1) / 2}]
  set x7 [nearest_track M7 x $centre]
  set x8 $x7

  # Straps over a band
  # The east edge strap stands over the last reserved band. Its stacks keep their M7 on the last
  # free track west of the band, and the M8 landing runs east to the V8 cut under the strap.
  set phase [expr {($x7 - $band_start) % $band_period}]
  if {$phase < $band_width + $band_clear || $phase > $band_period - $band_clear} {
    set band_x0 [expr {$x7 - $phase}]
    if {$phase > $band_period - $band_clear} {
      set band_x0 [expr {$band_x0 + $band_period}]
    }
    set x7 [track_within M7 x [expr {$band_x0 - $band_clear}] \
      [expr {$band_x0 - $band_period + $band_width + $band_clear}] [expr {$band_x0 - $band_clear}]]
    set x8 [nearest_track M9 x $centre]
  }
  set x5 [nearest_track M5 x $x7]
  set x3 [nearest_track M3 x $x5]

  # Three stacks at each crossing of a full-width strap
  # The seven single cuts of one stack are about 80 ohm, the largest share of the static drop at
  # the worst pins, so a wide strap takes two more stacks 0.5 um either side of its centre.
  # Each costs one M3, M5 and M7 track under the strap.
  set columns [list [list $x3 $x5 $x7 $x8]]
  if {$x8 == $x7 && $strap_x1 - $strap_x0 >= round(1.2 * $dbu)} {
    foreach offset {-0.5 0.5} {
      set side [track_within M7 x [expr {$centre + round($offset * $dbu)}] \
        [expr {$strap_x0 + $strap_margin}] [expr {$strap_x1 - $strap_margin}]]
      if {$side eq ""} continue
      set side_m5 [nearest_track M5 x $side]
      lappend columns [list [nearest_track M3 x $side_m5] $side_m5 $side $side]
    }
  }

  foreach rail $rails {
    lassign $rail rail_net rail_x0 rail_y0 rail_x1 rail_y1
    if {$rail_net ne $net_name} continue
    set y2 [expr {($rail_y0 + $rail_y1) / 2}]
    if {$y2 < $strap_y0 || $y2 > $strap_y1} continue

    if {$rail_x0 <= $x3 - 100 && $rail_x1 >= $x7 + 100} {
      foreach column $columns {
        lassign $column column_x3 column_x5 column_x7 column_x8
        if {$rail_x0 > $column_x3 - 100 || $rail_x1 < $column_x7 + 100} continue
        if {[add_stack $swire $net_name $column_x3 $column_x5 $column_x7 $y2 $strap_y0 $strap_y1 $m8_shapes $column_x8]} {
          incr stacks
        } else {
          incr skipped
        }
      }
      continue
    }

    # Rail ends beside a strap
    # A rail in an SRAM channel ends short of the strap centre on one side, and with a stack at
    # the other strap alone it fed the clock leaf buffers beside the macro pins from 10 um away
    # (3.9% static drop in route-g). Such an end gets a stack of its own that steps sideways on
    # M6 to an M7 track under the strap, at most 1 um past the rail end. A strap over a band has
    # no free M7 track under it, so its rail ends get none.
    if {$x8 != $x7} continue
    if {$rail_x1 < $x7 + 100 && $strap_x0 - $rail_x1 <= $reach && $strap_x1 > $rail_x1} {
      set limit [expr {$rail_x1 - 100}]
      set top [track_within M7 x $limit [expr {$strap_x0 + $strap_margin}] [expr {$strap_x1 - $strap_margin}]]
      set low [expr {$rail_x0 + 100}]
      set high $limit
    } elseif {$rail_x0 > $x3 - 100 && $rail_x0 - $strap_x1 <= $reach && $strap_x0 < $rail_x0} {
      set limit [expr {$rail_x0 + 100}]
      set top [track_within M7 x $limit [expr {$strap_x0 + $strap_margin}] [expr {$strap_x1 - $strap_margin}]]
      set low $limit
      set high [expr {$rail_x1 - 100}]
    } else {
      continue
    }
    set middle ""
    set bottom ""
    if {$top ne ""} {
      set middle [track_within M5 x $top $low $high]
    }
    if {$middle ne ""} {
      set bottom [track_within M3 x $middle $low $high]
    }
    if {$bottom eq ""} {
      incr ends_left
      continue
    }

    # An SRAM M5 strap under the M6 step carries stacks at mesh rows that are drawn later, and
    # their M6 landings can come within M6 spacing of the step, on either net, so such an end is
    # left out.
    set step_x0 [expr {min($middle, $top) - 27}]
    set step_x1 [expr {max($middle, $top) + 27}]
    set clear 1
    foreach sram $sram_straps {
      lassign $sram sram_net sx0 sy0 sx1 sy1
      if {$y2 < $sy0 || $y2 > $sy1} continue
      if {$step_x1 + $sram_clear > $sx0 && $step_x0 - $sram_clear < $sx1} {
        set clear 0
        break
      }
    }
    if {$clear && [add_stack $swire $net_name $bottom $middle $top $y2 $strap_y0 $strap_y1 $m8_shapes]} {
      incr end_stacks
    } else {
      incr ends_left
    }
  }
}
utl::report "Rail stacks: $stacks single-cut stacks from M2 to M9, $skipped left out at crossings"
utl::report "Rail stacks: $end_stacks more at rail ends beside a strap, $ends_left rail ends left without one"
