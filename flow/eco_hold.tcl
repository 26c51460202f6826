# Plankton-DIR ECO hold paths at the fast corner alone

source flow/setup.tcl
source flow/flavor.tcl
set_thread_count $flow_threads
set mode $::env(HOLD_MODE)
set target $::env(HOLD_TARGET)

# Load the fast corner alone, as sign-off times it
# Inputs: HOLD_ODB, HOLD_SPEF, HOLD_MODE (func or shift), HOLD_TARGET (ps) and HOLD_PATHS (output).
read_db $::env(HOLD_ODB)
suppress_message STA 1212
suppress_message STA 1111
foreach flavor {LVT RVT SLVT} {
  foreach file [cell_libraries $flavor FF] {
    read_liberty $file
  }
}
foreach file $macro_libs {
  read_liberty $file
}

# Read the parasitics ahead of the constraints
# The port budgets take their reference register (at_mean_arrival) from the clock arrivals at the
# time the constraints are read, over every corner loaded. On trial E6's ECO revision, scan_in[12] to
# u_table.count_q[78]_reg/SI read -0.001 ps of hold in sign-off and in this session, but +9.5 ps in
# the flow's sessions (both corners, constraints first) and -11.8 ps with the constraints read first
# here.
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_constraints constraints/plankton_dir_$mode.sdc

# List each path under the target: endpoint, slack in ps, then its data cells from the end, each with
# its output pin and next slower flavor
set count 0
set channel [open $::env(HOLD_PATHS) w]
foreach path_end [find_timing_paths -path_delay min -slack_max $target \
                    -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set cells {}
  foreach cell [path_cells $path_end] {
    lassign $cell inst pin
    set master [flavor_master $inst -1]
    lappend cells [list [$inst getName] $pin [expr {$master eq "NULL" ? "" : [$master getName]}]]
  }
  puts $channel [list [get_full_name [$path_end pin]] [format %.3f [expr {[$path_end slack] * 1e12}]] $cells]
  incr count
}
close $channel
puts [format "ECO hold: mode %s, worst hold %.3f ps at the fast corner alone, %d paths under %.1f ps" \
  $mode [worst_ps min] $count $target]
