# Plankton-DIR spare-cell pool

# Group make-ups
# A master and its count. The center and south groups hold at least twice what the replay-priority
# change maps onto each kind there, and the spread groups serve a change that nobody foresees. Each
# group also has one TIELO that ties every input of its spares.
set spare_makeups [dict create \
  center {
    SDFHx1_ASAP7_75t_L 3 INVx1_ASAP7_75t_L 8 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 3
    NOR2x1_ASAP7_75t_L 3 AOI21x1_ASAP7_75t_L 4 OAI21x1_ASAP7_75t_L 6 AOI22x1_ASAP7_75t_L 2
    OAI22x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 3 XOR2x1_ASAP7_75t_L 2 XNOR2x1_ASAP7_75t_L 2
    TIEHIx1_ASAP7_75t_L 1
  } \
  south_data {
    SDFHx1_ASAP7_75t_L 12 INVx1_ASAP7_75t_L 12 BUFx2_ASAP7_75t_L 12 NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 3 OAI21x1_ASAP7_75t_L 4 AOI22x1_ASAP7_75t_L 2
    OAI22x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 8 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1
    TIEHIx1_ASAP7_75t_L 1
  } \
  south_pins {
    INVx1_ASAP7_75t_L 4 BUFx2_ASAP7_75t_L 12 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 2 TIEHIx1_ASAP7_75t_L 1
  } \
  south_read {
    INVx1_ASAP7_75t_L 12 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
    AOI21x1_ASAP7_75t_L 4 OAI21x1_ASAP7_75t_L 4 AOI22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 6 TIEHIx1_ASAP7_75t_L 1
  } \
  spread {
    SDFHx1_ASAP7_75t_L 2 INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1
    TIEHIx1_ASAP7_75t_L 1
  }]

# Groups placed by the cells or pins that they serve: name, make-up, flop clock and anchor
# A spare's name begins with its region (center, south or spread) and group.
# An arbiter's flops spread over most of the center's height, so its group sits at the replay
# preference flop, where a change to the grant joins it. The write data group's flops hang on the
# gated hclk leaf of the AHB-Lite slave's write data register, so that a metal change can take
# write data bits without an enable multiplexer.
set spare_groups {
  center_count center     clk        {cells u_table.used_q*}
  center_regs  center     clk        {cells u_regs.cfg_*}
  center_arb0  center     clk        {cells u_arb0.prefer_replay_q*}
  center_arb1  center     clk        {cells u_arb1.prefer_replay_q*}
  south_data   south_data write_gate {cells u_ahb.hs_wdata*}
  south_pins   south_pins clk        {ports {ahb_hwdata[8] ahb_hwdata[9] ahb_hwdata[10] ahb_hwdata[11] ahb_hwdata[12] ahb_hwdata[13]}}
  south_read   south_read clk        {cells u_regs.hs_rdata*}
}

# Grid of the spread groups over the core, and the clearance kept from the macros (um)
set spare_grid {8 5}
set spare_macro_clearance 4.0

# Find the centroid of the cells whose names match a pattern
proc spare_cell_anchor {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "spare pool: no cell matches $pattern"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Find the centroid of some ports, a few rows inside the core
proc spare_port_anchor {names} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 3.0]
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "spare pool: no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {round($sum_x / [llength $names])}]
  set y [expr {round($sum_y / [llength $names])}]
  set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset))}]
  set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset))}]
  return [list $x $y]
}

# Return the net that clocks a group's flops
proc spare_clock_net {clock} {
  set block [ord::get_db_block]
  if {$clock eq "write_gate"} {
    set gate [$block findInst u_ahb.u_gate_wdata.u_icg]
    if {$gate eq "NULL"} {
      error "spare pool: no write data clock gate u_ahb.u_gate_wdata.u_icg"
    }
    set net [[$gate findITerm GCLK] getNet]
  } else {
    set net [$block findNet $clock]
  }
  if {$net eq "NULL"} {
    error "spare pool: no clock net for $clock"
  }
  return $net
}

# Create one group at a point, inputs tied low, outputs open
# Spare logic and ties are dont_touch. Spare flops are not, because a dont_touch sink stops the
# tree builder (ODB-0370); they are kept by name, with D tied, SE on scan_en and SI left for the
# chain stitch.
# Join a spare's supply pins to the grid's nets
# global_connect passes over dont_touch cells, so the spare logic and ties would keep open supply
# pins (1,314 of them at sign-off's grid check in run T22).
proc connect_spare_supplies {inst} {
  set block [ord::get_db_block]
  foreach {pin net} {VDD VDD VSS VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare pool: [$inst getName] has no $pin pin"
    }
    $iterm connect [$block findNet $net]
  }
}

proc create_spare_group {name region makeup clock point channel} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $point x y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${name}_tie_low]
  connect_spare_supplies $tie
  set tie_net [odb::dbNet_create $block spare_${name}_tie]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  set cells [list $tie]
  puts $channel "spare [$tie getName] TIELOx1_ASAP7_75t_L $region $name"

  set index 0
  foreach {master_name count} [dict get $::spare_makeups $makeup] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare pool: no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${name}_[incr index]]
      connect_spare_supplies $inst
      if {[string match SDFH* $master_name]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect [$block findNet scan_en]
        [$inst findITerm CLK] connect [spare_clock_net $clock]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
      lappend cells $inst
      puts $channel "spare [$inst getName] $master_name $region $name"
    }
  }

  $tie_net setDoNotTouch 1

  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return [llength $cells]
}

# Place the pool after global placement
proc place_spare_pool {} {
  set block [ord::get_db_block]
  set channel [open $::report_dir/spare_pool.txt w]
  set total 0

  # Groups by what they serve
  foreach {name makeup clock anchor} $::spare_groups {
    set region [lindex [split $name _] 0]
    lassign $anchor kind what
    set point [expr {$kind eq "cells" ? [spare_cell_anchor $what] : [spare_port_anchor $what]}]
    incr total [create_spare_group $name $region $makeup $clock $point $channel]
    puts [format "Spare pool: group %s (%s) at (%.2f, %.2f)" $name $region \
      [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
  }

  # Spread groups on a grid, clear of the macros
  set core [$block getCoreArea]
  set clearance [ord::microns_to_dbu $::spare_macro_clearance]
  lassign $::spare_grid columns rows
  set spread 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($columns))}]
      set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / double($rows))}]
      set blocked 0
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
            $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      incr total [create_spare_group spread_[incr spread] spread spread clk [list $x $y] $channel]
    }
  }
  close $channel
  puts "Spare pool: $total cells in [expr {[llength $::spare_groups] / 4 + $spread}] groups, $spread of them spread"
}

# Count the pool by kind and region after a stage, against the list written at placement
# With the pool off, no spare may be in the database.
proc check_spare_pool {stage {pool_file ""}} {
  set block [ord::get_db_block]
  if {$pool_file eq ""} {
    set pool_file $::report_dir/spare_pool.txt
  }
  set present [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set present [$inst getName] $inst
    }
  }
  if {![flow_setting SPARE_POOL 0]} {
    if {[dict size $present] > 0} {
      error "spare pool: [dict size $present] spare cells in a build without the pool"
    }
    return
  }

  set channel [open $pool_file]
  set listed [split [string trim [read $channel]] "\n"]
  close $channel
  set counts [dict create]
  set faults {}
  foreach line $listed {
    lassign $line word name master region group
    if {![dict exists $present $name]} {
      lappend faults "$name is missing"
      continue
    }
    set inst [dict get $present $name]
    dict unset present $name
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is a [[$inst getMaster] getName], not a $master"
    }
    if {![string match SDFH* $master] && ![$inst isDoNotTouch]} {
      lappend faults "$name has lost dont_touch"
    }
    dict incr counts "$region $master"
  }
  dict for {name inst} $present {
    lappend faults "$name is not in the pool list"
  }

  set report [open $::report_dir/spares_$stage.rpt w]
  foreach key [lsort [dict keys $counts]] {
    puts $report "$key [dict get $counts $key]"
  }
  foreach fault $faults {
    puts $report "fault $fault"
  }
  close $report
  if {[llength $faults] > 0} {
    error "spare pool after $stage: [llength $faults] faults, first: [lindex $faults 0]"
  }
  puts "Spare pool after $stage: [llength $listed] cells, as placed"
}
