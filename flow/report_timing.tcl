source [file dirname [info script]]/settings.tcl

load_stage detail_place
read_constraints [mode_sdc func]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
placed_report "Functional mode, slow corner, placed" $layout_dir/detail_place_timing.rpt
report_design_area

# CONGESTION ESTIMATE
# A global route of the placement, not kept, gives the overflow by layer and its places.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $layout_dir/detail_place_congestion.rpt
