# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]

# setup uncertainty is 3 % of the period, rounded up to 0.1 ps
set_clock_uncertainty -setup [expr {ceil(300 * $core_period) / 10000.0}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {ceil(300 * $reg_period) / 10000.0}] [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en and scan_mode are static in each mode, so the mode file chooses their value.
set_case_analysis $test_mode [get_ports {scan_en scan_mode}]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# west edge, samples
set_input_delay {*}$core_edge -max 2.9 [get_ports smp_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports smp_*]

# east edge, carriers
set_output_delay {*}$core_edge -max 3.6 [get_ports car_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports car_*]

# north edge, register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max 18.0 $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 18.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

# south edge, BIST
set bist_inputs [get_ports {bist_en bist_sel[*] bist_addr[*] bist_we bist_re bist_wdata[*] bist_wmask[*]}]
set_input_delay {*}$core_edge -max 3.3 $bist_inputs
set_input_delay {*}$core_edge -min 0.0 $bist_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports bist_rdata[*]]
set_output_delay {*}$core_edge -min 0.0 [get_ports bist_rdata[*]]

# south edge, scan
# chain 7 runs on clk_reg and the others on clk_core
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 3.3 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 3.3 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_edge -max 3.3 [get_ports scan_in[7]]
set_input_delay {*}$reg_edge -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$reg_edge -max 3.3 [get_ports scan_out[7]]
set_output_delay {*}$reg_edge -min 0.0 [get_ports scan_out[7]]

# register port crossing
# The request bundle, request, acknowledge and response pass between the asynchronous clocks through
# two-flop synchronizers, and the bundle is held while the other side samples it. Each path is bounded
# to one core period, so that the bundle settles before its synchronized request is seen, and hold is
# not checked because the clocks have no phase relation.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $core_period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# asynchronous resets
# Each reset is asserted asynchronously and released through a synchronizer, so it gets a bound of one
# period of its own clock in place of an input delay, and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] $reg_period
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
