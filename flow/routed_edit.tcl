# Plankton-DIR edits on a routed database: parasitics from a separate extraction, and detailed
# routing of the edited nets alone
# Sourced by flow/route_eco.tcl and flow/eco.tcl after flow/setup.tcl. Both steps run in child
# sessions of their own (flow/extract.tcl, flow/route_edit.tcl), since extraction drops the router's
# patches from the database that it reads, and the router keeps the design that it first read for
# the rest of a session.

# Extract a routed database in a child session and read its SPEF at both corners
proc read_routed_parasitics {odb spef} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  set log $::flow_dir/logs/extract_[file rootname [file tail $spef]]
  exec openroad -no_init -exit -threads $::flow_threads -log $log.log flow/extract.tcl > $log.out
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
# date for the new cells. The detailed routing itself runs in flow/route_edit.tcl. Returns the
# router's marker count.
proc route_edited_nets {edited drc_report iterations out_odb} {
  set stripped 0
  dict for {name net} $edited {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  global_route -end_incremental
  set local [add_local_guides $edited]
  pin_access
  set base [file rootname $out_odb]
  write_db $base.edit.odb
  set channel [open $base.nets w]
  puts $channel [join [dict keys $edited] "\n"]
  close $channel
  puts "Routed edit: [dict size $edited] nets edited, $stripped wires stripped, $local local nets given guides"
  set ::env(ROUTE_EDIT_IN) $base.edit.odb
  set ::env(ROUTE_EDIT_NETS) $base.nets
  set ::env(ROUTE_EDIT_OUT) $out_odb
  set ::env(ROUTE_EDIT_DRC) $drc_report
  set ::env(ROUTE_EDIT_ITERATIONS) $iterations
  set log $::flow_dir/logs/route_edit_[file tail $base]
  exec openroad -no_init -exit -threads $::flow_threads -log $log.log flow/route_edit.tcl > $log.out
  file delete $base.edit.odb
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "Routed edit: $markers markers left after at most $iterations rounds"
  return $markers
}
