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
