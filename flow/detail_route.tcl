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

save_stage detail_route
