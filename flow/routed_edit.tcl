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
  pin_access
  set base [file rootname $out_odb]
  write_db $base.edit.odb
  set channel [open $base.nets w]
  puts $channel [join [dict keys $edited] "\n"]
  close $channel
  puts "Routed edit: [dict size $edited] nets edited, $stripped wires stripped"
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
