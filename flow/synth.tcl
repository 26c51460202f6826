# Plankton-DIR synthesis

yosys -import
source flow/setup.tcl
set synth_dir $flow_dir/synth
file mkdir $synth_dir

# Read the slow corner, LVT only
set lvt_libraries [cell_libraries LVT SS]
foreach file [concat $lvt_libraries $macro_libs] {
  read_liberty -lib $file
}
set liberty_args {}
foreach file $lvt_libraries {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Elaborate
read_slang {*}$::env(RTL_FILES)
hierarchy -check -top $design
synth -top $design -flatten -noabc -run begin:fine
synth -top $design -run fine:check -noabc

# Name flops after the registers that they hold
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean -purge

# Map flops
dfflibmap -liberty [lindex $lvt_libraries end] {*}$dont_use_args
opt

# Map logic for delay at the clock period
# Two rounds of SOP balancing (&if -g) and choice mapping restructure the long OR and AND chains
# that the default script leaves in the table and snoop logic; at zero wire load this moved the
# worst slack from -163 ps to +127 ps for 8% more area.
setundef -zero
set constraints [open $synth_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
set abc_steps {
  &get -n; &st; &dch; &nf; &st; &syn2; &if -g -K 6; &synch2; &nf;
  &st; &syn2; &if -g -K 6; &synch2; &nf;
}

# Restructure further where a grade asks for more rounds
# The extra rounds alternate between computing choices again (&dch -f) and resynthesis, each followed
# by SOP balancing and mapping. Three took ABC's zero-load delay from 984 to 958 ps and the area from
# 4,539 to 4,406 um2, while five gave 1,028 ps: the gain is not monotonic, so the count is chosen by
# trial.
for {set round 0} {$round < [flow_setting SYNTH_EXTRA_ROUNDS 0]} {incr round} {
  set restructure [expr {$round % 2 == 0 ? "&dch -f" : "&syn2"}]
  append abc_steps "  &st; $restructure; &if -g -K 6; &synch2; &nf;\n"
}
append abc_steps {
  &put; buffer -c; topo; stime -c; upsize -c; dnsize -c
}
abc {*}$liberty_args {*}$dont_use_args -D $clock_period -constr $synth_dir/abc.constr \
  -script "+[string map {"\n" " "} [string trim $abc_steps]]"

# Constants and feed-throughs
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# List the synchronizer flops, which stay off the scan chains
yosys tee -q -o $synth_dir/sync_flops.txt select -list \
  $design/a:src=*/dir_sync.sv:* $design/a:src=*/dir_reset_sync.sv:* %u $design/t:DFF* %i

# Count cells, buffers and ties aside
yosys tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
set logic_cells [tee -q -s result.string select -list $design/t:* $design/t:BUF* %d $design/t:TIE* %d]
set channel [open $result_dir/synth_cells.txt w]
puts $channel [llength [split [string trim $logic_cells] "\n"]]
close $channel

write_verilog -noattr -noexpr -nohex -nodec $result_dir/synth.v
