# Plankton-DIR scan swap and stitch

# Read the synchronizer flops that synthesis listed
proc synchronizer_flops {} {
  set channel [open $::flow_dir/synth/sync_flops.txt]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    # The database keeps the netlist's escaped brackets
    regsub {^[^/]+/} $line {} name
    lappend names [string map {[ \\[ ] \\]} $name]
  }
  close $channel
  if {[llength $names] == 0} {
    error "no synchronizer flops listed in $::flow_dir/synth/sync_flops.txt"
  }
  return $names
}

# Swap every DFFHQN for its SDFH twin, keeping its name and nets, with SE on scan_en
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set skip [synchronizer_flops]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net"
  }

  foreach name $skip {
    if {[$block findInst $name] eq "NULL"} {
      error "synchronizer flop $name is not in the netlist"
    }
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} continue
    set name [$inst getName]
    if {$name in $skip} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "Scan swap: $swapped flops swapped, [llength $skip] synchronizer flops kept"
  return $swapped
}

# Order one domain's flops into chains by placement
# The flops are cut into vertical strips of equal count from west to east. Each chain runs north
# up the west half of its strip and back south down the east half, so that it starts and ends
# near the scan pins on the south edge.
proc order_chains {flops chain_count} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set strip [lrange $located $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {($length + 1) / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# Return a flop's scan output net, making one if QN drives nothing
proc scan_output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Return the port buffer that drives scan_out[index]
proc scan_out_buffer {index} {
  set output_net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  set driver [$output_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] has no port buffer"
  }
  return [$driver getInst]
}

# Stitch one chain from scan_in[index] through its flops to scan_out[index]
# Every scan input gets a buffer at its pin. The scan output keeps the port buffer that synthesis
# put behind its tie cell, which now takes the last flop instead.
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffer_master [[ord::get_db] findMaster [lindex $::buffer_cell 0]]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $previous
  set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst]
  }

  set port_buffer [scan_out_buffer $index]
  set tie_net [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}

# Stitch 16 chains: chains 0 to 14 hold clk flops and chain 15 the hclk flops
proc stitch_scan_chains {} {
  set domains [dict create clk {0 15} hclk {15 1}]
  set report [open $::report_dir/scan_chains.txt w]
  dict for {clock span} $domains {
    lassign $span first count
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    if {[llength $flops] < $count} {
      error "only [llength $flops] scan flops on $clock for $count chains"
    }
    set chains [order_chains $flops $count]
    for {set offset 0} {$offset < $count} {incr offset} {
      set index [expr {$first + $offset}]
      set chain [lindex $chains $offset]
      stitch_chain $index $chain
      puts $report "chain $index $clock [llength $chain]"
      puts "Scan chain $index: $clock, [llength $chain] flops"
    }
  }
  close $report
}

# Reorder the clk chains along the clock tree's leaves
# Chains stitched by location before the tree change leaf at almost every flop, and each change is
# a shift path with the two leaves' skew against it, which hold repair then pads. Here the flops of
# one leaf follow each other, so a chain changes leaf about once per leaf. The chains keep their
# lengths, scan-in buffers and scan-out port buffers.
proc restitch_chains_by_leaf {chain_count} {
  set block [ord::get_db_block]

  # Group the scan flops by leaf net
  set groups [dict create]
  foreach cell [all_registers -clock clk -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      error "scan flop [$inst getName] has no clock net"
    }
    dict lappend groups [$leaf getName] $inst
  }

  # Find each group's centre
  set centred {}
  set total 0
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    lappend centred [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
    incr total $count
  }
  set centred [lsort -real -index 1 $centred]

  # Cut the groups into strips of about one chain each, west to east
  set strips {}
  set strip {}
  set seen 0
  set boundary 1
  foreach group $centred {
    set count [llength [lindex $group 3]]
    if {$seen + $count / 2 > $total * $boundary / $chain_count && $boundary < $chain_count} {
      lappend strips $strip
      set strip {}
      incr boundary
    }
    lappend strip $group
    incr seen $count
  }
  lappend strips $strip

  # Walk each strip north up its west half and south down its east half
  # Within a leaf the chain goes to the nearest flop not yet taken, starting from where the last
  # leaf ended. In run C9 the flops of a leaf were taken in y order alone, and the chains added about
  # 41,000 um of wire against location order.
  set order {}
  set last_x 0
  set last_y 0
  foreach strip $strips {
    set half [expr {([llength $strip] + 1) / 2}]
    set north [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -real -decreasing -index 2 [lrange $strip $half end]]
    foreach group [concat $north $south] {
      set left {}
      foreach inst [lindex $group 3] {
        lappend left [list $inst {*}[$inst getLocation]]
      }
      while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $left {
          set distance [expr {abs([lindex $entry 1] - $last_x) + abs([lindex $entry 2] - $last_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lassign [lindex $left $best] inst last_x last_y
        lappend order $inst
        set left [lreplace $left $best $best]
      }
    }
  }

  # Free every scan input
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }

  # Stitch the chains at their old lengths
  set lines {}
  set start 0
  set changes 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set length [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    set scan_in_buffer [$block findInst "scan_in_buffer_$index"]
    if {$scan_in_buffer eq "NULL"} {
      error "no scan-in buffer for chain $index"
    }
    set previous [[$scan_in_buffer findITerm Y] getNet]
    set previous_leaf ""
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} {
        incr changes
        set previous_leaf $leaf
      }
      set previous [scan_output_net $inst]
    }
    set port_input [[scan_out_buffer $index] findITerm A]
    $port_input disconnect
    $port_input connect $previous
    lappend lines "chain $index clk $length"
  }

  # Remove buffers and nets that the old order left without loads
  # The spare pool's buffers and inverters drive nothing by design and are kept.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master] && ![string match INV* $master]} continue
      if {[string match spare_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # Rewrite the chain report, keeping the hclk chain
  set channel [open $::report_dir/scan_chains.txt]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "chain" && [lindex $line 1] >= $chain_count} {
      lappend lines $line
    }
  }
  close $channel
  set channel [open $::report_dir/scan_chains.txt w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "Scan chains: $total clk flops over [dict size $groups] leaves, $changes leaf changes in $chain_count chains, $removed buffers left without loads removed"
}
