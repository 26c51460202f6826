# Plankton-DIR global route

source flow/setup.tcl
source flow/slew_split.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
open_stage $result_dir/cts.odb
unset_dont_use $slvt_cells

# Routing layers
# Signals use M1 to M7 and the clock nets above the leaves M6 and M7 only; flow/setup.tcl holds back
# 65% of M2 and M3 for pin access. Two runs that held back a quarter of M4 to M7 as well (with M1
# and without it) had not cleared overflow after 50 and 114 extra rounds.
set_global_routing_resources

# Route
# Ten rounds of rip-up are allowed, and overflow left after them is reported instead of stopping the
# stage, since the detailed router and sign-off judge it. In runs G8 and G10 a hundred rounds ran on
# for phase after phase, taking the wide rule off the table's gated clock nets, while run G7 reached
# zero overflow within ten rounds and a second ten.
pin_access
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# Time with global routes
# The constraints are read again on the routes' estimated arrivals, so that the port budgets take
# their reference register as sign-off takes it, with parasitics read first.
estimate_parasitics -global_routing
read_constraints constraints/plankton_dir_func.sdc
estimate_parasitics -global_routing
file delete $report_dir/grt_wns.rpt
report_slack $report_dir/grt_wns.rpt "before timing repair"

# Repair with global routes
# A grade may give the slew repair a margin (GRT_SLEW_MARGIN, percent of the kit's 320 ps) and
# split clock leaves over a target (GRT_CLOCK_SLEW_TARGET, ps) here, before routing. The split
# comes first, while every cell stands legal, since its new cells are legalized with the rest
# locked. In run N4 the global routes' estimate read 246.6 ps on a net that extraction then read at
# 349.5 ps (1.42 times), while clock leaves read 0.9 to 1.5 times their extracted slew; splitting
# those nets after routing did not converge in the grade's table (N2, N4).
set clock_target [flow_setting GRT_CLOCK_SLEW_TARGET 0]
if {$clock_target > 0} {
  set split_nets [slew_nets $clock_target ""]
  puts "Global route: [llength $split_nets] clock nets over $clock_target ps"
  global_route -start_incremental
  set split [split_slew_nets $split_nets $clock_target "" grt_split "Global route"]
  legalize_new_cells [dict get $split new_insts] "the clock leaf split"
  global_route -end_incremental
  # The edits leave the parasitics of their nets marked stale, which stops repair_design (EST-0104)
  # until an estimate from placement renews them; the global routes' estimate is then taken again.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  set channel [open $report_dir/grt_splits.rpt w]
  puts $channel "[llength $split_nets] clock nets split, [llength [dict get $split new_insts]] buffers added"
  foreach line [dict get $split log] {
    puts $channel $line
  }
  close $channel
  set remaining [slew_nets $clock_target ""]
  puts "Global route: [llength $remaining] clock nets over $clock_target ps after the split"
}
set slew_margin [flow_setting GRT_SLEW_MARGIN 0]
if {$slew_margin > 0} {
  repair_design -slew_margin $slew_margin
} else {
  repair_design
}
repair_timing -setup -setup_margin [flow_setting GRT_SETUP_MARGIN 10]
repair_hold 3 -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal: $message"
}

# Check antennas
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $report_dir/grt_antennas.rpt

# Report timing
report_stage_timing grt -global_routing "Global route"

source flow/spares.tcl
check_spare_pool grt
write_guides $result_dir/route.guide
write_db $result_dir/grt.odb
