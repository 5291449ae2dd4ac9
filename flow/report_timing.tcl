source [file dirname [info script]]/settings.tcl

load_stage detail_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

proc timing_report {title file} {
  puts $file "# $title"
  puts $file "worst slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
  puts $file "total negative slack [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
  foreach group {clk cfg_clk asynchronous} {
    set paths [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
    foreach path $paths {
      puts $file [format "worst slack in %s %.3f ns at %s" $group [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $title
  report_worst_slack -max
  report_tns
}

# The flow's constraints leave scan_en and test_mode free, so the reset bypass and the scan
# enable are timed at the functional clock; the functional view holds both at 0.
set report [open $layout_dir/detail_place_timing.rpt w]
timing_report "Flow constraints, slow corner, placed" $report
set_case_analysis 0 [get_ports {scan_en test_mode}]
timing_report "Functional mode, slow corner, placed" $report
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  >> $layout_dir/detail_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $layout_dir/detail_place_timing.rpt
report_design_area

# CONGESTION ESTIMATE
# A global route of the placement, not kept, gives the overflow by layer and its places.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $layout_dir/detail_place_congestion.rpt
