# Standard-cell area of a finished layout by unit and by kind of cell, as rows of
# "unit kind cells area_um2" in AREA_TABLE. Fill and the macros are left out, as the sign-off
# leaves them out of its cell area.
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(AREA_DEF)
set block [ord::get_db_block]

# UNITS
# A cell belongs to the unit of its top scope; repair and tree cells, which have no scope,
# form their own classes.
proc unit_of {name} {
  set scope [top_scope $name]
  if {$scope eq $name} {
    return top
  }
  foreach unit {ingress queue store mouth lane fold port reset} {
    foreach pattern $::unit_pattern($unit) {
      if {[string match $pattern $scope]} {
        return $unit
      }
    }
  }
  return other
}

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {[string match ${::spare_prefix}* $name]} {
    return spare
  }
  if {[string match sg13g2_*df* $master]} {
    return register
  }
  if {$master eq $::clock_gate_cell} {
    return clock_gate
  }
  if {[regexp {^(clkbuf|clkload|clknet|cts|channel_clock|macro_clock|clock_input)} $name]} {
    return clock_tree
  }
  if {[string match sg13g2_dlygate* $master] || [string match hold* $name]} {
    return hold
  }
  if {[regexp {^(rebuffer|load_slew|max_cap|fanout|wire|split|input|output|gate_cloning)} $name] \
      || [regexp {^sg13g2_(buf|inv)_} $master]} {
    return repeater
  }
  if {[string match sg13g2_tie* $master]} {
    return tie
  }
  if {[string match sg13g2_antenna* $master]} {
    return antenna
  }
  return logic
}

set cells [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_cells} {
    continue
  }
  set key [list [unit_of [plain_name $inst]] [kind_of $inst]]
  dict incr cells $key
  dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) \
    + [$master getWidth] * [$master getHeight] / 1e6}]
}

set table [open $::env(AREA_TABLE) w]
puts $table "unit\tkind\tcells\tarea_um2"
foreach key [lsort [dict keys $cells]] {
  puts $table [format "%s\t%s\t%d\t%.1f" {*}$key [dict get $cells $key] [dict get $area $key]]
}
close $table
