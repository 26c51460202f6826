# Plankton-DIR placement

source flow/setup.tcl
source flow/scan.tcl
set_thread_count $flow_threads
open_stage $result_dir/pdn.odb

# Swap flops for their scan twins
swap_scan_flops

# Bind the crossing exceptions to the scan flops
# The swap replaces the flops that the constraints name, which drops their exceptions. At a core
# period that does not divide hclk's, the crossings would then be timed as 1 ps paths, so the
# constraints are read again. At 1250 ps they see a whole period, and the 800 MHz grade's placement
# stays as it was.
if {![periods_aligned]} {
  read_constraints constraints/plankton_dir_func.sdc
}

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]

# Give each constant output its own tie cell
# Synthesis leaves one tie cell for every constant output, so a single net crossed the die to the
# reserved bits' port buffers (slews of 2.2 ns in run S1). Each such port now has a tie cell of its
# own and no buffer, and placement puts the cell beside its pin. The scan outputs keep their
# buffers, which the chains take over after placement.
set block [ord::get_db_block]
set ties 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set source [$driver getInst]
  if {[string match BUF* [[$source getMaster] getName]]} {
    set input_net [[$source findITerm A] getNet]
    if {$input_net eq "NULL" || [$input_net getFirstOutput] eq "NULL"} continue
    set tie [[$input_net getFirstOutput] getInst]
  } else {
    set tie $source
  }
  set tie_master [$tie getMaster]
  if {![string match TIE* [$tie_master getName]]} continue
  $driver disconnect
  if {$source ne $tie} {
    [$source findITerm A] disconnect
    odb::dbInst_destroy $source
  }
  set own [odb::dbInst_create $block $tie_master "tie_[string map {[ _ ] _} [$bterm getName]]"]
  foreach iterm [$own getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      $iterm connect $net
    }
  }
  incr ties
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
puts "Placement: $ties constant outputs given a tie cell each"

# Hold the chain store's logic beside its pin face
# Left free, the chain logic settled 40 to 80 um from the store's west pin face, across the table,
# and global routing had 921 to 1,800 gcells at 90% of their tracks or more (runs P6 to P8). Its
# registers alone in a region (run V4) emptied the region's surroundings. With every cell that the
# netlist traces to the chain store in an 18 um region beside the face, 6 um beyond the macro at
# both ends (run V5), the hot gcells fell to 819 and the wire to 644,157 um. Cells that repair adds
# later join no group.
source flow/units.tcl
set chain_macro ""
foreach inst $macros {
  if {[string match u_chain.* [$inst getName]]} {
    set chain_macro $inst
  }
}
if {$chain_macro eq ""} {
  error "the chain store macro is not in the database"
}
set face [$chain_macro getBBox]
set region [odb::dbRegion_create $block chain_region]
odb::dbBox_create $region [expr {[$face xMin] - [ord::microns_to_dbu 20]}] \
  [expr {[$face yMin] - [ord::microns_to_dbu 6]}] [expr {[$face xMin] - [ord::microns_to_dbu 2]}] \
  [expr {[$face yMax] + [ord::microns_to_dbu 6]}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region chain_group]
set members 0
for {set index 0} {$index < $count} {incr index} {
  if {$unit($index) eq "u_chain"} {
    $group addInst $instance($index)
    incr members
  }
}
if {$members < 1000} {
  error "only $members cells traced to the chain store: the trace has failed"
}
puts "Placement: $members chain store cells held beside its pin face"

# Place globally for timing and routing
# The cells fill about 40% of the free core, and a target density of 0.6 keeps each unit compact.
# At that density without routability (run S1) the table's CAM and the chain logic packed the
# center and the router did not converge there. A lower target of 0.55 (run P6) only spread the
# wires, whose length grew by a tenth, and its routing estimate never reached the placer's default
# target, so nothing was inflated. Here the target is 0.8, so that cells in congested bins are
# inflated.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.8 \
  -density 0.6 -pad_left 1 -pad_right 1

# Place the spare pool where the flow setting asks for it
source flow/spares.tcl
if {[flow_setting SPARE_POOL 0]} {
  place_spare_pool
}

# Stitch the chains by location
stitch_scan_chains
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Legalize
detailed_placement
estimate_parasitics -placement
set channel [open $report_dir/place_wns.rpt w]
puts $channel "before timing repair"
close $channel
report_worst_slack -max >> $report_dir/place_wns.rpt
report_tns -max >> $report_dir/place_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_paths_before_repair.rpt

# Repair setup, with SLVT allowed
# A margin of 20 ps is kept for the clock tree and routing.
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin [flow_setting PLACE_SETUP_MARGIN 20]
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal: $message"
}

# Report timing
# Setup is worst at the slow corner and hold at the fast one.
estimate_parasitics -placement
check_constrained
set channel [open $report_dir/place_wns.rpt a]
puts $channel "after timing repair"
close $channel
report_worst_slack -max >> $report_dir/place_wns.rpt
report_tns -max >> $report_dir/place_wns.rpt
report_worst_slack -min >> $report_dir/place_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.rpt
report_design_area

# Count SLVT cells against the specification's 35%
report_flavors $report_dir/place_wns.rpt
puts "Placed: [exec cat $report_dir/place_wns.rpt]"

check_spare_pool place
write_db $result_dir/place.odb
write_verilog $result_dir/place.v
