source [file dirname [info script]]/settings.tcl

# The scan enable is held by case analysis in both sign-off modes, so here it is left free in
# shift mode, where it is timed at the shift period and its budget there. Its gate on each scan
# output is static in both modes, as the flow constraints also state.
load_stage detail_place
read_constraints [mode_sdc shift]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
placed_report "Shift mode with scan_en free, slow corner, placed" $layout_dir/detail_place_shift.rpt
