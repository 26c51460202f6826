# Plankton-DIR edits on a routed database: parasitics from a separate extraction, and detailed
# routing of the edited nets alone
# Sourced by flow/route_eco.tcl, flow/eco.tcl and flow/route_edit.tcl after flow/setup.tcl. Both
# steps run in child sessions of their own (flow/extract.tcl, flow/route_edit.tcl), since extraction
# drops the router's patches from the database that it reads, and the router keeps the design that
# it first read for the rest of a session.

# Destroy the wires of the edited nets, returning how many had one
proc strip_wires {edited} {
  set stripped 0
  dict for {name net} $edited {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  return $stripped
}

# Extract a routed database in a child session and read its SPEF at both corners
proc read_routed_parasitics {odb spef} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  set log $::flow_dir/logs/extract_[file rootname [file tail $spef]]
  exec openroad -no_init -exit -threads $::flow_threads -log $log.log flow/extract.tcl > $log.out
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }

  # Read the constraints again on the extracted arrivals, then the parasitics
  # The port budgets take their reference register from the clock arrivals when the constraints are
  # read, and the port loads that they set are timed wrongly until the parasitics are read again.
  read_constraints constraints/plankton_dir_func.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Give each edited net that the global router left without guides a guide on M1 to M3 over its pins
# The global router routes no net whose pins share one gcell, and in its incremental mode it clears
# a changed net's old guides (run B3's ECO: _12495_, an OAI22 next to the flop that it feeds, left
# without guides when an ECO cell beside them joined it). Returns the number of nets so guided.
proc add_local_guides {edited} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [ord::microns_to_dbu 1.0]
  set count 0
  dict for {name net} $edited {
    if {[llength [$net getGuides]] > 0 || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set box {}
    foreach iterm [$net getITerms] {
      set inst_box [[$iterm getInst] getBBox]
      set box [expr {$box eq {} ? [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]] : \
        [list [expr {min([lindex $box 0], [$inst_box xMin])}] [expr {min([lindex $box 1], [$inst_box yMin])}] \
          [expr {max([lindex $box 2], [$inst_box xMax])}] [expr {max([lindex $box 3], [$inst_box yMax])}]]}]
    }
    if {[llength [$net getBTerms]] > 0} {
      error "edited net $name reaches a port but has no global route"
    }
    lassign $box x0 y0 x1 y1
    foreach layer_name {M1 M2 M3} {
      set layer [$tech findLayer $layer_name]
      odb::dbGuide_create $net $layer $layer \
        [odb::new_Rect [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] 0
    }
    incr count
  }
  return $count
}

# Route the edited nets and nothing else, and write the routed database to out_odb
# The caller has started the global router's incremental mode before its edits. The edited nets'
# wires go here, the global router routes them again, and the router's pin access is brought up to
# date for the new cells. The detailed routing itself runs in flow/route_edit.tcl, where every other
# net is held. The router keeps corner and end-of-line spacing to a held shape only where its own
# shape makes the corner or the line end (trials T6 and T7 on run B3's route: 0 and 1 markers in its
# own count, 11 and 22 at sign-off, each between an edited and a held net). So the router's check
# then runs over the edited nets' area with every net ordinary, and each held net that a marker
# pairs with a routed net is routed again with them in a further pass, at most four. Returns the
# markers that the last check found on routed nets.
proc route_edited_nets {edited drc_report iterations out_odb} {
  set block [ord::get_db_block]
  set stripped [strip_wires $edited]
  global_route -end_incremental
  set local [add_local_guides $edited]
  pin_access
  set base [file rootname $out_odb]
  write_db $base.edit.odb
  puts "Routed edit: [dict size $edited] nets edited, $stripped wires stripped, $local local nets given guides"
  set names [dict keys $edited]
  set input $base.edit.odb
  set tile [ord::microns_to_dbu 30.0]
  set margin [ord::microns_to_dbu 1.0]
  for {set pass 1} {1} {incr pass} {
    set channel [open $base.nets w]
    puts $channel [join $names "\n"]
    close $channel
    set ::env(ROUTE_EDIT_IN) $input
    set ::env(ROUTE_EDIT_NETS) $base.nets
    set ::env(ROUTE_EDIT_OUT) $out_odb
    set ::env(ROUTE_EDIT_DRC) $drc_report
    set ::env(ROUTE_EDIT_ITERATIONS) $iterations
    set log $::flow_dir/logs/route_edit_[file tail $base]_$pass
    exec openroad -no_init -exit -threads $::flow_threads -log $log.log flow/route_edit.tcl > $log.out
    file delete $input
    set channel [open $drc_report]
    set router_markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel

    # Check the routed nets' area with every net ordinary, in tiles of 30 um
    set tiles [dict create]
    foreach name $names {
      foreach guide [[$block findNet $name] getGuides] {
        set rect [$guide getBox]
        for {set i [expr {[$rect xMin] / $tile}]} {$i <= [$rect xMax] / $tile} {incr i} {
          for {set j [expr {[$rect yMin] / $tile}]} {$j <= [$rect yMax] / $tile} {incr j} {
            dict set tiles "$i $j" 1
          }
        }
      }
    }
    set boxes {}
    foreach key [lsort [dict keys $tiles]] {
      lassign $key i j
      lappend boxes [list [expr {$i * $tile - $margin}] [expr {$j * $tile - $margin}] \
        [expr {($i + 1) * $tile + $margin}] [expr {($j + 1) * $tile + $margin}]]
    }
    set ::env(ROUTE_CHECK_ODB) $out_odb
    set ::env(ROUTE_CHECK_BOXES) $boxes
    set ::env(ROUTE_CHECK_REPORT) $base.check_$pass.rpt
    set log $::flow_dir/logs/route_check_[file tail $base]_$pass
    exec openroad -no_init -exit -threads $::flow_threads -log $log.log flow/route_check.tcl > $log.out
    set channel [open $base.check_$pass.rpt]
    set report [read $channel]
    close $channel
    file delete $base.check_$pass.rpt

    # Pair each marker on a routed net with the held nets that it names
    # Tiles overlap, so a marker can come twice.
    set seen [dict create]
    set markers 0
    set added {}
    set boxes {}
    foreach {match type sources_text where x0 y0 x1 y1} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = (\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)[^\n]*)} $report] {
      if {[dict exists $seen "$type $sources_text $where"]} continue
      dict set seen "$type $sources_text $where" 1
      set sources {}
      foreach {net_match name} [regexp -all -inline {net:(\S+)} $sources_text] {
        lappend sources $name
      }
      set routed 0
      set held_sources 0
      foreach name $sources {
        if {$name in $names} {
          set routed 1
        } else {
          incr held_sources
        }
      }
      if {!$routed} continue
      incr markers
      if {$held_sources == 0} {
        lappend boxes [list [ord::microns_to_dbu [expr {$x0 - 0.5}]] [ord::microns_to_dbu [expr {$y0 - 0.5}]] \
          [ord::microns_to_dbu [expr {$x1 + 0.5}]] [ord::microns_to_dbu [expr {$y1 + 0.5}]]]
      }
      foreach name $sources {
        if {$name in $names || $name in $added} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getGuides]] == 0} continue
        lappend added $name
      }
    }
    puts "Routed edit: pass $pass, [llength $names] nets routed, $router_markers router markers, $markers markers on routed nets by the check"
    if {$markers == 0 || $pass == 4} break

    # Free the held wires round a marker between routed nets alone
    # Three ECO nets on adjacent pins of one new cell kept an M2 short through every round, boxed in
    # by held wires (run B4's ECO stage), so the held nets with a wire within 0.5 um of such a marker
    # are routed again too.
    if {$boxes ne ""} {
      set itr [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || $name in $names || $name in $added || [llength [$net getGuides]] == 0} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set near 0
        $itr begin $wire
        while {!$near && [$itr getNextPath $path]} {
          while {!$near && [$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
              set point [odb::dbWirePathShape_point_get $path_shape]
              set box [list [$point x] [$point y] [$point x] [$point y]]
            } else {
              set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            lassign $box sx0 sy0 sx1 sy1
            foreach marker $boxes {
              lassign $marker mx0 my0 mx1 my1
              if {$sx0 <= $mx1 && $sx1 >= $mx0 && $sy0 <= $my1 && $sy1 >= $my0} {
                set near 1
                break
              }
            }
          }
        }
        if {$near} {
          lappend added $name
        }
      }
    }
    if {$added eq ""} break

    # Route the held nets that the markers name again, with the nets already routed
    puts "Routed edit: held nets routed again: $added"
    set names [concat $names $added]
    set input $base.pass$pass.odb
    file rename -force $out_odb $input
  }
  return $markers
}
