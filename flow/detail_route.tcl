source [file dirname [info script]]/settings.tcl

load_stage_corners global_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# DETAILED ROUTE
set drc_report $layout_dir/detail_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "Router violations: $violations"
check_antennas

# The database and DEF are written before extraction, which would drop the router's patches.
save_stage detail_route

# TIMING ON EXTRACTED WIRES
# Timing sees the extraction once it is written and read back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/detail_route.spef
read_spef $layout_dir/detail_route.spef
report_corner_timing
report_design_area

# ROUTED TIMING IN FUNCTIONAL MODE
# The flow constraints leave scan_en and test_mode free; the functional view holds both at 0,
# as the sign-off's functional mode does.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set report [open $layout_dir/detail_route_timing.rpt w]
foreach {corner delay check} {slow max setup fast min hold} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
  puts $report "# Functional mode, routed, $check at the $corner corner"
  puts $report [format "worst slack %.3f ns" [get_property $path slack]]
  puts $report "endpoint [get_full_name [get_property $path endpoint]]"
}
close $report
