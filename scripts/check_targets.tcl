# Plankton-DIR target check

source flow/setup.tcl
set database [expr {[info exists ::env(TARGETS_DB)] ? $::env(TARGETS_DB) : "$result_dir/final.odb"}]
set floorplan_database [expr {[info exists ::env(TARGETS_FLOORPLAN_DB)] ? $::env(TARGETS_FLOORPLAN_DB) \
  : "[file dirname $database]/floorplan.odb"}]
source scripts/check_results.tcl

# Give the closing line and the exit status
proc finish {} {
  puts "$::passes passed, $::failures failed"
  exit [expr {$::failures > 0 || $::passes == 0}]
}

# Tell whether a master is a physical cell without logic
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
    || [string match DECAP* [$master getName]]}]
}

# Sum the placed area of a block's logic cells and macros, in um2
proc logic_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

foreach file [list $database $floorplan_database] {
  if {![file exists $file]} {
    puts "FAIL  database: no $file"
    incr failures
    finish
  }
}
puts "Targets: $database"
read_db $database
set block [ord::get_db_block]

# Count SLVT cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr cells
  if {[string match $slvt_cells [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  judge slvt_share 0 "no logic cells in $database"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  judge slvt_share [expr {$share <= 35.0}] [format "%d of %d cells SLVT, %.1f%% (at most 35%%)" $slvt $cells $share]
}

# Measure the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {$die_height <= 0 || [microns [$core dx]] <= 0} {
  judge aspect_ratio 0 "no die or core area in $database"
} else {
  set ratio [expr {$die_width / $die_height}]
  judge aspect_ratio [expr {abs($ratio - 1.4) <= 0.05}] \
    [format "die %.3f x %.3f um, %.3f:1 (1.4 within 0.05)" $die_width $die_height $ratio]
}

# Measure the starting utilization on the floorplan database, with the spare pool
# The floorplan holds the synthesized netlist in its final core, so it gives the utilization
# before scan, the clock tree and timing repair add cells. The spare pool goes in after global
# placement, so its area is taken from this database and added.
set pool_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set pool_area [expr {$pool_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_database
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [$floorplan_block getCoreArea]
set floorplan_core_area [expr {[microns [$floorplan_core dx]] * [microns [$floorplan_core dy]]}]
if {$floorplan_core_area <= 0} {
  judge starting_utilization 0 "no core area in $floorplan_database"
} else {
  set starting [expr {100.0 * ([logic_area $floorplan_block] + $pool_area) / $floorplan_core_area}]
  judge starting_utilization [expr {abs($starting - 52.0) <= 1.0}] \
    [format "%.1f%% of the core at the floorplan with %.1f um2 of spares (52 within 1)" $starting $pool_area]
}
set utilization [expr {100.0 * [logic_area $block] / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "Targets: %.1f%% of the core in this database" $utilization]
odb::dbDatabase_destroy $floorplan_db

# Find the clock tree
# The clock port's own net drives only the first trunk buffer once the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set direct_sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    incr direct_sinks
  }
}
if {$direct_sinks > 0} {
  judge clock_skew 0 "no clock tree, clk drives $direct_sinks sinks directly"
  judge clock_insertion 0 "no clock tree, clk drives $direct_sinks sinks directly"
  finish
}

# Load the slow corner alone with the functional constraints
suppress_message STA 1212
define_corners slow
foreach flavor {LVT RVT SLVT} {
  foreach file [cell_libraries $flavor SS] {
    read_liberty -corner slow $file
  }
}
foreach file $macro_libs {
  read_liberty -corner slow $file
}
set ::clock_tree_built 1
read_constraints constraints/plankton_dir_func.sdc
set_parasitics
set period [get_property [get_clocks clk] period]
if {abs($period - $clock_period) > 0.01} {
  judge time_unit 0 "clk period reads $period, expected $clock_period ps"
  finish
}

# Estimate or extract parasitics as the flow does at this stage
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
report_worst_slack -max > /dev/null

# Read the rising-edge arrival at every sink of clk
# Flops and SRAMs are sinks, clock gates are part of the tree. Every arrival is late, at the
# slow corner with the 5% derate, so the skew is the spread of like figures.
set latest ""
set earliest ""
set unread {}
set sink_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[string match ICG* [$master getName]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || !($arrival >= 0.0 && $arrival < $period)} {
    lappend unread [get_full_name $pin]
    continue
  }
  incr sink_count
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
if {[llength $unread] > 0 || $sink_count == 0} {
  set detail "[llength $unread] sinks without an arrival (first: [lindex $unread 0]), $sink_count read"
  judge clock_skew 0 $detail
  judge clock_insertion 0 $detail
  finish
}
lassign $latest late_arrival late_sink
lassign $earliest early_arrival early_sink
set skew [expr {$late_arrival - $early_arrival}]
judge clock_skew [expr {$skew <= 80.0}] [format "%.1f ps over %d sinks, %s at %.1f to %s at %.1f (at most 80, %s)" \
  $skew $sink_count $early_sink $early_arrival $late_sink $late_arrival $parasitics]
judge clock_insertion [expr {$late_arrival <= 350.0}] [format "%.1f ps to %s (at most 350, %s)" \
  $late_arrival $late_sink $parasitics]

finish
