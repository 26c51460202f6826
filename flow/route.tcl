# Plankton-DIR detailed route

source flow/setup.tcl
set_thread_count $flow_threads
read_db $result_dir/grt.odb

# Rounds of the router (flow/setup.tcl)
# A run stopped with markers left writes its database all the same and reports the count.
set iterations [route_iterations]

# Route
# Signals stay on M1 to M7, where M1 serves pin access.
set_routing_layers -signal [join $signal_layers -] -clock M6-[lindex $signal_layers end]
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $flow_dir/route_maze.log \
  -save_guide_updates -droute_end_iter $iterations -verbose 1

# Count the markers left, by layer and rule
# Markers left do not stop the flow: sign-off's routing and DRC checks judge them.
set channel [open $report_dir/route_drc.rpt]
set counts [dict create]
set markers 0
set rule ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*violation type:\s*(.*)$} $line -> rule]} {
    incr markers
  } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
    dict incr counts "$layer $rule"
  }
}
close $channel
check_antennas -report_file $report_dir/route_antennas.rpt
puts "Detailed route: $markers markers left after at most $iterations rounds"
set channel [open $report_dir/route_markers.rpt w]
puts $channel "$markers markers left after at most $iterations rounds"
foreach {kind count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
  puts $channel [format "%6d %s" $count $kind]
}
close $channel

source flow/spares.tcl
check_spare_pool route
write_db $result_dir/route.odb
