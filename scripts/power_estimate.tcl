# Power of a placed or globally routed database (EST_DB) at the typical corner, with wires
# estimated from placement and the workload's pin activity from a sign-off run of another layout
# of the same netlist (EST_ACTIVITY). Cells that the layout added or renamed take propagated
# activity. Prints the totals and the share of cells west of EST_LINE_X um.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lib $typ_libs {
  read_liberty $lib
}
read_db $::env(EST_DB)
set timing_corners {}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# WORKLOAD ACTIVITY
namespace eval ::so {}
if {![file readable $::env(EST_ACTIVITY)]} {
  puts "FAIL no activity file $::env(EST_ACTIVITY)"
  exit 1
}
# The file's own loop sets each pin and input port; its densities are in transitions a second.
# Repeaters and buffers that another layout added take their input's activity by propagation.
set annotated 0
proc sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  incr ::annotated
}
proc sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  incr ::annotated
}
source $::env(EST_ACTIVITY)
puts "Activity annotated on $annotated pins and ports from $::env(EST_ACTIVITY)"

# TOTALS
set line_x [expr {[info exists ::env(EST_LINE_X)] ? $::env(EST_LINE_X) : 1e9}]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set totals [dict create]
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set odb_inst [$block findInst [get_full_name $inst]]
  set side east
  if {$odb_inst ne "NULL" && [lindex [$odb_inst getLocation] 0] < $line_x * $scale} {
    set side west
  }
  set cell [get_property $inst ref_name]
  if {[regexp {^sg13g2_s?dfr} $cell] || [string match RM_* $cell] || $cell eq $clock_gate_cell} {
    set kind registers
  } elseif {[regexp {^(clkbuf|clkload|clknet|cts|channel_clock|macro_clock|clock_input)} [get_full_name $inst]]} {
    set kind clock
  } else {
    set kind logic
  }
  foreach {field value} [list internal [lindex $power 0] switching [lindex $power 1] leakage [lindex $power 2]] {
    foreach key [list "$kind $side $field" "all $field"] {
      set before [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0.0}]
      dict set totals $key [expr {$before + $value}]
    }
  }
}
foreach kind {registers clock logic} {
  foreach side {west east} {
    set sum 0.0
    foreach field {internal switching leakage} {
      if {[dict exists $totals "$kind $side $field"]} {
        set sum [expr {$sum + [dict get $totals "$kind $side $field"]}]
      }
    }
    puts [format "Estimate %-9s %-4s %8.2f mW" $kind $side [expr {1000 * $sum}]]
  }
}
set total 0.0
foreach field {internal switching leakage} {
  set total [expr {$total + [dict get $totals "all $field"]}]
}
puts [format "Estimate total %.2f mW (internal %.2f, switching %.2f)" [expr {1000 * $total}] \
  [expr {1000 * [dict get $totals "all internal"]}] [expr {1000 * [dict get $totals "all switching"]}]]
