# Before global routing: trunk rule on the long clock nets, layer adjustments

# Trunk rule
# Clock nets above the leaves longer than 40 um get double spacing at the default width on M5 and
# M6. A rule with spacing alone stopped the global router (GRT-0229, an edge usage of 65535), and
# the rule on all 691 upper nets tripled the overflow, so short upper nets stay on the default.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set width {}
set spacing {}
foreach layer {M2 M3 M4 M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  lappend width $layer [expr {double([$tech_layer getWidth]) / $dbu}]
  set factor [expr {$layer in {M5 M6} ? 2.0 : 1.0}]
  lappend spacing $layer [expr {$factor * [$tech_layer getSpacing] / $dbu}]
}
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width $width -spacing $spacing
}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set leaf 1
      break
    }
  }
  if {$leaf} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < 40 * $dbu} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
utl::report "Trunk rule on $trunks clock nets"

# Layer adjustments
# M5 and M6 carry the clock trunks and M7 has a third of its tracks blocked already, so they
# are derated less than the lower layers.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.05
set_global_routing_layer_adjustment M7 0.0
