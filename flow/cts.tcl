# Plankton-DIR clock tree

source flow/setup.tcl
set_thread_count $flow_threads
open_stage $result_dir/place.odb
set block [ord::get_db_block]
unset_dont_use $slvt_cells

# Let the tree and the later repairs use the free space of the chain store's region, where a grade
# sets CTS_FREE_CHAIN_REGION
# The legalizer keeps every cell that is not a member out of the region, so the tree's buffers and
# the repairs' cells that belong there pile up at its edges. In run N2 the 18 um strip above the
# region went from 48% of its area at placement to 65% at detailed route, while B5's stayed at 41 to
# 44%, and the 30 markers that N2's route left after 12 rounds all lay there, at the region's corner
# by the chain store. The members stay where global placement put them.
if {[flow_setting CTS_FREE_CHAIN_REGION 0]} {
  set freed 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
        incr freed
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "Clock tree: $freed cells freed from their placement regions"
}

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops
# that they talk to. They are hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "macro [$inst getName] is not clocked by clk"
  }
  $iterm disconnect
  lappend macro_clock_pins $iterm
}
puts "Clock tree: [llength $macro_clock_pins] SRAM clock pins taken off clk"

# Make the clock gates SLVT ICGx2
# The RTL's wrapper gives the LVT ICGx1. In run C1 the gated branches set the insertion delay, and
# their ICGx1 took 30 ps of it at SS; the SLVT twin of twice the drive has the same function and
# pins, so equivalence is kept.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
  if {![$inst swapMaster $gate_master]} {
    error "clock gate [$inst getName] could not take ICGx2_ASAP7_75t_SL"
  }
  incr gates
}
puts "Clock tree: $gates clock gates made ICGx2_ASAP7_75t_SL"

# Build the clk trunk by hand
# Three SLVT BUFx12f run from the port at the southwest corner east along the south edge to the
# middle of the die and north to the central tap, which drives every sink of clk. In run C1 three
# buffers took 103 ps over the 177 um; with five, one every 45 um or so, they took 131 ps, so each
# buffer costs more than the wire that it saves.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set south_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 1.0]}]
set port_x [$port_box xMin]
set trunk_places [list \
  clk_trunk_port [list $port_x $south_y] \
  clk_trunk_turn [list $center_x $south_y] \
  clk_tap [list $center_x $center_y]]

set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
set master [[ord::get_db] findMaster $trunk_buffer]
set previous $clock_net
foreach {name place} $trunk_places {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block ${name}_net]
  $previous setSigType CLOCK
  [$buffer findITerm Y] connect $previous
}
set tap_net $previous
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap_net
}
puts "Clock tree: clk trunk of [expr {[llength $trunk_places] / 2}] buffers, tap [$tap_net getName] with [llength $sinks] sinks"

# List the clock nets to build
# The tree builder takes the tap net, the hclk net and the output of every clock gate.
set clock_nets [list [$tap_net getName] hclk]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set source [[[$inst findITerm CLK] getNet] getName]
  if {$source ni {clk_tap_net hclk}} {
    error "clock gate [$inst getName] is clocked from $source"
  }
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "Clock tree: [llength $clock_nets] clock nets"

# Bound the leaf clusters where a grade sets a size and a diameter (um)
# Left to the buffer's load limit, a BUFx12f leaf took up to 22 flops over some 50 um, and in run B5
# four such leaves passed 60 ps of clock slew at TT once routed.
set cluster_args {}
if {[flow_setting CTS_CLUSTER_SIZE 0] > 0} {
  lappend cluster_args -sink_clustering_size [flow_setting CTS_CLUSTER_SIZE 0] \
    -sink_clustering_max_diameter [flow_setting CTS_CLUSTER_DIAMETER 50]
}

# Build the trees below the tap
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $trunk_buffer \
  -buf_list [list $trunk_buffer] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$cluster_args

# Widen the trunk
# The trunk nets get double width and spacing on M6 and M7, where global routing keeps every
# clock net above the leaves.
set trunk [list $clock_net]
foreach {name place} [lrange $trunk_places 0 end-2] {
  lappend trunk [$block findNet ${name}_net]
}
set widths {}
set spacings {}
foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lappend widths $layer_name [expr {2 * [ord::dbu_to_microns [$layer getWidth]]}]
  lappend spacings $layer_name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Tell whether a net is driven from a clock port through buffers only
proc ungated {net {port clk}} {
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Hang each SRAM clock pin on the register tree
# Each macro gets a BUFx12f of its own at its pin, driven from one level above the nearest ungated
# leaf, so that it is clocked with its flops. The pin loads 25 fF, as much as 40 flops, and on a
# leaf net it would slow every flop there.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set has_flop 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set has_flop 1
      break
    }
  }
  if {!$has_flop || ![ungated $net]} continue
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
if {[llength $leaves] == 0} {
  error "no leaf nets of the register tree found"
}
set macro_index 0
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set name clock_macro_[incr macro_index]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "Clock tree: %s/clk driven by %s from %s, %.1f um from its leaf" [[$iterm getInst] getName] \
    $name [$parent getName] [ord::dbu_to_microns $best_distance]]
}

# Legalize the tree, then read the constraints on its estimated arrivals
# The port budgets take their reference register from the clock arrivals when the constraints are
# read, so the wires are estimated first, as sign-off reads its parasitics first.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/plankton_dir_func.sdc

# Reorder the chains along the leaves
source flow/scan.tcl
restitch_chains_by_leaf 15
estimate_parasitics -placement

# Latest arrival of a clock's falling edge at a pin, less the half period, in ps
# The falling edge is used because the worst arrival of a clock pin is the later of the two edges.
proc pin_latency {pin half_period} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12 - $half_period}]
}

# Latest flop latency under each leaf driver of one clock
proc leaf_latencies {clock half_period} {
  report_worst_slack -max > /dev/null
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock pin [get_full_name $pin] has no driver"
    }
    set latency [pin_latency $pin $half_period]
    if {$latency eq ""} continue
    set name [[$driver getInst] getName]
    if {![dict exists $leaves $name] || [dict get $leaves $name] < $latency} {
      dict set leaves $name $latency
    }
  }
  return $leaves
}

# Tell whether a clock buffer's subtree holds a clock gate
proc gated_below {inst} {
  set queue [list $inst]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getInst]
      }
    }
  }
  return 0
}

# Insert a chain of BUFx2 at an input pin
proc pad_pin {inst pin count name} {
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [[$inst findITerm $pin] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -load_pins [list [$inst getName]/$pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
  }
}

# Delay the ungated register tree to the median of the gated leaves
# The tree builder gives the ungated registers a subtree of their own beside the clock gates.
proc pad_register_root {clock half_period leaves} {
  set block [ord::get_db_block]
  set root_net [expr {$clock eq "clk" ? "clk_tap_net" : "hclk"}]
  set roots {}
  foreach iterm [[$block findNet $root_net] getITerms] {
    if {[$iterm isInputSignal] && ![gated_below [$iterm getInst]]} {
      lappend roots [$iterm getInst]
    }
  }
  set gated {}
  set ungated {}
  dict for {name latency} $leaves {
    set inst [$block findInst $name]
    if {[string match ICG* [[$inst getMaster] getName]] || ![ungated [[$inst findITerm A] getNet] $clock]} {
      lappend gated $latency
    } else {
      lappend ungated $latency
    }
  }
  if {[llength $roots] != 1 || [llength $gated] == 0 || [llength $ungated] == 0} {
    puts "Clock tree: $clock has no separate register subtree to delay"
    return 0
  }
  set gated [lsort -real $gated]
  set ungated [lsort -real $ungated]
  set step [expr {[lindex $gated [expr {[llength $gated] / 2}]] - [lindex $ungated [expr {[llength $ungated] / 2}]]}]
  set count [expr {max(0, int(round($step / 18.0)))}]
  pad_pin [lindex $roots 0] A $count clock_root_pad_$clock
  detailed_placement
  estimate_parasitics -placement
  puts [format "Clock tree: %s register subtree %s delayed by %d buffers for a %.1f ps step" \
    $clock [[lindex $roots 0] getName] $count $step]
  return $count
}

# Pad early leaves to within about 50 ps of the late ones
# The gated branches run through a clock gate and up to three levels of their own, so their flops
# are clocked well after the ungated ones. Each early leaf driver gets a chain of BUFx2 at its
# input, about 18 ps each, in two rounds; the second round corrects the estimate of the first.
# The target is the latency that nine leaves in ten reach, not the latest one. In run C7 a few late
# leaves set the target 30 ps above run C3's, and the 1,017 buffers that followed crowded the
# table, whose gated clock nets then lost their wide rule in global routing.
proc balance_leaves {clock half_period} {
  set block [ord::get_db_block]
  set leaves [leaf_latencies $clock $half_period]
  set sorted [lsort -real [dict values $leaves]]
  set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  set added [pad_register_root $clock $half_period $leaves]
  set leaves [leaf_latencies $clock $half_period]
  foreach round {1 2} {
    dict for {name latency} $leaves {
      set count [expr {int(($target - 35.0 - $latency) / 18.0)}]
      if {$count <= 0} continue
      set inst [$block findInst $name]
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      pad_pin $inst $pin $count clock_pad_$clock
      incr added $count
    }
    detailed_placement
    estimate_parasitics -placement
    set leaves [leaf_latencies $clock $half_period]
  }
  set latencies [dict values $leaves]
  puts [format "Clock tree: %s padded with %d buffers, leaf latency %.1f to %.1f ps (target %.1f)" \
    $clock $added [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $target]
}
balance_leaves clk [expr {$clock_period / 2.0}]
balance_leaves hclk 2500

# Report the tree
report_worst_slack -max > /dev/null
set tap_latency [pin_latency [get_pins clk_tap/Y] [expr {$clock_period / 2.0}]]
set worst_sink ""
set worst 0
set earliest 1e9
foreach pin [all_registers -clock clk -clock_pins] {
  set latency [pin_latency $pin [expr {$clock_period / 2.0}]]
  if {$latency eq ""} continue
  if {$latency > $worst} {
    set worst $latency
    set worst_sink [get_full_name $pin]
  }
  set earliest [expr {min($earliest, $latency)}]
}
set channel [open $report_dir/cts_tree.rpt w]
puts $channel [format "port to tap %.1f ps" $tap_latency]
puts $channel [format "tap to latest sink %.1f ps" [expr {$worst - $tap_latency}]]
puts $channel [format "insertion %.1f to %.1f ps, spread %.1f ps" $earliest $worst [expr {$worst - $earliest}]]
puts $channel "latest sink $worst_sink"

# The rising edge, which clocks every sink, at the slow corner with the late derate
set rise_latest 0
set rise_earliest 1e9
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  if {$arrival > $rise_latest} {
    set rise_latest $arrival
    set rise_sink [get_full_name $pin]
  }
  set rise_earliest [expr {min($rise_earliest, $arrival)}]
}
puts $channel [format "rising edge: insertion %.1f to %.1f ps, spread %.1f ps, latest sink %s" \
  $rise_earliest $rise_latest [expr {$rise_latest - $rise_earliest}] $rise_sink]
close $channel
puts "Clock tree: [exec cat $report_dir/cts_tree.rpt]"
report_cts -out_file $report_dir/cts.rpt
report_clock_latency -include_internal_latency > $report_dir/cts_latency.rpt
report_clock_skew -setup > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt

# Sequential cells that a clock gate's output reaches through the tree's buffers
proc gated_sinks {gate} {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# Delay the clocks of gates whose enables miss the setup margin, where a grade sets CTS_GATE_SKEW
# A gate's clock pin sits at the top of its gated branch, so an enable path from an ungated flop
# starts up to 190 ps after it at SS (run T19: u_bank1.u_request_q to the snoop job gates, -19.3 ps
# after the tree's repair and -33.4 ps after global route's). Each gate gets BUFx2 at its clock pin,
# about 18 ps each and at most CTS_GATE_SKEW, toward the margin, while every path launched below it
# keeps 30 ps more. Padded only to zero slack (run T21), the gates kept +5.7 ps at global route.
proc skew_clock_gates {limit margin} {
  set block [ord::get_db_block]
  set misses {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string match */ENA $name]} {
      lappend misses $name [get_property $path slack]
    }
  }
  set total 0
  foreach {name slack} $misses {
    set gate [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set room 1e9
    foreach sink [gated_sinks $gate] {
      foreach iterm [$sink getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set launch [get_property [get_pins [$sink getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $launch]} {
          set room [expr {min($room, $launch)}]
        }
      }
    }
    set count [expr {min($limit, int(ceil(($margin - $slack) / 18.0)), int(floor(($room - 30.0) / 18.0)))}]
    puts [format "Clock tree: gate %s enable %.1f ps, launches below it %.1f ps, %d buffers" \
      [$gate getName] $slack $room [expr {max($count, 0)}]]
    if {$count <= 0} continue
    pad_pin $gate CLK $count gate_skew_[incr total]
  }
  if {$total > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
}

# Clock the latest launches one tree level earlier, where a grade sets CTS_LAUNCH_ADVANCE
# A scan flop that launches a path below the margin, while its own D and SI keep more than 30 ps
# beyond the advance, moves from its leaf net to the net ahead of the leaf buffer, about 25 ps
# earlier, and stays below the same clock gate. In run T23 bank 1's request flops, which launched
# the misses into u_snoop.g_job[1]'s enable, were among the latest sinks of the tree (345 to 353 ps
# against a rising-edge spread of 273 to 387 ps at global route), with 280 to 490 ps spare at their
# inputs. At most CTS_LAUNCH_ADVANCE flops move, in one round and at most four onto one net: that
# took the global route from +11.4 to +45.9 ps (run T24), where eight onto one net gave +20.7 ps
# (T25) and a second round +32.4 ps (T26).
proc advance_launches {limit margin} {
  set block [ord::get_db_block]
  set starts [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 10 \
                  -slack_max $margin] {
    set pin [get_property $path startpoint]
    if {[get_property $pin direction] ne "output"} continue
    set name [file dirname [get_full_name $pin]]
    set slack [get_property $path slack]
    if {![dict exists $starts $name] || $slack < [dict get $starts $name]} {
      dict set starts $name $slack
    }
  }
  set earliest 1e9
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[string is double -strict $arrival] && ![string match ICG* [$master getName]]} {
      set earliest [expr {min($earliest, $arrival)}]
    }
  }

  set moved 0
  set added [dict create]
  foreach {name slack} [lsort -stride 2 -index 1 -real $starts] {
    if {$moved >= $limit} break
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [[$clock_pin getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
    set parent [[[$leaf getInst] findITerm A] getNet]
    set parent_driver [$parent getFirstOutput]
    if {$parent_driver eq "NULL"} continue
    set parent_master [[[$parent_driver getInst] getMaster] getName]
    if {![string match BUF* $parent_master] && ![string match ICG* $parent_master]} continue
    if {[dict exists $added [$parent getName]] && [dict get $added [$parent getName]] >= 4} continue

    set room 1e9
    foreach input {D SI} {
      set input_slack [get_property [get_pins $name/$input] slack_max]
      if {[string is double -strict $input_slack]} {
        set room [expr {min($room, $input_slack)}]
      }
    }
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set parent_arrival [get_property [get_pins [[$leaf getInst] getName]/A] arrival_max_rise]
    set advance [expr {$arrival - $parent_arrival}]
    if {$advance < 5.0 || $room - $advance < $margin + 30.0 || $parent_arrival < $earliest} continue

    $clock_pin disconnect
    $clock_pin connect $parent
    dict incr added [$parent getName]
    incr moved
    puts [format "Clock tree: %s launches at %.1f ps, inputs %.1f ps, advanced %.1f ps onto %s" \
      $name $slack $room $advance [$parent getName]]
  }
  if {$moved > 0} {
    estimate_parasitics -placement
  }
  puts "Clock tree: $moved launching flops advanced one level"
}

file delete $report_dir/cts_wns.rpt
report_slack $report_dir/cts_wns.rpt "before timing repair"

# Repair setup at the slow corner and hold at the fast one
# The hold margin is kept small because global route repairs hold again and the extracted hold of
# run S1 was 1.7 ps better than its global-route estimate.
repair_timing -setup -setup_margin [flow_setting CTS_SETUP_MARGIN 15]
set gate_skew [flow_setting CTS_GATE_SKEW 0]
if {$gate_skew > 0} {
  skew_clock_gates $gate_skew [flow_setting CTS_SETUP_MARGIN 15]
  repair_timing -setup -setup_margin [flow_setting CTS_SETUP_MARGIN 15]
}
set launch_advance [flow_setting CTS_LAUNCH_ADVANCE 0]
if {$launch_advance > 0} {
  advance_launches $launch_advance [flow_setting CTS_SETUP_MARGIN 15]
  repair_timing -setup -setup_margin [flow_setting CTS_SETUP_MARGIN 15]
}
repair_hold 3 -placement
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal: $message"
}

# Report timing
report_stage_timing cts -placement "Clock tree"

source flow/spares.tcl
check_spare_pool cts
write_db $result_dir/cts.odb
