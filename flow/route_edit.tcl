# Plankton-DIR detailed routing of the edited nets of a routed database, in a session of its own
# In a new session the detailed router routes every net that has a global-route guide, on top of the
# wires already there (run B2's repair stage: 1.9 million markers in its first round). With every
# other net's guides cleared, its first round took 9 GB for each tenth of the die at 3 threads
# (trial on run B2's route). So every other signal net is made special here: the router takes its
# wires as fixed shapes, as it takes the power grid's, and routes only the edited nets. Its guides
# are taken off while it routes, since the router stops on a special net's guides (DRT-0218), and
# put back afterwards: a later edit on this database needs them (run B3's ECO stopped on a touched
# net without a global route). The router rewrites
# every wire that it writes back and drops the special nets' wires, so each of those is kept as a
# copy (the net's global wire) and put back afterwards. Pin access comes from the database, where
# the caller brought it up to date; the router's own pin access on this design crashed on the
# special nets' pins.

source flow/setup.tcl
set_thread_count $flow_threads
foreach name {ROUTE_EDIT_IN ROUTE_EDIT_NETS ROUTE_EDIT_OUT ROUTE_EDIT_DRC ROUTE_EDIT_ITERATIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(ROUTE_EDIT_IN)
set block [ord::get_db_block]

set edited [dict create]
set channel [open $::env(ROUTE_EDIT_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "edited net $name is not in the database"
  }
  dict set edited $name $net
}
close $channel

# Hold every other net, keeping its guides to put back
set held {}
set guides [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $edited [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set copy [odb::dbWire_create $net 1]
    $copy append $wire
  }
  set kept {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set guides [$net getName] $kept
  $net clearGuides
  $net setSpecial
  lappend held $net
}
# Hold every held wire as obstructions too: as special nets alone, the held nets' ordinary wires were
# no obstacle to the router (runs B3 and T5: 730 routing markers and 13 LVS shorts at the edited
# nets); with the obstructions, trial T6 on B3's route left 11 spacing markers and no short
set obstructions {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $held {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        set x [$point x]
        set y [$point y]
        foreach box [$via getBoxes] {
          lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
puts "Route edit: [llength $obstructions] obstructions over the held wires"

set to_route {}
dict for {name net} $edited {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    error "edited net $name has no global route"
  }
  lappend to_route $net
}
puts "Route edit: [llength $to_route] nets to route, [llength $held] other nets held"

set_routing_layers -signal [join $signal_layers -] -clock M6-[lindex $signal_layers end]
detailed_route -no_pin_access -output_drc $::env(ROUTE_EDIT_DRC) \
  -droute_end_iter $::env(ROUTE_EDIT_ITERATIONS) -verbose 1

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Put the held nets back as they were, guides too
set restored 0
foreach net $held {
  $net clearSpecial
  foreach kept [dict get $guides [$net getName]] {
    lassign $kept layer via_layer x0 y0 x1 y1 congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  set copy [$net getGlobalWire]
  if {$copy eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net 0]
  $wire append $copy
  odb::dbWire_destroy $copy
  incr restored
}
set open {}
foreach net $to_route {
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {$open ne ""} {
  error "[llength $open] edited nets have no wire after detailed routing: [lrange $open 0 9]"
}
puts "Route edit: $restored held wires put back, every edited net routed"
write_db $::env(ROUTE_EDIT_OUT)
