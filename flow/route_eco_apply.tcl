# Plankton-DIR flavor swaps on the routed database
# flow/route_eco.tcl writes the database of its slew repair and the list of swaps.

source flow/setup.tcl
read_db $result_dir/route_fix.odb
set block [ord::get_db_block]

# Swap each listed cell
set count 0
set channel [open $result_dir/route_eco_swaps.txt]
foreach line [split [read -nonewline $channel] "\n"] {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap '$line' names no cell or master of the routed database"
  }
  if {[[$inst getMaster] getWidth] != [$master getWidth]} {
    error "swap '$line' changes the cell's footprint"
  }
  $inst swapMaster $master
  incr count
}
close $channel
puts "Route ECO: $count cells swapped on the routed database"

write_db $result_dir/route_eco.odb
