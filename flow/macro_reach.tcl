# Plankton-DIR directory macro reach

# Find the directory macros: the bank tag and sharer arrays
proc directory_macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_bank[01]\.u_(tag|sharers_[0-3])\.u_macro$} [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# Distance in um from a cell to the nearest directory macro
# The boxes and database units are read from the globals directory_macros and dbu.
proc macro_distance {inst} {
  set box [$inst getBBox]
  set best {}
  foreach macro $::directory_macros {
    set dx [expr {max(0, max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax]))}]
    set dy [expr {max(0, max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax]))}]
    set distance [expr {hypot($dx, $dy) / $::dbu}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
