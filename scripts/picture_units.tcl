source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_dir/final.def
set block [ord::get_db_block]

# UNITS
set unit_of_scope {
  u_ingress ingress  u_header_queue queue  u_channel_store store  u_read_sequencer sequencer
  g_lane[0] lane_0  g_lane[1] lane_1  g_lane[2] lane_2  g_lane[3] lane_3
  u_fold_selector fold  u_egress egress
  u_regs regs  u_cfg_port regs  u_cfg_reset regs  u_handshake_reset regs
  u_main_reset other
}
set labels {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    dict set labels $inst fill
  } elseif {[string match ${spare_prefix}* $name]} {
    dict set labels $inst spare
  } elseif {[regexp {^(clkbuf_|clock_|macro_clock_|channel_clock_)} $name]} {
    dict set labels $inst clock
  } elseif {[regexp {[./]} $name] && [dict exists $unit_of_scope [top_scope $name]]} {
    dict set labels $inst [dict get $unit_of_scope [top_scope $name]]
  }
}

spread_labels labels

# Tie cells join "other" only after the spread, so that their loads do not vote for it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set labels $inst macro
  } elseif {![dict exists $labels $inst] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    dict set labels $inst other
  }
}

# CELL BOXES
set file [open $layout_dir/vdu_units.boxes w]
puts $file "die [box_um [$block getDieArea]]"
puts $file "core [core_box]"
dict for {inst unit} $labels {
  if {$unit ne "fill"} {
    puts $file "$unit [box_um [$inst getBBox]]"
    dict lappend members $unit $inst
  }
}

# FENCES
# The clock tree stage removes the fences, so they are read from the detailed placement.
set def [open $layout_dir/detail_place.def]
set text ""
while {[gets $def line] >= 0 && ![regexp {^(END REGIONS|COMPONENTS)} $line]} {
  if {$text ne "" || [string match "REGIONS *" $line]} {
    append text " " $line
  }
}
close $def
set fences {}
set scale [$block getDbUnitsPerMicron]
foreach {match name boxes} [regexp -all -inline -- {- (\S+) ((?:\( -?\d+ -?\d+ \) )+)} $text] {
  set corners [lmap value [regexp -all -inline -- {-?\d+} $boxes] {expr {double($value) / $scale}}]
  dict set fences $name [lmap {x0 y0 x1 y1} $corners {list $x0 $y0 $x1 $y1}]
}
if {[dict size $fences] == 0} {
  error "no fences in $layout_dir/detail_place.def"
}
dict for {name boxes} $fences {
  foreach box $boxes {
    puts $file "fence $box"
  }
}
close $file

# UTILIZATION
proc overlap {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b u0 v0 u1 v1
  return [expr {max(0.0, min($x1, $u1) - max($x0, $u0)) * max(0.0, min($y1, $v1) - max($y0, $v0))}]
}

set macro_boxes [lmap inst [dict get $members macro] {box_um [$inst getBBox]}]
set cell_boxes {}
dict for {unit insts} $members {
  if {$unit ne "macro"} {
    foreach inst $insts {
      lappend cell_boxes [box_um [$inst getBBox]]
    }
  }
}

proc free_area {boxes} {
  set area [box_area $boxes]
  foreach box $boxes {
    foreach macro $::macro_boxes {
      set area [expr {$area - [overlap $box $macro]}]
    }
  }
  return $area
}

proc cell_area_in {boxes} {
  set area 0.0
  foreach cell $::cell_boxes {
    foreach box $boxes {
      set area [expr {$area + [overlap $cell $box]}]
    }
  }
  return $area
}

set report [open $layout_dir/vdu_units.txt w]
puts $report "Utilization of $layout_dir/final.def by fence of $layout_dir/detail_place.def"
puts $report "Standard cells without fill and decap, areas in um2, macros taken out of the free area"
puts $report ""
puts $report [format "%-16s %10s %10s %7s" region free cells used]
set fenced_free 0.0
set fenced_cells 0.0
dict for {name boxes} $fences {
  set free [free_area $boxes]
  set cells [cell_area_in $boxes]
  set fenced_free [expr {$fenced_free + $free}]
  set fenced_cells [expr {$fenced_cells + $cells}]
  puts $report [format "%-16s %10.0f %10.0f %6.1f%%" $name $free $cells [expr {100.0 * $cells / $free}]]
}
set core_free [free_area [list [core_box]]]
set core_cells [cell_area_in [list [core_box]]]
set outside_free [expr {$core_free - $fenced_free}]
set outside_cells [expr {$core_cells - $fenced_cells}]
puts $report [format "%-16s %10.0f %10.0f %6.1f%%" "outside fences" $outside_free $outside_cells \
  [expr {100.0 * $outside_cells / $outside_free}]]
puts $report [format "%-16s %10.0f %10.0f %6.1f%%" core $core_free $core_cells \
  [expr {100.0 * $core_cells / $core_free}]]

puts $report ""
puts $report [format "%-16s %7s %10s" unit cells "area um2"]
foreach unit {ingress queue store sequencer lane_0 lane_1 lane_2 lane_3 fold egress regs clock other} {
  set insts [expr {[dict exists $members $unit] ? [dict get $members $unit] : {}}]
  set area [box_area [lmap inst $insts {box_um [$inst getBBox]}]]
  puts $report [format "%-16s %7d %10.0f" $unit [llength $insts] $area]
}
close $report
