# Plankton-DIR spare cell mapping

source flow/setup.tcl
source flow/spares.tcl
source flow/macro_reach.tcl
source flow/patch_lookup.tcl
set_thread_count $flow_threads
set base_odb $::env(SPARE_MAP_BASE_ODB)
set pool_file $::env(SPARE_MAP_POOL)
set eco_netlist $::env(SPARE_MAP_NETLIST)
set without [expr {[info exists ::env(SPARE_MAP_WITHOUT)] ? $::env(SPARE_MAP_WITHOUT) : ""}]
puts "Spare map: base $base_odb, pool $pool_file, netlist $eco_netlist, kinds taken out: [expr {$without eq "" ? "none" : $without}]"

open_stage $base_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the pool against its list
check_spare_pool base $pool_file

proc inst_center {inst} {
  set box [$inst getBBox]
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Rectify the base netlist against the ECO netlist
set patch_file $result_dir/spare_patch.tcl
write_verilog $result_dir/spare_base.v
exec python3 flow/eco_netlist.py --flow-home $::env(FLOW_HOME) rectify $result_dir/spare_base.v \
  $eco_netlist $patch_file >@ stdout 2>@ stderr

# Write the spares' places and state
# A spare is free while its data inputs are on a tie net and, for logic, its outputs drive nothing.
# A spare flop also needs its chain nets, since it keeps them.
set directory_macros [directory_macro_boxes $block]
if {[llength $directory_macros] != 10} {
  error "found [llength $directory_macros] directory macros, expected 10"
}
set layout_file $result_dir/spare_layout.txt
set layout [open $layout_file w]
set channel [open $pool_file]
set pool_lines [split [string trim [read $channel]] "\n"]
close $channel
foreach line $pool_lines {
  set name [lindex [split $line] 1]
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {[$mterm getName] in {CLK SE SI} || [$mterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
        set free 0
      }
    } elseif {$net ne "NULL" && ![string match SDF* $master] &&
              ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set free 0
    }
  }
  if {[string match SDF* $master]} {
    set output [[$inst findITerm QN] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$output eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL" || $clock eq "NULL"} {
      set free 0
    }
    set source [expr {$clock eq "NULL" ? "net none" : [clock_source $clock]}]
    puts $layout "flop $name [expr {$output eq "NULL" ? "none" : [$output getName]}] $source"
  }
  puts $layout [format "spare %s %s %.3f %d" $name [inst_center $inst] [macro_distance $inst] $free]
}

# Write the anchors of the patch nets and moved pins
# Nets of more than 30 pins are left out of the anchors, as the all-layer ECO leaves them out.
set channel [open $patch_file]
set patch [read $channel]
close $channel
set patch_nets [dict create]
foreach {match name} [regexp -all -inline {\{db \{([^\}]*)\}\}} $patch] {
  dict set patch_nets $name 1
}
foreach name [dict keys $patch_nets] {
  set net [find_net $name]
  set points {}
  if {$net ne "NULL" && [llength [$net getITerms]] <= 30} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {SE CLK}} continue
      lappend points {*}[inst_center [$iterm getInst]]
    }
  }
  puts $layout "net $name $points"
}
foreach {match name} [regexp -all -inline -line {^move \{([^\}]*)\}} $patch] {
  puts $layout "inst $name [inst_center [find_inst $name]]"
}

# List the input ports that the base leaves unread
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    puts $layout "port [$bterm getName]"
  }
}
close $layout

# Map the patch onto the pool
set edits_file $result_dir/spare_edits.txt
set renames_file $result_dir/spare_renames.txt
set hold_file $result_dir/spare_hold_buffers.txt
set map_file $result_dir/spare_map.txt
exec python3 flow/spare_map.py --flow-home $::env(FLOW_HOME) --without $without map $patch_file $pool_file \
  $layout_file $result_dir/spare_abc $edits_file $renames_file $hold_file $map_file >@ stdout 2>@ stderr

# Remember every cell and its place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Move a pin to another net
# The spare tie nets are dont_touch, which stops both the disconnect and the connect, so their
# flag is lifted for the moment and set again.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Find or create the net of an edit
set created [dict create]
proc edit_net {kind name} {
  switch $kind {
    db {
      set net [find_net $name]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
      }
    }
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::created $name 1
      } elseif {![dict exists $::created $name]} {
        error "patch net $name is already in the base"
      }
    }
    default {
      error "unknown net kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

# Rewire the spares taken
set channel [open $edits_file]
set edits [split [string trim [read $channel]] "\n"]
close $channel
set released 0
foreach line $edits {
  lassign [split $line] word name pin kind net_name
  switch $word {
    release {
      [find_inst $name] setDoNotTouch 0
      incr released
    }
    connect {
      rewire [find_inst $name] $pin [edit_net $kind $net_name]
    }
    default {
      error "unknown edit: $line"
    }
  }
}
puts "Spare map: [llength $edits] edits applied, dont_touch lifted from $released spares"

# Buffer the spare flops short of hold
# As in the all-layer ECO, a flop whose hold slack is under 10 ps gets a buffer ahead of its data
# pin, at most four, here the nearest free spare buffer. Note that the crossing exceptions name the
# write data registers (u_ahb.hs_*_reg), which the spare flops taking those bits are not, so their
# paths to clk are timed here as ordinary paths.
read_constraints constraints/plankton_dir_func.sdc
estimate_parasitics -placement
set channel [open $hold_file]
set candidates {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line ne ""} {
    lappend candidates [split $line]
  }
}
close $channel
set channel [open $renames_file]
set renames [split [string trim [read $channel]] "\n"]
close $channel
set map [open $map_file a]
set hold_added 0
foreach line $renames {
  if {$line eq ""} continue
  lassign [split $line] spare role
  set flop [find_inst $spare]
  set data_pin [get_pins $spare/D]
  lassign [inst_center $flop] x y
  for {set step 0} {$step < 4} {incr step} {
    set slack [get_property $data_pin slack_min]
    if {$slack >= 10.0} break
    set best {}
    foreach candidate $candidates {
      lassign $candidate name candidate_x candidate_y
      set distance [expr {hypot($candidate_x - $x, $candidate_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $name]
      }
    }
    if {$best eq ""} {
      puts $map "missing [lindex $buffer_cell 0] hold $role"
      puts "Spare map: no free spare buffer for hold on $role"
      break
    }
    set name [lindex $best 1]
    set candidates [lsearch -all -inline -not -exact -index 0 $candidates $name]
    set buffer [find_inst $name]
    $buffer setDoNotTouch 0
    set net [[$flop findITerm D] getNet]
    set delayed [odb::dbNet_create $block "eco_hold_net_$hold_added"]
    rewire $buffer A $net
    rewire $buffer Y $delayed
    rewire $flop D $delayed
    puts $map "used $name hold $role"
    incr hold_added
    estimate_parasitics -placement
    puts [format "Spare map: hold buffer %s ahead of %s (%s), slack was %.1f ps" $name $spare $role $slack]
  }
  puts [format "Spare map: %s (%s) hold slack %.1f ps" $spare $role [get_property $data_pin slack_min]]
}
close $map
puts "Spare map: $hold_added spare buffers taken for hold"

# Check that only wires changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "cell $name was added"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "[expr {[dict size $before] - [llength [$block getInsts]]}] cells were removed"
}
puts "Spare map: [dict size $before] cells, none added, removed, moved or resized"

# Keep the base's chain report
file copy -force $::env(SPARE_MAP_CHAINS) $report_dir/scan_chains.txt

# Check the mapped netlist against the ECO netlist
write_db $result_dir/spare_map_unchecked.odb
write_verilog $result_dir/spare_map.v
set simulation pass
if {[catch {exec python3 flow/eco_netlist.py --flow-home $::env(FLOW_HOME) simulate --strict \
      --rename $renames_file $eco_netlist $result_dir/spare_map.v $result_dir/spare_differences.txt 2>@1} output]} {
  set lines [lsearch -all -inline -not [split [string trim $output] "\n"] "child process exited abnormally"]
  set simulation "differs ([lindex $lines end])"
}
puts $output

# Report the spares used and judge the pool
if {[catch {exec python3 flow/spare_map.py --without $without report --simulation $simulation $patch_file \
      $pool_file $layout_file $map_file $report_dir/spare_map.rpt >@ stdout 2>@ stderr}]} {
  error "Spare map: the pool does not take the patch, see $report_dir/spare_map.rpt"
}
file rename -force $result_dir/spare_map_unchecked.odb $result_dir/spare_map.odb
