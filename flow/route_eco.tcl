# Plankton-DIR timing and slew repair on the routed database

source flow/setup.tcl
source flow/routed_edit.tcl
source flow/slew_split.tcl
source flow/flavor.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
open_stage $result_dir/route.odb
unset_dont_use $slvt_cells
set block [ord::get_db_block]
set db [ord::get_db]

set report $report_dir/route_eco_wns.rpt
file delete $report
set spef $result_dir/route_eco_before.spef
read_routed_parasitics $result_dir/route.odb $spef
report_slack $report "extracted, before repair"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_eco_paths_before.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_eco_hold_paths_before.rpt

# Repair slews by splitting the loads of their nets (flow/slew_split.tcl)
set clock_slew_target 50.0
set signal_slew_target 300.0
set split_nets [slew_nets $clock_slew_target $signal_slew_target 0]
puts "Route ECO: [llength $split_nets] nets over their slew targets"
if {[llength $split_nets] > 0} {
  set_global_routing_resources
  global_route -start_incremental
}
set split [split_slew_nets $split_nets $clock_slew_target $signal_slew_target slew_split "Route ECO"]
set edited [dict get $split edited]
set new_insts [dict get $split new_insts]
set split_log [dict get $split log]

# Legalize the new buffers with every other cell locked, and route the edited nets
set markers 0
if {[llength $new_insts] > 0} {
  legalize_new_cells $new_insts "the slew repair"
  global_connect
  set markers [route_edited_nets $edited $report_dir/route_eco_drc.rpt [route_iterations] $result_dir/route_fix.odb]
} else {
  # Nothing to route: the database is written as read, and no extraction has run in this session
  source flow/spares.tcl
  check_spare_pool route_fix
  write_db $result_dir/route_fix.odb
}
set channel [open $report_dir/route_eco_splits.rpt w]
puts $channel "[llength $split_nets] nets split, [llength $new_insts] buffers added, $markers router markers left"
foreach line $split_log {
  puts $channel $line
}
close $channel

# Time the routed repair
if {[llength $new_insts] > 0} {
  set spef $result_dir/route_fix.spef
  read_routed_parasitics $result_dir/route_fix.odb $spef
  report_slack $report "extracted, after the slew repair"
}

# Repair by threshold flavor alone
# A cell's LVT, RVT and SLVT flavors share footprint and pins, so a swap leaves every wire in place
# and needs no rerouting. Setup misses take the next faster flavor and hold misses the next slower
# one, each only on a cell whose other check keeps its guard.
set setup_target 5.0
set hold_target 5.0
set setup_guard 40.0
set hold_guard 15.0
set max_passes 12

# List the misses as sign-off times them
# Each pass lists setup paths at the slow corner alone and hold paths at the fast corner alone,
# parasitics read ahead of the constraints (flow/flavor_paths.tcl), on a copy of the routed
# database that takes every pass's swaps. The guards come from this session and are all read
# before the pass swaps anything. A pass after the last swaps lists the misses once more, and its
# worst figures are the stage's last reading. This session reads the parasitics again each pass,
# because a swapped cell's nets lose theirs in the timer and its slack then reads far off (1,286 ps
# of setup in a trial).
set swaps [dict create setup 0 hold 0]
set work_odb $result_dir/route_swaps.odb
file copy -force $result_dir/route_fix.odb $work_odb
set all_swaps {}
set last_reading {}
for {set pass 1} {$pass <= $max_passes + 1} {incr pass} {
  if {$pass > 1} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
  set lists [dict create]
  set last_reading {}
  foreach {name mode corner target} [list setup func slow $setup_target hold func fast $hold_target \
                                       shift_hold shift fast $hold_target] {
    set list_file $report_dir/route_eco_${name}_$pass.txt
    set log $flow_dir/logs/route_eco_${name}_$pass
    exec env PATHS_ODB=$work_odb PATHS_SPEF=$spef PATHS_MODE=$mode PATHS_CORNER=$corner \
      PATHS_TARGET=$target PATHS_OUT=$list_file \
      openroad -no_init -exit -threads $flow_threads -log $log.log flow/flavor_paths.tcl > $log.out
    set line [exec grep {^Flavor paths:} $log.out]
    lappend last_reading $line
    puts "Route ECO: pass $pass, $line"
    set channel [open $list_file]
    dict set lists $name [lsearch -all -inline -not [split [read -nonewline $channel] "\n"] {}]
    close $channel
  }
  if {$pass > $max_passes} break

  # Speed up every cell of each setup miss that keeps its hold guard
  # SLVT stops at 33% of the cells, inside the specification's 35%.
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    incr cells
    incr slvt [string match $slvt_cells [[$inst getMaster] getName]]
  }
  set chosen [dict create]
  foreach path [dict get $lists setup] {
    foreach cell [lindex $path 2] {
      lassign $cell name pin master
      if {$master eq "" || [dict exists $chosen $name] ||
          [get_property [get_pins $pin] slack_min] < $hold_guard} continue
      if {[string match $slvt_cells $master]} {
        if {100.0 * ($slvt + 1) / $cells > 33.0} continue
        incr slvt
      }
      dict set chosen $name [list $master setup]
    }
  }

  # Slow down the first cell of each hold miss that keeps its setup guard
  foreach path [concat [dict get $lists hold] [dict get $lists shift_hold]] {
    foreach cell [lindex $path 2] {
      lassign $cell name pin master
      if {[dict exists $chosen $name]} break
      if {$master eq "" || [get_property [get_pins $pin] slack_max] < $setup_guard} continue
      dict set chosen $name [list $master hold]
      break
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  set pass_swaps {}
  dict for {name choice} $chosen {
    lassign $choice master kind
    [$block findInst $name] swapMaster [$db findMaster $master]
    dict incr swaps $kind
    lappend pass_swaps [list $name $master]
  }
  apply_swaps $work_odb $pass_swaps
  lappend all_swaps {*}$pass_swaps
  puts "Route ECO: pass $pass, [llength $pass_swaps] cells swapped"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "Route ECO: [dict get $swaps setup] cells swapped faster, [dict get $swaps hold] slower"
report_slack $report "after flavor swaps, both corners in this session"
set channel [open $report a]
puts $channel "after flavor swaps, each corner alone as sign-off times it"
foreach line $last_reading {
  puts $channel $line
}
close $channel
set channel [open $report_dir/route_eco_swaps.rpt w]
puts $channel "[dict get $swaps setup] cells to a faster flavor, [dict get $swaps hold] to a slower one"
close $channel

check_constrained
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_eco_hold_paths.rpt
report_design_area
puts "Route ECO: [exec cat $report]"

# Write the swaps for the routed database
# flow/route_eco_apply.tcl applies the list to the database of the slew repair, written above.
# The passes keep every swap in order, so a cell swapped twice ends at its last master.
set channel [open $result_dir/route_eco_swaps.txt w]
foreach swap $all_swaps {
  puts $channel $swap
}
close $channel
