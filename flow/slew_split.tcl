# Plankton-DIR slew repair by splitting the loads of a net, and the legalization of new cells
# Sourced by the global route (the grade's clock leaves, before routing), the route repair and the
# ECO stage.
#
# Sign-off allows 60 ps on clock pins at TT and 320 ps on any pin at every corner. On run B2's
# route, with the flavor repair (run K3), two clock nets of the snoop unit's jobs 2 and 3 reached
# 153 ps: a tree buffer drives 17 flops over about 50 x 45 um through 122 um of wire, a third of it
# on M1. A BUFx10 with 77 loads reached 331 ps at FF, and an AND5x1 driving a single load 67 um
# away 343 ps at SS. Each net whose worst load pin passes its target (the larger of the slow and
# fast corners, with the parasitics that the session holds) has its loads cut along their longer
# extent into up to four groups. A buffer driver is copied, once for each further group, onto its
# own input net, so that the groups keep its depth; any other driver gets one new buffer for each
# group, halfway between it and the group's middle. A clock net's groups are then formed again by
# distance, each load going to the group whose middle lies nearest until no load moves, since a
# clock pin's slew is its wire's and, cut by count alone, a group can hold a load far from its
# driver; a signal net's groups stay cut by count, which shares out the load capacitance that its
# slew comes from. In run N7 the 9 loads of clknet_4_15_0_u_bank0.u_gate_w.gclk were cut 4 and 5
# at the global route, and the driver kept u_bank0.w_row_q[74] beside it with three registers
# 80 um away; the route repair cut those 4 in two again and left u_bank0.w_set_q[2] on the driver
# 76 um away, at 101.3 ps TT against 60 ps. Nets driven by tie cells are left out: sign-off
# holds them constant. A clock gate's clock pin does not count: sign-off bounds the registers' clock
# pins, and in a trial on B2's route, splitting the tree nets that drive only clock gates (up to
# 181 ps there) moved the gated branches and left hold at -6.9 ps on scan paths that no flavor swap
# reaches.
set split_max_groups 4
set split_signal_buffer BUFx4f_ASAP7_75t_L
set split_clock_buffer BUFx12f_ASAP7_75t_SL

proc is_clock_pin {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  return [expr {($pin eq "CLK" && [regexp {^(SDF|DFF|ICG)} [$master getName]]) || ([$master isBlock] && $pin eq "clk")}]
}

# Nets whose worst load pin passes the clock or signal target (ps), as lists of net, driver, load
# pins, worst slew and whether the net is a clock net; an empty target leaves that kind out. With
# tree_inputs 0, a clock net is judged by its registers' and SRAMs' clock pins alone against the
# clock target, and by its other loads, the inputs of tree buffers, against the signal target:
# sign-off bounds the first at 60 ps and the second at 320 ps. The route repair judges so, since a
# split after routing moves the branches below it where only flavor swaps repair hold. In run N8
# its split of clknet_leaf_17_clk_tap_net, whose only load over 50 ps was the input of a gate's
# delay buffer (65.2 ps), took hold from -2.6 to -18.9 ps on the branches of that gate and two
# others.
proc slew_nets {clock_target signal_target {tree_inputs 1}} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    set clock_worst 0.0
    set other_worst 0.0
    set clock 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set gate_clock 0
      set clock_pin [is_clock_pin $iterm]
      if {$clock_pin} {
        set clock 1
        set gate_clock [string match ICG* [[[$iterm getInst] getMaster] getName]]
      }
      if {$gate_clock} continue
      set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$clock_pin} {
        set clock_worst [expr {max($clock_worst, $slew)}]
      } else {
        set other_worst [expr {max($other_worst, $slew)}]
      }
    }
    if {$clock && !$tree_inputs} {
      if {$clock_target ne "" && $clock_worst > $clock_target} {
        lappend found [list $net $driver $loads $clock_worst 1]
      } elseif {$signal_target ne "" && $other_worst > $signal_target} {
        lappend found [list $net $driver $loads $other_worst 0]
      }
      continue
    }
    set target [expr {$clock ? $clock_target : $signal_target}]
    if {$target ne "" && $worst > $target && [llength $loads] > 0} {
      lappend found [list $net $driver $loads $worst $clock]
    }
  }
  return $found
}

# Cut a list of load pins into groups along their longer extent
proc load_groups {loads count} {
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set groups {}
  set size [llength $sorted]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * $size / $count}]
    set last [expr {($group + 1) * $size / $count - 1}]
    lappend groups [lmap point [lrange $sorted $first $last] {lindex $point 0}]
  }
  return $groups
}

# Form a clock net's groups by distance: starting from the cut by count, each load goes to the
# group whose middle lies nearest, until no load moves (at most 20 rounds). Groups left empty go.
# Returns the groups and the number of loads that left their group in the cut by count.
proc load_clusters {loads count} {
  set groups [load_groups $loads $count]
  set first $groups
  for {set round 0} {$round < 20} {incr round} {
    set middles [lmap group $groups {group_middle $group}]
    set formed [lrepeat [llength $groups] {}]
    foreach iterm [concat {*}$groups] {
      lassign [[$iterm getInst] getLocation] x y
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $middles]} {incr index} {
        lassign [lindex $middles $index] middle_x middle_y
        set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset formed $best [concat [lindex $formed $best] [list $iterm]]
    }
    set formed [lsearch -all -inline -not -exact $formed {}]
    if {$formed eq $groups} break
    set groups $formed
  }
  set moved 0
  foreach group $first {
    foreach iterm $group {
      set now [lsearch [lmap g $groups {expr {$iterm in $g}}] 1]
      set was [lsearch [lmap g $first {expr {$iterm in $g}}] 1]
      if {$now != $was} {
        incr moved
      }
    }
  }
  return [list $groups $moved]
}

proc group_middle {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $group {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Split each listed net; new cells and nets are named PREFIX_N and PREFIX_net_N. Returns a dict of
# the edited nets by name, the new cells, and one line for each net (printed after LABEL).
proc split_slew_nets {split_nets clock_target signal_target prefix label} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set edited [dict create]
  set new_insts {}
  set split_log {}
  set serial 0
  foreach entry $split_nets {
    lassign $entry net driver loads worst clock
    set target [expr {$clock ? $clock_target : $signal_target}]
    set count [expr {min($::split_max_groups, [llength $loads], max(1, int(ceil($worst / $target))))}]
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    set copy [expr {[regexp {^BUF} [$driver_master getName]] && [llength [$net getBTerms]] == 0 && $count > 1}]
    set moved 0
    if {$clock} {
      lassign [load_clusters $loads $count] groups moved
    } else {
      set groups [load_groups $loads $count]
    }
    dict set edited [$net getName] $net
    lassign [$driver_inst getLocation] driver_x driver_y
    if {$copy} {
      # The driver keeps the group nearest to it; each other group gets a copy of it
      set nearest 0
      set best ""
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [group_middle [lindex $groups $index]] x y
        set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      set master $driver_master
      set input [[$driver_inst findITerm A] getNet]
      dict set edited [$input getName] $input
      set how "driver [$driver_master getName] copied [expr {[llength $groups] - 1}] times"
    } else {
      # Each group gets a new buffer on the net, halfway between the driver and the group
      set nearest -1
      set master [$db findMaster [expr {$clock ? $::split_clock_buffer : $::split_signal_buffer}]]
      set input $net
      set how "[llength $groups] [$master getName] added"
    }

    # Drive each group from its own new cell and net
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {$index == $nearest} continue
      set group [lindex $groups $index]
      set inst [odb::dbInst_create $block $master "${prefix}_[incr serial]"]
      set new_net [odb::dbNet_create $block "${prefix}_net_$serial"]
      $new_net setSigType [$net getSigType]
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $new_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
      }
      lassign [group_middle $group] x y
      if {!$copy} {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      lappend new_insts $inst
      dict set edited [$new_net getName] $new_net
    }

    if {$moved > 0} {
      append how ", $moved loads regrouped by distance"
    }
    set line [format "%s %s %d loads, worst %.1f ps (target %.0f), %s" [expr {$clock ? "clock" : "signal"}] \
      [$net getName] [llength $loads] $worst $target $how]
    lappend split_log $line
    puts "$label: $line"
  }
  return [dict create edited $edited new_insts $new_insts log $split_log]
}

# Legalize the new cells with every other cell locked
proc legalize_new_cells {new_insts what} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    error "placement is not legal after $what: $message"
  }
}
