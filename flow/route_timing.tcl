source [file dirname [info script]]/settings.tcl

# One mode and one corner a session, from the routed DEF and its extraction, as the sign-off times
# them. The extraction is read ahead of the constraints, since the port budgets' reference
# register is chosen from the clock arrivals when they are read.
set mode $::env(ROUTE_MODE)
set corner $::env(ROUTE_CORNER)
define_corners $corner
set ::timing_corners [list $corner]
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_dir/detail_route.def
read_corner_spefs $layout_dir/detail_route.spef
set ::clock_tree_built 1
read_constraints [mode_sdc $mode]

# CLASSES
# Paths are sorted into the sign-off's classes by their endpoint: an output port, an asynchronous
# reset pin, or a register or macro input.
proc path_class {path} {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    return output
  }
  if {[string match *RESET_B [get_full_name $pin]]} {
    return reset
  }
  return register
}

set report [open $layout_dir/route_timing_${mode}_$corner.rpt w]
foreach {delay check} {max setup min hold} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 400 \
      -endpoint_path_count 1] {
    set class [path_class $path]
    if {![dict exists $worst $class]} {
      dict set worst $class [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  set first [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  puts $report "# [dict get {func Functional shift Shift} $mode] mode, routed, $check at the $corner corner"
  puts $report [format "worst slack %.3f ns" [get_property $first slack]]
  puts $report "endpoint [get_full_name [get_property $first endpoint]]"
  foreach class {register output reset} {
    if {[dict exists $worst $class]} {
      lassign [dict get $worst $class] slack endpoint
      puts $report [format "class %-8s %.3f ns at %s" $class $slack $endpoint]
    }
  }
}
close $report

# ENDPOINT TABLE
set table [open $layout_dir/route_timing_${mode}_$corner.tsv w]
write_endpoints $table $corner max
write_endpoints $table $corner min
close $table
