# Plankton-DIR fill and final database

source flow/setup.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
open_stage $result_dir/route_eco.odb

# Fill every row
# Only plain fillers go in after routing. The decap cells carry M1 inside them, and signal wires
# that the router had laid on M1 over the empty sites shorted to it (run B2: 2,001 M1 shorts and
# 1,338 M1 spacing markers, all against decap cells). Each gap takes the flavor of its neighbors'
# implant, so the LVT, RVT and SLVT fillers are all offered.
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal after fill: $message"
}

# Write the final views
# They are written ahead of extraction, which drops the router's patches.
source flow/spares.tcl
check_spare_pool final
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog $result_dir/final.v

# Report timing with extracted parasitics
# Each corner reads the SPEF on its own, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $result_dir/final.spef
}
check_constrained
file delete $report_dir/final_wns.rpt
report_slack $report_dir/final_wns.rpt "extracted, both corners"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_hold_paths.rpt
report_design_area
puts "Final: [exec cat $report_dir/final_wns.rpt]"
