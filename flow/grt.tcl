# Plankton-DIR global route

source flow/setup.tcl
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
estimate_parasitics -global_routing
file delete $report_dir/grt_wns.rpt
report_slack $report_dir/grt_wns.rpt "before timing repair"

# Repair with global routes
repair_design
repair_timing -setup -setup_margin [flow_setting GRT_SETUP_MARGIN 10]
repair_timing -hold -hold_margin 3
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
estimate_parasitics -global_routing
check_constrained
report_slack $report_dir/grt_wns.rpt "after timing repair"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/grt_hold_paths.rpt
report_design_area
report_flavors $report_dir/grt_wns.rpt
puts "Global route: [exec cat $report_dir/grt_wns.rpt]"

write_guides $result_dir/route.guide
write_db $result_dir/grt.odb
