# Plankton-DIR floorplan

source flow/setup.tcl
set_thread_count $flow_threads

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corners
read_verilog $result_dir/synth.v
link_design $design
set_cell_choices
read_constraints constraints/plankton_dir_func.sdc
set_parasitics
set block [ord::get_db_block]

# Sum the netlist's cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for 52% starting utilization at 1.4:1
# The core is rounded up to whole rows (0.27 um) and sites (0.054 um), and it keeps two rows clear
# of the die edge.
set utilization 0.52
set aspect 1.4
set margin 0.54
# A grade that drops into the 800 MHz grade's place takes its die as DIE_SIZE_UM gives it (width
# and height in um), and the starting utilization is then measured, not set.
if {[info exists ::env(DIE_SIZE_UM)] && $::env(DIE_SIZE_UM) ne ""} {
  if {[llength $::env(DIE_SIZE_UM)] != 2 || ![string is double -strict [lindex $::env(DIE_SIZE_UM) 0]] ||
      ![string is double -strict [lindex $::env(DIE_SIZE_UM) 1]]} {
    error "DIE_SIZE_UM must be a width and a height in um, not '$::env(DIE_SIZE_UM)'"
  }
  lassign $::env(DIE_SIZE_UM) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {ceil(sqrt($core_target / $aspect) / 0.27 - 1e-6) * 0.27}]
  set core_width [expr {ceil($core_height * $aspect / 0.054 - 1e-6) * 0.054}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2, %.1f%%)" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Floorplan: die %.3f x %.3f um (%.1f um2)" $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the macros by master and name
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  set name [$inst getName]
  if {[regexp {u_bank([01])\.u_tag\.} $name -> bank] && $master eq "fakeram_256x128"} {
    dict set macros bank$bank.tag $inst
  } elseif {[regexp {u_bank([01])\.u_sharers_([0-3])\.} $name -> bank way] && $master eq "fakeram_256x64"} {
    dict set macros bank$bank.way$way $inst
  } elseif {[regexp {u_chain\.} $name] && $master eq "fakeram_256x64"} {
    dict set macros chain $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $macros] != 11} {
  error "expected 11 macros, found [dict size $macros]: [dict keys $macros]"
}

# Snap a coordinate down to a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Bank columns
# Each bank is a sandwich: an outer column of its tag macro under way 0's sharers, a logic channel,
# and an inner column of ways 1 to 3. Both columns turn their pin faces into the channel. Bank 1
# mirrors bank 0 and leaves a strip at the east edge for the memory request registers.
# Origins sit on 2.16 um, a multiple of the row height and of the M4 pitch, so that the macro
# pins land on M4 tracks.
set macro_width 16.72
set channel 27.0
set east_strip 10.0
# Stacked macros stand 2.16 um apart. Each one's lowest read-data pin lies 48 nm above its bottom
# edge, and abutted, its route met the neighbour's blockage (run B2: six M4 spacing markers).
set stack_gap 2.16
set column_height [expr {126.0 + 2 * $stack_gap}]
set column_bottom [expr {[snap [expr {($core_bottom + $core_top - $column_height) / 2}] 2.16]}]

set bank0_outer [snap $core_left 0.054]
set bank0_inner [snap [expr {$bank0_outer + $macro_width + $channel}] 0.054]
set bank1_outer [snap [expr {$core_right - $east_strip - $macro_width}] 0.054]
set bank1_inner [snap [expr {$bank1_outer - $channel - $macro_width}] 0.054]

set placements [dict create \
  bank0.tag [list $bank0_outer $column_bottom MY] \
  bank0.way0 [list $bank0_outer [expr {$column_bottom + 84.0 + $stack_gap}] MY] \
  bank0.way1 [list $bank0_inner $column_bottom R0] \
  bank0.way2 [list $bank0_inner [expr {$column_bottom + 42.0 + $stack_gap}] R0] \
  bank0.way3 [list $bank0_inner [expr {$column_bottom + 84.0 + 2 * $stack_gap}] R0] \
  bank1.tag [list $bank1_outer $column_bottom R0] \
  bank1.way0 [list $bank1_outer [expr {$column_bottom + 84.0 + $stack_gap}] R0] \
  bank1.way1 [list $bank1_inner $column_bottom MY] \
  bank1.way2 [list $bank1_inner [expr {$column_bottom + 42.0 + $stack_gap}] MY] \
  bank1.way3 [list $bank1_inner [expr {$column_bottom + 84.0 + 2 * $stack_gap}] MY]]

# Chain store
# It sits in the lower half of the center with its pin face west, toward the table and the
# bank 0 arbiter beside it. It is set 6 um east of the middle to widen the logic on its pin side.
# At 14 um (run P6) the chain logic moved to the southeast corner and its wires to the pin face
# crowded the south edge, while the table's crowding north of the macro stayed.
set center_left [expr {$bank0_inner + $macro_width}]
set center_right $bank1_inner
set chain_x [snap [expr {($center_left + $center_right) / 2 - $macro_width / 2 + 6.0}] 0.054]
set chain_y [snap [expr {$core_bottom + 30.0}] 2.16]
dict set placements chain [list $chain_x $chain_y R0]

dict for {role place} $placements {
  lassign $place x y orientation
  set inst [dict get $macros $role]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts "Macro $role [$inst getName] at $x $y $orientation"
}

# Check the macros
set boxes {}
dict for {role inst} $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro $role lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro $role is placed [$inst getOrient], only R0 and MY reach the pins"
  }
  foreach other $boxes {
    lassign $other other_role other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $role and $other_role overlap"
    }
  }
  lappend boxes [list $role $box]
}

# Rows and taps
# A 2 um halo around every macro is cut from the rows, so no cell is placed there.
cut_rows -halo_width_x 2 -halo_width_y 2
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
# Pins are spread evenly over a span of an edge, in port order, on the edge's free tracks. The
# grid's M5 straps run to the core's north and south edges, and a pin beside one leaves its route
# no room to leave the pin (run B2: two M5 spacing markers at the south edge). pdngen lays each
# VSS and VDD pair 0.312 um wide every 5.4 um from 0.24 um inside the core, and the M5 tracks
# within 0.15 um of a pair are left free. The power grid stage checks the clearance.
set strap_first [expr {$core_left + 0.24}]
set strap_pitch 5.4
set strap_width 0.312
set strap_keepout 0.15
proc free_tracks {edge from to} {
  set pitch 0.048
  set offset 0.012
  set tracks {}
  set track [expr {$offset + ceil(($from - $offset) / $pitch - 1e-6) * $pitch}]
  while {$track + 0.012 <= $to} {
    set free 1
    if {$edge in {north south}} {
      set phase [expr {fmod($track - $::strap_first, $::strap_pitch)}]
      if {$phase < 0} {
        set phase [expr {$phase + $::strap_pitch}]
      }
      if {$phase < $::strap_width + $::strap_keepout + 0.012 || $phase > $::strap_pitch - $::strap_keepout - 0.012} {
        set free 0
      }
    }
    if {$free} {
      lappend tracks $track
    }
    set track [expr {$track + $pitch}]
  }
  return $tracks
}

proc place_edge {ports edge from to} {
  set count [llength $ports]
  if {$count == 0} {
    error "no ports for the $edge edge"
  }
  if {$edge in {north south}} {
    set layer M5
    set size {0.024 0.5}
  } else {
    set layer M4
    set size {0.5 0.024}
  }
  set tracks [free_tracks $edge $from $to]
  if {[llength $tracks] < $count} {
    error "the $edge edge has [llength $tracks] free tracks between $from and $to um for $count pins"
  }
  set step [expr {double([llength $tracks]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set along [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      north {set location [list $along $::die_height]}
      south {set location [list $along 0]}
      east {set location [list $::die_width $along]}
      west {set location [list 0 $along]}
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}

# List the bits of a port in ascending order
proc port_bits {name} {
  set bits [get_ports -quiet $name]
  if {[llength $bits] == 0} {
    set bits [get_ports -quiet "$name\[*\]"]
  }
  if {[llength $bits] == 0} {
    error "port $name not found"
  }
  set names {}
  foreach bit $bits {
    lappend names [get_full_name $bit]
  }
  return [lsort -dictionary $names]
}

# Fabric ports on the north edge over the center, requests and acks west of the snoops and responses
set north_ports {}
foreach port {req_valid req_data req_ready ack_valid ack_data ack_credit} {
  lappend north_ports {*}[port_bits $port]
}
place_edge $north_ports north [expr {$center_left + 2}] [expr {($center_left + $center_right) / 2}]
set north_ports {}
foreach port {snp_valid snp_data snp_credit rsp_valid rsp_data rsp_credit} {
  lappend north_ports {*}[port_bits $port]
}
place_edge $north_ports north [expr {($center_left + $center_right) / 2}] [expr {$center_right - 2}]

# Memory requests on the east edge, beside the strip of their output registers
set east_ports {}
foreach port {mem_valid mem_data mem_ready} {
  lappend east_ports {*}[port_bits $port]
}
place_edge $east_ports east [expr {$die_height / 2 - 20}] [expr {$die_height / 2 + 20}]

# AHB-Lite, scan, resets and hclk on the south edge near the center
set south_ports {}
foreach port {hresetn hclk ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
              ahb_hreadyout ahb_hresp ahb_hrdata rst_n scan_en scan_in scan_out} {
  lappend south_ports {*}[port_bits $port]
}
place_edge $south_ports south [expr {$center_left + 6}] [expr {$center_right - 6}]

# Core clock at the southwest corner
place_pin -pin_name clk -layer M5 -location [list 2.988 0] -pin_size {0.024 0.5} \
  -force_to_die_boundary -placed_status

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $result_dir/floorplan.odb
