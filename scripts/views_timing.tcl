source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set kind $::env(TIMING_KIND)
set out [open $::env(TIMING_OUT) w]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# DESIGN
# flat: the views' netlist with the corner's SPEF and the functional constraints, as an
# integrator times the block flat. model: the corner's timing model in a wrapper, with the
# constraints that the check writes from the sign-off's clock arrivals.
if {$kind eq "flat"} {
  read_verilog $views_dir/vdu.v
  link_design vdu
  read_spef $views_dir/vdu_$corner.spef
  set ::clock_tree_built 1
  read_sdc [mode_sdc func]
} else {
  read_lef $views_dir/vdu.lef
  read_liberty $views_dir/vdu_$corner.lib
  read_verilog $::env(MODEL_WRAPPER)
  link_design vdu_wrapper
  read_sdc $::env(MODEL_SDC)
}

# PORT GROUPS
foreach {group inputs outputs} {
  det {det_valid det_first det_data[*]} {det_ready}
  res {res_ready} {res_valid res_data[*]}
  cfg {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_rdata[*]}
} {
  foreach {direction ports option} [list input $inputs -from output $outputs -to] {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $option [get_ports $ports] -path_delay $delay -sort_by_slack \
        -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $out "slack\t$group\t$direction\t$check\tnone"
        continue
      }
      set path [lindex $paths 0]
      set register [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
      puts $out [format "slack\t%s\t%s\t%s\t%.4f\t%s" $group $direction $check [get_property $path slack] \
        [get_full_name $register]]
    }
  }
}

# CLOCK ARRIVALS
# The sign-off gives each register's clock arrival without derates.
if {$kind eq "flat"} {
  unset_timing_derate
  find_timing_paths -group_path_count 1
  set file [open $::env(PIN_LIST)]
  foreach name [split [string trim [read $file]] \n] {
    set vertex [lindex [sta::Pin_vertices [get_pins $name]] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
      puts $out "arrival\t$name\tnone"
    } else {
      puts $out [format "arrival\t%s\t%.4f" $name [expr {[sta::Path_arrival $path] * 1e9}]]
    }
  }
  close $file
}
close $out
