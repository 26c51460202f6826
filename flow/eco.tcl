# Plankton-DIR functional ECO on the routed base

source flow/setup.tcl
source flow/routed_edit.tcl
source flow/slew_split.tcl
source flow/flavor.tcl
source flow/macro_reach.tcl
source flow/patch_lookup.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
set base_odb $::env(ECO_BASE_ODB)
set eco_netlist $::env(ECO_NETLIST)
set base_chains $::env(ECO_BASE_CHAINS)
set macro_reach 38.0
puts "ECO: base $base_odb, netlist $eco_netlist"

open_stage $base_odb
set block [ord::get_db_block]

# Take the base's spare pool list, which the ECO leaves whole
source flow/spares.tcl
if {[flow_setting SPARE_POOL 0]} {
  file copy -force [file dirname $base_chains]/spare_pool.txt $report_dir/spare_pool.txt
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_state {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

# Rectify the database's netlist against the ECO netlist
set patch_file $result_dir/eco_patch.tcl
write_verilog $result_dir/eco_base.v
exec python3 flow/eco_netlist.py --flow-home $::env(FLOW_HOME) rectify $result_dir/eco_base.v \
  $eco_netlist $patch_file >@ stdout 2>@ stderr

# Remember every instance, its place, and the cells that already drive nothing
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}
set idle_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend idle_ports [$bterm getName]
  }
}
set idle_before {}
foreach inst [$block getInsts] {
  if {[is_state $inst] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[drives_nothing $inst]} {
    lappend idle_before [$inst getName]
  }
}

# Start the incremental router before the edits
# ECO_SKIP_ROUTE = 1 leaves routing out, for a trial on a database that has no routing yet.
set skip_route [expr {[info exists ::env(ECO_SKIP_ROUTE)] && $::env(ECO_SKIP_ROUTE) eq "1"}]
# The base's own guides are not relied on: a global route of the whole base comes first (run B3's
# base had lost the guides of the nets that its route repair held, and its ECO stopped on a touched
# net without a global route).
if {!$skip_route} {
  set_global_routing_resources
  global_route -congestion_iterations 10 -allow_congestion
  global_route -start_incremental
}

# Resolve a patch net, creating the new ones
set touched [dict create]
set tie_count 0
proc patch_net {reference owner} {
  lassign $reference kind name
  switch $kind {
    const {
      return [tie_net $name $owner]
    }
    db {
      set net [find_net $name]
      if {$net eq "NULL"} {
        set net [port_net $name]
      }
    }
    new {
      set net [find_net $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
    }
    default {
      error "unknown patch net kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "patch net $name is not in the database"
  }
  dict set ::touched [$net getName] $net
  return $net
}

# Give an input port that nothing read before a net of its own
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return NULL
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Give a constant input its own tie cell beside the cell that reads it
proc tie_net {value owner} {
  set cell [expr {$value eq "1'b1" ? $::tie_high : $::tie_low}]
  lassign $cell master_name pin
  set name "eco_tie_[incr ::tie_count]"
  set tie [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  [$tie findITerm $pin] connect $net
  lappend ::tie_owners $tie $owner
  return $net
}

# Read the patch
set flops {}
set cells {}
set moves {}
set channel [open $patch_file]
foreach line [split [read $channel] "\n"] {
  switch [lindex $line 0] {
    flop { lappend flops [lrange $line 1 end] }
    cell { lappend cells [lrange $line 1 end] }
    move { lappend moves [lrange $line 1 end] }
  }
}
close $channel
puts "ECO: patch of [llength $flops] flops, [llength $cells] cells, [llength $moves] pins moved"

# Add the new flops as scan twins; SE follows the neighbour's once it is chosen
set new_insts {}
set tie_owners {}
set flop_source [dict create]
foreach flop $flops {
  lassign $flop name master_name source data output
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    error "new flop $name is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set inst [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $name]]
  lappend new_insts $inst
  [$inst findITerm D] connect [patch_net $data $inst]
  [$inst findITerm QN] connect [patch_net $output $inst]
  dict set flop_source [$inst getName] $source
}

# Add the new logic
foreach cell $cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [patch_net $reference $inst]
  }
}

# Move each rectified input pin to its new net
foreach move $moves {
  lassign $move name pin reference
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  set net [patch_net $reference $inst]
  $iterm connect $net
  puts "ECO: $name/$pin moved from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

foreach {tie owner} $tie_owners {
  lappend new_insts $tie
}

# Remove the logic that now drives nothing
set removed {}
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {[is_state $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {$name in $idle_before || ![dict exists $before $name]} continue
    if {![drives_nothing $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    set again 1
  }
}
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "ECO: [llength $new_insts] cells added, [llength $removed] cells left without loads removed"

# Place each new cell at the middle of the existing cells that it connects
proc anchor {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {SE CLK}} continue
    if {[llength [$net getITerms]] > 30} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $::before [$other_inst getName]]} continue
      lassign [$other_inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Directory macros: the bank tag and sharer arrays
set directory_macros [directory_macro_boxes $block]
if {[llength $directory_macros] != 10} {
  error "found [llength $directory_macros] directory macros, expected 10"
}

# Pull a point to within reach of the nearest directory macro
proc within_reach {x y} {
  set best {}
  foreach box $::directory_macros {
    set near_x [expr {max([$box xMin], min($x, [$box xMax]))}]
    set near_y [expr {max([$box yMin], min($y, [$box yMax]))}]
    set distance [expr {hypot($x - $near_x, $y - $near_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $near_x $near_y]
    }
  }
  lassign $best distance near_x near_y
  set reach [expr {$::macro_reach * $::dbu}]
  if {$distance <= $reach} {
    return [list $x $y]
  }
  set scale [expr {$reach / $distance}]
  return [list [expr {round($near_x + ($x - $near_x) * $scale)}] [expr {round($near_y + ($y - $near_y) * $scale)}]]
}

# Anchor the logic first, twice so that cells between new cells settle too
set targets [dict create]
foreach pass {1 2} {
  foreach inst $new_insts {
    set point [anchor $inst]
    if {$point eq {}} {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {[dict exists $targets $name]} {
            lassign [dict get $targets $name] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
      }
      if {$count > 0} {
        set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    if {$point ne {}} {
      dict set targets [$inst getName] $point
    }
  }
}

# Hang each new flop on the clock leaf of the nearest flop of its own clock and gate, beside it
set all_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $before [$inst getName]]} {
    lappend all_flops $inst
  }
}
# Return the SI pin on a flop's QN net, if the chain goes on without a buffer
proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return {}
}

# Follow a chain back from a scan input to its scan-in buffer
proc chain_index {net} {
  for {set step 0} {$step < 10000} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        return $index
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {^scan_in_buffer_(\d+)$} [$inst getName] -> index]} {
      return $index
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SI] getNet]
    } else {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net eq "NULL"} break
  }
  return ""
}

set source_cache [dict create]
set neighbours [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  if {![dict exists $flop_source $name]} continue
  set wanted [dict get $flop_source $name]
  if {[dict exists $targets $name]} {
    lassign [dict get $targets $name] x y
  } else {
    lassign [list 0 0] x y
  }
  set candidates {}
  foreach other $all_flops {
    set leaf [[$other findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if {![dict exists $source_cache $leaf_name]} {
      dict set source_cache $leaf_name [clock_source $leaf]
    }
    if {[dict get $source_cache $leaf_name] ne $wanted} continue
    lassign [$other getLocation] other_x other_y
    lappend candidates [list [expr {hypot($other_x - $x, $other_y - $y)}] $other]
  }
  set best {}
  foreach candidate [lsort -real -index 0 $candidates] {
    if {[scan_successor [lindex $candidate 1]] ne {}} {
      set best $candidate
      break
    }
  }
  if {$best eq ""} {
    error "no flop on clock $wanted with a direct scan successor for $name"
  }
  set neighbour [lindex $best 1]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict set touched [$leaf getName] $leaf
  dict set neighbours $name $neighbour
  dict set targets $name [$neighbour getLocation]
  puts "ECO: $name on leaf [$leaf getName] ($wanted), beside [$neighbour getName]"
}

# Hook each new flop into the chain just after its neighbour
set chain_growth [dict create]
dict for {name neighbour} $neighbours {
  set inst [$block findInst $name]
  set previous [[$neighbour findITerm QN] getNet]
  set successor [scan_successor $neighbour]
  set output [[$inst findITerm QN] getNet]
  $successor disconnect
  $successor connect $output
  [$inst findITerm SI] connect $previous
  dict set touched [$previous getName] $previous
  set chain [chain_index $previous]
  if {$chain eq ""} {
    error "cannot follow the chain of $name back to a scan input"
  }
  dict incr chain_growth $chain
  puts "ECO: $name in scan chain $chain after [$neighbour getName]"
}

# Write the chain report for the ECO revision
set channel [open $base_chains]
set lines {}
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line word index clock length
  if {$word eq "chain" && [dict exists $chain_growth $index]} {
    set line "chain $index $clock [expr {$length + [dict get $chain_growth $index]}]"
  }
  lappend lines $line
}
close $channel
set channel [open $report_dir/scan_chains.txt w]
puts $channel [join $lines "\n"]
close $channel

# Buffer the input ports that the base left unread
# Sign-off wants a buffer at every port that switches. The base's ports got theirs at placement; a
# port that the ECO reads first gets one here, placed among its loads, which keeps it within reach
# of the directory macros.
lassign $buffer_cell port_master port_input port_output
set port_buffers 0
foreach name $idle_ports {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set buffer [odb::dbInst_create $block [$db findMaster $port_master] "eco_port_buffer_$port_buffers"]
  set buffered [odb::dbNet_create $block "eco_port_net_$port_buffers"]
  set loads [$net getITerms]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm $loads {
    set load_name [[$iterm getInst] getName]
    $iterm disconnect
    $iterm connect $buffered
    if {[dict exists $targets $load_name]} {
      lassign [dict get $targets $load_name] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  [$buffer findITerm $port_input] connect $net
  [$buffer findITerm $port_output] connect $buffered
  if {$count > 0} {
    dict set targets [$buffer getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  dict set touched [$net getName] $net
  dict set touched [$buffered getName] $buffered
  lappend new_insts $buffer
  incr port_buffers
  puts "ECO: port $name buffered by [$buffer getName] for [llength $loads] loads"
}
puts "ECO: $port_buffers port buffers added"

# Place the new cells near their anchors, legalize them with every other cell locked
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $targets $name]} {
    lassign [dict get $targets $name] x y
  } else {
    lassign [list [expr {[[$block getCoreArea] xMax] / 2}] [expr {[[$block getCoreArea] yMax] / 2}]] x y
  }
  lassign [within_reach $x $y] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
# Hold on the new flops
# Six new flops take AHB-Lite write-data bits that the base left unread, so nothing delays those
# ports as the base's hold repair delays the other bits (trial on run A1's tree: -5.1 ps at the fast
# corner with placement estimates). A new flop whose hold slack is under 10 ps, which covers the
# difference between estimates and extraction, gets a buffer ahead of its data pin, one at a time
# and at most four, placed beside it and legalized with the other new cells. The constraints are
# read again first, so that exceptions on register name patterns cover the new flops.
read_constraints constraints/plankton_dir_func.sdc
estimate_parasitics -placement
set hold_added 0
lassign $buffer_cell hold_master hold_input hold_output
foreach name [lsort [dict keys $neighbours]] {
  set flop [$block findInst $name]
  set data_pin [get_pins [string map {\\ ""} $name]/D]
  for {set step 0} {$step < 4} {incr step} {
    set slack [get_property $data_pin slack_min]
    if {$slack >= 10.0} break
    set net [[$flop findITerm D] getNet]
    lassign [$flop getLocation] x y
    insert_buffer -buffer_cell $hold_master -load_pins [list $data_pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "eco_hold_$hold_added" -net_name "eco_hold_net_$hold_added"
    set driver [[[$flop findITerm D] getNet] getFirstOutput]
    set buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $hold_master || [dict exists $before [$buffer getName]]} {
      error "the hold buffer ahead of $name was not inserted"
    }
    set buffer_name [$buffer getName]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    dict set touched [$net getName] $net
    incr hold_added
    estimate_parasitics -placement
    puts [format "ECO: hold buffer %s ahead of %s, slack was %.1f ps" $buffer_name $name $slack]
  }
  puts [format "ECO: %s hold slack %.1f ps" $name [get_property $data_pin slack_min]]
}
puts "ECO: $hold_added hold buffers added"

# Legalize the cells that the ECO added, with every cell that was there before locked
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
legalize_new_cells $added "the ECO"

# Report each new cell's place and its distance to the directory macros
set farthest 0.0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set distance [macro_distance $inst]
  set farthest [expr {max($farthest, $distance)}]
  puts [format "ECO: placed %-40s %-24s at (%.2f, %.2f), %.2f um from a directory macro" \
    [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
puts [format "ECO: farthest new cell %.2f um from a directory macro" $farthest]

# Strip the wires of every touched net and route them again
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Route again the held nets whose M1 or M2 wires or vias cross a new cell
# The new flops were placed under held M2 wires, which the router cannot see as shorts to a cell's
# inside (run B4's ECO revision: 8 LVS shorts, and routing shorts between held nets and new flops).
set bin [ord::microns_to_dbu 5.0]
set cell_bins [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict lappend cell_bins "$i $j" $rect
    }
  }
}
proc crosses_new_cell {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {![dict exists $::cell_bins "$i $j"]} continue
      foreach rect [dict get $::cell_bins "$i $j"] {
        lassign $rect cx0 cy0 cx1 cy1
        if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
          return 1
        }
      }
    }
  }
  return 0
}
set crossing 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set found 0
  $itr begin $wire
  while {!$found && [$itr getNextPath $path]} {
    while {!$found && [$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} continue
        set point [odb::dbWirePathShape_point_get $path_shape]
        set found [crosses_new_cell [$point x] [$point y] [$point x] [$point y]]
      } elseif {[[$shape getTechLayer] getName] in {M1 M2}} {
        set found [crosses_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {$found} {
    dict set touched [$net getName] $net
    incr crossing
  }
}
puts "ECO: $crossing held nets cross a new cell on M1 or M2 and are routed again"

global_connect
set markers 0
set iterations [route_iterations]
if {$skip_route} {
  puts "ECO: routing left out (ECO_SKIP_ROUTE), [dict size $touched] nets touched"
} else {
  set markers [route_edited_nets $touched $report_dir/eco_drc.rpt $iterations $result_dir/route_eco_routed.odb]
  puts "ECO: $markers route markers left"

  # Route the whole database again from its guides if the routed edit left markers
  # The routed edit holds every other net, and round the spare pool's south and center groups, where
  # the new cells stand, it did not converge (run B10: 33, 47, 42 and 67 markers by the router's
  # check in its four passes, 47 router-rule and 2 DRC markers at sign-off).
  if {$markers > 0} {
    puts "ECO: the routed edit left $markers markers, so the whole database is routed again"
    set ::env(ROUTE_WHOLE_IN) $result_dir/route_eco_routed.odb
    set ::env(ROUTE_WHOLE_OUT) $result_dir/route_eco_whole.odb
    set ::env(ROUTE_WHOLE_DRC) $report_dir/eco_drc.rpt
    set ::env(ROUTE_WHOLE_ITERATIONS) $iterations
    set log $flow_dir/logs/route_whole
    exec openroad -no_init -exit -threads $flow_threads -log $log.log flow/route_whole.tcl > $log.out
    if {![regexp {Route whole: ([0-9]+) markers left} [exec grep {^Route whole: .* markers left} $log.out] -> markers]} {
      error "flow/route_whole.tcl reported no marker count"
    }
    file rename -force $result_dir/route_eco_whole.odb $result_dir/route_eco_routed.odb
    puts "ECO: $markers route markers left after routing the whole database"
  }
}

# The routed database takes the stage's name once the checks below have passed
if {$skip_route} {
  write_db $result_dir/route_eco_routed.odb
}

# Time the patched database with extracted parasitics, or placement estimates without routing
set report $report_dir/eco_wns.rpt
set channel [open $report w]
if {$skip_route} {
  estimate_parasitics -placement
  puts $channel "placement estimates, after the ECO"
} else {
  read_routed_parasitics $result_dir/route_eco_routed.odb $result_dir/eco.spef
  puts $channel "extracted, after the ECO"
}
close $channel

# Repair slew on the signal nets that the ECO touched
# The ECO adds loads to base nets that the base's route repair left at up to 300 ps: in run B4's
# ECO revision five new gates joined _13878_, which an INVx1 drives over 80 um, and place8791/A
# reached 321.6 ps at SS against sign-off's 320 ps. The driver of each touched signal net whose
# worst load pin passes 300 ps takes the next faster flavor until the net is under, the driver is
# SLVT, or it lies out of reach of the directory macros. A flavor keeps the footprint, so no wire
# changes.
# Clock and tie nets are left alone. The swaps are made here, for the timing report below, and on
# the routed database, which is not this session's.
set signal_slew_target 300.0
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc has_clock_load {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "CLK" && [regexp {^(SDF|DFF|ICG)} [$master getName]]) || ([$master isBlock] && $pin eq "clk")} {
      return 1
    }
  }
  return 0
}

set routed_odb $result_dir/route_eco_routed.odb
set slew_swaps {}
set slew_left 0
if {!$skip_route} {
  dict for {name net} $touched {
    if {[$net getSigType] in {POWER GROUND} || [has_clock_load $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] ||
        [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set inst [$driver getInst]
    set first [worst_load_slew $net]
    set worst $first
    while {$worst > $signal_slew_target && [macro_distance $inst] <= $macro_reach} {
      set faster [flavor_master $inst 1]
      if {$faster eq "NULL"} break
      $inst swapMaster $faster
      lappend slew_swaps [list [$inst getName] [$faster getName]]
      set worst [worst_load_slew $net]
    }
    if {$first > $signal_slew_target} {
      puts [format "ECO: slew on %s %.1f ps, %.1f ps with %s driving" $name $first $worst [[$inst getMaster] getName]]
    }
    if {$worst > $signal_slew_target} {
      incr slew_left
    }
  }
  if {$slew_swaps ne ""} {
    apply_swaps $routed_odb $slew_swaps
  }
}
puts "ECO: [llength $slew_swaps] drivers swapped faster for slew, $slew_left nets over $signal_slew_target ps left"

# Repair hold at the fast corner alone, as sign-off times it
# The port budgets take their reference register from the clock arrivals when the constraints are
# read, over every corner loaded, so this session can read a port path's hold 10 ps off sign-off's
# (trial E6: scan_in[12] to u_table.count_q[78]_reg/SI at +9.5 ps here, -0.001 ps in sign-off and
# in flow/flavor_paths.tcl). That script lists the hold paths under 3 ps in a session of its own for
# each mode. One cell of each path takes the next slower flavor: the first from the path's end that
# lies within reach of the directory macros and keeps 40 ps of setup slack here. Each of at most
# three passes lists the paths again on the swapped database.
set hold_target 3.0
set hold_setup_guard 40.0
set hold_swaps {}
set hold_left {}
if {!$skip_route} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set paths {}
    foreach mode {func shift} {
      set list_file $report_dir/eco_hold_${mode}_$pass.txt
      set log $flow_dir/logs/eco_hold_${mode}_$pass
      exec env PATHS_ODB=$routed_odb PATHS_SPEF=$result_dir/eco.spef PATHS_MODE=$mode PATHS_CORNER=fast \
        PATHS_TARGET=$hold_target PATHS_OUT=$list_file \
        openroad -no_init -exit -threads $flow_threads -log $log.log flow/flavor_paths.tcl > $log.out
      puts "ECO: pass $pass, [exec grep {^Flavor paths:} $log.out]"
      set channel [open $list_file]
      foreach line [split [read -nonewline $channel] "\n"] {
        if {$line ne ""} {
          lappend paths $line
        }
      }
      close $channel
    }
    set hold_left {}
    set done [dict create]
    set swaps {}
    foreach path $paths {
      lassign $path endpoint slack cells
      set swapped 0
      foreach cell $cells {
        lassign $cell inst_name pin master_name
        if {[dict exists $done $inst_name]} {
          set swapped 1
          break
        }
        set inst [$block findInst $inst_name]
        if {$master_name eq "" || [macro_distance $inst] > $macro_reach ||
            [get_property [get_pins $pin] slack_max] < $hold_setup_guard} continue
        $inst swapMaster [$db findMaster $master_name]
        lappend swaps [list $inst_name $master_name]
        dict set done $inst_name 1
        set swapped 1
        puts [format "ECO: hold %s %.3f ps, %s to %s" $endpoint $slack $inst_name $master_name]
        break
      }
      if {!$swapped && [lsearch -exact -index 0 $hold_left $endpoint] < 0} {
        lappend hold_left [list $endpoint $slack]
      }
    }
    if {$swaps eq ""} break
    apply_swaps $routed_odb $swaps
    lappend hold_swaps {*}$swaps
    # Read the parasitics again, since a swapped cell's nets lose theirs in the timer
    foreach corner {slow fast} {
      read_spef -corner $corner $result_dir/eco.spef
    }
  }
}
puts "ECO: [llength $hold_swaps] cells swapped slower for hold, [llength $hold_left] paths under $hold_target ps with no cell to swap"

# Write the swaps for the run record
set channel [open $report_dir/eco_swaps.rpt w]
puts $channel "[llength $slew_swaps] drivers swapped faster for slew, $slew_left nets over $signal_slew_target ps left"
foreach swap $slew_swaps {
  puts $channel "slew [join $swap]"
}
puts $channel "[llength $hold_swaps] cells swapped slower for hold at the fast corner alone, [llength $hold_left] paths under $hold_target ps left"
foreach swap $hold_swaps {
  puts $channel "hold [join $swap]"
}
foreach path $hold_left {
  puts $channel "left [join $path]"
}
close $channel
check_constrained
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_hold_paths.rpt
puts "ECO: [exec cat $report]"

# Check the patched netlist against the ECO netlist once more
write_verilog $result_dir/eco_patched.v
exec python3 flow/eco_netlist.py --flow-home $::env(FLOW_HOME) simulate --strict $result_dir/eco_patched.v \
  $eco_netlist $result_dir/eco_differences.txt >@ stdout 2>@ stderr

# Keep the cell lists for the check and the frozen table
set channel [open $result_dir/eco_cells.txt w]
foreach inst $new_insts {
  puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $channel "removed [join $entry]"
}
close $channel

# Markers left do not stop the flow, as in the base's route stage: sign-off's routing and DRC
# checks judge them, and the count is kept beside the base's for the run record.
set channel [open $report_dir/eco_markers.rpt w]
puts $channel "$markers markers left after at most $iterations rounds"
close $channel
check_spare_pool eco
file rename -force $result_dir/route_eco_routed.odb $result_dir/route_eco.odb
