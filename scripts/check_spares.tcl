# Plankton-DIR spare pool check

source flow/setup.tcl
set database [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "$result_dir/final.odb"}]
set specification doc/specification.rst
set failures 0

# Report one fault
proc fault {text} {
  puts "Spares: FAIL $text"
  incr ::failures
}

# Read the pool table of the specification's section "Spare cells"
# Rows give a master and its count in the center, south and spread regions.
set channel [open $specification]
set lines [split [read $channel] "\n"]
close $channel
set start [lsearch -exact $lines "Spare cells"]
if {$start < 0 || ![regexp {^-+$} [lindex $lines [expr {$start + 1}]]]} {
  puts "Spares: FAIL no section \"Spare cells\" in $specification"
  exit 1
}
set expected [dict create]
set row {}
set in_table 0
foreach line [lrange $lines [expr {$start + 2}] end] {
  if {[regexp {^(-+|=+)$} $line]} break
  if {[regexp {^   \* - Master$} $line]} {
    set in_table 1
    set row {}
    continue
  }
  if {!$in_table} continue
  if {[regexp {^   \* - ``(\S+)``$} $line -> master]} {
    set row [list $master]
  } elseif {[regexp {^     - ([0-9,]+)$} $line -> count] && [llength $row] > 0} {
    lappend row [string map {, {}} $count]
    if {[llength $row] == 5} {
      lassign $row master center south spread total
      if {$center + $south + $spread != $total} {
        puts "Spares: FAIL the table's row for $master does not add up"
        exit 1
      }
      dict set expected $master [dict create center $center south $south spread $spread]
      set row {}
    }
  } elseif {[regexp {^   \* - } $line]} {
    set row {}
  } elseif {[regexp {^\S} $line]} {
    set in_table 0
  }
}
if {[dict size $expected] == 0} {
  puts "Spares: FAIL no pool table (a list-table headed Master) under \"Spare cells\""
  exit 1
}
puts "Spares: the specification lists [dict size $expected] masters"

# Tell whether a load is the next link of a scan chain: a scan input or a scan-out port, reached
# directly or through buffers, such as the chains' hold buffers
proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_load $load]} {
      return 0
    }
  }
  return 1
}

# Count the pool by master and region
if {![file exists $database]} {
  puts "Spares: FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set counts [dict create]
set spares 0
set area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spares
  set master [$inst getMaster]
  set master_name [$master getName]
  set region [lindex [split $name _] 1]
  if {$region ni {center south spread}} {
    fault "$name names no region"
    continue
  }
  dict incr counts "$master_name $region"
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]

  # Placed inside the core
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fault "$name is not placed inside the core"
  }

  # Tied and unloaded
  set flop [string match SDFH* $master_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$flop && $pin ne "D"} continue
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match spare_*_tie_low [[$driver getInst] getName]]} {
        fault "$name/$pin is not tied to its group's tie cell"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set load_pin [[$load getMTerm] getName]
        if {[string match spare_*_tie_low $name] && [string match spare_* [$load_inst getName]]} continue
        if {$flop && $pin eq "QN" && [scan_load $load]} continue
        fault "$name/$pin drives [$load_inst getName]/$load_pin"
      }
      if {[llength [$net getBTerms]] > 0} {
        fault "$name/$pin drives a port"
      }
    }
  }
}

# Compare with the table
dict for {master regions} $expected {
  dict for {region count} $regions {
    set found [expr {[dict exists $counts "$master $region"] ? [dict get $counts "$master $region"] : 0}]
    if {$found != $count} {
      fault "$found $master in the $region region, the specification has $count"
    }
    dict unset counts "$master $region"
  }
}
dict for {key count} $counts {
  fault "$count [lindex $key 0] in the [lindex $key 1] region, which the specification does not list"
}

puts [format "Spares: %d cells, %.1f um2, in %s" $spares $area $database]
if {$failures > 0} {
  puts "Spares: FAIL, $failures faults"
  exit 1
}
puts "Spares: PASS, every spare placed, tied and unloaded, counts as specified"
