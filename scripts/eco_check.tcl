# Plankton-DIR ECO extent check

source flow/macro_reach.tcl

set cell_limit 200
set reach_limit 40.0
set base_path $::env(ECO_BASE_ODB)
set check_path $::env(ECO_CHECK_ODB)
puts "ECO check: $check_path against $base_path"

# Read both databases
foreach path [list $base_path $check_path] {
  if {![file exists $path]} {
    puts "ECO check: FAIL, $path is missing"
    exit 1
  }
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set check_db [odb::dbDatabase_create]
odb::read_db $check_db $check_path
set base [[$base_db getChip] getBlock]
set check [[$check_db getChip] getBlock]
set dbu [$check getDbUnitsPerMicron]

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

# Find the directory macros: the bank tag and sharer arrays
set directory_macros [directory_macro_boxes $check]
puts "ECO check: [llength $directory_macros] directory macros"
set failures {}
if {[llength $directory_macros] != 10} {
  lappend failures "found [llength $directory_macros] directory macros, not 10"
}

# Mark the base's clock tree: every cell on the way from a clock pin back to its port
proc clock_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
      set net [$iterm getNet]
      for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[dict exists $cells [$cell getName]]} break
        dict set cells [$cell getName] [[$cell getMaster] getName]
        set net NULL
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set net [$input getNet]
          }
        }
      }
    }
  }
  return $cells
}
set base_clock [clock_cells $base]
set check_clock [clock_cells $check]
puts "ECO check: [dict size $base_clock] clock-tree cells in the base, [dict size $check_clock] in the ECO"

# Compare every cell, fill aside
set added 0
set moved 0
set resized 0
set removed 0
set farthest 0.0
foreach inst [$check getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  set old [$base findInst $name]
  set kind ""
  if {$old eq "NULL"} {
    set kind added
    incr added
  } elseif {[$old getLocation] ne [$inst getLocation] || [$old getOrient] ne [$inst getOrient]} {
    set kind moved
    incr moved
  } elseif {[[$old getMaster] getName] ne [[$inst getMaster] getName]} {
    set kind resized
    incr resized
  }
  if {$kind eq ""} continue
  set distance [macro_distance $inst]
  set farthest [expr {max($farthest, $distance)}]
  lassign [$inst getLocation] x y
  puts [format "ECO check: cell %-7s %-40s %-24s (%8.3f, %8.3f) %6.2f um" $kind $name \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
  if {$distance > $reach_limit} {
    lappend failures [format "%s %s is %.2f um from the nearest directory macro" $kind $name $distance]
  }
  if {[[$inst getMaster] isBlock]} {
    lappend failures "macro $name $kind"
  }
  if {[dict exists $base_clock $name]} {
    lappend failures "clock-tree cell $name $kind"
  } elseif {[dict exists $check_clock $name] && ![string match SDFH* [[$inst getMaster] getName]]} {
    lappend failures "clock cell $name ([[$inst getMaster] getName]) added to the tree"
  }
}
foreach inst [$base getInsts] {
  if {[is_fill $inst]} continue
  if {[$check findInst [$inst getName]] eq "NULL"} {
    incr removed
    puts "ECO check: cell removed [$inst getName] [[$inst getMaster] getName]"
    if {[dict exists $base_clock [$inst getName]]} {
      lappend failures "clock-tree cell [$inst getName] removed"
    }
  }
}

# Compare the pins
set pins_moved 0
foreach bterm [$base getBTerms] {
  set other [$check findBTerm [$bterm getName]]
  if {$other eq "NULL"} {
    lappend failures "pin [$bterm getName] removed"
    continue
  }
  set old_boxes [lmap bpin [$bterm getBPins] {lmap box [$bpin getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
  set new_boxes [lmap bpin [$other getBPins] {lmap box [$bpin getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}}]
  if {$old_boxes ne $new_boxes} {
    incr pins_moved
    lappend failures "pin [$bterm getName] moved"
  }
}
if {[llength [$check getBTerms]] != [llength [$base getBTerms]]} {
  lappend failures "the ECO has [llength [$check getBTerms]] pins, the base [llength [$base getBTerms]]"
}

set changed [expr {$added + $moved + $resized}]
puts [format "ECO check: %d cells added, %d moved, %d resized (%d of at most %d), %d removed, farthest %.2f um (at most %.1f)" \
  $added $moved $resized $changed $cell_limit $removed $farthest $reach_limit]
puts "ECO check: $pins_moved pins moved"
if {$changed > $cell_limit} {
  lappend failures "$changed cells added, moved or resized, more than $cell_limit"
}
foreach failure $failures {
  puts "ECO check: $failure"
}
if {[llength $failures] > 0} {
  puts "ECO check: FAIL, [llength $failures] problems"
  exit 1
}
puts "ECO check: PASS"
