# Plankton-DIR timing repair on the routed database
#
# Extracts the routed wires, reads each corner's parasitics on its own, and repairs what setup and
# hold misses remain. Changed cells are legalized with the others locked, their nets lose their
# wires, and the router mends them incrementally. With nothing to repair the routed database is
# written unchanged.

source flow/setup.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
open_stage $result_dir/route.odb
unset_dont_use $slvt_cells
set block [ord::get_db_block]

# Extract and read each corner's parasitics
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_slack {file heading} {
  set channel [open $file a]
  puts $channel $heading
  close $channel
  report_worst_slack -max >> $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
}

set report $report_dir/route_eco_wns.rpt
file delete $report
extract_routed $result_dir/route_eco_before.spef
report_slack $report "extracted, before repair"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_eco_paths_before.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_eco_hold_paths_before.rpt

# Repair only if something misses, with a small margin for the reroute
# The timer's own figures are in seconds
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "Route ECO: setup %.1f ps, hold %.1f ps before repair" $setup $hold]
if {$setup < 3.0 || $hold < 3.0} {
  # Remember every instance and its place, and each net's pins
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # The router follows the nets that the repair changes from here on
  set_global_routing_resources
  global_route -start_incremental

  repair_timing -setup -setup_margin 5 -skip_pin_swap
  repair_timing -hold -hold_margin 5

  # Legalize the new and resized cells with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    error "placement is not legal after the repair: $message"
  }

  # Strip the wires of every net on a new, resized or moved cell
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Route ECO: $changed cells new, resized or moved, [dict size $touched] nets rerouted"

  # Route the touched nets again
  global_route -end_incremental
  set iterations [route_iterations]
  detailed_route -output_drc $report_dir/route_eco_drc.rpt -droute_end_iter $iterations -verbose 1
  set channel [open $report_dir/route_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "Route ECO: $markers markers left"
  # Markers left do not stop the flow, as in the route stage: sign-off's routing and DRC checks
  # judge them, and the count is kept for the run record.
  set channel [open $report_dir/route_eco_markers.rpt w]
  puts $channel "$markers markers left after at most $iterations rounds"
  close $channel

  extract_routed $result_dir/route_eco.spef
  report_slack $report "extracted, after repair"
}

check_constrained
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_eco_hold_paths.rpt
report_design_area
puts "Route ECO: [exec cat $report]"

write_db $result_dir/route_eco.odb
