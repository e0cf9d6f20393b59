# parasitics of a routed database, written as SPEF for a later session:
# extract_parasitics drops the router's patch wires from the database in
# memory, so a stage that edits and routes again reads the database afresh
# and takes its parasitics from this file
source flow/common.tcl

foreach name {EXTRACT_ODB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    error "extract: $name is not set"
  }
}
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
