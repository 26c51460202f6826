# Plankton-DIR flow settings

set design plankton_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Build folders
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set result_dir [expr {[info exists ::env(RESULT_DIR)] ? $::env(RESULT_DIR) : "build/plankton_dir"}]
set report_dir $flow_dir/reports
file mkdir $flow_dir $result_dir $report_dir

# Kit views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram_256x64}
set cell_lefs {}
foreach flavor {L R SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Liberty of one flavor at one corner (SS, TT or FF)
proc cell_libraries {flavor corner} {
  set tag [dict get {LVT L RVT R SLVT SL} $flavor]
  set files {}
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $::lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${stamp}.lib.gz
  }
  lappend files $::lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  return $files
}

# Cell choices
# DFFHQx4 has no scan twin, so synthesis maps flops to DFFHQN and the scan step swaps them to SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *DHL* *DLL*}
set slvt_cells {*_ASAP7_75t_SL}
set rvt_cells {*_ASAP7_75t_R}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L

# A number that a grade's build may set in the environment, or the 800 MHz grade's default
proc flow_setting {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  if {![string is double -strict $::env($name)]} {
    error "$name must be a number, not '$::env($name)'"
  }
  return $::env($name)
}

# Core clock period in ps
# The constraint files read the same variable.
set clock_period [flow_setting CLOCK_PERIOD_PS 1250]

# Routing layers
set signal_layers {M1 M7}
set supply_layers {M8 M9}

# Rounds of the detailed router: 16 unless ROUTE_ITERATIONS sets another number
# In run R1 the router went from 20,336 markers to 3,322, 2,537, 206, 85 and 40 in its first rounds
# (1 h 45 min at 12 threads), then spent its later rounds, about 6 minutes each, on the last few
# (7 left) until the stage's three-hour limit stopped it without a database. The stage now has five
# hours. Run B9, the first base with the spare pool, held 14 markers in its eighth and ninth rounds
# and reached none in its tenth, two short of the old limit; the router stops at the first round
# without a marker, so the later rounds cost time only where they are needed. What is left is
# written with the database, and sign-off judges it.
proc route_iterations {} {
  if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
    if {![string is integer -strict $::env(ROUTE_ITERATIONS)] || $::env(ROUTE_ITERATIONS) < 1} {
      error "ROUTE_ITERATIONS must be a whole number of at least 1, not '$::env(ROUTE_ITERATIONS)'"
    }
    return $::env(ROUTE_ITERATIONS)
  }
  return 16
}

# Global routing resources: the signal and clock layers, and the share of each layer's tracks that
# the global router holds back
# M2 and M3 hold the cells' pin access. With a quarter of their tracks held back, the global routes
# used 41% and 44% of what was left against 10% on M5 and 3% on M7 (run V5's tree), and 63% of the
# detailed router's markers lay on M2 and M3 (run R3). Holding back 65% on both moved 45% of their
# wire up to M4 and M5 for 1.3% more wire, without overflow, and the gcells at 90% of their tracks or
# more fell from 819 to 376 (half held back: 688).
set routing_adjustments {M2 0.65 M3 0.65}
proc set_global_routing_resources {} {
  lassign $::signal_layers bottom_layer top_layer
  set_routing_layers -signal $bottom_layer-$top_layer -clock M6-$top_layer
  foreach {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Threads
set flow_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Open a stage database with both corners and the functional constraints
proc open_stage {odb} {
  read_db $odb
  read_corners
  set_cell_choices
  read_constraints constraints/plankton_dir_func.sdc
  set_parasitics
}

# Load the slow and fast corners, LVT, RVT and SLVT, and the macros' typical views
proc read_corners {} {
  # The kit's SIMPLE libraries warn about output-pin timing groups, and the RVT FF one lacks a few
  # XOR and half-adder arcs of its SS twin; synthesis maps no RVT logic, so both are left quiet.
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach flavor {LVT RVT SLVT} {
      foreach file [cell_libraries $flavor $kit_corner] {
        read_liberty -corner $corner $file
      }
    }
    foreach file $::macro_libs {
      read_liberty -corner $corner $file
    }
  }
}

# Keep SLVT for timing repair
# RVT stays out as well, so that repair buffers match the LVT netlist.
proc set_cell_choices {} {
  set_dont_use $::dont_use_cells
  set_dont_use $::rvt_cells
  set_dont_use $::slvt_cells
}

# Read an SDC, failing on any name or pattern that matches nothing
# A filter may leave a pattern empty, so each pattern is tried without it. With as_signoff set, the
# SDC is read as sign-off reads it, with scan_en held as its mode holds it.
proc read_constraints {sdc {as_signoff 0}} {
  set ::clock_tree_built [expr {[info exists ::clock_tree_built] ? $::clock_tree_built : 0}]
  foreach query {get_ports get_pins get_cells get_clocks get_nets get_lib_cells} {
    rename ::$query ::flow_raw_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set patterns {}
      set options {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-filter"} {
          incr index
        } elseif {$word eq "-of_objects"} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {[llength [::flow_raw_QUERY {*}$options -quiet $pattern]] == 0} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      return [::flow_raw_QUERY {*}$args]
    }]
  }
  set failed [catch {uplevel #0 [list source $sdc]} message]
  foreach query {get_ports get_pins get_cells get_clocks get_nets get_lib_cells} {
    rename ::$query {}
    rename ::flow_raw_$query ::$query
  }
  if {$failed} {
    error "reading $sdc: $message"
  }

  if {$as_signoff} {
    return
  }

  # Leave scan_en free so that the scan paths are timed and get hold repair
  # Its delay counts from the tree's mean arrival, as the port budgets do.
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$::core_edge -max 500 [get_ports scan_en]
  set_input_delay {*}$::core_edge -min 0 [get_ports scan_en]

  # Leave scan_en's setup to the hclk flops out of this timing where the periods share no multiple
  # Its delay counts from clk, and with a core period that does not divide hclk's (1111 against
  # 5000 ps) the timer aligns a clk edge 1 ps ahead of an hclk edge. Both clocks run at 10 ns in shift.
  if {![periods_aligned]} {
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks hclk]
  }
}

# Tell whether hclk's period is a whole number of core periods
# Where it is not, the timer aligns a clk edge 1 ps ahead of an hclk edge on any clk to hclk path
# that no exception covers.
proc periods_aligned {} {
  set ratio [expr {[get_property [get_clocks hclk] period] / [get_property [get_clocks clk] period]}]
  return [expr {abs($ratio - round($ratio)) < 1e-6}]
}

# Layer resistance and capacitance for estimates
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

  # Estimate clock wires with M5 and M6 rather than the platform's default
  set_wire_rc -clock -layers {M5 M6}
}

# Append a heading and the worst and total setup and hold slacks to a report
proc report_slack {file heading} {
  set channel [open $file a]
  puts $channel $heading
  close $channel
  report_worst_slack -max >> $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_tns -min >> $file
}

# Append the SLVT count to a report
proc report_flavors {file} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore]} continue
    incr cells
    if {[string match $::slvt_cells [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set channel [open $file a]
  puts $channel [format "slvt %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
  close $channel
}

# Fail when the timer finds an endpoint without a check
proc check_constrained {} {
  set report $::report_dir/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    error "check_setup found problems, see $report"
  }
}

# Repair hold to a margin (ps), calling the repair again while it leaves misses
# One call can stop early with RSZ-0064: on run T17's tree it inserted 153 buffers and left
# -36.7 ps, and a second call closed every path with 22 more. On run T18's global routes the repair
# left one scan input at -17.2 ps with 1,078 ps of setup slack and added no buffer in three calls,
# while one BUFx2 at that pin gave +24.2 ps. Misses left after the calls therefore get buffers at
# their endpoint pins, at most three each, for the caller's legalization to place. Each pin is timed
# again with the caller's parasitics (-placement or -global_routing), since the two estimates of
# that path differed by 21 ps.
proc repair_hold {margin parasitics} {
  for {set round 1} {$round <= 3} {incr round} {
    repair_timing -hold -hold_margin $margin
    if {[sta::worst_slack_cmd min] * 1e12 >= $margin - 0.01} return
  }

  # The buffers are placed through the legalizer, which a placement in this session sets up
  detailed_placement

  # List the endpoints by name first, because each edit leaves the found paths stale
  set block [ord::get_db_block]
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max [expr {$margin - 0.01}]] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend names [get_full_name $pin]
    }
  }

  # Buffer each endpoint pin
  set added 0
  foreach name $names {
    set pin [get_pins $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    lassign [$inst getLocation] x y
    for {set count 0} {$count < 3 && [get_property $pin slack_min] < $margin} {incr count} {
      incr added
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $name] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name hold_pin_$added -net_name hold_pin_${added}_net
      estimate_parasitics $parasitics
    }
    puts "Hold repair: $name at [format %.1f [get_property $pin slack_min]] ps after $count buffers"
  }
}

# Report a stage's timing after repair
proc report_stage_timing {stage parasitics title} {
  set report_dir $::report_dir
  estimate_parasitics $parasitics
  check_constrained
  report_slack $report_dir/${stage}_wns.rpt "after timing repair"
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_hold_paths.rpt
  report_design_area
  report_flavors $report_dir/${stage}_wns.rpt
  puts "$title: [exec cat $report_dir/${stage}_wns.rpt]"
}
