# Plankton-DIR functional mode

source /opt/signoff/sdc.tcl

# Core clock period in ps
# The 800 MHz grade's 1250 ps, unless CLOCK_PERIOD_PS names another grade's (the 900 MHz grade's
# build and sign-off give 1111). The port budgets stay in absolute time in every grade.
set core_period [expr {[info exists ::env(CLOCK_PERIOD_PS)] && $::env(CLOCK_PERIOD_PS) ne "" ? $::env(CLOCK_PERIOD_PS) : 1250}]
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "CLOCK_PERIOD_PS must be a period in ps, not '$core_period'"
}

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
}

# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Requests and acks
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 500 [get_ports {req_valid req_data[*] ack_valid ack_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {req_valid req_data[*] ack_valid ack_data[*]}]
set_output_delay {*}$core_edge -max 560 [get_ports {req_ready ack_credit}]
set_output_delay {*}$core_edge -min 0 [get_ports {req_ready ack_credit}]

# Snoops and responses
set_output_delay {*}$core_edge -max 560 [get_ports {snp_valid snp_data[*] rsp_valid rsp_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {snp_valid snp_data[*] rsp_valid rsp_data[*]}]
set_input_delay {*}$core_edge -max 500 [get_ports {snp_credit rsp_credit}]
set_input_delay {*}$core_edge -min 0 [get_ports {snp_credit rsp_credit}]

# Memory requests
set_output_delay {*}$core_edge -max 680 [get_ports {mem_valid mem_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {mem_valid mem_data[*]}]
set_input_delay {*}$core_edge -max 680 [get_ports mem_ready]
set_input_delay {*}$core_edge -min 0 [get_ports mem_ready]

# AHB-Lite
set fabric_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_edge -max 2000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 2000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Scan ports
# They carry no data in this mode but stay timed, at the shift mode's 30% of the period, so that
# the first and last flop of every chain have a check. Chain 15 holds the hclk flops.
set core_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan scan_in[$chain] scan_out[$chain]
}
set_input_delay {*}$core_edge -max [expr {$core_period * 3 / 10.0}] [get_ports $core_scan -filter "direction == input"]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan -filter "direction == input"]
set_output_delay {*}$core_edge -max [expr {$core_period * 3 / 10.0}] [get_ports $core_scan -filter "direction == output"]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan -filter "direction == output"]
set_input_delay {*}$fabric_edge -max 1500 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max 1500 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n and hresetn are asserted asynchronously and released through their reset synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# The reset synchronizers take any arrival, so the asynchronous resets have no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Register access handshake
# The AHB-Lite side's request toggle and in-reset flag enter two-flop synchronizers in the core, and
# its address, write flag and write data are held from the toggle until the acknowledge, so the core
# samples them only after the synchronized toggle has changed. One core period bounds their skew.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_ahb.hs_*_reg}] -to [get_clocks clk]
# Those held registers are sampled after their synchronizer's delay, so they have no hold check.
set_false_path -hold -from [get_cells {u_ahb.hs_*_reg}] -to [get_clocks clk]
# The core's acknowledge toggle and in-reset flag enter synchronizers in the AHB-Lite slave, and its
# read data is held from the toggle until the next request. One core period bounds their skew.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_regs.hs_*_reg}] -to [get_clocks hclk]
# The read data is sampled after the acknowledge's synchronizer delay, so it has no hold check.
set_false_path -hold -from [get_cells {u_regs.hs_*_reg}] -to [get_clocks hclk]
