# Plankton-DIR threshold flavor swaps: the procedures that the route repair and the ECO share
# A cell's LVT, RVT and SLVT flavors share footprint and pins, so a swap leaves every wire in place.

# The kit's RVT FF library lacks some XOR, XNOR and adder arcs of its SS twin, so those cells
# never take RVT.
proc flavor_master {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavor]} {
    return NULL
  }
  if {$step < 0 && $flavor eq "L" && [regexp {^(XOR|XNOR|HA|FA|MAJ)} $name]} {
    return NULL
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavor] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

# Data-path cells of a path, each with its output pin, clock cells left out
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "pin [get_full_name $pin] is not in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    lappend cells [list [$iterm getInst] [get_full_name $pin]]
  }
  return $cells
}

proc worst_ps {kind} {
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

# Swap cells of a routed database to the masters listed, each swap a cell and master name
proc swap_masters {routed_db swaps} {
  set routed_block [[$routed_db getChip] getBlock]
  foreach swap $swaps {
    lassign $swap inst_name master_name
    set routed_inst [$routed_block findInst $inst_name]
    set master [$routed_db findMaster $master_name]
    if {$routed_inst eq "NULL" || $master eq "NULL"} {
      error "swap '$swap' names no cell or master of the routed database"
    }
    if {[[$routed_inst getMaster] getWidth] != [$master getWidth]} {
      error "swap '$swap' changes the cell's footprint"
    }
    $routed_inst swapMaster $master
  }
}

# Swap cells of the routed database file to the masters listed
proc apply_swaps {odb swaps} {
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $odb
  swap_masters $routed_db $swaps
  odb::write_db $routed_db $odb
  odb::dbDatabase_destroy $routed_db
}
