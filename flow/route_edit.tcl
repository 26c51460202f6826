# Plankton-DIR detailed routing of the edited nets of a routed database, in a session of its own

source flow/setup.tcl
source flow/routed_edit.tcl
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

# Strip the wires that an earlier pass gave the listed nets
set stripped [strip_wires $edited]
puts "Route edit: $stripped wires of an earlier pass stripped"

# Windows round the edited nets' guides, binned on a 5 um grid
set margin [ord::microns_to_dbu 1.0]
set bin [ord::microns_to_dbu 5.0]
set windows [dict create]
dict for {name net} $edited {
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    set window [list [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
      [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
    lassign $window x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend windows "$i $j" $window
      }
    }
  }
}
proc in_window {x0 y0 x1 y1} {
  for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
    for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
      if {![dict exists $::windows "$i $j"]} continue
      foreach window [dict get $::windows "$i $j"] {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 <= $wx1 && $x1 >= $wx0 && $y0 <= $wy1 && $y1 >= $wy0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Hold every other net as special, and its wire near the edited nets as obstructions
# In a new session the router routes every net that has a guide, on top of its wires (run B2's
# repair stage: 1.9 million markers in the first round), and ordinary nets without guides took
# 9 GB for each tenth of the die (trials on runs B2 and B3). A special net's guides must go
# (DRT-0218) until the end, and the router writes back no wire of a special net, so each held wire
# is kept as the net's global wire and put back afterwards. The router sees no ordinary wire of a
# special net (runs B3 and T5: 730 markers and 13 shorts at sign-off), so the held shapes within
# 1 um of an edited net's guides are obstructions while it routes: 11 markers at sign-off over the
# whole die (trial T6), against 22 with the held wires as special wires (trial T7). Pin access comes
# from the database, where the caller brought it up to date: the router's own crashed on the special
# nets' pins (trial T3).
set held {}
set guides [dict create]
set obstructions {}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $edited [$net getName]]} continue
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
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbWire_create $net 1]
  $copy append $wire
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set x [$point x]
        set y [$point y]
        if {![in_window $x $y $x $y]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        if {![in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
        lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
puts "Route edit: [llength $obstructions] obstructions over held wires near the edited nets, [llength $held] nets held"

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
