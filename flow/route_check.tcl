# Plankton-DIR router check of an edited routed database, in a session of its own

source flow/setup.tcl
set_thread_count $flow_threads
foreach name {ROUTE_CHECK_ODB ROUTE_CHECK_BOXES ROUTE_CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(ROUTE_CHECK_ODB)

# Check tile by tile: one box over the edited nets' area took over 16 GB (trial T10)
set report [open $::env(ROUTE_CHECK_REPORT) w]
set count 0
foreach box $::env(ROUTE_CHECK_BOXES) {
  set tile_report $::env(ROUTE_CHECK_REPORT).tile
  file delete $tile_report
  drt::check_drc -box $box -output_file $tile_report
  if {![file exists $tile_report]} {
    error "the router's check wrote no report for $box"
  }
  set channel [open $tile_report]
  puts -nonewline $report [read $channel]
  close $channel
  file delete $tile_report
  incr count
}
close $report
puts "Route check: $count tiles checked"
