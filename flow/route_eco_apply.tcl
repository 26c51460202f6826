# Plankton-DIR flavor swaps on the routed database
# flow/route_eco.tcl writes the database of its slew repair and the list of swaps.

source flow/setup.tcl
source flow/flavor.tcl
read_db $result_dir/route_fix.odb

# Swap each listed cell
set channel [open $result_dir/route_eco_swaps.txt]
set swaps [split [read -nonewline $channel] "\n"]
close $channel
swap_masters [ord::get_db] $swaps
puts "Route ECO: [llength $swaps] cells swapped on the routed database"

source flow/spares.tcl
check_spare_pool route_eco
write_db $result_dir/route_eco.odb
