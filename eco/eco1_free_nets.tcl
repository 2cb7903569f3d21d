# ECO 1: what the router must be free to change, sourced by eco/eco1_route.tcl before routing
#
# The router keeps every net that has wires and reroutes only the nets without (its first three
# passes). Kept wires stopped or held up the first routed runs (run record eco1):
# - Pin access is computed again in every router session. A pin with an M2 shape (the scan
#   flops' SE) can be reached by a kept wire anywhere along that shape, not only at an access
#   point, and the router stopped with DRT-1231 where such a wire lay in a routing window without
#   the pin's access point (two SE pins, third pass of try 7). Those nets lose their wires here
#   and get guides made from them, so that the router's first passes route them again along their
#   old course, to access points of this session.
# - The router holds the kept wires of a net with the clock tree's double-spacing rule to that
#   rule against the supply rails, where release 1.0's wires keep the layers' own spacing: 319 M1
#   and about 475 M2 spacing markers stayed through every pass of try 8. The rule is a routing
#   preference, not a rule of the kit; a net that keeps its wires loses it here, and a net that
#   is routed again keeps it.
# - Kept M1 and M2 wires over or next to a new or resized cell crowd that cell's pins: without
#   this rule (try 9) the router kept 173 markers, every one within 0.5 um of such a cell, from
#   its fifth pass on; with it (try 8) 17 were left besides the rail markers after four passes.
#   Those nets lose their wires too, with guides made from them.
# Needs: block (eco1_route.tcl); ECO_START_ODB (release 1.0's routed database).

if {[info commands env_or] eq ""} {
  proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
    return $default
  }
}

# New and resized cells: against release 1.0's database, read into a second database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_ODB)
set start_masters [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $start_db
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  }
}
unset start_masters
utl::report "Cells new or resized against release 1.0: [llength $changed_cells]"
if {![llength $changed_cells]} {
  utl::error FLW 964 "No new or resized cell found against $::env(ECO_START_ODB)"
}


# M2 shapes of the cells' scan enable pins (SE, the pins that stopped the router), by master and
# pin, in the master's own coordinates. Taken over every pin with an M2 shape (D and SI of the scan
# flops, XOR, full adders and more), the rule freed 14,455 nets, too many for one router call.
set m2 [[ord::get_db_tech] findLayer M2]
set m2_terms [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq $m2 && [$mterm getName] eq "SE"} {
            dict lappend m2_terms "[$master getName]/[$mterm getName]" \
              [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
          }
        }
      }
    }
  }
}
utl::report "Scan enable pins with an M2 shape: [dict size $m2_terms]"
# A pin's M2 shapes in block coordinates
proc m2_pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::m2_terms $key]} {
    return {}
  }
  set box [$inst getBBox]
  set ox [$box xMin]
  set oy [$box yMin]
  set w [$master getWidth]
  set h [$master getHeight]
  set boxes {}
  foreach rect [dict get $::m2_terms $key] {
    lassign $rect x0 y0 x1 y1
    switch [$inst getOrient] {
      R0 { lappend boxes [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
      MX { lappend boxes [list [expr {$ox + $x0}] [expr {$oy + $h - $y1}] [expr {$ox + $x1}] [expr {$oy + $h - $y0}]] }
      MY { lappend boxes [list [expr {$ox + $w - $x1}] [expr {$oy + $y0}] [expr {$ox + $w - $x0}] [expr {$oy + $y1}]] }
      R180 { lappend boxes [list [expr {$ox + $w - $x1}] [expr {$oy + $h - $y1}] [expr {$ox + $w - $x0}] [expr {$oy + $h - $y0}]] }
      default { utl::error FLW 966 "Orientation [$inst getOrient] of [$inst getName] not handled" }
    }
  }
  return $boxes
}

# Kept wires on M1 and M2, and vias landing on them, over a new or resized cell or within the
# margin beside it
set margin [expr {int([env_or ECO_FREE_MARGIN 0.108] * [$block getDbUnitsPerMicron])}]
set bucket_size 5000
set buckets [dict create]
foreach inst $changed_cells {
  set box [$inst getBBox]
  set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set bx [expr {[lindex $rect 0] / $bucket_size}]} {$bx <= [lindex $rect 2] / $bucket_size} {incr bx} {
    for {set by [expr {[lindex $rect 1] / $bucket_size}]} {$by <= [lindex $rect 3] / $bucket_size} {incr by} {
      dict lappend buckets "$bx,$by" $rect
    }
  }
}
proc near_changed_cell {x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $::bucket_size}]} {$bx <= $x1 / $::bucket_size} {incr bx} {
    for {set by [expr {$y0 / $::bucket_size}]} {$by <= $y1 / $::bucket_size} {incr by} {
      if {![dict exists $::buckets "$bx,$by"]} continue
      foreach rect [dict get $::buckets "$bx,$by"] {
        lassign $rect rx0 ry0 rx1 ry1
        if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
          return 1
        }
      }
    }
  }
  return 0
}
# Each shape of a wire as {layer other_layer xmin ymin xmax ymax kind}; a via gives one for each layer
proc wire_shapes {wire} {
  set shapes {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        lappend shapes [list $bottom $top {*}$box via] [list $top $bottom {*}$box via]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list $layer $layer {*}$box segment]
      }
    }
  }
  return $shapes
}
set free [dict create]
# Nets whose pins the router named in DRT-1231 on this database (run record eco1, try 7)
foreach net_name {net17645 net18064} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 967 "Net $net_name, named by the router, is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    dict set free $net_name named
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes {*}[m2_pin_boxes $iterm]
  }
  if {![llength $pin_boxes]} continue
  set shapes [wire_shapes $wire]
  # A kept M2 wire segment on a pin's M2 shape
  foreach iterm [list 1] {
    foreach pin_box $pin_boxes {
      lassign $pin_box px0 py0 px1 py1
      foreach shape $shapes {
        lassign $shape layer other x0 y0 x1 y1 kind
        if {$kind eq "segment" && $layer eq $m2 && $x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
          dict set free [$net getName] m2_pin
          break
        }
      }
      if {[dict exists $free [$net getName]]} break
    }
    if {[dict exists $free [$net getName]]} break
  }
}
set low_layers [list [[ord::get_db_tech] findLayer M1] [[ord::get_db_tech] findLayer M2]]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [wire_shapes $wire]
  set bx0 2147483647
  set by0 2147483647
  set bx1 -2147483647
  set by1 -2147483647
  foreach shape $shapes {
    lassign $shape layer other x0 y0 x1 y1
    set bx0 [expr {min($bx0, $x0)}]
    set by0 [expr {min($by0, $y0)}]
    set bx1 [expr {max($bx1, $x1)}]
    set by1 [expr {max($by1, $y1)}]
  }
  if {![near_changed_cell $bx0 $by0 $bx1 $by1]} continue
  foreach shape $shapes {
    lassign $shape layer other x0 y0 x1 y1
    if {$layer ni $low_layers} continue
    if {[near_changed_cell $x0 $y0 $x1 $y1]} {
      dict set free [$net getName] near
      break
    }
  }
}
set by_m2_pin 0
set by_name 0
set by_nearness 0
dict for {name reason} $free {
  switch $reason {
    m2_pin { incr by_m2_pin }
    named { incr by_name }
    near { incr by_nearness }
  }
}
set line "Kept wires: $by_name nets named by the router; $by_m2_pin nets with an M2 segment on a scan enable pin's M2 shape; $by_nearness more nets have M1 or M2 wires within [format %.3f [expr {$margin / double([$block getDbUnitsPerMicron])}]] um of a new or resized cell"
utl::report $line
if {[dict size $free] > [env_or ECO_FREE_LIMIT 8000]} {
  utl::error FLW 965 "[dict size $free] nets to free is over the limit of [env_or ECO_FREE_LIMIT 8000]"
}

# Free the nets: guides from their wires, then the wires go
set guides 0
dict for {net_name reason} $free {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  foreach shape [wire_shapes $wire] {
    lassign $shape layer other x0 y0 x1 y1
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $other $rect 0
    incr guides
  }
  odb::dbWire_destroy $wire
}
set line "Wires freed for rerouting along their old course: [dict size $free] nets, $guides guides"
utl::report $line

# The tree's double-spacing rule off the nets that keep their wires
set unruled 0
set ruled 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr unruled
  } else {
    incr ruled
  }
}
set line "Double-spacing rule taken off $unruled nets that keep their wires; kept on $ruled nets routed again"
utl::report $line
