# Parasitic extraction of a written database, in a session of its own, for the ECO (flow/eco.tcl)
# extract_parasitics re-encodes the wires of the database that it reads (odb's orderWires), which
# drops the router's patches, so it runs here on a copy and this session writes no database.
# EXTRACT_ODB: database to extract; EXTRACT_SPEF: SPEF to write; RCX_RULES: extraction rules.
foreach name {EXTRACT_ODB EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: flow/extract.tcl needs $name"
    exit 1
  }
}
if {[catch {
  read_db $::env(EXTRACT_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(EXTRACT_SPEF)
} message]} {
  puts "Error: $message"
  exit 1
}
puts "Extracted $::env(EXTRACT_ODB) into $::env(EXTRACT_SPEF)"
