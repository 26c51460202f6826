# Plankton-DIR flavor candidates at one corner

source flow/setup.tcl
source flow/flavor.tcl
set_thread_count $flow_threads
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set target $::env(PATHS_TARGET)
if {$corner ni {slow fast}} {
  error "PATHS_CORNER must be slow or fast, not '$corner'"
}
set check [expr {$corner eq "slow" ? "max" : "min"}]

# Load one corner alone, as sign-off times it
# Inputs: PATHS_ODB, PATHS_SPEF, PATHS_MODE (func or shift), PATHS_CORNER (slow for setup, fast for
# hold), PATHS_TARGET (ps) and PATHS_OUT (output).
read_db $::env(PATHS_ODB)
suppress_message STA 1212
suppress_message STA 1111
foreach flavor {LVT RVT SLVT} {
  foreach file [cell_libraries $flavor [dict get {slow SS fast FF} $corner]] {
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
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_constraints constraints/plankton_dir_$mode.sdc 1

# Read the parasitics again, as sign-off does, since the port loads that the constraints set are timed
# wrongly until then
read_spef $::env(PATHS_SPEF)

# List each path under the target: endpoint, slack in ps, then its data cells from the end, each with
# its output pin and next faster (setup) or slower (hold) flavor
set step [expr {$check eq "max" ? 1 : -1}]
set count 0
set channel [open $::env(PATHS_OUT) w]
foreach path_end [find_timing_paths -path_delay $check -slack_max $target \
                    -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set cells {}
  foreach cell [path_cells $path_end] {
    lassign $cell inst pin
    set master [flavor_master $inst $step]
    lappend cells [list [$inst getName] $pin [expr {$master eq "NULL" ? "" : [$master getName]}]]
  }
  puts $channel [list [get_full_name [$path_end pin]] [format %.3f [expr {[$path_end slack] * 1e12}]] $cells]
  incr count
}
close $channel
puts [format "Flavor paths: mode %s, %s corner alone, worst %s %.3f ps, %d paths under %.1f ps" \
  $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] [worst_ps $check] $count $target]
