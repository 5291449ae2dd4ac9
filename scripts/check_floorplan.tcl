source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set failures 0
set max_placed_utilization 0.70
set eco_flops 12
set eco_gates 200
set eco_gate_area 10.0                   ;# um2, a small gate with its share of wire
set eco_reach 30.0                       ;# around the read-stream register

proc verdict {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
  if {!$ok} {
    incr ::failures
  }
}

proc overlaps {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b u0 v0 u1 v1
  return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc cell_area_um {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::scale / $::scale}]
}

# OUTLINE AND UTILIZATION
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_llx core_lly core_urx core_ury
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
lassign $core_size core_width core_height
set outline_source [dict get {vdu "release 1.0" vdu175 "release 1.0" vduc "VDU-C at RTL freeze"} $flow_level]
verdict [expr {abs($core_urx - $core_llx - $core_width) < 0.005 && abs($core_ury - $core_lly - $core_height) < 0.005}] \
  [format "core %.2f x %.2f um, die aspect %.3f (%s: core %.2f x %.2f um)" [expr {$core_urx - $core_llx}] \
    [expr {$core_ury - $core_lly}] [expr {$die_width / $die_height}] $outline_source $core_width $core_height]

set cells {}
set macros [sram_instances]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [cell_area_um $inst]}]
}
set macro_area [expr {[llength $macros] * [cell_area_um [lindex $macros 0]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization <= $max_placed_utilization}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2; at most %.0f%% placed)" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $max_placed_utilization}]]

# MACROS
set header [header_macro]
verdict [expr {[llength $macros] == $field_columns * $field_pairs * 2 + ($flow_level eq "vduc")}] \
  "[llength $macros] macros placed[expr {$header ne "" ? ", the header macro among them" : ""}]"
set grid [[ord::get_db_tech] getManufacturingGrid]
set off_grid 0
set facing 0
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid || ![$inst isFixed]} {
    incr off_grid
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pin_y [expr {double([[$iterm getBBox] yMin]) / $scale}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
  set pins_up [expr {abs($mean - $y1) < 1.0}]
  if {([$inst getOrient] eq "MX" && $pins_up) || ([$inst getOrient] eq "R0" && abs($mean - $y0) < 1.0)} {
    incr facing
  }
}
verdict [expr {$off_grid == 0}] "macros fixed on the manufacturing grid ($off_grid off)"
verdict [expr {$facing == [llength $macros]}] "macros in facing pairs, lower MX with pins up, upper R0 with pins down ($facing of [llength $macros])"

set field [field_geometry]
lassign [dict get $field box] field_llx field_lly field_urx field_ury
set channels [dict get $field channels]
verdict [expr {[llength $channels] == $field_pairs}] "[llength $channels] channels found"
foreach channel $channels {
  lassign $channel c0 d0 c1 d1
  verdict [expr {abs($d1 - $d0 - $channel_height) <= 3.0}] [format "channel at y %.2f is %.2f um high" $d0 [expr {$d1 - $d0}]]
}
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($scale)}]
for {set row 1} {$row < [llength $channels]} {incr row} {
  set below [lindex $channels [expr {$row - 1}] 3]
  set above [lindex $channels $row 1]
  set gap [expr {$above - $below - 2 * $macro_height}]
  verdict [expr {$gap >= $pair_gap - 0.01}] [format "pairs %d and %d are %.2f um apart" [expr {$row - 1}] $row $gap]
}
verdict [expr {abs($field_llx - $core_llx - $field_offset_x) <= 5.0}] \
  [format "field starts %.2f um from the west core edge" [expr {$field_llx - $core_llx}]]
set centre_miss [expr {($field_lly + $field_ury) / 2 - ($core_lly + $core_ury) / 2}]
verdict [expr {abs($centre_miss) <= 2 * $row_height}] [format "field centred north to south (%.2f um off)" $centre_miss]

# KEEP-OUTS
# Cells stay off the macros, their halo on the edges without pins, the gap between the
# columns beside the macros and the gaps between pairs.
set keep_outs {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] eq "MX"} {
    lappend keep_outs [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] $y1]
  } else {
    lappend keep_outs [list [expr {$x0 - $macro_halo}] $y0 [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  }
}
for {set row 1} {$row < [llength $channels]} {incr row} {
  lappend keep_outs [list $field_llx [expr {[lindex $channels [expr {$row - 1}] 3] + $macro_height}] \
    $field_urx [expr {[lindex $channels $row 1] - $macro_height}]]
}
set west_end [lindex [lsort -real -unique [lmap inst $macros {lindex [box_um [$inst getBBox]] 2}]] 0]
set east_start [lindex [lsort -real -unique [lmap inst $macros {lindex [box_um [$inst getBBox]] 0}]] end]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$inst ne $header} {
    lappend keep_outs [list $west_end $y0 $east_start $y1]
  }
}
set near_field [list [expr {$field_llx - $macro_halo}] [expr {$field_lly - $macro_halo}] \
  [expr {$field_urx + $macro_halo}] [expr {$field_ury + $macro_halo}]]
set intruders 0
foreach inst $cells {
  set box [box_um [$inst getBBox]]
  if {![overlaps $box $near_field]} {
    continue
  }
  foreach keep_out $keep_outs {
    if {[overlaps $box $keep_out]} {
      if {$intruders < 5} {
        puts "  [plain_name $inst] at [lrange $box 0 1] is in a keep-out"
      }
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "no cell in the macro keep-outs ($intruders in them)"

# CHANNEL REGISTERS
# Every flop on a macro's signal pins stands in the channel that the macro faces.
set strays 0
set channel_flops 0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set channel_box {}
  foreach channel $channels {
    lassign $channel c0 d0 c1 d1
    if {abs($y1 - $d0) < 1.0 || abs($y0 - $d1) < 1.0} {
      set channel_box [list $field_llx $d0 $field_urx $d1]
    }
  }
  if {$inst eq $header} {
    set channel_box [header_channel]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {![string match $scan_flop_pattern [[$cell getMaster] getName]] || [[$other getMTerm] getName] ni {D Q Q_N}} {
        continue
      }
      incr channel_flops
      lassign [box_um [$cell getBBox]] u0 v0 u1 v1
      if {$channel_box eq "" || ![inside $u0 $v0 $channel_box] || ![inside $u1 $v1 $channel_box]} {
        incr strays
      }
    }
  }
}
verdict [expr {$strays == 0 && $channel_flops > 0}] "flops at the macro pins in their channels ($strays of $channel_flops outside)"

# PINS
set pin_rules [list \
  $west_pins west \
  $east_pins east \
  $north_pins north]
set side_misses 0
set south 0
set layer_misses 0
set pin_count 0
set span_misses 0
set west_low [lindex $channels 0 1]
set west_high [lindex $channels end 3]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $scale}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $scale}]
  set side inner
  if {$y <= $die_y0 + 1.0} {
    set side south
  } elseif {$y >= $die_y1 - 1.0} {
    set side north
  } elseif {$x <= $die_x0 + 1.0} {
    set side west
  } elseif {$x >= $die_x1 - 1.0} {
    set side east
  }
  if {$side eq "south"} {
    incr south
  }
  set wanted ""
  foreach {patterns edge} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted $edge
      }
    }
  }
  if {$wanted ne $side} {
    if {$side_misses < 5} {
      puts "  pin $name is on the $side edge, wanted $wanted"
    }
    incr side_misses
  }
  if {[string match cfg_* $name] && abs($x - $die_width / 2) > $cfg_span / 2} {
    incr span_misses
  }
  if {[string match res_* $name] && abs($y - $die_height / 2) > $res_span / 2} {
    incr span_misses
  }
  if {[string match det_* $name] && ($y < $west_low || $y > $west_high)} {
    incr span_misses
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] ni $track_layers} {
        incr layer_misses
      }
    }
  }
}
verdict [expr {$side_misses == 0}] "$pin_count pins on their edges ($side_misses elsewhere)"
verdict [expr {$south == 0}] "no pin on the south edge ($south there)"
verdict [expr {$span_misses == 0}] "cfg_* at the centre of the north edge, res_* at the centre of the east edge, det_* facing the channel mouths ($span_misses outside)"
verdict [expr {$layer_misses == 0}] "pins on [lindex $track_layers 0] to [lindex $track_layers end] ($layer_misses shapes elsewhere)"

# LAYERS
# Signals keep to Metal1 to Metal5, the grid to those and TopMetal1; TopMetal2 is the SoC's.
set signal_range [concat [split $signal_layers -] [split $clock_layers -]]
verdict [expr {[llength [lsearch -all -inline -not -exact -regexp $signal_range [join $track_layers |]]] == 0}] \
  "signal and clock routing layers $signal_layers and $clock_layers within [lindex $track_layers 0] to [lindex $track_layers end]"
set supply_misses 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni [concat $track_layers $supply_layer]} {
        incr supply_misses
      }
    }
  }
}
verdict [expr {$supply_misses == 0}] "supply wires on [lindex $track_layers 0] to $supply_layer ($supply_misses elsewhere)"

# SCAN CHAINS
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master] || \
    [string match {sg13g2_dlygate*} $master] || [string match {scan_out_gate_*} [$inst getName]]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Clock of a net: the port found back through repeaters and clock gates.
proc clock_of {net} {
  if {[dict exists $::clock_memo $net]} {
    return [dict get $::clock_memo $net]
  }
  set clock unknown
  if {[llength [$net getBTerms]]} {
    set clock [[lindex [$net getBTerms] 0] getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match {*gcp*} $master]} {
        set clock [clock_of [input_of $inst CLK]]
      } elseif {[is_repeater $inst]} {
        set clock [clock_of [input_of $inst A]]
      }
    }
  }
  dict set ::clock_memo $net $clock
  return $clock
}
set clock_memo {}

# Scan loads of a net: next flops on their scan inputs, through repeaters, and scan ports.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match $::scan_flop_pattern [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $::scan_data_pin} {
      lappend found $inst
    } elseif {[is_repeater $inst] && [output_of $inst] ne "NULL"} {
      set found [concat $found [scan_loads [output_of $inst]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Source of a data input through repeaters: a port name or a flop.
proc data_source {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  if {[llength [$net getBTerms]]} {
    return port
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[is_repeater $inst]} {
    return [data_source [input_of $inst A]]
  }
  return $inst
}

set scan_flops {}
set plain_left 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match $scan_flop_pattern $master]} {
    dict set scan_flops $inst 0
  } elseif {$master in $plain_flops} {
    incr plain_left
  }
}
verdict [expr {$plain_left == 0}] "every flop is a scan flop ($plain_left plain ones left)"

set chain_clocks {}
set chain_faults 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict 0 "chain $chain has no scan_in\[$chain\]"
    continue
  }
  set clocks {}
  set length 0
  set end ""
  set last ""
  set loads [scan_loads [$bterm getNet]]
  while {[llength $loads] == 1} {
    set next [lindex $loads 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    if {[dict get $scan_flops $next]} {
      break
    }
    dict set scan_flops $next 1
    incr length
    set last $next
    lappend clocks [clock_of [input_of $next CLK]]
    set loads [scan_loads [input_of $next Q]]
  }
  set clocks [lsort -unique $clocks]
  set ok [expr {$end eq "scan_out\[$chain\]" && [llength $clocks] == 1 && $length > 0}]
  set first_stage 0
  if {$last ne ""} {
    set source [data_source [input_of $last D]]
    if {$source eq "port" || ($source ne "NULL" && [string match $scan_flop_pattern [[$source getMaster] getName]] && \
        [clock_of [input_of $source CLK]] ne [lindex $clocks 0])} {
      set first_stage 1
    }
  }
  verdict [expr {$ok && !$first_stage}] [format "chain %d: %d flops on %s, scan_in\[%d\] to %s%s" $chain $length \
    [join $clocks ,] $chain [expr {$end eq "" ? "no end" : $end}] \
    [expr {$first_stage ? ", ends on a synchronizer's first stage" : ""}]]
  dict lappend chain_clocks [join $clocks ,] $chain
}
# A spare flop with its clock, scan enable and scan input on tie-low cells is tied, not
# unchained.
proc tied_low {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_low_cell} {
      return 1
    }
  }
  return 0
}

set unchained 0
set tied 0
dict for {inst used} $scan_flops {
  if {!$used && [string match ${spare_prefix}* [$inst getName]] && [tied_low $inst CLK] && \
      [tied_low $inst $scan_enable_pin] && [tied_low $inst $scan_data_pin]} {
    incr tied
  } elseif {!$used} {
    if {$unchained < 5} {
      puts "  [plain_name $inst] is on no chain"
    }
    incr unchained
  }
}
verdict [expr {$unchained == 0}] "every scan flop on a chain or a tied spare ($unchained off, $tied spares tied)"
set clock_counts {}
dict for {clock list} $chain_clocks {
  lappend clock_counts $clock [llength $list]
}
verdict [expr {[lsort -stride 2 $clock_counts] eq [lsort -stride 2 $scan_clock_chains]}] \
  "chains by clock: $clock_counts (wanted $scan_clock_chains)"

# UTILIZATION BY REGION
puts "Utilization by region (cells over free rows):"
proc free_area {boxes} {
  set area 0.0
  foreach box $boxes {
    set area [expr {$area + [box_area [list $box]]}]
    foreach inst $::macros {
      set m [box_um [$inst getBBox]]
      if {[overlaps $box $m]} {
        lassign $box x0 y0 x1 y1
        lassign $m u0 v0 u1 v1
        set area [expr {$area - (min($x1, $u1) - max($x0, $u0)) * (min($y1, $v1) - max($y0, $v0))}]
      }
    }
  }
  return $area
}

proc cells_in {boxes} {
  set area 0.0
  set count 0
  foreach inst $::cells {
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $::scale}]
    set y [expr {double($y) / $::scale}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set area [expr {$area + [cell_area_um $inst]}]
        incr count
        break
      }
    }
  }
  return [list $count $area]
}

set areas {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {box_um $box}]
  dict set areas [$region getName] $boxes
}
set mouth_x1 [expr {$field_urx + $mouth_width}]
set band [expr {($core_ury - $core_lly) / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  dict set areas "lane band $lane" [list [list $mouth_x1 [expr {$core_ury - ($lane + 1) * $band}] \
    $core_urx [expr {$core_ury - $lane * $band}]]]
}
dict for {name boxes} $areas {
  lassign [cells_in $boxes] count area
  set room [free_area $boxes]
  puts [format "  %-12s %7d cells %10.0f um2 in %10.0f um2  %5.1f%%" $name $count $area $room \
    [expr {100.0 * $area / max($room, 1.0)}]]
}

set lane_cells {}
foreach inst $cells {
  set scope [top_scope [plain_name $inst]]
  if {[string match $unit_pattern(lane) $scope] && [regexp {(\d+)} $scope -> lane]} {
    dict lappend lane_cells $lane $inst
  }
}
dict for {lane insts} $lane_cells {
  set band_box [dict get $areas "lane band $lane"]
  set within 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {[inside [expr {double($x) / $scale}] [expr {double($y) / $scale}] [lindex $band_box 0]]} {
      incr within
    }
  }
  puts [format "  lane %s: %.0f%% of its %d named cells in its band" $lane [expr {100.0 * $within / [llength $insts]}] [llength $insts]]
}

# ROOM BY THE MERGED READ-STREAM REGISTER
# The ECO adds twelve flops and about 200 gates at the register that feeds the lanes.
set stream {}
foreach inst $cells {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]] || ![string match "$unit_pattern(store)*" [plain_name $inst]]} {
    continue
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq "mouth"} {
    lappend stream $inst
  }
}
if {[llength $stream] == 0} {
  verdict 0 "no read-stream register found in the mouth region"
} else {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $stream {
    lassign [box_um [$inst getBBox]] u0 v0 u1 v1
    set x0 [expr {min($x0, $u0)}]
    set y0 [expr {min($y0, $v0)}]
    set x1 [expr {max($x1, $u1)}]
    set y1 [expr {max($y1, $v1)}]
  }
  set around [list [list [expr {$x0 - $eco_reach}] [expr {$y0 - $eco_reach}] [expr {$x1 + $eco_reach}] [expr {$y1 + $eco_reach}]]]
  lassign [cells_in $around] count used
  set free [expr {[free_area $around] - $used}]
  set needed [expr {$eco_flops * [cell_area_um [lindex $stream 0]] + $eco_gates * $eco_gate_area}]
  verdict [expr {$free >= 2 * $needed}] [format "%.0f um2 free within %.0f um of the %d read-stream register flops (ECO needs about %.0f um2)" \
    $free $eco_reach [llength $stream] $needed]
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
