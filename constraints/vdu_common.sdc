# CLOCKS
# The speed grade sets its own functional period ahead of this file.
if {![info exists vdu_func_period]} {
    set vdu_func_period 6.666
}
if {$vdu_mode eq "shift"} {
    set clk_period 20.0
} else {
    set clk_period $vdu_func_period
}
set cfg_period 20.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk cfg_clk}]
}

# TEST CONTROLS
# The flow leaves scan_en and test_mode free, so that one run repairs the
# paths of both modes.
if {$vdu_mode eq "func"} {
    # functional mode holds scan and the reset bypass off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$vdu_mode eq "shift"} {
    # shift mode holds scan and the reset bypass on
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# PORT LOADS AND DRIVERS
set_load 0.010 [get_ports {det_ready cfg_ack cfg_rdata[*] scan_out[*]}]
set_load 0.020 [get_ports {res_valid res_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

if {$vdu_mode eq "shift"} {
    set det_budget 10.0
    set res_budget 10.0
} else {
    set det_budget 3.0
    set res_budget 3.3
}
set cfg_budget 10.0

# detection input, west edge
set det_inputs [get_ports {det_valid det_first det_data[*]}]
set_input_delay {*}$clk_outside -max $det_budget $det_inputs
set_input_delay {*}$clk_outside -min 0.0 $det_inputs
set_output_delay {*}$clk_outside -max $det_budget [get_ports det_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports det_ready]

# result output, east edge
set_input_delay {*}$clk_outside -max $res_budget [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_outside -max $res_budget $res_outputs
set_output_delay {*}$clk_outside -min 0.0 $res_outputs

# register port, north edge
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# test ports, north edge
# Test ports get half the period of their clock (10 ns in shift mode).
# Chain 15 holds the register port's flops on cfg_clk.
set cfg_chain 15
set clk_test_inputs {scan_en test_mode}
set clk_test_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain != $cfg_chain} {
        lappend clk_test_inputs "scan_in\[$chain\]"
        lappend clk_test_outputs "scan_out\[$chain\]"
    }
}
set clk_test_budget [expr {$clk_period / 2.0}]
set_input_delay {*}$clk_outside -max $clk_test_budget [get_ports $clk_test_inputs]
set_input_delay {*}$clk_outside -min 0.0 [get_ports $clk_test_inputs]
set_output_delay {*}$clk_outside -max $clk_test_budget [get_ports $clk_test_outputs]
set_output_delay {*}$clk_outside -min 0.0 [get_ports $clk_test_outputs]

set cfg_test_budget [expr {$cfg_period / 2.0}]
set_input_delay {*}$cfg_outside -max $cfg_test_budget [get_ports "scan_in\[$cfg_chain\]"]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports "scan_in\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -max $cfg_test_budget [get_ports "scan_out\[$cfg_chain\]"]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports "scan_out\[$cfg_chain\]"]

if {$vdu_mode eq "flow"} {
    # test_mode changes only while the clocks stand still, but it reaches
    # both domains and the port gates (cfg_ack), so in the flow its paths
    # keep a bound of one cfg_clk period in place of setup.
    set_max_delay -ignore_clock_latency -from [get_ports test_mode] $cfg_period
    # static input: no hold check
    set_false_path -hold -from [get_ports test_mode]
    # scan_en gates each scan output. It is held at 0 in the functional mode
    # and at 1 in the shift mode, so its path to scan_out exists in neither.
    set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
}

# RESETS
# A reset port is timed from its clock edge only to give the bounds below a
# start.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]

# rst_n is asserted at any time and only its synchronizer (the bypass in
# test mode) samples it, so its route is bounded to one period of clk.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# asynchronous input: no hold check
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asserted at any time and only its synchronizer (the bypass in
# test mode) samples it, so its route is bounded to one period of cfg_clk.
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $cfg_period
# asynchronous input: no hold check
set_false_path -hold -from [get_ports cfg_rst_n]

# CLOCK CROSSINGS
# clk and cfg_clk are asynchronous. A crossing is either a level into a
# two-flop synchronizer or a word that stands still while that level passes.
# Bounding every crossing to one period of the faster clock keeps each word
# ahead of the level that releases it.
set crossing_bound $clk_period

# register port into the main domain, bounded in place of setup
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $crossing_bound
# register port into the main domain: no hold check between unrelated clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# main domain back to the register port, bounded in place of setup
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $crossing_bound
# main domain back to the register port: no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
