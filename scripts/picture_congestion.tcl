source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_dir/global_route.def
set die [box_um [[ord::get_db_block] getDieArea]]

# GLOBAL ROUTE
# The router relaxes the clock trunks' non-default rule one net at a time while overflow
# remains, each time with its full count of extra passes. The default of 50 passes took
# about a quarter of an hour a net here, so the map takes 5.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log [list global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $layout_dir/vdu_congestion.rpt]

# OVERFLOW BY LAYER
set lines [split $route_log "\n"]
set first [lsearch -regexp $lines {^Layer\s+Resource\s+Demand}]
set last [lsearch -start $first -regexp $lines {^Total\s}]
if {$first < 0 || $last < 0} {
  error "no congestion report from the global route"
}
set report [open $layout_dir/vdu_congestion.txt w]
puts $report "Global route of $layout_dir/global_route.def, layers $min_signal_layer-$max_signal_layer,\
  adjustments $route_adjustments"
puts $report ""
puts $report [join [lrange $lines $first $last] "\n"]
close $report

# HEAT MAP
# Routing usage of each gcell and nothing else. The macros show as closed gcells.
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Alpha 255
gui::set_heatmap Routing ShowLegend 1
set plain [list \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option {{Heat Maps/Routing Congestion} true}]
save_image -area $die -width 1600 {*}$plain [file normalize $layout_dir/vdu_congestion.png]
