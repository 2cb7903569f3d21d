# Before global routing: clock nets on the default rule, layer adjustments

# Clock nets on the default rule
# A double-spacing rule on the clock trunks stopped the global router in its first extra
# iteration (GRT-0229, an edge usage of 65535 at a gcell under an M9 strap whose via stacks
# leave it no M5 capacity), with spacing alone on 691 nets and with width and spacing on the
# 353 nets over 40 um. The trunks are routed on the default rule until that is solved.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::report "Default rule on every net ($cleared had another)"

# Layer adjustments
# M5 and M6 carry the clock trunks and M7 has a third of its tracks blocked already, so they
# are derated less than the lower layers.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.05
set_global_routing_layer_adjustment M7 0.0
