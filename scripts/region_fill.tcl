# Fill of the floorplan's regions in a placed DEF (FILL_DEF): the standard-cell area whose
# origin lies in a region over the region's area outside the macros, with the overflow of any
# region above FILL_LIMIT percent. Rows of "region cells cell_um2 free_um2 fill_percent".
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FILL_DEF)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
lassign [core_box] core_llx core_lly core_urx core_ury
set field [field_geometry]
lassign [dict get $field box] field_llx field_lly field_urx field_ury
set channels [dict get $field channels]
set macros [sram_instances]
if {[llength $macros] == 0 || [llength $channels] == 0} {
  puts "FAIL no macro field in $::env(FILL_DEF)"
  exit 1
}

proc overlap {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b u0 v0 u1 v1
  return [expr {max(0.0, min($x1, $u1) - max($x0, $u0)) * max(0.0, min($y1, $v1) - max($y0, $v0))}]
}

# REGIONS
# The lane region runs from the mouth to the east edge, less the small fences of the fold
# selector, the register port front end and the reset synchronizer. The strips lie north, south
# and west of the field, the field's own columns of macros and the header macro aside.
set mouth_x1 [expr {$field_urx + $mouth_width}]
set small {}
foreach region [$block getRegions] {
  if {[$region getName] in {fold port reset}} {
    foreach box [$region getBoundaries] {
      lappend small [box_um $box]
    }
  }
}
set lane_boxes [list [list $mouth_x1 $core_lly $core_urx $core_ury]]
foreach hole $small {
  set cut {}
  foreach box $lane_boxes {
    set cut [concat $cut [subtract_box $box $hole]]
  }
  set lane_boxes $cut
}
set areas [dict create \
  core [list [list $core_llx $core_lly $core_urx $core_ury]] \
  lanes $lane_boxes \
  mouth [list [list [expr {$field_urx + $macro_halo}] $field_lly $mouth_x1 $field_ury]] \
  strip_north [list [list $core_llx [expr {$field_ury + $macro_halo}] $mouth_x1 $core_ury]] \
  strip_south [list [list $core_llx $core_lly $mouth_x1 [expr {$field_lly - $macro_halo}]]] \
  strip_west [list [list $core_llx [expr {$field_lly - $macro_halo}] [expr {$field_llx - $macro_halo}] \
    [expr {$field_ury + $macro_halo}]]]]
set band [expr {($core_ury - $core_lly) / $lane_count}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set boxes {}
  foreach box $lane_boxes {
    set top [expr {$core_ury - $lane * $band}]
    set cut [list [lindex $box 0] [expr {max([lindex $box 1], $top - $band)}] [lindex $box 2] [expr {min([lindex $box 3], $top)}]]
    if {[lindex $cut 3] > [lindex $cut 1]} {
      lappend boxes $cut
    }
  }
  dict set areas lane_band_$lane $boxes
}

# FILL
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cells [list [expr {double($x) / $scale}] [expr {double($y) / $scale}] \
    [expr {double([$master getWidth]) * [$master getHeight] / $scale / $scale}]]
}
set limit [expr {[info exists ::env(FILL_LIMIT)] ? $::env(FILL_LIMIT) : 100.0}]
set over 0
puts [format "%-14s %7s %10s %10s %6s" region cells cell_um2 free_um2 fill]
dict for {name boxes} $areas {
  set free 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macros {
      set free [expr {$free - [overlap $box [box_um [$macro getBBox]]]}]
    }
  }
  set count 0
  set area 0.0
  foreach cell $cells {
    lassign $cell x y a
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        incr count
        set area [expr {$area + $a}]
        break
      }
    }
  }
  set fill [expr {100.0 * $area / max($free, 1.0)}]
  puts [format "%-14s %7d %10.0f %10.0f %5.1f%%" $name $count $area $free $fill]
  if {$name ne "core" && $fill > $limit} {
    incr over
  }
}
if {$over} {
  puts "FAIL $over regions above $limit%"
  exit 1
}
