# Cells and standard-cell area of a synthesized netlist (UNITS_NETLIST) by unit, with every
# plain flop counted at the scan flop's area, as rows of "unit cells registers clock_gates
# area_um2". Synthesis keeps names on registers only, so the other cells take the unit of
# most of their neighbours, as at global placement.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $::env(UNITS_NETLIST)
link_design vdu
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $scale / $scale}]

# UNITS
set labels {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[[$inst getMaster] isBlock] || ![regexp {[./]} $name]} {
    continue
  }
  set scope [top_scope $name]
  foreach unit {ingress queue store mouth lane fold port reset} {
    foreach pattern $unit_pattern($unit) {
      if {[string match $pattern $scope]} {
        dict set labels $inst [expr {$unit eq "lane" ? $scope : $unit}]
      }
    }
  }
}
spread_labels labels

# TOTALS
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set unit [expr {[dict exists $labels $inst] ? [dict get $labels $inst] : "unplaced"}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
  set register 0
  if {[$master getName] in $plain_flops} {
    set area $scan_area
    set register 1
  } elseif {[string match sg13g2_sdfrbp* [$master getName]]} {
    set register 1
  }
  foreach {key value} [list cells 1 registers $register clock_gates [expr {[$master getName] eq $clock_gate_cell}] area $area] {
    dict set rows $unit $key [expr {([dict exists $rows $unit $key] ? [dict get $rows $unit $key] : 0) + $value}]
  }
}
puts [format "%-14s %7s %9s %11s %12s" unit cells registers clock_gates area_um2]
foreach unit [lsort [dict keys $rows]] {
  puts [format "%-14s %7d %9d %11d %12.0f" $unit [dict get $rows $unit cells] [dict get $rows $unit registers] \
    [dict get $rows $unit clock_gates] [dict get $rows $unit area]]
}
