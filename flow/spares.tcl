source [file dirname [info script]]/settings.tcl

load_stage global_place
set block [ord::get_db_block]
set db [ord::get_db]
lassign [core_box] core_llx core_lly core_urx core_ury
set field [field_geometry]
lassign [dict get $field box] field_llx field_lly field_urx field_ury

# STANDARD-CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set cell_area [expr {$cell_area / [um 1] / [um 1]}]

# TIE NETS
# Each spare input joins a tie net of synthesis with its value, one that drives no port. The
# tie step of the detailed placement then gives it a tie cell shared with at most seven
# neighbours, as it does for the design's own tied pins.
set tie_net [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {value cell} [list 1 $tie_high_cell 0 $tie_low_cell] {
    if {$master ne $cell} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
      continue
    }
    if {![dict exists $tie_net $value] || [$net getITermCount] > [[dict get $tie_net $value] getITermCount]} {
      dict set tie_net $value $net
    }
  }
}
foreach value {0 1} {
  if {![dict exists $tie_net $value]} {
    error "synthesis left no tie net of value $value"
  }
}

# SITES
# Rows by height, each with its spans; fences, macros with their halo, fixed cells and hard
# blockages as boxes in um.
set rows [dict create]
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] r0 s0 r1 s1
  set site [expr {double([[$row getSite] getWidth]) / [um 1]}]
  dict lappend rows [format %.3f $s0] [list $r0 $r1 [$row getOrient] $site]
}
set row_heights [lsort -real [dict keys $rows]]

set fences {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend fences [list {*}[box_um $box] $group]
  }
}

proc fence_at {x y} {
  foreach fence $::fences {
    lassign $fence x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $group
    }
  }
  return NULL
}

set obstacles {}
foreach inst [$block getInsts] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
      [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [list $x0 $y0 $x1 $y1]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend obstacles [box_um [$blockage getBBox]]
  }
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      return 1
    }
  }
  return 0
}

# The span of a row at this height that holds x0 to x1, or nothing.
proc row_span {height x0 x1} {
  set key [format %.3f $height]
  if {![dict exists $::rows $key]} {
    return {}
  }
  foreach span [dict get $::rows $key] {
    lassign $span r0 r1
    if {$r0 <= $x0 + 1e-6 && $r1 >= $x1 - 1e-6} {
      return $span
    }
  }
  return {}
}

# CLUSTER PLACEMENT
# A cluster's cells abut in a few rows, as a block at the legal spot nearest its point, wholly
# inside one fence or outside all of them. Spares are fixed, so the legalizer places the
# design's cells around them.
set spare_cells {}
set spare_count [dict create]

proc spare_master {kind} {
  foreach {name cell ties} $::spare_kinds {
    if {$name eq $kind} {
      return [list [[ord::get_db] findMaster $cell] $ties]
    }
  }
  error "no spare kind $kind"
}

proc place_cluster {name mix target_x target_y {row_count 0}} {
  if {$row_count == 0} {
    set row_count $::spare_cluster_rows
  }
  set cells {}
  foreach {kind count} $mix {
    lassign [spare_master $kind] master ties
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $index $master $ties [expr {double([$master getWidth]) / [um 1]}]]
    }
  }

  # Rows of the block, widest cells first, each to the row with the least width so far.
  set lines [lrepeat $row_count {}]
  set widths [lrepeat $row_count 0.0]
  foreach cell [lsort -real -decreasing -index 4 $cells] {
    set line 0
    for {set index 1} {$index < $row_count} {incr index} {
      if {[lindex $widths $index] < [lindex $widths $line]} {
        set line $index
      }
    }
    lset lines $line [concat [lindex $lines $line] [list $cell]]
    lset widths $line [expr {[lindex $widths $line] + [lindex $cell 4]}]
  }
  set width [tcl::mathfunc::max {*}$widths]
  set height [expr {$row_count * $::row_height}]

  set nearby {}
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x1 > $target_x - $::spare_search - $width && $x0 < $target_x + $::spare_search + $width && \
        $y1 > $target_y - $::spare_search - $height && $y0 < $target_y + $::spare_search + $height} {
      lappend nearby $box
    }
  }
  set candidates {}
  foreach bottom $::row_heights {
    set dy [expr {abs($bottom + $height / 2 - $target_y)}]
    if {$dy > $::spare_search} {
      continue
    }
    for {set dx 0.0} {$dx <= $::spare_search} {set dx [expr {$dx + 2.4}]} {
      lappend candidates [list [expr {$dx + $dy}] $bottom [expr {$target_x - $width / 2 + $dx}]]
      if {$dx > 0} {
        lappend candidates [list [expr {$dx + $dy}] $bottom [expr {$target_x - $width / 2 - $dx}]]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate cost bottom left
    set spans {}
    set fits 1
    for {set line 0} {$line < $row_count} {incr line} {
      set row_y [expr {$bottom + $line * $::row_height}]
      set span [row_span $row_y $left [expr {$left + $width}]]
      if {$span eq {}} {
        set fits 0
        break
      }
      lappend spans $span
    }
    if {!$fits} {
      continue
    }
    lassign [lindex $spans 0] r0 r1 orient site
    set left [expr {$r0 + round(($left - $r0) / $site) * $site}]
    set box [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
    if {[lindex $box 0] < $r0 - 1e-6 || [lindex $box 2] > $r1 + 1e-6 || [overlaps $box $nearby]} {
      continue
    }
    set group [fence_at [lindex $box 0] [lindex $box 1]]
    if {[fence_at [expr {[lindex $box 2] - 1e-3}] [expr {[lindex $box 3] - 1e-3}]] ne $group || \
        [fence_at [lindex $box 0] [expr {[lindex $box 3] - 1e-3}]] ne $group || \
        [fence_at [expr {[lindex $box 2] - 1e-3}] [lindex $box 1]] ne $group} {
      continue
    }

    # Cells of each row from the left edge, inputs on their ties.
    for {set line 0} {$line < $row_count} {incr line} {
      set orient [lindex $spans $line 2]
      set x $left
      set row_y [expr {$bottom + $line * $::row_height}]
      foreach cell [lindex $lines $line] {
        lassign $cell kind index master ties cell_width
        set inst [odb::dbInst_create [ord::get_db_block] $master ${::spare_prefix}${name}_${kind}$index]
        if {$inst eq "NULL"} {
          error "cannot add spare ${name}_${kind}$index"
        }
        $inst setOrient $orient
        $inst setLocation [um $x] [um $row_y]
        $inst setPlacementStatus FIRM
        if {$group ne "NULL"} {
          $group addInst $inst
        }
        foreach {pin value} $ties {
          [$inst findITerm $pin] connect [dict get $::tie_net $value]
        }
        lappend ::spare_cells $inst
        dict incr ::spare_count $kind
        set x [expr {$x + $cell_width}]
      }
    }
    lappend ::obstacles $box
    return $box
  }
  error "no room for spare cluster $name near $target_x $target_y"
}

# DENSE ZONES
# The register port front end, the channels' east mouths and the fold selector with the
# egress. The mouth's clusters stand along the whole mouth, from the register file at its
# north end through the read sequencer to the merge's select registers.
set zone_box [dict create]
foreach region [$block getRegions] {
  set name [$region getName]
  if {$name in {port fold}} {
    dict set zone_box $name [box_um [lindex [$region getBoundaries] 0]]
  }
}
dict set zone_box mouth [mouth_box]
foreach zone {mouth port fold} {
  if {![dict exists $zone_box $zone]} {
    error "no $zone region for its spares"
  }
}

set clusters 0
dict for {zone count} $spare_clusters {
  lassign [dict get $zone_box $zone] x0 y0 x1 y1
  for {set index 0} {$index < $count} {incr index} {
    switch $zone {
      mouth {
        set point [list [expr {($x0 + $x1) / 2}] [expr {$y0 + ($index + 0.5) * ($y1 - $y0) / $count}]]
      }
      port {
        set point [list [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $count}] [expr {($y0 + $y1) / 2}]]
      }
      fold {
        set columns [expr {int(ceil(sqrt($count)))}]
        set lines [expr {int(ceil(double($count) / $columns))}]
        set point [list [expr {$x0 + ($index % $columns + 0.5) * ($x1 - $x0) / $columns}] \
          [expr {$y0 + ($index / $columns + 0.5) * ($y1 - $y0) / $lines}]]
      }
    }
    place_cluster $zone$index $spare_mix($zone) {*}$point
    incr clusters
  }
}

# PORT BUFFERS
# Strong buffers in the rows under the unread input pins, spread evenly along them, for an
# input that a change starts to read.
set unread {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getITermCount] == 0} {
    lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
    lappend unread [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$bterm getName]]
  }
}
set unread [lsort -real -index 0 $unread]
if {[llength $unread] < $spare_port_buffers} {
  error "[llength $unread] unread input pins for $spare_port_buffers spare buffers"
}
for {set index 0} {$index < $spare_port_buffers} {incr index} {
  set pick [expr {round($index * ([llength $unread] - 1) / double($spare_port_buffers - 1))}]
  lassign [lindex $unread $pick] x y
  set y [expr {min(max($y, $core_lly + $row_height), $core_ury - $row_height)}]
  place_cluster pin$index {buffer 1} $x $y 1
}

# GRID
# One cluster at each point of the grid over the standard-cell area, every other one along
# the header queue strips, whose limit is routing, and none in the dense zones and the small
# fences. The grades skip the whole macro field's box with its channels. The derivative skips
# only points without a row (the macros, their halos and the gap between the columns), and adds
# a line of points along the middle of each open strip north and south of the field, where its
# outer lanes reach, since the grid's lines miss those strips.
set grid 0
set skipped 0
set columns [expr {int(($core_urx - $core_llx) / $spare_grid_pitch)}]
set lines [expr {int(($core_ury - $core_lly) / $spare_grid_pitch)}]
set margin_x [expr {($core_urx - $core_llx - ($columns - 1) * $spare_grid_pitch) / 2}]
set margin_y [expr {($core_ury - $core_lly - ($lines - 1) * $spare_grid_pitch) / 2}]
set strip_step [expr {int(round($spare_strip_pitch / $spare_grid_pitch))}]
set points {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points [list $column [expr {$core_llx + $margin_x + $column * $spare_grid_pitch}] \
      [expr {$core_lly + $margin_y + $line * $spare_grid_pitch}]]
  }
}
set row_boxes [lmap row [$block getRows] {box_um [$row getBBox]}]
if {$spare_grid_rule eq "macros"} {
  foreach {y0 y1} [list [expr {$field_ury + $macro_halo}] $core_ury $core_lly [expr {$field_lly - $macro_halo}]] {
    if {$y1 - $y0 < 2 * $spare_cluster_rows * $row_height} {
      continue
    }
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_llx + $margin_x + $column * $spare_grid_pitch}]
      if {$x < [lindex [mouth_box] 2]} {
        lappend points [list $column $x [expr {($y0 + $y1) / 2}]]
      }
    }
  }
}
foreach point $points {
  lassign $point column x y
  set group [fence_at $x $y]
  set fence [expr {$group eq "NULL" ? "" : [$group getName]}]
  set in_field [expr {$x >= $field_llx - $macro_halo && $x < [lindex [mouth_box] 2] && \
    $y >= $field_lly - $macro_halo && $y < $field_ury + $macro_halo}]
  if {$spare_grid_rule eq "macros"} {
    set in_field 1
    foreach row $row_boxes {
      lassign $row x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set in_field 0
        break
      }
    }
  }
  if {$in_field || $fence in {port fold ingress reset mouth header} || [string match channel_* $fence]} {
    incr skipped
    continue
  }
  if {[string match queue_* $fence] && $column % $strip_step} {
    incr skipped
    continue
  }
  place_cluster grid$grid $spare_mix(grid) $x $y
  incr grid
}
global_connect

# SUMMARY
# All spares together stay within 1% of the standard-cell area.
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / [um 1] / [um 1]}]
}
puts [format "Spares: %d cells in %d zone clusters, %d grid clusters (%d points skipped) and %d port buffers" \
  [llength $spare_cells] $clusters $grid $skipped $spare_port_buffers]
puts [format "Spare area %.1f um2, %.2f%% of %.0f um2 of standard cells" $spare_area \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
dict for {kind count} $spare_count {
  puts "Spare $kind: $count"
}
if {$spare_area > 0.01 * $cell_area} {
  error "spares take more than 1% of the standard-cell area"
}

save_stage spares
