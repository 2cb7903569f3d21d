# DEF for the layout picture: placed cells, macros, M9 straps and routing blockages of one database
set odb $::env(IMAGE_ODB)
set def $::env(IMAGE_DEF)

read_db $odb
set block [ord::get_db_block]

# The removals below stay in memory, since the database is never written back.

# Fill and taps
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# Signal nets and every supply shape but the M9 straps
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
    continue
  }
  foreach swire [$net getSWires] {
    set kept 0
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        odb::dbSBox_destroy $box
      } else {
        incr kept
      }
    }
    if {!$kept} {
      odb::dbSWire_destroy $swire
    }
  }
}

file mkdir [file dirname $def]
write_def $def
utl::report "$odb: [llength [$block getInsts]] instances ($removed fill and tap cells left out) in $def"
