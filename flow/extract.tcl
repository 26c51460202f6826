# Plankton-DIR extraction of a routed database, in a session of its own
# Extraction rewrites the wires that it reads and drops the detailed router's patches (run K2: 12
# M2 shapes missing from the GDS), so a session that goes on to write a database takes its
# parasitics from this script's SPEF and never extracts itself first.

source flow/setup.tcl
set_thread_count $flow_threads
foreach name {EXTRACT_ODB EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Extract: $::env(EXTRACT_ODB) to $::env(EXTRACT_SPEF)"
