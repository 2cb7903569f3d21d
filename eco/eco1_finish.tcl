# ECO 1: timing on extracted wires after routing, fill cells, the route stage's database of eco1
# ECO_ROUTED_ODB  routed ECO database; ECO_OUT_ODB  5_route.odb of the variant; ECO_SPEF  extraction
# Violations left here go to the final stage's threshold swaps, which change no wire
# (flow/final_eco.tcl); a repair that needs new cells would need another incremental route.
foreach name {ECO_ROUTED_ODB ECO_OUT_ODB ECO_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: eco/eco1_finish.tcl needs $name"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTED_ODB)
set block [ord::get_db_block]

# Extraction of the routed database in a session of its own (flow/extract.tcl)
set ::env(EXTRACT_ODB) $::env(ECO_ROUTED_ODB)
set ::env(EXTRACT_SPEF) $::env(ECO_SPEF)
file delete $::env(ECO_SPEF)
if {[catch {exec openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl >& $::env(LOG_DIR)/eco1_extract.log} message]} {
  utl::error FLW 964 "Extraction failed ($message); see $::env(LOG_DIR)/eco1_extract.log"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
proc annotate {} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(ECO_SPEF)
  }
}
annotate
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
annotate

set lines {}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    lappend lines [format "%s %s %.1f ps" $corner $check [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
  }
}
set summary "After routing, extracted: [join $lines {, }]; setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min], slew pins [sta::max_slew_violation_count]"
utl::report $summary
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
set report [open $::env(REPORTS_DIR)/eco1_finish.rpt w]
puts $report $summary
close $report
if {[sta::endpoint_violation_count max] || [sta::endpoint_violation_count min]} {
  utl::warn FLW 965 "Timing on the extracted wires has violations, left to the final stage's threshold swaps"
}

# Fill cells back
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT_ODB)
