# ECO 1: detailed routing of the nets that have guides, in a session of its own
# ECO_GRT_ODB  placed and globally routed ECO database (eco/eco1.tcl); ECO_ROUTED_ODB  result
# ECO_START_ODB  release 1.0's routed database, to tell the new and resized cells
# ECO_PREP_ODB  the database as handed to the router (wires freed, guides made), for inspection
# Nothing but the database is loaded: the editing session's timing views and parasitics took about
# 8 GB, and the router's own memory grows to about 30 GB on this block.
foreach name {ECO_GRT_ODB ECO_ROUTED_ODB ECO_START_ODB ECO_PREP_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: eco/eco1_route.tcl needs $name"
    exit 1
  }
}
proc memory_note {step} {
  set file [open /proc/self/status]
  set status [read $file]
  close $file
  regexp {VmRSS:\s+(\d+)} $status -> resident
  regexp {VmHWM:\s+(\d+)} $status -> peak
  utl::report [format "%s: %.1f GB resident, %.1f GB peak, %s" $step [expr {$resident / 1048576.0}] \
    [expr {$peak / 1048576.0}] [clock format [clock seconds] -format %H:%M:%S]]
}

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_GRT_ODB)
set block [ord::get_db_block]
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr to_route
  }
}
memory_note "Database read, $to_route nets to route"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# Markers are written after every pass, so that a run that stops still shows where they lie
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -drc_report_iter_step 1

source eco/eco1_free_nets.tcl
write_db $::env(ECO_PREP_ODB)
# A last pass, so that the database is written and its markers can be read even if the router
# does not reach zero (try 8 held 800 markers from its fourth pass on and was stopped)
lappend route_args -droute_end_iter [env_or ECO_DRT_END_ITER 20]

set started [clock seconds]
set route_log ""
tee -variable route_log [list detailed_route {*}$route_args]
memory_note [format "Detailed routing done in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
  utl::error FLW 962 "The detailed router reported no violation count"
}
utl::report "Router violations left: [lindex $counts end]"
if {![design_is_routed]} {
  utl::error FLW 963 "Unrouted nets after the ECO's detailed routing"
}
global_connect
write_db $::env(ECO_ROUTED_ODB)
