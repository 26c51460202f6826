# Plankton-DIR detailed route of a whole edited database again from its guides, in a session of its
# own
# flow/eco.tcl runs it when its routed edit leaves markers. Every signal and clock wire is destroyed
# and the guides are kept, so the router lays every net again with the new cells in place: on run
# B10's ECO database this reached 0 markers in seven rounds (trial T27), where the routed edit had
# left 67 by the router's check after its fourth pass.

source flow/setup.tcl
set_thread_count $flow_threads
foreach name {ROUTE_WHOLE_IN ROUTE_WHOLE_OUT ROUTE_WHOLE_DRC ROUTE_WHOLE_ITERATIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(ROUTE_WHOLE_IN)
set block [ord::get_db_block]

# Destroy the wires; a net that has pins to join and no guide would be left open, so it stops here
set stripped 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
if {$unguided ne ""} {
  error "[llength $unguided] nets have no guide: [lrange $unguided 0 9]"
}
puts "Route whole: $stripped wires destroyed, every net with pins to join has guides"

# Route as the base's route stage does (flow/route.tcl)
set_routing_layers -signal [join $signal_layers -] -clock M6-[lindex $signal_layers end]
detailed_route -output_drc $::env(ROUTE_WHOLE_DRC) -save_guide_updates \
  -droute_end_iter $::env(ROUTE_WHOLE_ITERATIONS) -verbose 1

# Every net with pins to join must have a wire again
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {$open ne ""} {
  error "[llength $open] nets have no wire after detailed routing: [lrange $open 0 9]"
}
set channel [open $::env(ROUTE_WHOLE_DRC)]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "Route whole: $markers markers left after at most $::env(ROUTE_WHOLE_ITERATIONS) rounds"
write_db $::env(ROUTE_WHOLE_OUT)
