# Plankton-DIR hand-off views

# Each corner runs in a session of its own (VIEW_CORNER slow, typical or fast), because with
# several corners loaded a timing model can take the slow corner's clock-to-output at the fast one.
# The slow session also writes the abstract, netlist, parasitics, GDS, pin order and the functional
# constraints; VIEW_MODE=shift writes only the shift mode's constraints.
source flow/setup.tcl
set_thread_count $flow_threads
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view_dir $result_dir/views
file mkdir $view_dir

read_db $result_dir/final.odb
suppress_message STA 1212
suppress_message STA 1111
define_corners $corner
foreach flavor {LVT RVT SLVT} {
  foreach file [cell_libraries $flavor $kit_corner] {
    read_liberty -corner $corner $file
  }
}
foreach file $macro_libs {
  read_liberty -corner $corner $file
}

# Read the parasitics ahead of the constraints
# The port budgets take their reference register from the clock arrivals at the time the
# constraints are read, and sign-off reads them with its parasitics loaded. Without parasitics, a
# session of the fast corner alone took a register that the clock reaches 11.8 ps ahead of sign-off's
# (trial E6's database).
read_spef -corner $corner $result_dir/final.spef

# The ports' driving cells stay out of the model
# The timing model would count the clock port's driver into every arc, so that the chip would read
# hold about 25 ps better than it is; the chip's own drivers take their place.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
# Read the mode as sign-off reads it, with scan_en held at the mode's value
# The flow's own reading frees scan_en and gives it a 500 ps budget, which the SDC and models
# handed to the chip must not carry.
read_constraints constraints/plankton_dir_$mode.sdc 1
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell

# Write the shift mode's constraints alone
if {$mode eq "shift"} {
  write_sdc -no_timestamp $view_dir/plankton_dir_shift.sdc
  puts "Views: shift constraints in $view_dir"
  exit
}
write_timing_model -scene $corner -library_name plankton_dir_$corner -cell_name plankton_dir \
  $view_dir/plankton_dir_$corner.lib
puts "Views: timing model $view_dir/plankton_dir_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/plankton_dir.lef
  write_verilog $view_dir/plankton_dir.v
  write_sdc -no_timestamp $view_dir/plankton_dir_func.sdc
  file copy -force $result_dir/final.spef $view_dir/plankton_dir.spef
  file copy -force $result_dir/final.gds $view_dir/plankton_dir.gds

  # Pin order: each signal port with its edge, layer and center, west to east and south to north
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
          east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        lappend rows [list $edge [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
          [[$box getTechLayer] getName] [$bterm getName]]
      }
    }
  }
  set channel [open $view_dir/plankton_dir_pins.txt w]
  puts $channel "# Plankton-DIR pin order, written by flow/views.tcl from the final database"
  puts $channel "# edge x_um y_um layer port"
  foreach edge {north east south west} {
    set along [expr {$edge in {north south} ? 1 : 2}]
    foreach row [lsort -real -index $along [lsearch -all -inline -index 0 $rows $edge]] {
      puts $channel [format "%-5s %9.3f %9.3f %-3s %s" {*}$row]
    }
  }
  close $channel
  puts "Views: abstract, netlist, constraints, parasitics and GDS in $view_dir"
}
