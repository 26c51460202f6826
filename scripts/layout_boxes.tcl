# Plankton-DIR cell boxes for layout pictures

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

proc box_microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Sort the cells by name: physical-only cells, inserted buffers, registers of a unit
# Synthesis flattens the design, so only registers and a few named nets keep their unit.
set units {u_bank0 bank0 u_arb0 bank0 u_bank1 bank1 u_arb1 bank1 u_table table u_chain chain \
  u_snoop snoop u_ingress ingress u_egress egress u_ahb ahb u_regs regs}
set group [dict create]
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict set group $name macro
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $master]} {
    dict set group $name fill
    continue
  }
  if {[regexp {^TAPCELL} $master]} {
    dict set group $name tap
    continue
  }
  if {[regexp {^(clkbuf|clock_|clk_|delaybuf)} $name]} {
    dict set group $name clock
  } elseif {[string match spare_* $name]} {
    dict set group $name spare
  } elseif {[regexp {^hold[0-9]} $name]} {
    dict set group $name hold
  } elseif {[regexp {^(input|output|scan_in_buffer)[0-9_]} $name]} {
    dict set group $name port
  } elseif {[regexp {^(place|rebuffer|wire|load_slew|clone|split|max_cap|max_length)[0-9]} $name]} {
    dict set group $name repair
  }
  set owner ""
  if {[regexp {^(u_[a-z]+[0-9]?)\.} $name -> prefix] && [dict exists $units $prefix]} {
    set owner [dict get $units $prefix]
  } elseif {![dict exists $group $name] && ![regexp {^_[0-9]+_$} $name]} {
    set owner top
  } else {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || ![$term isOutputSignal]} continue
      if {[regexp {^(u_[a-z]+[0-9]?)\.} [$net getName] -> prefix] && [dict exists $units $prefix]} {
        set owner [dict get $units $prefix]
      }
    }
  }
  if {$owner ne ""} {
    dict set unit $name $owner
    lappend queue $inst
  }
}
puts "Boxes: [dict size $unit] cells named after their unit"

# Give every other cell the unit of the nearest named cell, one net at a time
# Clock, reset and scan enable nets reach every unit, so nets of more than 24 pins are not followed.
set visited [dict create]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set owner [dict get $unit [$inst getName]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set net_name [$net getName]
    if {[dict exists $visited $net_name]} continue
    dict set visited $net_name 1
    set pins [$net getITerms]
    if {[llength $pins] > 24} continue
    foreach pin $pins {
      set neighbour [$pin getInst]
      set neighbour_name [$neighbour getName]
      if {[dict exists $unit $neighbour_name]} continue
      if {[dict exists $group $neighbour_name] && [dict get $group $neighbour_name] in {macro fill tap}} continue
      dict set unit $neighbour_name $owner
      lappend queue $neighbour
    }
  }
}
puts "Boxes: [dict size $unit] cells given a unit"

# Write the die, then one line a cell with its group, and the macros with their names
set channel [open $::env(IMAGE_BOXES) w]
puts $channel "die [box_microns [$block getDieArea]]"
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $group $name]} {
    set kind [dict get $group $name]
  } elseif {[dict exists $unit $name]} {
    set kind [dict get $unit $name]
  } else {
    set kind top
  }
  dict incr counts $kind
  if {$kind eq "macro"} {
    puts $channel "macro [box_microns [$inst getBBox]] $name"
  } else {
    puts $channel "$kind [box_microns [$inst getBBox]]"
  }
}
close $channel
puts "Boxes: [join [lmap kind [lsort [dict keys $counts]] {format "%s %d" $kind [dict get $counts $kind]}] {, }]"
puts "Boxes: $::env(IMAGE_BOXES)"
