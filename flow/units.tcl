# Plankton-DIR trace of each standard cell to its unit

# Sourced at top level with the database read and `block` set. It leaves, for each standard cell
# numbered by index: instance(), unit(), area(), center_x(), center_y(), pins(), loads() and
# drivers(), with the macros in `macros` and the cell count in `count`. Placement uses it to hold
# the chain store's logic beside the store, and scripts/unit_density.tcl to map density by unit.

# Sort an instance into a unit or a class of inserted cells
# Flow-inserted cells are classed by their name. Synthesis names its logic cells with bare
# numbers, so those are left empty here and traced to a unit through the netlist below.
proc unit_of {name master} {
  set master_name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
    return tap
  }
  if {[string match TIEHI* $master_name] || [string match TIELO* $master_name]} {
    return tie
  }
  if {[regexp {^(clkbuf|clkload|clock_pad|clock_macro|delaybuf|cts)} $name]} {
    return clock
  }
  if {[regexp {^hold[0-9]} $name]} {
    return hold
  }
  if {[regexp {^(place|rebuffer|split|wire|load_slew|max_cap|max_length|fanout|gate_clone|clone|buffer)[0-9_]} $name]} {
    return repair
  }
  if {[regexp {^(input|output)[0-9]+$} $name] || [string match scan_in_buffer* $name]} {
    return port
  }
  if {[regexp {^(u_[^.\\]+)[.\\]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return ""
  }
  return top
}

# Collect the cells
puts "Collecting cells and pins"
set count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set box [$inst getBBox]
  set index $count
  incr count
  set instance($index) $inst
  set index_of([$inst getId]) $index
  set unit($index) [unit_of [$inst getName] $master]
  set unnamed($index) [expr {$unit($index) eq ""}]
  set area($index) [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  set center_x($index) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set center_y($index) [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set pins($index) 0
  set loads($index) {}
  set drivers($index) {}
}
if {$count == 0} {
  error "database $database holds no standard cells"
}

# Count signal pins and link drivers to loads
# Clock nets and nets of more than 50 loads are left out of the links, so that resets and scan
# enables do not pull their buffers into whichever unit has the most flops.
set logic_unit [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  set net_drivers {}
  set net_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![info exists index_of([$inst getId])]} continue
    set index $index_of([$inst getId])
    incr pins($index)
    if {[$iterm isOutputSignal]} {
      lappend net_drivers $index
    } else {
      lappend net_loads $index
    }
  }
  if {[regexp {^(u_[^.\\]+)[.\\]} [$net getName] -> net_unit]} {
    foreach index $net_drivers {
      dict set logic_unit $index $net_unit
    }
  }
  if {$type eq "CLOCK" || [llength $net_loads] > 50} continue
  foreach driver $net_drivers {
    lappend loads($driver) {*}$net_loads
    foreach load $net_loads {
      lappend drivers($load) $driver
    }
  }
}

# Seed the trace with named cells and with cells that drive a named net
# Inserted buffers are traced as well, so that a logic cell behind a hold buffer still finds its
# unit, but they are reported under their own class.
set traced 0
set by_name 0
array set unit_seed {}
for {set index 0} {$index < $count} {incr index} {
  set class $unit($index)
  if {$class ni {"" tap tie clock hold repair port top}} {
    set owner($index) $class
    set unit_seed($index) $class
  } elseif {$class eq "" && [dict exists $logic_unit $index]} {
    set owner($index) [dict get $logic_unit $index]
    set unit($index) $owner($index)
    incr by_name
  }
}

# Give a cell the unit held by most of its neighbours
# A tie is kept as a joint unit (u_bank0+u_bank1), since logic shared by two units is placed
# between them.
proc vote {table neighbours} {
  upvar #0 $table labels
  set tally [dict create]
  foreach other $neighbours {
    if {[info exists labels($other)]} {
      dict incr tally $labels($other)
    }
  }
  set best {}
  set most 0
  dict for {candidate votes} $tally {
    if {$votes > $most} {
      set best [list $candidate]
      set most $votes
    } elseif {$votes == $most} {
      lappend best $candidate
    }
  }
  return [join [lsort -unique [split [join $best +] +]] +]
}

# Spread a labelling one logic level at a time
# Each round takes the unlabelled neighbours (from the array named by step) of the cells labelled
# in the round before, and labels each by a vote of its neighbours in the array named by voters.
proc spread {table step voters} {
  upvar #0 $table labels $step next $voters from
  set frontier [array names labels]
  set total 0
  while {[llength $frontier] > 0} {
    set candidates [dict create]
    foreach index $frontier {
      foreach other $next($index) {
        if {![info exists labels($other)]} {
          dict set candidates $other 1
        }
      }
    }
    set found [dict create]
    foreach candidate [dict keys $candidates] {
      set best [vote $table $from($candidate)]
      if {$best ne ""} {
        dict set found $candidate $best
      }
    }
    dict for {index best} $found {
      set labels($index) $best
    }
    incr total [dict size $found]
    set frontier [dict keys $found]
  }
  return $total
}

# Trace back from the loads
set backward [spread owner drivers loads]

# Trace forward from the drivers for cells that feed only ports or unnamed nets
set forward 0
while 1 {
  set found [dict create]
  for {set index 0} {$index < $count} {incr index} {
    if {[info exists owner($index)] || [llength $drivers($index)] == 0} continue
    set best [vote owner $drivers($index)]
    if {$best ne ""} {
      dict set found $index $best
    }
  }
  if {[dict size $found] == 0} break
  dict for {index best} $found {
    set owner($index) $best
  }
  incr forward [dict size $found]
}

# Report the units of the unnamed logic
set untraced 0
for {set index 0} {$index < $count} {incr index} {
  if {$unit($index) ne ""} continue
  if {[info exists owner($index)]} {
    set unit($index) $owner($index)
    incr traced
  } else {
    set unit($index) top
    incr untraced
  }
}
# Fold the joint units of fewer than 100 cells into one
array set joint_size {}
for {set index 0} {$index < $count} {incr index} {
  if {[string first + $unit($index)] >= 0} {
    incr joint_size($unit($index))
  }
}
for {set index 0} {$index < $count} {incr index} {
  if {[info exists joint_size($unit($index))] && $joint_size($unit($index)) < 100} {
    set unit($index) mixed
  }
}
puts "Traced unnamed logic: $by_name by net name, $traced through the netlist\
  ($backward from loads, $forward from drivers), $untraced left at top level"
